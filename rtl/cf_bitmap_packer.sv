// Bitmap packer

module cf_bitmap_packer
  import cf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  rst_n,
  input  logic                                  port_allow,
  input  logic [LANES-1:0][ARMS-1:0]            result_valid,
  input  logic [LANES-1:0][ARMS-1:0][SEQ_W-1:0] result_seq,
  input  logic [LANES-1:0][ARMS-1:0]            result_hit,
  input  logic                                  alloc_valid,
  input  logic [SEQ_W-1:0]                      alloc_first,
  input  logic [2:0]                            alloc_count,
  input  logic [1:0]                            alloc_wait,
  input  logic                                  batch_start_valid,
  input  logic [TAG_W-1:0]                      batch_start_tag,
  input  logic                                  batch_end_valid,
  input  logic [SEQ_W:0]                        batch_end_pos,
  output logic [2:0]                            retire_count,
  output logic                                  record_room,
  input  logic                                  status_valid,
  input  logic [WORD_W-1:0]                     status_data,
  input  logic [TAG_W-1:0]                      status_tag,
  output logic                                  status_ready,
  input  logic                                  bitmap_ready,
  output logic                                  bitmap_valid,
  output logic [WORD_W-1:0]                     bitmap_data,
  output logic                                  bitmap_status,
  output logic                                  bitmap_last,
  output logic [TAG_W-1:0]                      bitmap_tag,
  output logic [COUNT_W-1:0]                    bitmap_count
);

  localparam int STAMP_W = 4;
  localparam int RECORDS = 16;
  localparam int RECORD_W = $clog2(RECORDS);
  localparam int RECORD_COUNT_W = $clog2(RECORDS + 1);
  localparam int RECORD_MARGIN = 4;

  // Age of a key, counted from the cycle that its allocation reaches this
  // unit, at which its bit can first retire when no bank conflict delays it
  localparam logic [STAMP_W-1:0] FIRST_RETIRE_AGE = STAMP_W'(8);

  typedef struct packed {
    logic [WORD_W-1:0]  data;
    logic               status;
    logic               last;
    logic [TAG_W-1:0]   tag;
    logic [COUNT_W-1:0] count;
  } word_t;

  logic [STAMP_W-1:0]                    now;

  logic [ROB_ENTRIES-1:0]                east_done;
  logic [ROB_ENTRIES-1:0]                north_done;
  logic [ROB_ENTRIES-1:0]                hit;
  logic [ROB_ENTRIES-1:0][STAMP_W-1:0]   stamp;
  logic [ROB_ENTRIES-1:0]                complete;
  logic [ROB_ENTRIES-1:0]                east_set;
  logic [ROB_ENTRIES-1:0]                north_set;
  logic [ROB_ENTRIES-1:0]                hit_set;
  logic [ROB_ENTRIES-1:0]                stamp_write;
  logic [ROB_ENTRIES-1:0]                retire_clear;

  logic [ROB_ENTRIES-1:0]                head_onehot;
  logic [SEQ_W:0]                        head_pos;
  logic [LANES-1:0]                      window_done;
  logic [LANES-1:0]                      window_hit;
  logic [STAMP_W-1:0]                    head_stamp;
  logic [STAMP_W-1:0]                    head_age;
  logic [2:0]                            run;
  logic [2:0]                            retire;

  logic [RECORDS-1:0][TAG_W-1:0]         tag_fifo;
  logic [RECORD_W-1:0]                   tag_read;
  logic [RECORD_W-1:0]                   tag_write;
  logic [RECORD_COUNT_W-1:0]             tag_count;
  logic [RECORD_COUNT_W-1:0]             tag_count_next;
  logic [RECORDS-1:0][SEQ_W:0]           end_fifo;
  logic [RECORD_W-1:0]                   end_read;
  logic [RECORD_W-1:0]                   end_write;
  logic [RECORD_COUNT_W-1:0]             end_count;
  logic [RECORD_COUNT_W-1:0]             end_count_next;
  logic                                  end_here;
  logic                                  limit_valid;
  logic [SEQ_W:0]                        limit_pos;
  logic [SEQ_W:0]                        limit_distance;
  logic                                  batch_done;

  logic [WORD_W-1:0]                     word_data;
  logic [COUNT_W-1:0]                    word_count;
  logic                                  word_hold;
  logic                                  word_due;
  logic                                  word_flush;
  logic                                  word_stall;
  logic [COUNT_W-1:0]                    word_base;
  logic [WORD_W-1:0]                     word_add;

  logic                                  pending_valid;
  logic [WORD_W-1:0]                     pending_data;
  logic [TAG_W-1:0]                      pending_tag;
  logic [RECORD_COUNT_W-1:0]             pending_ahead;
  logic                                  status_go;

  logic                                  push;
  word_t                                 push_word;
  word_t                                 out_word;
  word_t                                 skid_word;
  logic                                  skid_valid;
  logic                                  out_free;

  // Free-running time stamp counter
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + STAMP_W'(1);
    end
  end

  // Reorder buffer writes: results by sequence number, stamps by allocation
  always_comb begin
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      east_set[entry] = 1'b0;
      north_set[entry] = 1'b0;
      hit_set[entry] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (result_valid[lane][0] & (result_seq[lane][0] == SEQ_W'(entry))) begin
          east_set[entry] = 1'b1;
          hit_set[entry] = hit_set[entry] | result_hit[lane][0];
        end
        if (result_valid[lane][1] & (result_seq[lane][1] == SEQ_W'(entry))) begin
          north_set[entry] = 1'b1;
          hit_set[entry] = hit_set[entry] | result_hit[lane][1];
        end
      end
      stamp_write[entry] = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        if (alloc_valid & (3'(offset) < alloc_count) & (alloc_first + SEQ_W'(offset) == SEQ_W'(entry))) begin
          stamp_write[entry] = 1'b1;
        end
      end
      retire_clear[entry] = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        if (head_onehot[(entry - offset + ROB_ENTRIES) % ROB_ENTRIES] & (3'(offset) < retire)) begin
          retire_clear[entry] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      east_done <= '0;
      north_done <= '0;
      hit <= '0;
    end else begin
      east_done <= (east_done | east_set) & ~retire_clear;
      north_done <= (north_done | north_set) & ~retire_clear;
      hit <= (hit | hit_set) & ~retire_clear;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      if (stamp_write[entry]) begin
        stamp[entry] <= now - STAMP_W'(alloc_wait);
      end
    end
  end

  assign complete = east_done & north_done;

  // Read the entries at the retire pointer through its one-hot copy
  always_comb begin
    for (int offset = 0; offset < LANES; offset++) begin
      window_done[offset] = 1'b0;
      window_hit[offset] = 1'b0;
      for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
        window_done[offset] = window_done[offset] | (head_onehot[entry] & complete[(entry + offset) % ROB_ENTRIES]);
        window_hit[offset] = window_hit[offset] | (head_onehot[entry] & hit[(entry + offset) % ROB_ENTRIES]);
      end
    end
    head_stamp = '0;
    for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
      head_stamp = head_stamp | ({STAMP_W{head_onehot[entry]}} & stamp[entry]);
    end
  end

  assign head_age = now - head_stamp;

  // Completed entries in order from the head
  always_comb begin
    run = '0;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      run = window_done[offset] ? run + 3'd1 : 3'd0;
    end
  end

  // Batch ends: the head record ends here, the next one limits this cycle's retire
  assign end_here = (end_count != '0) & (end_fifo[end_read] == head_pos);
  assign limit_valid = end_here ? (end_count > RECORD_COUNT_W'(1)) : (end_count != '0);
  assign limit_pos = end_here ? end_fifo[end_read + RECORD_W'(1)] : end_fifo[end_read];
  assign limit_distance = limit_pos - head_pos;

  // Word register: send when full, at the end of its batch, or when its
  // oldest bit would miss the latency bound by waiting longer
  assign word_due = end_here | (word_count > COUNT_W'(WORD_W - LANES)) | ((word_count != '0) & ~word_hold);
  assign status_go = pending_valid & (pending_ahead == '0) & ~skid_valid;
  assign word_flush = word_due & ~skid_valid & ~status_go;
  assign word_stall = word_due & ~word_flush;
  assign word_base = word_flush ? '0 : word_count;

  always_comb begin
    if (word_stall) begin
      retire = '0;
    end else if (limit_valid & (limit_distance < (SEQ_W + 1)'(run))) begin
      retire = limit_distance[2:0];
    end else begin
      retire = run;
    end
  end

  always_comb begin
    for (int position = 0; position < WORD_W; position++) begin
      word_add[position] = 1'b0;
      for (int offset = 0; offset < LANES; offset++) begin
        if ((word_base + COUNT_W'(offset) == COUNT_W'(position)) & (3'(offset) < retire)) begin
          word_add[position] = window_hit[offset];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
      word_hold <= 1'b0;
    end else begin
      word_count <= word_base + COUNT_W'(retire);
      word_hold <= (word_base == '0) & (retire != '0) & (head_age == FIRST_RETIRE_AGE);
    end
    word_data <= ((word_base == '0) ? '0 : word_data) | word_add;
  end

  // Retire pointer, binary and one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pos <= '0;
      head_onehot <= ROB_ENTRIES'(1);
      retire_count <= '0;
    end else begin
      head_pos <= head_pos + (SEQ_W + 1)'(retire);
      for (int entry = 0; entry < ROB_ENTRIES; entry++) begin
        head_onehot[entry] <= head_onehot[(entry - int'(retire) + ROB_ENTRIES) % ROB_ENTRIES];
      end
      retire_count <= retire;
    end
  end

  // Batch records
  assign batch_done = word_flush & end_here;
  assign tag_count_next = tag_count + RECORD_COUNT_W'(batch_start_valid) - RECORD_COUNT_W'(batch_done);
  assign end_count_next = end_count + RECORD_COUNT_W'(batch_end_valid) - RECORD_COUNT_W'(batch_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read <= '0;
      tag_write <= '0;
      tag_count <= '0;
      end_read <= '0;
      end_write <= '0;
      end_count <= '0;
      record_room <= 1'b0;
    end else begin
      if (batch_start_valid) begin
        tag_write <= tag_write + RECORD_W'(1);
      end
      if (batch_end_valid) begin
        end_write <= end_write + RECORD_W'(1);
      end
      if (batch_done) begin
        tag_read <= tag_read + RECORD_W'(1);
        end_read <= end_read + RECORD_W'(1);
      end
      tag_count <= tag_count_next;
      end_count <= end_count_next;
      record_room <= (tag_count_next <= RECORD_COUNT_W'(RECORDS - RECORD_MARGIN))
                     & (end_count_next <= RECORD_COUNT_W'(RECORDS - RECORD_MARGIN));
    end
  end

  always_ff @(posedge clk) begin
    if (batch_start_valid) begin
      tag_fifo[tag_write] <= batch_start_tag;
    end
    if (batch_end_valid) begin
      end_fifo[end_write] <= batch_end_pos;
    end
  end

  // Status packet waits for the batches that were open when it came
  assign status_ready = ~pending_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_ahead <= '0;
    end else if (status_valid & status_ready) begin
      pending_valid <= 1'b1;
      pending_ahead <= tag_count_next;
    end else begin
      if (status_go) begin
        pending_valid <= 1'b0;
      end
      if (batch_done & (pending_ahead != '0)) begin
        pending_ahead <= pending_ahead - RECORD_COUNT_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_valid & status_ready) begin
      pending_data <= status_data;
      pending_tag <= status_tag;
    end
  end

  // Next word for the output
  assign push = word_flush | status_go;

  always_comb begin
    if (status_go) begin
      push_word.data = pending_data;
      push_word.status = 1'b1;
      push_word.last = 1'b1;
      push_word.tag = pending_tag;
      push_word.count = '0;
    end else begin
      push_word.data = word_data;
      push_word.status = 1'b0;
      push_word.last = end_here;
      push_word.tag = tag_fifo[tag_read];
      push_word.count = word_count;
    end
  end

  // Output register and its skid register. bitmap_ready goes straight to the
  // output register's load, so a word can leave every cycle.
  assign out_free = ~bitmap_valid | bitmap_ready;

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_word <= skid_valid ? skid_word : push_word;
    end
    if (push & (skid_valid | ~out_free)) begin
      skid_word <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= skid_valid & push;
    end else begin
      skid_valid <= skid_valid | push;
    end
    bitmap_valid <= rst_n & port_allow & ~rst & (out_free ? (skid_valid | push) : 1'b1);
  end

  assign bitmap_data = out_word.data;
  assign bitmap_status = out_word.status;
  assign bitmap_last = out_word.last;
  assign bitmap_tag = out_word.tag;
  assign bitmap_count = out_word.count;

endmodule
