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
  localparam int GROUPS = 4;
  localparam int GROUP_W = WORD_W / GROUPS;

  logic [ARM_BANKS-1:0][GROUPS-1:0][REQS-1:0] select_copy;
  logic [CHANNELS-1:0][REQS-1:0][WORD_W-1:0]  channel_word;
  logic [CHANNELS:0][REQS-1:0][WORD_W-1:0]    link;

  // Register the read select once for every 16 data bits, so that each copy
  // sits beside the gates it drives and only the chain runs along the spine
  always_ff @(posedge clk) begin
    for (int b = 0; b < ARM_BANKS; b++) begin
      for (int g = 0; g < GROUPS; g++) begin
        select_copy[b][g] <= read_select[b];
      end
    end
  end

  // Select among the four banks of each channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < REQS; r++) begin
        channel_word[c][r] = '0;
        for (int k = 0; k < CHANNEL_BANKS; k++) begin
          for (int g = 0; g < GROUPS; g++) begin
            channel_word[c][r][g*GROUP_W +: GROUP_W] = channel_word[c][r][g*GROUP_W +: GROUP_W]
                                                       | (read_data[c*CHANNEL_BANKS+k][g*GROUP_W +: GROUP_W]
                                                          & {GROUP_W{select_copy[c*CHANNEL_BANKS+k][g][r]}});
          end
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
