// Probe ingress

module cf_probe_ingress
  import cf_pkg::*;
#(
  parameter int LANES = 4,
  parameter int QUEUE_DEPTH = 6
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               rst_n,
  input  logic                               port_allow,
  input  logic                               probe_valid,
  input  logic [PROBE_KEYS-1:0][KEY_W-1:0]   probe_data,
  input  logic [PROBE_KEYS-1:0]              probe_keep,
  input  logic                               probe_last,
  input  logic [TAG_W-1:0]                   probe_tag,
  output logic                               probe_ready,
  input  logic                               probe_open,
  output logic                               probe_idle,
  output logic [LANES-1:0]                   key_valid,
  output logic [LANES-1:0][KEY_W-1:0]        key,
  output logic [LANES-1:0][SEQ_W-1:0]        key_seq,
  input  logic [LANES-1:0][ARMS-1:0]         key_credit,
  input  logic [LANES-1:0]                   lane_idle,
  output logic                               alloc_valid,
  output logic [SEQ_W-1:0]                   alloc_first,
  output logic [2:0]                         alloc_count,
  output logic [1:0]                         alloc_wait,
  output logic                               batch_start_valid,
  output logic [TAG_W-1:0]                   batch_start_tag,
  output logic                               batch_end_valid,
  output logic [SEQ_W:0]                     batch_end_pos,
  input  logic [2:0]                         retire_count,
  input  logic                               record_room
);

  localparam int CARRY = PROBE_KEYS - 1;
  localparam int SOURCES = CARRY + PROBE_KEYS;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int ROB_COUNT_W = $clog2(ROB_ENTRIES + 1);

  typedef struct packed {
    logic [PROBE_KEYS-1:0][KEY_W-1:0] data;
    logic [PROBE_KEYS-1:0]            keep;
    logic                             last;
    logic [TAG_W-1:0]                 tag;
  } beat_t;

  beat_t                          pin_beat;
  beat_t                          head;
  beat_t                          second;
  logic                           head_valid;
  logic                           second_valid;
  logic [1:0]                     head_wait;
  logic [1:0]                     second_wait;
  logic                           arrive;
  logic                           head_free;
  logic [1:0]                     held_next;

  logic [CARRY-1:0][KEY_W-1:0]    carry;
  logic [1:0]                     carry_count;
  logic [1:0]                     carry_wait;
  logic [2:0]                     carry_left;

  logic [SEQ_W:0]                 alloc_ptr;
  logic                           in_batch;
  logic [LANES-1:0]               lane_open;
  logic                           rob_open;
  logic [ROB_COUNT_W-1:0]         rob_count;
  logic [ROB_COUNT_W-1:0]         rob_count_next;
  logic [LANES-1:0][ARMS-1:0][CREDIT_W-1:0] in_lane;
  logic [LANES-1:0][ARMS-1:0][CREDIT_W-1:0] in_lane_next;

  logic                           allow;
  logic [2:0]                     head_keys;
  logic [PROBE_KEYS-1:0][2:0]     head_rank;
  logic [2:0]                     open_lanes;
  logic [LANES-1:0][2:0]          lane_rank;
  logic                           take;
  logic [2:0]                     offered;
  logic [2:0]                     issued;
  logic [LANES-1:0][SOURCES-1:0]  lane_pick;
  logic [CARRY-1:0][SOURCES-1:0]  carry_pick;
  logic [SOURCES-1:0][KEY_W-1:0]  source;

  // Keys present in the head beat and the rank of each among them
  always_comb begin
    head_keys = '0;
    for (int slot = 0; slot < PROBE_KEYS; slot++) begin
      head_rank[slot] = head_keys;
      head_keys = head_keys + 3'(head.keep[slot]);
    end
  end

  // Lanes with room, and the rank of each among them
  always_comb begin
    open_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rank[lane] = open_lanes;
      open_lanes = open_lanes + 3'(lane_open[lane]);
    end
  end

  // Take the head beat only when the carry leaves this cycle and the rest fits in it
  assign allow = port_allow & ~rst & rob_open;
  assign take = allow & record_room & head_valid & (open_lanes >= 3'(carry_count))
                & (3'(carry_count) + head_keys <= open_lanes + 3'(CARRY));
  assign offered = take ? 3'(carry_count) + head_keys : 3'(carry_count);
  assign issued = ~allow ? 3'd0 : (offered < open_lanes) ? offered : open_lanes;
  assign carry_left = offered - issued;

  // Sources in key order: the carry first, then the head beat
  always_comb begin
    for (int slot = 0; slot < CARRY; slot++) begin
      source[slot] = carry[slot];
    end
    for (int slot = 0; slot < PROBE_KEYS; slot++) begin
      source[CARRY + slot] = head.data[slot];
    end
  end

  // One-hot choice of the source of list position `position`
  function automatic logic [SOURCES-1:0] pick(input logic [2:0] position);
    logic [SOURCES-1:0] choice;
    for (int slot = 0; slot < CARRY; slot++) begin
      choice[slot] = (position == 3'(slot)) & (3'(slot) < 3'(carry_count));
    end
    for (int slot = 0; slot < PROBE_KEYS; slot++) begin
      choice[CARRY + slot] = head.keep[slot] & (position == 3'(carry_count) + head_rank[slot]);
    end
    return choice;
  endfunction

  // Select one key per open lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pick[lane] = pick(lane_rank[lane]);
      key_valid[lane] = lane_open[lane] & (lane_rank[lane] < issued);
      key_seq[lane] = alloc_ptr[SEQ_W-1:0] + SEQ_W'(lane_rank[lane]);
      key[lane] = '0;
      for (int slot = 0; slot < SOURCES; slot++) begin
        key[lane] = key[lane] | ({KEY_W{lane_pick[lane][slot]}} & source[slot]);
      end
    end
    for (int slot = 0; slot < CARRY; slot++) begin
      carry_pick[slot] = pick(issued + 3'(slot));
    end
  end

  // Carry the keys that found no lane
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < CARRY; slot++) begin
      carry[slot] <= '0;
      for (int from = 0; from < SOURCES; from++) begin
        if (carry_pick[slot][from]) begin
          carry[slot] <= source[from];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_count <= '0;
      carry_wait <= '0;
    end else begin
      carry_count <= carry_left[1:0];
      if (take) begin
        carry_wait <= (head_wait == 2'd3) ? 2'd3 : head_wait + 2'd1;
      end else if (carry_wait != 2'd3) begin
        carry_wait <= carry_wait + 2'd1;
      end
    end
  end

  // Beat registers at the pins: the head and one more beat behind it
  assign pin_beat.data = probe_data;
  assign pin_beat.keep = probe_keep;
  assign pin_beat.last = probe_last;
  assign pin_beat.tag = probe_tag;
  assign arrive = probe_valid & probe_ready;
  assign head_free = ~head_valid | take;

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= second_valid ? second : pin_beat;
    end
    if ((head_free & second_valid) | (~head_free & ~second_valid)) begin
      second <= pin_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      head_wait <= '0;
      second_wait <= '0;
    end else begin
      if (head_free) begin
        head_valid <= second_valid | arrive;
        head_wait <= second_valid ? ((second_wait == 2'd3) ? 2'd3 : second_wait + 2'd1) : 2'd0;
      end else if (head_wait != 2'd3) begin
        head_wait <= head_wait + 2'd1;
      end
      if (head_free & second_valid) begin
        second_valid <= arrive;
        second_wait <= '0;
      end else if (~head_free & ~second_valid) begin
        second_valid <= arrive;
        second_wait <= '0;
      end else if (second_wait != 2'd3) begin
        second_wait <= second_wait + 2'd1;
      end
    end
  end

  // Ready falls at the edge that samples rst_n low, and stays low while
  // a beat arriving now could leave no room for another
  assign held_next = 2'(head_valid) + 2'(second_valid) - 2'(take) + 2'(arrive);

  always_ff @(posedge clk) begin
    probe_ready <= rst_n & port_allow & ~rst & probe_open & (held_next <= 2'd1);
  end

  // Sequence numbers and batch records
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      in_batch <= 1'b0;
      alloc_valid <= 1'b0;
      batch_start_valid <= 1'b0;
      batch_end_valid <= 1'b0;
    end else begin
      alloc_ptr <= alloc_ptr + (SEQ_W + 1)'(issued);
      if (take) begin
        in_batch <= ~head.last;
      end
      alloc_valid <= issued != 3'd0;
      batch_start_valid <= take & ~in_batch;
      batch_end_valid <= take & head.last;
    end
    alloc_first <= alloc_ptr[SEQ_W-1:0];
    alloc_count <= issued;
    alloc_wait <= (carry_count != 2'd0) ? carry_wait : head_wait;
    batch_start_tag <= head.tag;
    batch_end_pos <= alloc_ptr + (SEQ_W + 1)'(carry_count) + (SEQ_W + 1)'(head_keys);
  end

  // Credits: keys sent to a lane and not yet out of its arm queues
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int arm = 0; arm < ARMS; arm++) begin
        in_lane_next[lane][arm] = in_lane[lane][arm] + CREDIT_W'(key_valid[lane]) - CREDIT_W'(key_credit[lane][arm]);
      end
    end
  end

  // Reorder buffer entries in use
  assign rob_count_next = rob_count + ROB_COUNT_W'(issued) - ROB_COUNT_W'(retire_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_lane <= '0;
      lane_open <= '0;
      rob_count <= '0;
      rob_open <= 1'b0;
    end else begin
      in_lane <= in_lane_next;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_open[lane] <= 1'b1;
        for (int arm = 0; arm < ARMS; arm++) begin
          if (in_lane_next[lane][arm] >= CREDIT_W'(QUEUE_DEPTH)) begin
            lane_open[lane] <= 1'b0;
          end
        end
      end
      rob_count <= rob_count_next;
      rob_open <= rob_count_next <= ROB_COUNT_W'(ROB_ENTRIES - LANES);
    end
  end

  // Nothing held here and nothing in any lane
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_idle <= 1'b1;
    end else begin
      probe_idle <= ~(head_valid & ~take) & ~second_valid & ~arrive & (carry_left == 3'd0)
                    & (&lane_idle) & ~(|key_valid);
    end
  end

endmodule
