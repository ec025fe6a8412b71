// Arm request queue

module cf_arm_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            entry_valid;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          write_slot;

  // The head is always entry 0, so requests leave straight from a register.
  // A pop shifts every entry down by one.
  assign head_valid = entry_valid[0];
  assign head_data = entry[0];

  // Slot that a push fills after this edge's shift
  assign write_slot = pop ? count - COUNT_W'(1) : count;

  // Count and valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      entry_valid <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push & (write_slot == COUNT_W'(slot))) begin
          entry_valid[slot] <= 1'b1;
        end else if (pop) begin
          entry_valid[slot] <= (slot < DEPTH - 1) ? entry_valid[(slot + 1) % DEPTH] : 1'b0;
        end
      end
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push & (write_slot == COUNT_W'(slot))) begin
        entry[slot] <= push_data;
      end else if (pop & (slot < DEPTH - 1)) begin
        entry[slot] <= entry[(slot + 1) % DEPTH];
      end
    end
  end

endmodule
