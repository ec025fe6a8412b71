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

  // Ready permission for this edge. A free filter lets both sides in, and
  // the probe side wins a tie because the decoder can hold a build beat.
  // A side that takes its last beat here stops, as an owner does, when the
  // other side waits or has its first beat taken at this same edge, because
  // build_held shows such a beat only after the edge.
  always_comb begin
    probe_pass = 1'b0;
    build_pass = 1'b0;
    case (owner)
      OWNER_FREE: begin
        probe_pass = probe_accept ? ~(probe_last & (build_accept | build_waiting)) : ~build_accept;
        build_pass = ~probe_accept & ~(build_accept & build_last & probe_waiting);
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

  // Next owner, mode and fresh flags for one set of transfers at this edge.
  // The transfer flags arrive late from the pins, so every combination is
  // worked out ahead from registers and the pins only pick among them.
  typedef struct packed {
    owner_t owner;
    logic   probe_fresh;
    logic   build_fresh;
  } decision_t;

  function automatic decision_t decide(input logic p_accept, input logic p_last,
                                       input logic b_accept, input logic b_last);
    decision_t result;
    logic p_boundary;
    logic b_boundary;
    logic p_yield;
    logic b_yield;
    logic p_drained;
    logic b_drained;

    p_boundary = p_accept ? p_last : ~probe_in_batch;
    b_boundary = b_accept ? b_last : ~build_in_batch;
    p_yield = build_waiting & p_boundary & (~probe_fresh | p_accept);
    b_yield = probe_waiting & b_boundary & (~build_fresh | b_accept);
    p_drained = probe_idle & ~p_accept & ~(|probe_recent);
    b_drained = build_idle & ~b_accept & ~(|build_recent);

    // A side just handed the filter keeps it until it takes the beat it
    // offered, even when the other side's valid rises meanwhile
    result.owner = owner;
    case (owner)
      OWNER_FREE: begin
        if (p_accept) begin
          result.owner = OWNER_PROBE;
        end else if (b_accept) begin
          result.owner = OWNER_BUILD;
        end
      end
      OWNER_PROBE: begin
        if (p_yield) begin
          result.owner = OWNER_PROBE_DRAIN;
        end else if (p_boundary & p_drained & ~build_waiting & ~probe_fresh) begin
          result.owner = OWNER_FREE;
        end
      end
      OWNER_PROBE_DRAIN: begin
        if (p_drained) begin
          result.owner = OWNER_BUILD;
        end
      end
      OWNER_BUILD: begin
        if (b_yield) begin
          result.owner = OWNER_BUILD_DRAIN;
        end else if (b_boundary & b_drained & ~probe_waiting & ~build_fresh) begin
          result.owner = OWNER_FREE;
        end
      end
      OWNER_BUILD_DRAIN: begin
        if (b_drained) begin
          result.owner = OWNER_PROBE;
        end
      end
      default: begin
        result.owner = OWNER_FREE;
      end
    endcase

    result.probe_fresh = (owner == OWNER_BUILD_DRAIN) & (result.owner == OWNER_PROBE) | (probe_fresh & ~p_accept);
    result.build_fresh = (owner == OWNER_PROBE_DRAIN) & (result.owner == OWNER_BUILD) & build_offered | (build_fresh & ~b_accept);
    return result;
  endfunction

  // Work out the nine cases: no transfer, a transfer, a last transfer
  decision_t case_of [3][3];
  decision_t probe_none;
  decision_t probe_beat;
  decision_t probe_end;
  decision_t decision;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int b = 0; b < 3; b++) begin
        case_of[p][b] = decide(p != 0, p == 2, b != 0, b == 2);
      end
    end
  end

  // Pick the case with the build pins, then the probe pins
  assign probe_none = build_accept ? (build_last ? case_of[0][2] : case_of[0][1]) : case_of[0][0];
  assign probe_beat = build_accept ? (build_last ? case_of[1][2] : case_of[1][1]) : case_of[1][0];
  assign probe_end = build_accept ? (build_last ? case_of[2][2] : case_of[2][1]) : case_of[2][0];
  assign decision = probe_accept ? (probe_last ? probe_end : probe_beat) : probe_none;

  // Owner, batch state and transfer history
  always_ff @(posedge clk) begin
    if (rst) begin
      owner <= OWNER_FREE;
      probe_in_batch <= 1'b0;
      build_in_batch <= 1'b0;
      probe_waiting <= 1'b0;
      probe_fresh <= 1'b0;
      build_fresh <= 1'b0;
      probe_recent <= 2'b00;
      build_recent <= 2'b00;
    end else begin
      owner <= decision.owner;
      probe_in_batch <= probe_boundary ? 1'b0 : 1'b1;
      build_in_batch <= build_boundary ? 1'b0 : 1'b1;
      probe_waiting <= probe_valid & ~probe_ready;
      probe_fresh <= decision.probe_fresh;
      build_fresh <= decision.build_fresh;
      probe_recent <= {probe_recent[0], probe_accept};
      build_recent <= {build_recent[0], build_accept};
    end
  end

  // Follow the owner with build_mode one edge later, so that no pin reaches
  // its register, which sits among the units it drives. Both sides are
  // drained when the owner changes, so the extra edge only delays the first
  // build item after a switch.
  always_ff @(posedge clk) begin
    if (rst) begin
      build_mode <= 1'b0;
    end else begin
      build_mode <= (owner == OWNER_BUILD) | (owner == OWNER_BUILD_DRAIN);
    end
  end

endmodule
