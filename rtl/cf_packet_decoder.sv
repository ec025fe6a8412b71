// Build packet decoder

module cf_packet_decoder
  import cf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_n,

  // Build port
  input  logic                     build_valid,
  input  logic [BUILD_W-1:0]       build_data,
  input  logic [1:0]               build_kind,
  input  logic [3:0]               build_keep,
  output logic                     build_ready,
  output logic                     build_ready_local,

  // Stream arbiter
  input  logic                     build_open,
  input  logic                     build_mode,
  output logic                     build_offered,
  output logic                     build_held,
  output logic                     build_idle,

  // Insert engine
  output logic                     item_valid,
  output logic                     item_is_pair,
  output logic [KEY_W-1:0]         item_key,
  output logic [IDX_W-1:0]         item_index,
  output logic [FP_W-1:0]          item_fp,
  input  logic                     item_ready,
  input  logic                     engine_idle,
  input  logic                     overflow,
  input  logic [STASH_ENTRIES-1:0] stash_valid,
  input  logic [1:0]               stored_count,
  input  logic                     decision_valid,
  input  logic                     decision_unique,
  output logic                     clear,

  // Clear sweep
  output logic                     sweep_active,
  output logic [ROW_W-1:0]         sweep_row,

  // Shared status and configuration bus
  output logic                     configured,
  output logic                     pass_all,
  output logic [KICK_W-1:0]        kick_limit,
  output logic                     cfg_valid,
  output logic [CFG_ADDR_W-1:0]    cfg_addr,
  output logic [WORD_W-1:0]        cfg_data,

  // Status packets to the packer
  output logic                     status_valid,
  output logic [WORD_W-1:0]        status_data,
  output logic [TAG_W-1:0]         status_tag,
  input  logic                     status_ready
);

  // Port register
  logic               port_valid;
  logic [BUILD_W-1:0] port_data;
  logic [1:0]         port_kind;
  logic [3:0]         port_keep;
  logic               port_accept;
  logic               port_next_valid;
  logic               offered;

  // Work register
  logic               work_valid;
  logic [BUILD_W-1:0] work_data;
  logic [1:0]         work_kind;
  logic [3:0]         work_mask;
  logic [3:0]         work_zero_fp;
  logic               work_go;
  logic               work_done;
  logic               work_free;
  logic               move;

  // Item selection
  logic [3:0]         pick;
  logic [3:0]         mask_left;
  logic               is_pair;
  logic [KEY_W-1:0]   pick_key;
  logic [PAIR_W-1:0]  pick_pair;
  logic               pick_drop;
  logic               item_free;
  logic               item_step;
  logic               item_sent;

  // Command fields
  logic [7:0]         opcode;
  logic [7:0]         argument;
  logic [TAG_W-1:0]   command_tag;
  logic [WORD_W-1:0]  value;
  logic               drained;
  logic               command_go;
  logic               known_opcode;
  logic               argument_ok;
  logic               start_sweep;
  logic               sync_go;
  logic               error_step;
  logic               error_pending;
  logic               write_pending;
  logic               row_write;
  logic [CFG_ADDR_W-1:0] write_addr;
  logic [WORD_W-1:0]  write_value;

  // Mode and counters
  logic                     forced;
  logic [ERROR_COUNT_W-1:0] error_count;
  logic [ITEM_COUNT_W-1:0]  item_count;
  logic [1:0]               stored_recent;
  logic                     error_carrying;
  logic                     item_carrying;
  logic [3:0]               stash_used;
  logic                     decision_seen;
  logic                     decision_unique_seen;
  logic                     duplicate_pending;
  logic                     duplicates_seen;

  // Port transfer
  assign port_accept = build_valid & build_ready_local;
  assign port_next_valid = (port_accept & rst_n) | (port_valid & ~move);

  // Keep the ready register low while the port register stays full, so a
  // beat accepted at the next edge always has a place. The pin has a
  // register of its own, and a twin with the same next state drives the
  // loads inside, so the port sees one load.
  always_ff @(posedge clk) begin
    build_ready <= rst_n & build_open & ~port_next_valid;
    build_ready_local <= rst_n & build_open & ~port_next_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      offered <= 1'b0;
    end else begin
      port_valid <= port_next_valid;
      offered <= build_valid & ~build_ready_local;
    end
  end

  // Load the data registers whenever ready is high, so that no pin drives
  // their enable; an empty port register may take a beat that is not valid
  always_ff @(posedge clk) begin
    if (build_ready_local) begin
      port_data <= build_data;
      port_kind <= build_kind;
      port_keep <= build_keep;
    end
  end

  // Move the held beat into the work register
  assign work_free = ~work_valid | work_done;
  assign move = port_valid & work_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid <= 1'b0;
    end else if (work_free) begin
      work_valid <= port_valid;
    end
  end

  // Mark merge pairs with a zero fingerprint as the beat moves in
  always_ff @(posedge clk) begin
    if (work_free) begin
      work_data <= port_data;
      work_kind <= port_kind;
      for (int j = 0; j < BUILD_PAIRS; j++) begin
        work_zero_fp[j] <= (port_data[PAIR_W*j+IDX_W +: FP_W] == '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (work_free) begin
      work_mask <= (port_kind == KIND_KEYS) ? {2'b00, port_keep[1:0]} : port_keep;
    end else if (item_step) begin
      work_mask <= mask_left;
    end
  end

  // Work only while the build side owns the filter and no sweep runs
  assign work_go = work_valid & build_mode & ~sweep_active;

  // Pick the lowest present key or pair
  assign pick = work_mask & (~work_mask + 4'd1);
  assign mask_left = work_mask & ~pick;
  assign is_pair = (work_kind == KIND_PAIRS);

  always_comb begin
    pick_key = '0;
    pick_pair = '0;
    for (int j = 0; j < BUILD_KEYS; j++) begin
      pick_key = pick_key | (work_data[KEY_W*j +: KEY_W] & {KEY_W{pick[j]}});
    end
    for (int j = 0; j < BUILD_PAIRS; j++) begin
      pick_pair = pick_pair | (work_data[PAIR_W*j +: PAIR_W] & {PAIR_W{pick[j]}});
    end
  end

  // Drop entries while unconfigured, and pairs with a zero fingerprint
  assign pick_drop = ~configured | (is_pair & (|(pick & work_zero_fp)));

  assign item_free = ~item_valid | item_ready;
  assign item_step = work_go & ~work_kind[1] & (|work_mask) & (pick_drop | item_free);

  // Item register to the insert engine
  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
      item_sent <= 1'b0;
    end else begin
      item_valid <= (item_step & ~pick_drop) | (item_valid & ~item_ready);
      item_sent <= item_valid & item_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (item_step & ~pick_drop) begin
      item_is_pair <= is_pair;
      item_key <= pick_key;
      item_index <= pick_pair[IDX_W-1:0];
      item_fp <= pick_pair[IDX_W +: FP_W];
    end
  end

  // Command fields
  assign opcode = work_data[7:0];
  assign argument = work_data[15:8];
  assign command_tag = work_data[23:16];
  assign value = work_data[BUILD_W-1:WORD_W];

  // Wait for every earlier entry, evictions included, before a command.
  // item_sent covers an engine whose idle flag lags its item port by a cycle,
  // and the stored counts and errors must have reached their counters.
  assign drained = ~item_valid & ~item_sent & engine_idle & ~status_valid & ~(|stored_count) & ~(|stored_recent)
                   & ~error_pending & ~error_carrying & ~item_carrying & ~write_pending & ~cfg_valid;
  assign command_go = work_go & (work_kind == KIND_COMMAND) & drained;

  always_comb begin
    known_opcode = 1'b1;
    argument_ok = 1'b1;
    case (opcode)
      OP_WRITE_KEY_ROW: argument_ok = (argument < 8'(KEY_ROWS));
      OP_WRITE_ALT_ROW: argument_ok = (argument < 8'(ALT_ROWS));
      OP_COMMIT, OP_CLEAR, OP_KICK_LIMIT, OP_MODE, OP_SYNC: argument_ok = 1'b1;
      default: known_opcode = 1'b0;
    endcase
  end

  // Finish the work register
  always_comb begin
    case (work_kind)
      KIND_KEYS, KIND_PAIRS: work_done = work_valid & ((work_mask == '0) | (item_step & (mask_left == '0)));
      KIND_COMMAND: work_done = command_go;
      default: work_done = work_go;
    endcase
  end

  assign start_sweep = command_go & ((opcode == OP_COMMIT) | (opcode == OP_CLEAR));
  assign sync_go = command_go & (opcode == OP_SYNC);
  assign error_step = (item_step & pick_drop) | (work_go & (work_kind == KIND_RESERVED)) | (command_go & ~(known_opcode & argument_ok));

  // Configuration bus. The write is staged in a register of its own, so
  // that the bus registers, which drive every coefficient copy, need no
  // hold path through their own heavy nets.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      write_pending <= command_go & argument_ok & row_write;
      cfg_valid <= write_pending;
    end
  end

  assign row_write = (opcode == OP_WRITE_KEY_ROW) | (opcode == OP_WRITE_ALT_ROW);

  always_ff @(posedge clk) begin
    if (command_go & row_write) begin
      write_addr <= (opcode == OP_WRITE_ALT_ROW) ? CFG_ALT_BASE + argument[CFG_ADDR_W-1:0] : argument[CFG_ADDR_W-1:0];
      write_value <= value;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= write_addr;
    cfg_data <= write_value;
  end

  // Configuration state
  always_ff @(posedge clk) begin
    if (rst) begin
      configured <= 1'b0;
      kick_limit <= KICK_W'(MAX_KICKS);
      forced <= 1'b0;
      pass_all <= 1'b0;
    end else begin
      // A row write clears the flag and a commit sets it
      configured <= (configured | (command_go & (opcode == OP_COMMIT)))
                    & ~(command_go & argument_ok & row_write);
      if (command_go & (opcode == OP_KICK_LIMIT)) begin
        kick_limit <= (value[KICK_W-1:0] > KICK_W'(MAX_KICKS)) ? KICK_W'(MAX_KICKS) : value[KICK_W-1:0];
      end
      if (command_go & (opcode == OP_MODE)) begin
        forced <= value[0];
      end
      pass_all <= forced | overflow;
    end
  end

  // Clear sweep over every row, started by reset, commit and clear
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
      clear <= 1'b1;
    end else begin
      if (start_sweep) begin
        sweep_active <= 1'b1;
      end else if (sweep_row == ROW_W'(ROWS - 1)) begin
        sweep_active <= 1'b0;
      end
      if (sweep_active) begin
        sweep_row <= sweep_row + 1'b1;
      end
      clear <= start_sweep;
    end
  end

  // Register the error step and the engine's stored count ahead of the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_recent <= '0;
      error_pending <= 1'b0;
    end else begin
      stored_recent <= stored_count;
      error_pending <= error_step;
    end
  end

  // Restart the error count at the edge that executes a sync, as its packet
  // takes the count. A command waits for the drain, so no error is on its
  // way to the counter at that edge and none is lost or counted twice.
  cf_sat_counter #(
    .WIDTH(ERROR_COUNT_W),
    .STEP_W(1)
  ) u_error_count (
    .clk(clk),
    .rst(rst),
    .clear(sync_go),
    .step(error_pending),
    .count(error_count),
    .carrying(error_carrying)
  );

  cf_sat_counter #(
    .WIDTH(ITEM_COUNT_W),
    .STEP_W(2)
  ) u_item_count (
    .clk(clk),
    .rst(rst),
    .clear(start_sweep),
    .step(stored_recent),
    .count(item_count),
    .carrying(item_carrying)
  );

  // Duplicates flag. The engine's decision is registered first, like the
  // error step, and a drop is a decision that was not unique. A drop decided
  // in cycle D sets the flag at edge D+2, and the earliest sync executes at
  // edge D+3, so no stage may be added on this path.
  always_ff @(posedge clk) begin
    if (rst) begin
      decision_seen <= 1'b0;
    end else begin
      decision_seen <= decision_valid;
    end
    decision_unique_seen <= decision_unique;
  end

  assign duplicate_pending = decision_seen & ~decision_unique_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      duplicates_seen <= 1'b0;
    end else if (sync_go) begin
      duplicates_seen <= 1'b0;
    end else if (duplicate_pending) begin
      duplicates_seen <= 1'b1;
    end
  end

  // Status packet
  always_comb begin
    stash_used = '0;
    for (int s = 0; s < STASH_ENTRIES; s++) begin
      stash_used = stash_used + 4'(stash_valid[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_valid <= 1'b0;
    end else if (sync_go) begin
      status_valid <= 1'b1;
    end else if (status_ready) begin
      status_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sync_go) begin
      status_tag <= command_tag;
      status_data <= {4'd0, 4'(LANES), item_count, error_count, kick_limit, stash_used, duplicates_seen, forced, overflow, configured};
    end
  end

  // Arbiter view
  assign build_offered = offered;
  assign build_held = (port_valid | work_valid) & ~build_mode;
  assign build_idle = ~port_valid & ~work_valid & drained & ~sweep_active;

endmodule
