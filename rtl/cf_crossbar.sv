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
  localparam int REQ_W = $clog2(REQS);
  localparam int WRITER = LANES;
  localparam int READ_LATENCY = 4;

  // Per-bank arbitration
  logic [BANKS-1:0][REQS-1:0] bank_grant;
  logic [BANKS-1:0]           bank_won;
  logic [BANKS-1:0]           bank_write;
  logic [BANKS-1:0][ROW_W-1:0] bank_row;
  logic [BANKS-1:0][REQ_W-1:0] bank_requester;

  // Corner command registers
  logic [BANKS-1:0]             corner_valid;
  logic [BANKS-1:0]             corner_write;
  logic [BANKS-1:0][ROW_W-1:0]  corner_row;
  logic [BANKS-1:0][REQ_W-1:0]  corner_requester;
  logic [ARMS-1:0][WORD_W-1:0]  corner_data;

  // Read return
  logic [ARMS-1:0][REQS-1:0]                 read_granted;
  logic [READ_LATENCY-1:0][ARMS-1:0][REQS-1:0] read_pipe;
  logic [BANKS-1:0][WORD_W-1:0]              bank_data;
  logic [BANKS-1:0][REQS-1:0]                bank_select;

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

  // Select the winner's command for each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_won[b] = |bank_grant[b];
      bank_write[b] = bank_grant[b][WRITER] & write_valid[b/ARM_BANKS];
      bank_row[b] = '0;
      bank_requester[b] = '0;
      for (int r = 0; r < REQS; r++) begin
        bank_row[b] = bank_row[b] | (req_row[b/ARM_BANKS][r] & {ROW_W{bank_grant[b][r]}});
        bank_requester[b] = bank_requester[b] | (REQ_W'(r) & {REQ_W{bank_grant[b][r]}});
      end
    end
  end

  // Register the commands at the corner; the sweep writes zero to one row of every bank
  always_ff @(posedge clk) begin
    if (rst) begin
      corner_valid <= '0;
    end else begin
      corner_valid <= bank_won | {BANKS{sweep_active}};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      corner_write[b] <= bank_write[b] | sweep_active;
      corner_row[b] <= sweep_active ? sweep_row : bank_row[b];
      corner_requester[b] <= bank_requester[b];
    end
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
      .REQS(REQS),
      .REQ_W(REQ_W)
    ) u_slice (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cmd_valid(corner_valid[bank]),
      .cmd_write(corner_write[bank]),
      .cmd_row(corner_row[bank]),
      .cmd_requester(corner_requester[bank]),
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
