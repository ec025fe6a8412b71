// Reset control

module cf_reset_ctrl #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             rst_ingress,
  output logic [LANES-1:0] rst_lane,
  output logic             rst_xbar,
  output logic             rst_engine,
  output logic             rst_packer,
  output logic             rst_decoder,
  output logic             rst_arbiter,
  output logic             west_allow,
  output logic             bitmap_allow
);

  logic pin_sample;
  logic held_sample;

  // Register the pin twice
  always_ff @(posedge clk) begin
    pin_sample <= rst_n;
    held_sample <= pin_sample;
  end

  // Replicate the active-high reset, one register per unit
  always_ff @(posedge clk) begin
    rst_ingress <= ~held_sample;
    rst_lane <= {LANES{~held_sample}};
    rst_xbar <= ~held_sample;
    rst_engine <= ~held_sample;
    rst_packer <= ~held_sample;
    rst_decoder <= ~held_sample;
    rst_arbiter <= ~held_sample;
  end

  // Hold the ports shut until the unit resets have taken effect. Each copy is
  // low from the edge after the first low sample of rst_n through the edge at
  // which the units see their reset for the last time.
  always_ff @(posedge clk) begin
    west_allow <= rst_n & pin_sample & held_sample;
    bitmap_allow <= rst_n & pin_sample & held_sample;
  end

endmodule
