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
  output logic                                  output_held,
  output logic                                  status_queued,
  output logic                                  batch_sent,
  output logic                                  backlog,
  output logic [WORD_W-1:0]                     bitmap_data,
  output logic                                  bitmap_status,
  output logic                                  bitmap_last,
  output logic [TAG_W-1:0]                      bitmap_tag,
  output logic [COUNT_W-1:0]                    bitmap_count
);

  localparam int STAMP_W = 2;
  localparam int COLUMNS = PROBE_KEYS;
  localparam int COLUMN_W = $clog2(COLUMNS);
  localparam int ROB_ROWS = ROB_ENTRIES / COLUMNS;
  localparam int ROW_INDEX_W = SEQ_W - COLUMN_W;
  localparam int RECORDS = 16;
  localparam int RECORD_W = $clog2(RECORDS);
  localparam int RECORD_COUNT_W = $clog2(RECORDS + 1);
  localparam int RECORD_MARGIN = 4;
  localparam int FIRST_RETIRE = 8;
  localparam int LATE_DELAY = FIRST_RETIRE;

  // Age of a key, counted from the cycle that its allocation reaches this
  // unit, at which its bit can first retire when no bank conflict delays it.
  // Stamps keep the age modulo four. Keys allocated nine or more cycles ago
  // are marked late by the allocation pointer of that time, so a stamp that
  // has wrapped never passes for a fresh one.
  localparam logic [STAMP_W-1:0] FIRST_RETIRE_AGE = STAMP_W'(FIRST_RETIRE % (1 << STAMP_W));

  typedef struct packed {
    logic [WORD_W-1:0]  data;
    logic               status;
    logic               last;
    logic [TAG_W-1:0]   tag;
    logic [COUNT_W-1:0] count;
  } word_t;

  logic [STAMP_W-1:0]                          now;

  // Reorder buffer, entry (row, column) holds sequence number 4 x row + column
  logic [ROB_ROWS-1:0][COLUMNS-1:0]                east_done;
  logic [ROB_ROWS-1:0][COLUMNS-1:0]                north_done;
  logic [ROB_ROWS-1:0][COLUMNS-1:0]                hit;
  logic [ROB_ROWS-1:0][COLUMNS-1:0][STAMP_W-1:0]   stamp;
  logic [ROB_ROWS-1:0][COLUMNS-1:0]                east_set;
  logic [ROB_ROWS-1:0][COLUMNS-1:0]                north_set;
  logic [ROB_ROWS-1:0][COLUMNS-1:0]                hit_set;
  logic [ROB_ROWS-1:0][COLUMNS-1:0]                stamp_write;
  logic [ROB_ROWS-1:0][COLUMNS-1:0]                retire_clear;
  logic [LANES-1:0][ARMS-1:0][ROB_ROWS-1:0]   result_row;
  logic [LANES-1:0][ARMS-1:0][COLUMNS-1:0]    result_column;
  logic [COLUMN_W-1:0]                         alloc_column;
  logic [ROW_INDEX_W-1:0]                      alloc_row;
  logic [COLUMNS-1:0][COLUMN_W-1:0]            alloc_offset;
  logic [COLUMNS-1:0][ROW_INDEX_W-1:0]         alloc_row_index;

  logic [SEQ_W:0]                              head_pos;
  logic [COLUMN_W-1:0]                         head_column;
  logic [COLUMNS-1:0][ROB_ROWS-1:0]                column_row;
  logic [COLUMNS-1:0][COLUMN_W-1:0]            column_offset;
  logic [COLUMNS-1:0]                          column_done;
  logic [COLUMNS-1:0]                          column_hit;
  logic [COLUMNS-1:0][STAMP_W-1:0]             column_stamp;
  logic [COLUMNS-1:0]                          column_retire;
  logic [STAMP_W-1:0]                          head_stamp;
  logic [STAMP_W-1:0]                          head_age;
  logic [SEQ_W:0]                              alloc_total;
  logic [LATE_DELAY-1:0][SEQ_W:0]              alloc_past;
  logic [SEQ_W:0]                              late_distance;
  logic                                        head_late;
  logic                                        head_fresh;
  logic [2:0]                                  retire;

  logic [RECORDS-1:0][TAG_W-1:0]               tag_fifo;
  logic [RECORD_W-1:0]                         tag_read;
  logic [RECORD_W-1:0]                         tag_write;
  logic [RECORD_COUNT_W-1:0]                   tag_count;
  logic [RECORD_COUNT_W-1:0]                   tag_count_next;
  logic [RECORDS-1:0][SEQ_W:0]                 end_fifo;
  logic [RECORD_COUNT_W-1:0]                   end_count;
  logic [RECORD_COUNT_W-1:0]                   end_count_next;
  logic [RECORD_COUNT_W-1:0]                   end_slot;
  logic                                        end_here;
  logic [COLUMNS-1:0][SEQ_W:0]                 column_seq;
  logic [COLUMNS-1:0][SEQ_W:0]                 column_seq_step;
  logic [COLUMNS-1:0]                          column_end_first;
  logic [COLUMNS-1:0]                          column_end_second;
  logic [COLUMNS-1:0]                          column_end_third;
  logic [COLUMNS-1:0]                          column_cross;
  logic [COLUMNS-1:0]                          column_at_end;
  logic [COLUMNS-1:0]                          column_ok;
  logic                                        write_first;
  logic                                        write_second;
  logic                                        write_third;
  logic [LANES:0]                              cross_at;
  logic [LANES:0]                              cross_upto;
  logic [LANES-1:0][2:0]                       next_place;
  logic [LANES-1:0]                            reach;
  logic [LANES:0]                              retire_is;
  logic [LANES-1:0]                            hit_at;
  logic                                        batch_done;

  logic [WORD_W-1:0]                           word_data;
  logic [COUNT_W-1:0]                          word_count;
  logic                                        word_hold;
  logic                                        word_last;
  logic                                        word_ends;
  logic                                        word_full;
  logic                                        word_due;
  logic                                        word_flush;
  logic                                        word_stall;
  logic [COUNT_W-1:0]                          word_base;
  logic [WORD_W-1:0]                           word_base_data;
  logic [WORD_W-1:0]                           word_add;
  logic [LANES:0][COUNT_W-1:0]                 word_sum;
  logic                                        word_close;

  logic [LANES-1:0]                            next_data;
  logic [2:0]                                  next_count;
  logic [LANES-1:0]                            next_add;
  logic [LANES:0][2:0]                         next_sum;

  logic                                        pending_valid;
  logic [WORD_W-1:0]                           pending_data;
  logic [TAG_W-1:0]                            pending_tag;
  logic [RECORD_COUNT_W-1:0]                   pending_ahead;
  logic                                        status_go;

  logic                                        push;
  word_t                                       push_word;
  word_t                                       out_word;
  word_t                                       skid_word;
  logic                                        skid_valid;
  logic                                        out_free;
  logic                                        bitmap_valid_local;
  logic                                        valid_next;

  // Free-running time stamp counter
  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + STAMP_W'(1);
    end
  end

  // Decode the results by sequence number, row and column apart
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int arm = 0; arm < ARMS; arm++) begin
        for (int row = 0; row < ROB_ROWS; row++) begin
          result_row[lane][arm][row] = result_valid[lane][arm] & (result_seq[lane][arm][SEQ_W-1:COLUMN_W] == ROW_INDEX_W'(row));
        end
        for (int column = 0; column < COLUMNS; column++) begin
          result_column[lane][arm][column] = result_seq[lane][arm][COLUMN_W-1:0] == COLUMN_W'(column);
        end
      end
    end
  end

  always_comb begin
    east_set = '0;
    north_set = '0;
    hit_set = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < ROB_ROWS; row++) begin
        for (int column = 0; column < COLUMNS; column++) begin
          east_set[row][column] = east_set[row][column] | (result_row[lane][0][row] & result_column[lane][0][column]);
          north_set[row][column] = north_set[row][column] | (result_row[lane][1][row] & result_column[lane][1][column]);
          hit_set[row][column] = hit_set[row][column]
                                 | (result_row[lane][0][row] & result_column[lane][0][column] & result_hit[lane][0])
                                 | (result_row[lane][1][row] & result_column[lane][1][column] & result_hit[lane][1]);
        end
      end
    end
  end

  // Decode the allocated entries, up to one per column
  assign alloc_column = alloc_first[COLUMN_W-1:0];
  assign alloc_row = alloc_first[SEQ_W-1:COLUMN_W];

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      alloc_offset[column] = COLUMN_W'(column) - alloc_column;
      alloc_row_index[column] = alloc_row + ROW_INDEX_W'(COLUMN_W'(column) < alloc_column);
      for (int row = 0; row < ROB_ROWS; row++) begin
        stamp_write[row][column] = alloc_valid & (3'(alloc_offset[column]) < alloc_count)
                                   & (alloc_row_index[column] == ROW_INDEX_W'(row));
      end
    end
  end

  // Offset of each column from the head inside the retire window
  assign head_column = head_pos[COLUMN_W-1:0];

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_offset[column] = COLUMN_W'(column) - head_column;
    end
  end

  // Clear the retired entries
  always_comb begin
    for (int row = 0; row < ROB_ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        retire_clear[row][column] = column_row[column][row] & column_retire[column];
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
    for (int row = 0; row < ROB_ROWS; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (stamp_write[row][column]) begin
          stamp[row][column] <= now - STAMP_W'(alloc_wait);
        end
      end
    end
  end

  // Read the retire window column by column
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_done[column] = 1'b0;
      column_hit[column] = 1'b0;
      column_stamp[column] = '0;
      for (int row = 0; row < ROB_ROWS; row++) begin
        column_done[column] = column_done[column] | (column_row[column][row] & east_done[row][column] & north_done[row][column]);
        column_hit[column] = column_hit[column] | (column_row[column][row] & hit[row][column]);
        column_stamp[column] = column_stamp[column] | ({STAMP_W{column_row[column][row]}} & stamp[row][column]);
      end
    end
    head_stamp = column_stamp[head_column];
  end

  assign head_age = now - head_stamp;

  // Keep the allocation pointer of eight cycles back
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_total <= '0;
      alloc_past <= '0;
    end else begin
      alloc_total <= alloc_total + (SEQ_W + 1)'(alloc_valid ? alloc_count : 3'd0);
      alloc_past <= {alloc_past[LATE_DELAY-2:0], alloc_total};
    end
  end

  // Check whether the head key is fresh
  assign late_distance = alloc_past[LATE_DELAY-1] - head_pos;
  assign head_late = (late_distance != '0) & (late_distance <= (SEQ_W + 1)'(ROB_ENTRIES));
  assign head_fresh = (head_age == FIRST_RETIRE_AGE) & ~head_late;

  // Batch ends. The word register ends its batch when it already holds the
  // batch's last bits, or when the head entry is the batch end. The next
  // recorded end then closes the word that follows inside the retire window,
  // and the end after that stops the retire.
  assign end_here = (end_count != '0) & column_end_first[head_column];
  assign word_ends = word_last | end_here;

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_cross[column] = word_ends ? (end_count > RECORD_COUNT_W'(1)) & column_end_second[column]
                                       : (end_count != '0) & column_end_first[column];
      column_at_end[column] = word_ends ? (end_count > RECORD_COUNT_W'(2)) & column_end_third[column]
                                        : (end_count > RECORD_COUNT_W'(1)) & column_end_second[column];
    end
  end

  // Find the window place of the closing batch end. Bits from there on go
  // to the next word register.
  always_comb begin
    for (int place = 0; place <= LANES; place++) begin
      cross_at[place] = 1'b0;
      for (int column = 0; column < COLUMNS; column++) begin
        if ((place < COLUMNS) && (3'(column_offset[column]) == 3'(place))) begin
          cross_at[place] = cross_at[place] | column_cross[column];
        end
      end
    end
    for (int place = 0; place <= LANES; place++) begin
      cross_upto[place] = 1'b0;
      for (int earlier = 0; earlier <= place; earlier++) begin
        cross_upto[place] = cross_upto[place] | cross_at[earlier];
      end
    end
    for (int place = 0; place < LANES; place++) begin
      next_place[place] = '0;
      for (int earlier = 0; earlier < place; earlier++) begin
        next_place[place] = next_place[place] + 3'(cross_upto[earlier]);
      end
    end
  end

  // Compare each column's next entry with the first three batch ends a cycle
  // ahead. Every outcome of this cycle's retire and record update is compared
  // from registers, and the late retire and record signals only pick one, so
  // no comparator stands in the retire path.
  assign write_first = batch_end_valid & (end_slot == RECORD_COUNT_W'(0));
  assign write_second = batch_end_valid & (end_slot == RECORD_COUNT_W'(1));
  assign write_third = batch_end_valid & (end_slot == RECORD_COUNT_W'(2));

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_end_first[column] <= column_retire[column]
        ? (write_first ? (column_seq_step[column] == batch_end_pos)
                       : (batch_done ? (column_seq_step[column] == end_fifo[1]) : (column_seq_step[column] == end_fifo[0])))
        : (write_first ? (column_seq[column] == batch_end_pos)
                       : (batch_done ? (column_seq[column] == end_fifo[1]) : (column_seq[column] == end_fifo[0])));
      column_end_second[column] <= column_retire[column]
        ? (write_second ? (column_seq_step[column] == batch_end_pos)
                        : (batch_done ? (column_seq_step[column] == end_fifo[2]) : (column_seq_step[column] == end_fifo[1])))
        : (write_second ? (column_seq[column] == batch_end_pos)
                        : (batch_done ? (column_seq[column] == end_fifo[2]) : (column_seq[column] == end_fifo[1])));
      column_end_third[column] <= column_retire[column]
        ? (write_third ? (column_seq_step[column] == batch_end_pos)
                       : (batch_done ? (column_seq_step[column] == end_fifo[3]) : (column_seq_step[column] == end_fifo[2])))
        : (write_third ? (column_seq[column] == batch_end_pos)
                       : (batch_done ? (column_seq[column] == end_fifo[3]) : (column_seq[column] == end_fifo[2])));
    end
  end

  // Word register: send when full, at the end of its batch, or when its
  // oldest bit would miss the latency bound by waiting longer. A word sent
  // at its batch end hands over to the next word register. A word that is
  // due but held up by the output keeps collecting bits until it is full or
  // ends its batch, so that backpressure does not also shorten the words.
  assign word_full = word_count > COUNT_W'(WORD_W - LANES);
  assign word_due = word_ends | word_full | ((word_count != '0) & ~word_hold);
  assign status_go = pending_valid & (pending_ahead == '0) & ~skid_valid;
  assign word_flush = word_due & ~skid_valid & ~status_go;
  assign word_stall = (word_ends | word_full) & ~word_flush;
  assign word_base = word_flush ? (word_ends ? COUNT_W'(next_count) : '0) : word_count;
  assign word_base_data = (word_flush & word_ends) ? WORD_W'(next_data) : ((word_base == '0) ? '0 : word_data);

  // A column retires when it and every column ahead of it in the window are
  // complete, and its entry lies before the limiting batch end. The order of
  // the columns follows from the head column alone, so no rotation of the
  // window stands in the path.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_ok[column] = column_done[column] & ~column_at_end[column];
    end
    for (int column = 0; column < COLUMNS; column++) begin
      column_retire[column] = ~word_stall & (3'(column_offset[column]) < 3'(LANES)) & column_ok[column];
      for (int ahead = 0; ahead < COLUMNS; ahead++) begin
        if (column_offset[ahead] < column_offset[column]) begin
          column_retire[column] = column_retire[column] & column_ok[ahead];
        end
      end
    end
  end

  // Mark how far the retire reaches into the window, and the hit bit at
  // each window place
  always_comb begin
    for (int place = 0; place < LANES; place++) begin
      reach[place] = ~word_stall;
      hit_at[place] = 1'b0;
      for (int column = 0; column < COLUMNS; column++) begin
        if (3'(column_offset[column]) <= 3'(place)) begin
          reach[place] = reach[place] & column_ok[column];
        end
        if (3'(column_offset[column]) == 3'(place)) begin
          hit_at[place] = column_hit[column];
        end
      end
    end
  end

  // Decode the retire count one-hot, so that the sums after it are picked
  // from sums formed ahead
  always_comb begin
    retire_is[0] = ~reach[0];
    for (int count = 1; count < LANES; count++) begin
      retire_is[count] = reach[count-1] & ~reach[count];
    end
    retire_is[LANES] = reach[LANES-1];
    retire = '0;
    for (int count = 1; count <= LANES; count++) begin
      retire = retire | ({3{retire_is[count]}} & 3'(count));
    end
  end

  // Place the retiring bits behind the bits already in the word, and the
  // bits past a closing batch end into the next word
  always_comb begin
    for (int position = 0; position < WORD_W; position++) begin
      word_add[position] = 1'b0;
      for (int place = 0; place < LANES; place++) begin
        if (word_base + COUNT_W'(place) == COUNT_W'(position)) begin
          word_add[position] = word_add[position] | (reach[place] & hit_at[place] & ~cross_upto[place]);
        end
      end
    end
    for (int position = 0; position < LANES; position++) begin
      next_add[position] = 1'b0;
      for (int place = 0; place < LANES; place++) begin
        if (next_place[place] == 3'(position)) begin
          next_add[position] = next_add[position] | (reach[place] & hit_at[place] & cross_upto[place]);
        end
      end
    end
  end

  // Form the counts of both words for each retire count
  always_comb begin
    for (int count = 0; count <= LANES; count++) begin
      word_sum[count] = word_base;
      next_sum[count] = '0;
      for (int place = 0; place < count; place++) begin
        word_sum[count] = word_sum[count] + (cross_upto[place] ? COUNT_W'(0) : COUNT_W'(1));
        next_sum[count] = next_sum[count] + 3'(cross_upto[place]);
      end
    end
  end

  assign word_close = |(retire_is & cross_upto);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_count <= '0;
      word_hold <= 1'b0;
      word_last <= 1'b0;
      next_count <= '0;
      next_data <= '0;
    end else if (~word_stall) begin
      for (int count = 0; count <= LANES; count++) begin
        if (retire_is[count]) begin
          word_count <= word_sum[count];
          next_count <= next_sum[count];
        end
      end
      word_hold <= (word_base == '0) & reach[0] & head_fresh;
      word_last <= word_close;
      next_data <= next_add;
    end
    word_data <= word_base_data | word_add;
  end

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_seq_step[column] = column_seq[column] + (SEQ_W + 1)'(COLUMNS);
    end
  end

  // Retire pointer. Each column keeps a one-hot copy of the row of its next
  // entry, which moves on when that entry retires.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_pos <= '0;
      for (int column = 0; column < COLUMNS; column++) begin
        column_row[column] <= ROB_ROWS'(1);
        column_seq[column] <= (SEQ_W + 1)'(column);
      end
      retire_count <= '0;
    end else begin
      for (int count = 0; count <= LANES; count++) begin
        if (retire_is[count]) begin
          head_pos <= head_pos + (SEQ_W + 1)'(count);
        end
      end
      for (int column = 0; column < COLUMNS; column++) begin
        if (column_retire[column]) begin
          column_row[column] <= {column_row[column][ROB_ROWS-2:0], column_row[column][ROB_ROWS-1]};
          column_seq[column] <= column_seq_step[column];
        end
      end
      retire_count <= retire;
    end
  end

  // Batch records: tags in a ring, batch ends in a shift register whose
  // first entries are read without a mux
  assign batch_done = word_flush & word_ends;
  assign tag_count_next = tag_count + RECORD_COUNT_W'(batch_start_valid) - RECORD_COUNT_W'(batch_done);
  assign end_count_next = end_count + RECORD_COUNT_W'(batch_end_valid) - RECORD_COUNT_W'(batch_done);
  assign end_slot = batch_done ? end_count - RECORD_COUNT_W'(1) : end_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read <= '0;
      tag_write <= '0;
      tag_count <= '0;
      end_count <= '0;
      record_room <= 1'b0;
    end else begin
      if (batch_start_valid) begin
        tag_write <= tag_write + RECORD_W'(1);
      end
      if (batch_done) begin
        tag_read <= tag_read + RECORD_W'(1);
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
    for (int slot = 0; slot < RECORDS; slot++) begin
      if (batch_end_valid & (end_slot == RECORD_COUNT_W'(slot))) begin
        end_fifo[slot] <= batch_end_pos;
      end else if (batch_done & (slot < RECORDS - 1)) begin
        end_fifo[slot] <= end_fifo[(slot + 1) % RECORDS];
      end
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
      push_word.last = word_ends;
      push_word.tag = tag_fifo[tag_read];
      push_word.count = word_count;
    end
  end

  // Output register and its skid register. bitmap_ready goes straight to the
  // output register's load, so a word can leave every cycle.
  assign out_free = ~bitmap_valid_local | bitmap_ready;

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_word <= skid_valid ? skid_word : push_word;
    end
    if (push) begin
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
  end

  // Give the pin a register of its own; the twin drives the loads inside
  assign valid_next = rst_n & port_allow & ~rst & (out_free ? (skid_valid | push) : 1'b1);

  always_ff @(posedge clk) begin
    bitmap_valid <= valid_next;
    bitmap_valid_local <= valid_next;
  end

  // Tell the ingress that a word waited at the port at this edge
  always_ff @(posedge clk) begin
    if (rst) begin
      output_held <= 1'b0;
    end else begin
      output_held <= bitmap_valid_local & ~bitmap_ready;
    end
  end

  // Tell the ingress that a status packet was queued, or that a word ending
  // a batch or a status packet left, at this edge
  always_ff @(posedge clk) begin
    if (rst) begin
      status_queued <= 1'b0;
      batch_sent <= 1'b0;
    end else begin
      status_queued <= status_valid & status_ready;
      batch_sent <= bitmap_valid_local & bitmap_ready & out_word.last;
    end
  end

  // Mark the backlog of a stall, from a word held at the port until no word
  // waits behind the output register and no entry is overdue. The words
  // count misses the words that leave before their batch ends, and after a
  // stall no such word is held to its deadline, so a backlog of long batches
  // leaves more words than it counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= 1'b0;
    end else begin
      backlog <= (bitmap_valid_local & ~bitmap_ready) | (backlog & (skid_valid | head_late | word_stall));
    end
  end

  assign bitmap_data = out_word.data;
  assign bitmap_status = out_word.status;
  assign bitmap_last = out_word.last;
  assign bitmap_tag = out_word.tag;
  assign bitmap_count = out_word.count;

endmodule
