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

  localparam int RING = DEPTH - 1;
  localparam int POINTER_W = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_W = $clog2(RING + 1);

  logic [WIDTH-1:0]              head;
  logic [RING-1:0][WIDTH-1:0]    ring;
  logic [POINTER_W-1:0]          read_pointer;
  logic [POINTER_W-1:0]          write_pointer;
  logic [COUNT_W-1:0]            ring_count;
  logic                          ring_empty;
  logic                          ring_filled;
  logic [WIDTH-1:0]              ring_head;
  logic                          ring_push;
  logic [WIDTH-1:0]              pop_head;
  logic [WIDTH-1:0]              stay_head;
  logic                          pop_valid;
  logic [POINTER_W-1:0]          read_next;
  logic [POINTER_W-1:0]          write_next;

  // The head is a register of its own, so requests leave without a read
  // mux, and a pop only reloads the head and the pointers. The entries
  // behind it sit in a ring that a pop does not touch.
  assign head_data = head;
  assign ring_empty = ring_count == '0;
  assign ring_filled = ~ring_empty;
  assign read_next = (read_pointer == POINTER_W'(RING - 1)) ? '0 : read_pointer + POINTER_W'(1);
  assign write_next = (write_pointer == POINTER_W'(RING - 1)) ? '0 : write_pointer + POINTER_W'(1);

  // Select the oldest ring entry by compare, not by index. A ring of other
  // than 2^n entries would otherwise read past its end for the unused
  // pointer codes, where simulation and the netlist need not agree.
  always_comb begin
    ring_head = '0;
    for (int slot = 0; slot < RING; slot++) begin
      if (read_pointer == POINTER_W'(slot)) begin
        ring_head = ring[slot];
      end
    end
  end

  // A push goes behind a valid head; it goes to the head itself when the
  // queue is empty, or when the only entry leaves at this edge
  assign ring_push = push & head_valid;

  // Head after a pop: the oldest ring entry, else the pushed request
  assign pop_head = ring_empty ? push_data : ring_head;
  assign pop_valid = ~ring_empty | push;

  // Ring entries
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < RING; slot++) begin
      if (ring_push & (write_pointer == POINTER_W'(slot))) begin
        ring[slot] <= push_data;
      end
    end
  end

  // Head, pointers and count; pop chooses last between the two outcomes
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      ring_count <= '0;
    end else if (pop) begin
      head_valid <= pop_valid;
      if (~ring_empty) begin
        read_pointer <= read_next;
      end
      if (ring_push & ~ring_empty) begin
        write_pointer <= write_next;
      end
      ring_count <= ring_count - COUNT_W'(ring_filled) + COUNT_W'(ring_push & ring_filled);
    end else begin
      head_valid <= head_valid | push;
      if (ring_push) begin
        write_pointer <= write_next;
      end
      ring_count <= ring_count + COUNT_W'(ring_push);
    end
  end

  assign stay_head = head_valid ? head : push_data;

  always_ff @(posedge clk) begin
    head <= pop ? pop_head : stay_head;
  end

  // Keep both pointers inside the ring, and never push into a full queue
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (int'(read_pointer) < RING && int'(write_pointer) < RING)
        else $error("arm queue: pointer past the ring");
      assert (!(ring_push & ~pop & (ring_count == COUNT_W'(RING))))
        else $error("arm queue: push into a full queue");
    end
  end

endmodule
