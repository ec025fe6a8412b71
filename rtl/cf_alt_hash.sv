// Alternate bucket hash

module cf_alt_hash
  import cf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [WORD_W-1:0]     cfg_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [FP_W-1:0]       fp,
  output logic [IDX_W-1:0]      alt
);

  logic                          write_valid;
  logic [CFG_ADDR_W-1:0]         write_addr;
  logic [FP_W-1:0]               write_data;

  logic [ALT_ROWS-1:0][FP_W-1:0] coeff;
  logic [ALT_ROWS-1:0]           row_write;
  logic [ALT_ROWS-1:0]           row_clk;

  // Stage the configuration bus locally; the rows load a cycle later, which
  // the commit's clear sweep covers as for the key hash
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
    write_addr <= cfg_addr;
    write_data <= cfg_data[FP_W-1:0];
  end

  // Coefficient rows, one clock gate each
  for (genvar row = 0; row < ALT_ROWS; row++) begin : g_row
    logic [FP_W-1:0] row_coeff;

    assign row_write[row] = rst | (write_valid & (write_addr == CFG_ALT_BASE + CFG_ADDR_W'(row)));

    cf_clock_gate u_gate (
      .clk(clk),
      .enable(row_write[row]),
      .test_enable(scan_en),
      .gated_clk(row_clk[row])
    );

    always_ff @(posedge row_clk[row]) begin
      row_coeff <= write_data;
    end

    assign coeff[row] = row_coeff;
  end

  // Parity of each row, the top bit always set
  always_comb begin
    for (int row = 0; row < ALT_ROWS; row++) begin
      alt[row] = ^(fp & coeff[row]);
    end
    alt[IDX_W-1] = 1'b1;
  end

endmodule
