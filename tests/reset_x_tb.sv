// Reset from unknown state testbench

`timescale 1ns/1ps

// Seen failing on tests/cases/reset_x_ready_without_reset.patch (make check-reset-case): build_ready is unknown
// after the first low sample of rst_n and high at the edge of a single-edge reset.
module reset_x_tb;

  localparam int READY_BOUND = 300;
  localparam int RUN_LIMIT = 4000;

  logic clk = 1'b0;
  always #0.357 clk = ~clk;

  logic         rst_n;
  logic         probe_valid;
  logic [255:0] probe_data;
  logic [3:0]   probe_keep;
  logic         probe_last;
  logic [7:0]   probe_tag;
  logic         build_valid;
  logic [127:0] build_data;
  logic [1:0]   build_kind;
  logic [3:0]   build_keep;
  logic         build_last;
  logic         bitmap_ready;
  wire          probe_ready;
  wire          build_ready;
  wire          bitmap_valid;
  wire  [63:0]  bitmap_data;
  wire          bitmap_status;
  wire          bitmap_last;
  wire  [7:0]   bitmap_tag;
  wire  [6:0]   bitmap_count;
  wire  [15:0]  scan_out;

  alaotra_cf dut (
    .clk, .rst_n,
    .probe_valid, .probe_ready, .probe_data, .probe_keep, .probe_last, .probe_tag,
    .build_valid, .build_ready, .build_data, .build_kind, .build_keep, .build_last,
    .bitmap_valid, .bitmap_ready, .bitmap_data, .bitmap_status, .bitmap_last, .bitmap_tag, .bitmap_count,
    .scan_en(1'b0), .scan_in(16'h0000), .scan_out
  );

  // Track the edges at which rst_n is first sampled low (R) and high again (E)
  int  edge_count = 0;
  int  reset_edge = -1;
  int  release_edge = -1;
  bit  reset_acted = 0;
  bit  waiting_ready = 0;
  bit  sampled_low = 0;
  int  failures = 0;
  int  ready_rises = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rst_n === 1'b0 && !sampled_low) begin
      reset_edge <= edge_count;
      sampled_low <= 1;
    end
    if (rst_n === 1'b1 && sampled_low) begin
      release_edge <= edge_count;
      sampled_low <= 0;
    end
  end

  task automatic complain(string what);
    failures++;
    $error("edge %0d: %s", edge_count - 1, what);
  endtask

  // Judge the outputs after every edge, once the first low sample of rst_n has been taken
  always @(negedge clk) begin
    automatic int after = edge_count - 1;
    if (reset_edge >= 0) reset_acted = 1;
    if (reset_acted) begin
      if ($isunknown({probe_ready, build_ready, bitmap_valid}))
        complain($sformatf("unknown control output: probe_ready %b build_ready %b bitmap_valid %b",
                           probe_ready, build_ready, bitmap_valid));
      if (bitmap_valid === 1'b1 && $isunknown({bitmap_data, bitmap_status, bitmap_last, bitmap_tag, bitmap_count}))
        complain("unknown bitmap field while bitmap_valid is high");
      if (bitmap_valid === 1'b1)
        complain("bitmap_valid is high, but nothing was sent");

      // Hold both ready outputs low from edge R until they rise together after E
      if (sampled_low || waiting_ready) begin
        if (probe_ready === 1'b1 && build_ready === 1'b1 && !sampled_low) begin
          $display("edge %0d: probe_ready and build_ready rose %0d edges after release at edge %0d",
                   after, after - release_edge, release_edge);
          if (after - release_edge > READY_BOUND)
            complain($sformatf("ready rose %0d edges after release, beyond %0d", after - release_edge, READY_BOUND));
          waiting_ready = 0;
          ready_rises++;
        end else if (probe_ready !== 1'b0 || build_ready !== 1'b0) begin
          complain($sformatf("probe_ready %b and build_ready %b are not both low during reset and clear",
                             probe_ready, build_ready));
        end else if (!sampled_low && after - release_edge > READY_BOUND) begin
          complain($sformatf("ready has not risen %0d edges after release at edge %0d", READY_BOUND, release_edge));
          waiting_ready = 0;
        end
      end
    end
  end

  // Hold rst_n low for the given number of edges
  task automatic apply_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (edges) @(negedge clk);
    rst_n = 1'b1;
    waiting_ready = 1;
    $display("rst_n held low for %0d edges, released before edge %0d", edges, edge_count);
  endtask

  task automatic wait_ready();
    while (waiting_ready && edge_count < RUN_LIMIT) @(negedge clk);
  endtask

  initial begin
    automatic int hold = 4;
    automatic bit unknown_data = $test$plusargs("x_data");
    void'($value$plusargs("reset_edges=%d", hold));

    // Leave every input unknown but the valids, as at power-up with the sources idle; with +x_data the beats
    // stay unknown throughout
    rst_n = 1'bx;
    {probe_valid, build_valid} = '0;
    bitmap_ready = 1'b1;
    {probe_data, probe_keep, probe_last, probe_tag} = 'x;
    {build_data, build_kind, build_keep, build_last} = 'x;
    repeat (3) @(negedge clk);
    if (!unknown_data) begin
      {probe_data, probe_keep, probe_last, probe_tag} = '0;
      {build_data, build_kind, build_keep, build_last} = '0;
    end

    // Reset from the unknown start and wait for both ready outputs
    $display("reset from unknown state%s", unknown_data ? ", beats unknown" : "");
    apply_reset(hold);
    wait_ready();

    // Reset for a single edge once ready
    repeat (20) @(negedge clk);
    $display("single-edge reset");
    apply_reset(1);
    wait_ready();

    // Reset once more, and again 100 edges into the clear sweep that follows
    repeat (20) @(negedge clk);
    $display("single-edge reset, and another 100 edges into its clear sweep");
    apply_reset(1);
    repeat (100) @(negedge clk);
    apply_reset(1);
    wait_ready();
    repeat (50) @(negedge clk);

    if (ready_rises != 3) complain($sformatf("ready rose %0d times, not 3", ready_rises));
    if (failures == 0) $display("RESET X PASS");
    else $display("RESET X FAIL: %0d faults", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(0.714 * RUN_LIMIT);
    $error("reset run timed out");
    $display("RESET X FAIL: timed out");
    $finish;
  end

endmodule
