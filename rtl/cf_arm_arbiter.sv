// Arm arbiter, round robin per bank

module cf_arm_arbiter
  import cf_pkg::*;
#(
  parameter int REQS = 5
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [REQS-1:0]                   req_valid,
  input  logic [REQS-1:0][LBANK_W-1:0]      req_bank,
  output logic [REQS-1:0]                   grant,
  output logic [ARM_BANKS-1:0][REQS-1:0]    bank_grant
);

  // Per bank, the requesters above the last winner go first
  logic [ARM_BANKS-1:0][REQS-1:0] priority_mask;
  logic [ARM_BANKS-1:0][REQS-1:0] mask_next;

  logic [REQS-1:0][ARM_BANKS-1:0] on_bank;
  logic [REQS-1:0][REQS-1:0]      rival;
  logic [REQS-1:0][REQS-1:0]      rival_first;
  logic [REQS-1:0][REQS-1:0]      own_mask;

  // Decode each head's bank and pick up that bank's priority mask
  always_comb begin
    for (int r = 0; r < REQS; r++) begin
      for (int b = 0; b < ARM_BANKS; b++) begin
        on_bank[r][b] = (req_bank[r] == LBANK_W'(b));
      end
      own_mask[r] = priority_mask[req_bank[r]];
    end
  end

  // Grant a head unless a rival on the same bank comes first in that bank's
  // round-robin order. The compares run in parallel, which keeps the grant
  // to a few gates after the queue head registers.
  always_comb begin
    for (int r = 0; r < REQS; r++) begin
      for (int q = 0; q < REQS; q++) begin
        rival[r][q] = (q != r) & req_valid[q] & (req_bank[q] == req_bank[r]);
        if (q < r) begin
          rival_first[r][q] = own_mask[r][q] | ~own_mask[r][r];
        end else begin
          rival_first[r][q] = own_mask[r][q] & ~own_mask[r][r];
        end
      end
      grant[r] = req_valid[r] & ~(|(rival[r] & rival_first[r]));
    end
  end

  always_comb begin
    for (int b = 0; b < ARM_BANKS; b++) begin
      for (int r = 0; r < REQS; r++) begin
        bank_grant[b][r] = grant[r] & on_bank[r][b];
      end
    end
  end

  // Move each bank's priority past its winner
  always_comb begin
    for (int b = 0; b < ARM_BANKS; b++) begin
      for (int r = 0; r < REQS; r++) begin
        mask_next[b][r] = |(bank_grant[b] & REQS'((1 << r) - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < ARM_BANKS; b++) begin
      if (rst) begin
        priority_mask[b] <= '1;
      end else if (|bank_grant[b]) begin
        priority_mask[b] <= mask_next[b];
      end
    end
  end

endmodule
