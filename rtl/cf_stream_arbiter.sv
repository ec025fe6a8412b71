// Stream arbiter

module cf_stream_arbiter (
  input  logic clk,
  input  logic rst,
  input  logic west_allow,
  input  logic sweep_active,
  input  logic probe_valid,
  input  logic probe_ready,
  input  logic probe_last,
  input  logic probe_idle,
  input  logic build_valid,
  input  logic build_ready,
  input  logic build_last,
  input  logic build_offered,
  input  logic build_held,
  input  logic build_idle,
  output logic probe_open,
  output logic build_open,
  output logic build_mode
);

  typedef enum logic [2:0] {
    OWNER_FREE,
    OWNER_PROBE,
    OWNER_PROBE_DRAIN,
    OWNER_BUILD,
    OWNER_BUILD_DRAIN
  } owner_t;

  owner_t owner;
  owner_t owner_next;

  logic probe_accept;
  logic build_accept;
  logic probe_in_batch;
  logic build_in_batch;
  logic probe_boundary;
  logic build_boundary;
  logic probe_waiting;
  logic build_waiting;
  logic probe_fresh;
  logic build_fresh;
  logic probe_yield;
  logic build_yield;
  logic [1:0] probe_recent;
  logic [1:0] build_recent;
  logic probe_drained;
  logic build_drained;
  logic probe_pass;
  logic build_pass;

  // Transfers at this edge
  assign probe_accept = probe_valid & probe_ready;
  assign build_accept = build_valid & build_ready;

  // Side stands between batches after this edge
  assign probe_boundary = probe_accept ? probe_last : ~probe_in_batch;
  assign build_boundary = build_accept ? build_last : ~build_in_batch;

  // Give up the filter at a batch boundary when the other side waits. A side
  // that has just been handed the filter first takes the beat it offered.
  assign build_waiting = build_offered | build_held;
  assign probe_yield = build_waiting & probe_boundary & (~probe_fresh | probe_accept);
  assign build_yield = probe_waiting & build_boundary & (~build_fresh | build_accept);

  // Nothing accepted lately and nothing in flight
  assign probe_drained = probe_idle & ~probe_accept & ~(|probe_recent);
  assign build_drained = build_idle & ~build_accept & ~(|build_recent);

  // Ready permission for this edge. A free filter lets both sides in, and
  // the probe side wins a tie because the decoder can hold a build beat.
  always_comb begin
    probe_pass = 1'b0;
    build_pass = 1'b0;
    case (owner)
      OWNER_FREE: begin
        probe_pass = probe_accept | ~build_accept;
        build_pass = ~probe_accept;
      end
      OWNER_PROBE: begin
        probe_pass = ~probe_yield;
      end
      OWNER_BUILD: begin
        build_pass = ~build_yield;
      end
      default: begin
        probe_pass = 1'b0;
        build_pass = 1'b0;
      end
    endcase
  end

  assign probe_open = west_allow & ~sweep_active & probe_pass;
  assign build_open = west_allow & ~sweep_active & build_pass;

  // Next owner
  always_comb begin
    owner_next = owner;
    case (owner)
      OWNER_FREE: begin
        if (probe_accept) begin
          owner_next = OWNER_PROBE;
        end else if (build_accept) begin
          owner_next = OWNER_BUILD;
        end
      end
      OWNER_PROBE: begin
        if (probe_yield) begin
          owner_next = OWNER_PROBE_DRAIN;
        end else if (probe_boundary & probe_drained & ~build_waiting) begin
          owner_next = OWNER_FREE;
        end
      end
      OWNER_PROBE_DRAIN: begin
        if (probe_drained) begin
          owner_next = OWNER_BUILD;
        end
      end
      OWNER_BUILD: begin
        if (build_yield) begin
          owner_next = OWNER_BUILD_DRAIN;
        end else if (build_boundary & build_drained & ~probe_waiting) begin
          owner_next = OWNER_FREE;
        end
      end
      OWNER_BUILD_DRAIN: begin
        if (build_drained) begin
          owner_next = OWNER_PROBE;
        end
      end
      default: begin
        owner_next = OWNER_FREE;
      end
    endcase
  end

  // Owner, batch state and transfer history
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWNER_FREE;
      build_mode <= 1'b0;
      probe_in_batch <= 1'b0;
      build_in_batch <= 1'b0;
      probe_waiting <= 1'b0;
      probe_fresh <= 1'b0;
      build_fresh <= 1'b0;
      probe_recent <= 2'b00;
      build_recent <= 2'b00;
    end else begin
      owner <= owner_next;
      build_mode <= (owner_next == OWNER_BUILD) | (owner_next == OWNER_BUILD_DRAIN);
      probe_in_batch <= probe_boundary ? 1'b0 : 1'b1;
      build_in_batch <= build_boundary ? 1'b0 : 1'b1;
      probe_waiting <= probe_valid & ~probe_ready;
      probe_fresh <= (owner == OWNER_BUILD_DRAIN) & (owner_next == OWNER_PROBE) | (probe_fresh & ~probe_accept);
      build_fresh <= (owner == OWNER_PROBE_DRAIN) & (owner_next == OWNER_BUILD) & build_offered | (build_fresh & ~build_accept);
      probe_recent <= {probe_recent[0], probe_accept};
      build_recent <= {build_recent[0], build_accept};
    end
  end

endmodule
