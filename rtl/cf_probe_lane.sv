// Probe lane

module cf_probe_lane
  import cf_pkg::*;
#(
  parameter int LANE = 0,
  parameter int QUEUE_DEPTH = 5
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic                                     cfg_valid,
  input  logic [CFG_ADDR_W-1:0]                    cfg_addr,
  input  logic [WORD_W-1:0]                        cfg_data,
  input  logic                                     configured,
  input  logic                                     pass_all,
  input  logic                                     key_wake,
  input  logic                                     key_valid,
  input  logic [KEY_W-1:0]                         key,
  input  logic [SEQ_W-1:0]                         key_seq,
  output logic [ARMS-1:0]                          key_credit,
  output logic                                     idle,
  input  logic [STASH_ENTRIES-1:0]                 stash_valid,
  input  logic [STASH_ENTRIES-1:0][FP_W-1:0]       stash_fp,
  input  logic [STASH_ENTRIES-1:0][IDX_W-1:0]      stash_index,
  input  logic [STASH_ENTRIES-1:0][IDX_W-1:0]      stash_other,
  output logic [ARMS-1:0]                          req_valid,
  output logic [ARMS-1:0][LBANK_W-1:0]             req_bank,
  output logic [ARMS-1:0][ROW_W-1:0]               req_row,
  input  logic [ARMS-1:0]                          req_grant,
  input  logic [ARMS-1:0]                          rd_valid,
  input  logic [ARMS-1:0][WORD_W-1:0]              rd_data,
  output logic [ARMS-1:0]                          result_valid,
  output logic [ARMS-1:0][SEQ_W-1:0]               result_seq,
  output logic [ARMS-1:0]                          result_hit
);

  // Read data returns in the cycle after the fourth edge behind the grant
  localparam int READ_DELAY = 4;

  typedef struct packed {
    logic                pass;
    logic [SEQ_W-1:0]    seq;
    logic [FP_W-1:0]     fp;
    logic [LBANK_W-1:0]  bank;
    logic [ROW_W-1:0]    row;
  } request_t;

  typedef struct packed {
    logic                pass;
    logic                stash;
    logic [SEQ_W-1:0]    seq;
    logic [FP_W-1:0]     fp;
  } pending_t;

  logic                    lane_clk;
  logic                    lane_enable;
  logic                    cfg_pending;
  logic                    busy;

  logic                    valid_1;
  logic [SEQ_W-1:0]        seq_1;
  logic [SEQ_W-1:0]        seq_2;
  logic                    hashed_valid;
  logic [IDX_W-1:0]        index_1;
  logic [FP_W-1:0]         fp;
  // Bit 12 of alt is always one, and the arm of i2 follows from i1
  // verilator lint_off UNUSEDSIGNAL
  logic [IDX_W-1:0]        alt;
  // verilator lint_on UNUSEDSIGNAL
  logic [IDX_W-2:0]        index_2;
  logic [IDX_W-2:0]        east_index;
  logic [IDX_W-2:0]        north_index;
  logic                    pass;
  logic [STASH_ENTRIES-1:0][IDX_W-2:0] stash_east;
  logic [STASH_ENTRIES-1:0]            copy_valid;
  logic [STASH_ENTRIES-1:0][FP_W-1:0]  copy_fp;
  logic [STASH_ENTRIES-1:0][IDX_W-2:0] copy_east;
  logic                    stash_hit;

  request_t [ARMS-1:0]     push_data;
  logic [ARMS-1:0]         head_valid;
  request_t [ARMS-1:0]     head;
  logic [ARMS-1:0]         pop;

  logic [ARMS-1:0][READ_DELAY-1:0] pending_valid;
  pending_t [ARMS-1:0][READ_DELAY-1:0] pending;
  logic [ARMS-1:0]         slot_hit;

  // Clock gate for the lane and its hash stages. The ingress wakes the lane
  // in every cycle in which it may send a key, from registers alone, because
  // key_valid itself comes too late for the gate. The coefficient rows gate
  // their own clocks behind this one, so a coefficient write opens it too,
  // also in the next cycle, when the hash's staged copy loads the row.
  assign busy = valid_1 | hashed_valid | (|head_valid) | (|pending_valid) | (|result_valid);
  assign lane_enable = rst | key_wake | cfg_valid | cfg_pending | busy;
  assign idle = ~busy;

  cf_clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // Hash stages 1 and 2
  cf_key_hash u_hash (
    .clk(lane_clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_pending(cfg_pending),
    .in_valid(key_valid),
    .in_key(key),
    .out_valid(hashed_valid),
    .out_index(index_1),
    .out_fp(fp)
  );

  // Sequence numbers beside the hash
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= key_valid;
    end
    seq_1 <= key_seq;
    seq_2 <= seq_1;
  end

  // Alternate bucket
  cf_alt_hash u_alt (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .fp(fp),
    .alt(alt)
  );

  assign index_2 = index_1[IDX_W-2:0] ^ alt[IDX_W-2:0];

  // Put each bucket in its arm; bit 12 differs between the two
  assign east_index = index_1[IDX_W-1] ? index_2 : index_1[IDX_W-2:0];
  assign north_index = index_1[IDX_W-1] ? index_1[IDX_W-2:0] : index_2;

  // Unconfigured or pass-all keys skip the banks
  assign pass = ~configured | pass_all;

  // Requests of both arms
  always_comb begin
    push_data[0].pass = pass;
    push_data[0].seq = seq_2;
    push_data[0].fp = fp;
    push_data[0].bank = east_index[ROW_W +: LBANK_W];
    push_data[0].row = east_index[ROW_W-1:0];
    push_data[1].pass = pass;
    push_data[1].seq = seq_2;
    push_data[1].fp = fp;
    push_data[1].bank = north_index[ROW_W +: LBANK_W];
    push_data[1].row = north_index[ROW_W-1:0];
  end

  // Keep a copy of the stash in the lane, with each entry's east bucket
  // chosen ahead, so the compare below starts at the lane's own registers.
  // The copy trails the engine's stash by one cycle. That is safe because the
  // stream arbiter drains the builds before it lets probes in, so the stash
  // does not change while a lane holds a key; the assertion below checks it.
  always_comb begin
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      stash_east[entry] = stash_index[entry][IDX_W-1] ? stash_other[entry][IDX_W-2:0] : stash_index[entry][IDX_W-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= '0;
    end else begin
      copy_valid <= stash_valid;
    end
    copy_fp <= stash_fp;
    copy_east <= stash_east;
  end

  // Compare the stash with the east request as it leaves its queue. An entry
  // holds both buckets of its item, one in each arm, so a key with an equal
  // fingerprint matches it exactly when their east buckets are equal.
  always_comb begin
    stash_hit = 1'b0;
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      if (copy_valid[entry] && copy_fp[entry] == head[0].fp && copy_east[entry] == {head[0].bank, head[0].row}) begin
        stash_hit = 1'b1;
      end
    end
  end

  for (genvar arm = 0; arm < ARMS; arm++) begin : g_arm

    // Queue of requests, head presented every cycle
    cf_arm_queue #(
      .DEPTH(QUEUE_DEPTH),
      .WIDTH($bits(request_t))
    ) u_queue (
      .clk(lane_clk),
      .rst(rst),
      .push(hashed_valid),
      .push_data(push_data[arm]),
      .pop(pop[arm]),
      .head_valid(head_valid[arm]),
      .head_data(head[arm])
    );

    assign req_valid[arm] = head_valid[arm] & ~head[arm].pass;
    assign req_bank[arm] = head[arm].bank;
    assign req_row[arm] = head[arm].row;

    // A granted head leaves at the next edge; a pass-all head leaves at once.
    // A grant answers a presented request, so it needs no qualifier here.
    assign pop[arm] = req_grant[arm] | (head_valid[arm] & head[arm].pass);

    // Fingerprint and sequence number wait for the read data
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        pending_valid[arm] <= '0;
      end else begin
        pending_valid[arm] <= {pending_valid[arm][READ_DELAY-2:0], pop[arm]};
      end
      pending[arm][0].pass <= head[arm].pass;
      pending[arm][0].stash <= (arm == 0) & stash_hit;
      pending[arm][0].seq <= head[arm].seq;
      pending[arm][0].fp <= head[arm].fp;
      for (int stage = 1; stage < READ_DELAY; stage++) begin
        pending[arm][stage] <= pending[arm][stage-1];
      end
    end

    // Compare the four slots of the returned bucket
    always_comb begin
      slot_hit[arm] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_hit[arm] = slot_hit[arm] | (rd_data[arm][slot*FP_W +: FP_W] == pending[arm][READ_DELAY-1].fp);
      end
    end

    // Result register
    always_ff @(posedge lane_clk) begin
      if (rst) begin
        result_valid[arm] <= 1'b0;
      end else begin
        result_valid[arm] <= pending_valid[arm][READ_DELAY-1];
      end
      result_seq[arm] <= pending[arm][READ_DELAY-1].seq;
      result_hit[arm] <= pending[arm][READ_DELAY-1].pass | pending[arm][READ_DELAY-1].stash | slot_hit[arm];
    end

    // Credit back to the ingress, one per key that left this arm's queue
    assign key_credit[arm] = pending_valid[arm][0];

  end

  // Grants answer requests, read data comes back exactly when the delay
  // line expects it, and the stash copy is current while the lane holds a key
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (key_valid || busy) begin
        assert (copy_valid == stash_valid)
          else $error("lane %0d: stash changed while the lane held a key", LANE);
        for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
          assert (!stash_valid[entry] || (copy_fp[entry] == stash_fp[entry] && copy_east[entry] == stash_east[entry]))
            else $error("lane %0d: stash entry %0d changed while the lane held a key", LANE, entry);
        end
      end
      for (int arm = 0; arm < ARMS; arm++) begin
        assert (!req_grant[arm] || req_valid[arm])
          else $error("lane %0d arm %0d: grant without a request", LANE, arm);
        assert (rd_valid[arm] == (pending_valid[arm][READ_DELAY-1] & ~pending[arm][READ_DELAY-1].pass))
          else $error("lane %0d arm %0d: read data out of step with its request", LANE, arm);
      end
    end
  end

endmodule
