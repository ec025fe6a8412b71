// Bank crossbar

module cf_crossbar
  import cf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      sweep_active,
  input  logic [ROW_W-1:0]                          sweep_row,
  input  logic [ARMS-1:0][LANES:0]                  req_valid,
  input  logic [ARMS-1:0][LANES:0][LBANK_W-1:0]     req_bank,
  input  logic [ARMS-1:0][LANES:0][ROW_W-1:0]       req_row,
  input  logic [ARMS-1:0]                           write_valid,
  input  logic [ARMS-1:0][WORD_W-1:0]               write_data,
  output logic [ARMS-1:0][LANES:0]                  req_grant,
  output logic [ARMS-1:0][LANES:0]                  rd_valid,
  output logic [ARMS-1:0][LANES:0][WORD_W-1:0]      rd_data
);

  localparam int REQS = LANES + 1;
  localparam int WRITER = LANES;
  localparam int READ_LATENCY = 4;

  // Per-bank arbitration
  logic [BANKS-1:0][REQS-1:0] bank_grant;

  // Corner command registers
  logic [BANKS-1:0][REQS-1:0]            corner_grant;
  logic [ARMS-1:0][REQS-1:0][ROW_W-1:0]  corner_rows;
  logic [ARMS-1:0]                       corner_write;
  logic [ARMS-1:0][WORD_W-1:0]           corner_data;
  logic                                  corner_sweep;
  logic [ROW_W-1:0]                      corner_sweep_row;

  // Read return
  logic [ARMS-1:0][REQS-1:0]                   read_granted;
  logic [READ_LATENCY-1:0][ARMS-1:0][REQS-1:0] read_pipe;
  logic [BANKS-1:0][WORD_W-1:0]                bank_data;
  logic [BANKS-1:0][REQS-1:0]                  bank_select;

  // Round robin per bank, one arbiter an arm
  for (genvar arm = 0; arm < ARMS; arm++) begin : g_arbiter
    cf_arm_arbiter #(
      .REQS(REQS)
    ) u_arbiter (
      .clk(clk),
      .rst(rst),
      .req_valid(req_valid[arm]),
      .req_bank(req_bank[arm]),
      .grant(req_grant[arm]),
      .bank_grant(bank_grant[arm*ARM_BANKS +: ARM_BANKS])
    );
  end

  // Requesters are drained before a sweep starts and stay idle until it ends
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sweep_active && (|req_valid))) else $error("bank request during the clear sweep");
    end
  end

  // Register the grants at the corner with every requester's row. Each bank
  // picks its row behind the spine, in the bank command stage, so the hub
  // stage ends at the grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      corner_grant <= '0;
      corner_sweep <= 1'b0;
    end else begin
      corner_grant <= bank_grant;
      corner_sweep <= sweep_active;
    end
  end

  always_ff @(posedge clk) begin
    corner_rows <= req_row;
    corner_write <= write_valid;
    corner_sweep_row <= sweep_row;
  end

  // Register the write data of each arm for broadcast along its spine
  always_ff @(posedge clk) begin
    for (int a = 0; a < ARMS; a++) begin
      if (sweep_active) begin
        corner_data[a] <= '0;
      end else if (req_grant[a][WRITER] & write_valid[a]) begin
        corner_data[a] <= write_data[a];
      end
    end
  end

  // Bank slices
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    cf_bank_slice #(
      .REQS(REQS)
    ) u_slice (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cmd_grant(corner_grant[bank]),
      .cmd_rows(corner_rows[bank/ARM_BANKS]),
      .cmd_write(corner_write[bank/ARM_BANKS]),
      .cmd_sweep(corner_sweep),
      .cmd_sweep_row(corner_sweep_row),
      .write_data(corner_data[bank/ARM_BANKS]),
      .read_data(bank_data[bank]),
      .read_select(bank_select[bank])
    );
  end

  // Read chains and arm read registers
  for (genvar arm = 0; arm < ARMS; arm++) begin : g_arm
    cf_arm_read_chain #(
      .REQS(REQS)
    ) u_chain (
      .clk(clk),
      .read_data(bank_data[arm*ARM_BANKS +: ARM_BANKS]),
      .read_select(bank_select[arm*ARM_BANKS +: ARM_BANKS]),
      .rd_data(rd_data[arm])
    );
  end

  // Mark read data valid four edges after the grant
  always_comb begin
    for (int a = 0; a < ARMS; a++) begin
      read_granted[a] = req_grant[a];
      read_granted[a][WRITER] = req_grant[a][WRITER] & ~write_valid[a];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], read_granted};
    end
  end

  assign rd_valid = read_pipe[READ_LATENCY-1];

endmodule
