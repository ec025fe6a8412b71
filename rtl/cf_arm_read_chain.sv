// Arm read chain

module cf_arm_read_chain
  import cf_pkg::*;
#(
  parameter int REQS = 5
) (
  input  logic                                 clk,
  input  logic [ARM_BANKS-1:0][WORD_W-1:0]     read_data,
  input  logic [ARM_BANKS-1:0][REQS-1:0]       read_select,
  output logic [REQS-1:0][WORD_W-1:0]          rd_data
);

  localparam int CHANNELS = ARM_BANKS / CHANNEL_BANKS;

  logic [CHANNELS-1:0][REQS-1:0][WORD_W-1:0] channel_word;
  logic [CHANNELS:0][REQS-1:0][WORD_W-1:0]   link;

  // Select among the four banks of each channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < REQS; r++) begin
        channel_word[c][r] = '0;
        for (int k = 0; k < CHANNEL_BANKS; k++) begin
          channel_word[c][r] = channel_word[c][r] | (read_data[c*CHANNEL_BANKS+k] & {WORD_W{read_select[c*CHANNEL_BANKS+k][r]}});
        end
      end
    end
  end

  // Chain from the far channel to the arm's inner end
  always_comb begin
    link[CHANNELS] = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      link[c] = link[c+1] | channel_word[c];
    end
  end

  // Arm read register
  always_ff @(posedge clk) begin
    rd_data <= link[0];
  end

endmodule
