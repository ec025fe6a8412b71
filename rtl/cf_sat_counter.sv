// Saturating counter

module cf_sat_counter #(
  parameter int WIDTH = 16,
  parameter int STEP_W = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  count,
  output logic              carrying
);

  localparam int LOW_W = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;

  logic [LOW_W-1:0]  low;
  logic [HIGH_W-1:0] high;
  logic [LOW_W:0]    low_sum;
  logic              high_full;

  // Add into the low half and carry into the high half one cycle later, to
  // keep each adder short. The count is only read once carrying is low.
  assign low_sum = {1'b0, low} + (LOW_W + 1)'(step);
  assign high_full = &high;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      low <= '0;
      high <= '0;
      carrying <= 1'b0;
    end else begin
      if (high_full & low_sum[LOW_W]) begin
        low <= '1;
      end else begin
        low <= low_sum[LOW_W-1:0];
      end
      carrying <= low_sum[LOW_W] & ~high_full;
      high <= high + HIGH_W'(carrying);
    end
  end

  assign count = {high, low};

endmodule
