// Bank slice

module cf_bank_slice
  import cf_pkg::*;
#(
  parameter int REQS = 5,
  parameter int REQ_W = 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               cmd_valid,
  input  logic               cmd_write,
  input  logic [ROW_W-1:0]   cmd_row,
  input  logic [REQ_W-1:0]   cmd_requester,
  input  logic [WORD_W-1:0]  write_data,
  output logic [WORD_W-1:0]  read_data,
  output logic [REQS-1:0]    read_select
);

  logic              chip_enable;
  logic              write_enable;
  logic [ROW_W-1:0]  address;
  logic [WORD_W-1:0] data_in;
  logic [REQ_W-1:0]  requester;
  logic              command_clk;

  // Register the bank command beside the macro pins
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= 1'b0;
    end else begin
      chip_enable <= cmd_valid;
    end
  end

  // Clock the command fields only for an access, so that an idle bank keeps
  // its pins still and each bank keeps its own write data register
  cf_clock_gate u_gate (
    .clk(clk),
    .enable(cmd_valid | rst),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_enable <= cmd_write;
    address <= cmd_row;
    data_in <= write_data;
    requester <= cmd_requester;
  end

  // Mark the requester whose read data leaves the macro next cycle
  always_ff @(posedge clk) begin
    for (int r = 0; r < REQS; r++) begin
      read_select[r] <= chip_enable & ~write_enable & (requester == REQ_W'(r));
    end
  end

  cf_sram_bank u_sram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(data_in),
    .rd_out(read_data)
  );

endmodule
