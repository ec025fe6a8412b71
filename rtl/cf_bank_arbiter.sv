// Bank round-robin arbiter

module cf_bank_arbiter #(
  parameter int REQS = 5
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [REQS-1:0] request,
  output logic [REQS-1:0] grant
);

  logic [REQS-1:0] priority_mask;
  logic [REQS-1:0] masked;
  logic [REQS-1:0] pick_masked;
  logic [REQS-1:0] pick_any;
  logic [REQS-1:0] mask_next;

  // Prefer requesters above the last winner, else the lowest one
  assign masked = request & priority_mask;
  assign pick_masked = masked & (~masked + 1'b1);
  assign pick_any = request & (~request + 1'b1);
  assign grant = (|masked) ? pick_masked : pick_any;

  // Move the priority past the winner
  assign mask_next = ~(grant | (grant - 1'b1));

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (|request) begin
      priority_mask <= mask_next;
    end
  end

endmodule
