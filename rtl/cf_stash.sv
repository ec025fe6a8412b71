// Insert engine stash

module cf_stash
  import cf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                clear,
  input  logic                                write_valid,
  input  logic [FP_W-1:0]                     write_fp,
  input  logic [IDX_W-1:0]                    write_index,
  input  logic [IDX_W-1:0]                    write_other,
  output logic [STASH_ENTRIES-1:0]            stash_valid,
  output logic [STASH_ENTRIES-1:0][FP_W-1:0]  stash_fp,
  output logic [STASH_ENTRIES-1:0][IDX_W-1:0] stash_index,
  output logic [STASH_ENTRIES-1:0][IDX_W-1:0] stash_other,
  output logic                                overflow
);

  logic                     stash_clk;
  logic                     stash_enable;
  logic [STASH_ENTRIES-1:0] free_pick;
  logic                     free_found;

  // Gate on reset, clear and a stash write
  assign stash_enable = rst | clear | write_valid;

  cf_clock_gate u_gate (
    .clk(clk),
    .enable(stash_enable),
    .test_enable(scan_en),
    .gated_clk(stash_clk)
  );

  // Pick the lowest free entry
  always_comb begin
    free_pick = '0;
    free_found = 1'b0;
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      if (!free_found && !stash_valid[entry]) begin
        free_pick[entry] = 1'b1;
        free_found = 1'b1;
      end
    end
  end

  // Valid bits and the sticky overflow flag
  always_ff @(posedge stash_clk) begin
    if (rst | clear) begin
      stash_valid <= '0;
      overflow <= 1'b0;
    end else if (write_valid) begin
      stash_valid <= stash_valid | free_pick;
      overflow <= overflow | ~free_found;
    end
  end

  // Entry contents
  always_ff @(posedge stash_clk) begin
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      if (write_valid & free_pick[entry]) begin
        stash_fp[entry] <= write_fp;
        stash_index[entry] <= write_index;
        stash_other[entry] <= write_other;
      end
    end
  end

endmodule
