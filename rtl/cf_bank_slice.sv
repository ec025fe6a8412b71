// Bank slice

module cf_bank_slice
  import cf_pkg::*;
#(
  parameter int REQS = 5
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [REQS-1:0]              cmd_grant,
  input  logic [REQS-1:0][ROW_W-1:0]   cmd_rows,
  input  logic                         cmd_write,
  input  logic                         cmd_sweep,
  input  logic [ROW_W-1:0]             cmd_sweep_row,
  input  logic [WORD_W-1:0]            write_data,
  output logic [WORD_W-1:0]            read_data,
  output logic [REQS-1:0]              read_select
);

  localparam int WRITER = REQS - 1;

  logic              access;
  logic [ROW_W-1:0]  row;
  logic              chip_enable;
  logic              write_enable;
  logic [ROW_W-1:0]  address;
  logic [WORD_W-1:0] data_in;
  logic [REQS-1:0]   requester;
  logic              command_clk;

  // Pick the granted requester's row, or the sweep row. No request is
  // granted while the sweep runs.
  assign access = (|cmd_grant) | cmd_sweep;

  always_comb begin
    row = cmd_sweep_row & {ROW_W{cmd_sweep}};
    for (int r = 0; r < REQS; r++) begin
      row = row | (cmd_rows[r] & {ROW_W{cmd_grant[r]}});
    end
  end

  // Register the bank command beside the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
    end else begin
      chip_enable <= access;
    end
  end

  // Clock the command fields only for an access, so that an idle bank keeps
  // its pins still and each bank keeps its own write data register
  cf_clock_gate u_gate (
    .clk(clk),
    .enable(access | rst),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_enable <= cmd_sweep | (cmd_grant[WRITER] & cmd_write);
    address <= row;
    data_in <= write_data;
    requester <= cmd_grant;
  end

  // Mark the requester whose read data leaves the macro after the next edge.
  // The read chain registers it beside its own gates.
  assign read_select = requester & {REQS{chip_enable & ~write_enable}};

  cf_sram_bank u_sram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(data_in),
    .rd_out(read_data)
  );

endmodule
