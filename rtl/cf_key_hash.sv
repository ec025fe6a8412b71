// Key hash

module cf_key_hash
  import cf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  cfg_valid,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [KEY_W-1:0]      cfg_data,
  output logic                  cfg_pending,
  input  logic                  in_valid,
  input  logic [KEY_W-1:0]      in_key,
  output logic                  out_valid,
  output logic [IDX_W-1:0]      out_index,
  output logic [FP_W-1:0]       out_fp
);

  localparam int PARTS = 8;
  localparam int PART_W = KEY_W / PARTS;

  logic                           write_valid;
  logic [CFG_ADDR_W-1:0]          write_addr;
  logic [KEY_W-1:0]               write_data;

  logic [KEY_ROWS-1:0][KEY_W-1:0] coeff;
  logic [KEY_ROWS-1:0]            row_write;
  logic [KEY_ROWS-1:0]            row_clk;

  logic [KEY_ROWS-1:0][PARTS-1:0] partial;
  logic [KEY_ROWS-1:0][PARTS-1:0] partial_q;
  logic                           partial_valid;
  logic [KEY_ROWS-1:0]            hash;
  logic [FP_W-1:0]                fp_raw;

  // Stage the configuration bus locally, so that each bus bit drives one
  // register per hash unit and the rows load from the copy a cycle later.
  // A key hashed after a row write and a commit cannot see the old row: the
  // commit starts the 256-cycle clear sweep, and neither stream takes a
  // beat before the sweep ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cfg_valid;
    end
    write_addr <= cfg_addr;
    write_data <= cfg_data;
  end

  assign cfg_pending = write_valid;

  // Coefficient rows, one clock gate each
  for (genvar row = 0; row < KEY_ROWS; row++) begin : g_row
    logic [KEY_W-1:0] row_coeff;

    assign row_write[row] = rst | (write_valid & (write_addr == CFG_ADDR_W'(row)));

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

  // Reduce each row to eight partial parities
  always_comb begin
    for (int row = 0; row < KEY_ROWS; row++) begin
      for (int part = 0; part < PARTS; part++) begin
        partial[row][part] = ^(in_key[part*PART_W +: PART_W] & coeff[row][part*PART_W +: PART_W]);
      end
    end
  end

  // Stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
    end
    partial_q <= partial;
  end

  // Finish the parities
  always_comb begin
    for (int row = 0; row < KEY_ROWS; row++) begin
      hash[row] = ^partial_q[row];
    end
  end

  assign fp_raw = hash[KEY_ROWS-1:IDX_W];

  // Stage 2, with a zero fingerprint replaced by one
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= partial_valid;
    end
    out_index <= hash[IDX_W-1:0];
    out_fp <= (fp_raw == '0) ? FP_W'(1) : fp_raw;
  end

endmodule
