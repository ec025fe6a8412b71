// Insert engine

module cf_insert_engine
  import cf_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    clear,
  input  logic                                    cfg_valid,
  input  logic [CFG_ADDR_W-1:0]                   cfg_addr,
  input  logic [WORD_W-1:0]                       cfg_data,
  input  logic [KICK_W-1:0]                       kick_limit,
  input  logic                                    build_mode,

  // Items from the decoder
  input  logic                                    item_valid,
  input  logic                                    item_is_pair,
  input  logic [KEY_W-1:0]                        item_key,
  input  logic [IDX_W-1:0]                        item_index,
  input  logic [FP_W-1:0]                         item_fp,
  output logic                                    item_ready,
  output logic                                    idle,

  // Own requester of each arm, the only one that writes
  output logic [ARMS-1:0]                         req_valid,
  output logic [ARMS-1:0][LBANK_W-1:0]            req_bank,
  output logic [ARMS-1:0][ROW_W-1:0]              req_row,
  output logic [ARMS-1:0]                         write_valid,
  output logic [ARMS-1:0][WORD_W-1:0]             write_data,
  input  logic [ARMS-1:0]                         grant,
  input  logic [ARMS-1:0]                         rd_valid,
  input  logic [ARMS-1:0][WORD_W-1:0]             rd_data,

  // Lane requesters, reads only, while build_mode is high
  output logic [ARMS-1:0][LANES-1:0]              extra_req_valid,
  output logic [ARMS-1:0][LANES-1:0][LBANK_W-1:0] extra_req_bank,
  output logic [ARMS-1:0][LANES-1:0][ROW_W-1:0]   extra_req_row,
  input  logic [ARMS-1:0][LANES-1:0]              extra_grant,
  input  logic [ARMS-1:0][LANES-1:0]              extra_rd_valid,
  input  logic [ARMS-1:0][LANES-1:0][WORD_W-1:0]  extra_rd_data,

  // Stash, overflow and item count
  output logic [STASH_ENTRIES-1:0]                stash_valid,
  output logic [STASH_ENTRIES-1:0][FP_W-1:0]      stash_fp,
  output logic [STASH_ENTRIES-1:0][IDX_W-1:0]     stash_index,
  output logic [STASH_ENTRIES-1:0][IDX_W-1:0]     stash_other,
  output logic                                    overflow,
  output logic [1:0]                              stored_count,
  output logic                                    decision_valid,
  output logic                                    decision_unique
);

  localparam int IN_FLIGHT = 8;
  localparam int ENTRY_W = $clog2(IN_FLIGHT);
  localparam int CONTEXTS = 4;
  localparam int READERS = IN_FLIGHT + CONTEXTS;
  localparam int READER_W = $clog2(READERS);
  localparam int INTAKE_DEPTH = 4;
  localparam int INTAKE_W = 2;
  localparam int READ_EDGES = 4;
  localparam int LOC_W = IDX_W - 1;
  localparam int SLOT_W = 2;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // Entry states
  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_QUEUED = 3'd1;
  localparam logic [2:0] ENTRY_READ = 3'd2;
  localparam logic [2:0] ENTRY_DECIDE = 3'd3;
  localparam logic [2:0] ENTRY_WRITE = 3'd4;
  localparam logic [2:0] ENTRY_PARKED = 3'd5;

  // Eviction context states
  localparam logic [2:0] CONTEXT_IDLE = 3'd0;
  localparam logic [2:0] CONTEXT_LOCK = 3'd1;
  localparam logic [2:0] CONTEXT_READ = 3'd2;
  localparam logic [2:0] CONTEXT_DECIDE = 3'd3;
  localparam logic [2:0] CONTEXT_WRITE = 3'd4;

  function automatic logic [SLOTS-1:0] empty_slots(input logic [WORD_W-1:0] word);
    for (int slot = 0; slot < SLOTS; slot++) begin
      empty_slots[slot] = (word[slot*FP_W +: FP_W] == '0);
    end
  endfunction

  function automatic logic [SLOTS-1:0] first_of(input logic [SLOTS-1:0] slots);
    first_of = slots & ~(slots - SLOTS'(1));
  endfunction

  function automatic logic [WORD_W-1:0] put_fp(input logic [WORD_W-1:0] word, input logic [SLOTS-1:0] slot_hot,
                                              input logic [FP_W-1:0] fp);
    for (int slot = 0; slot < SLOTS; slot++) begin
      put_fp[slot*FP_W +: FP_W] = slot_hot[slot] ? fp : word[slot*FP_W +: FP_W];
    end
  endfunction

  logic engine_clk;
  logic engine_enable;
  logic engine_build_mode;
  logic busy;
  logic stored;

  // Intake
  logic                         accept;
  logic [1:0]                   intake_valid;
  logic [1:0]                   intake_pair;
  logic [1:0][IDX_W-1:0]        pair_index;
  logic [1:0][FP_W-1:0]         pair_fp;
  // The hash's own valid is not needed: intake_valid follows the two stages
  // verilator lint_off UNUSEDSIGNAL
  logic                         hash_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [IDX_W-1:0]             hash_index;
  logic [FP_W-1:0]              hash_fp;
  logic [FP_W-1:0]              join_fp;
  logic [IDX_W-1:0]             join_first;
  logic [IDX_W-1:0]             join_alt;
  logic [IDX_W-1:0]             join_second;
  logic [INTAKE_W:0]            intake_total;
  logic [INTAKE_W:0]            intake_total_next;
  logic [INTAKE_DEPTH-1:0][FP_W-1:0]           fifo_fp;
  logic [INTAKE_DEPTH-1:0][ARMS-1:0][LOC_W-1:0] fifo_loc;
  logic [INTAKE_DEPTH-1:0]                     fifo_first;
  logic [INTAKE_W-1:0]          fifo_write_ptr;
  logic [INTAKE_W-1:0]          fifo_read_ptr;
  logic [INTAKE_W:0]            fifo_count;
  logic                         admit;
  logic [ENTRY_W-1:0]           admit_entry;
  logic                         entry_free_found;

  // Retry entries
  logic [IN_FLIGHT-1:0][2:0]                  entry_state;
  logic [IN_FLIGHT-1:0][FP_W-1:0]             entry_fp;
  logic [IN_FLIGHT-1:0][ARMS-1:0][LOC_W-1:0]  entry_loc;
  logic [IN_FLIGHT-1:0]                       entry_first;
  logic [IN_FLIGHT-1:0][ARMS-1:0]             entry_lock;
  logic [IN_FLIGHT-1:0][ARMS-1:0]             entry_read_pending;
  logic [IN_FLIGHT-1:0][ARMS-1:0]             entry_read_done;
  logic [IN_FLIGHT-1:0][ARMS-1:0][WORD_W-1:0] entry_data;
  logic [IN_FLIGHT-1:0]                       entry_write_arm;
  logic [IN_FLIGHT-1:0]                       entry_write_pending;

  // Admission queue, head first
  logic [IN_FLIGHT-1:0][FP_W-1:0]             queue_fp;
  logic [IN_FLIGHT-1:0][ARMS-1:0][LOC_W-1:0]  queue_loc;
  logic [IN_FLIGHT-1:0]                       queue_first;
  logic [IN_FLIGHT-1:0][ENTRY_W-1:0]          queue_entry;
  logic [ENTRY_W:0]                         queue_length;

  // Parked entries, oldest first
  logic [IN_FLIGHT-1:0][ENTRY_W-1:0]          parked_entry;
  logic [ENTRY_W:0]                         parked_length;
  logic                                     reenter;

  // Eviction contexts
  logic [CONTEXTS-1:0][2:0]                 context_state;
  logic [CONTEXTS-1:0][FP_W-1:0]            context_fp;
  logic [CONTEXTS-1:0]                      context_arm;
  logic [CONTEXTS-1:0][LOC_W-1:0]           context_loc;
  logic [CONTEXTS-1:0][IDX_W-1:0]           context_other;
  logic [CONTEXTS-1:0][KICK_W-1:0]          context_kicks;
  logic [CONTEXTS-1:0]                      context_read_pending;
  logic [CONTEXTS-1:0]                      context_write_pending;
  logic [CONTEXTS-1:0]                      context_last;
  logic [CONTEXTS-1:0][WORD_W-1:0]          context_data;
  logic [CONTEXTS-1:0][FP_W-1:0]            context_victim;
  logic [CONTEXTS-1:0][IDX_W-1:0]           victim_alt;
  logic [CONTEXTS-1:0][LOC_W-1:0]           victim_loc;
  logic [CONTEXTS-1:0]                      context_busy;
  logic [CONTEXTS-1:0]                      context_holds;
  logic                                     context_idle_any;

  // Lock table decisions
  logic [CONTEXTS-1:0]                      context_lock_grant;
  logic                                     head_valid;
  logic                                     head_blocked;
  logic                                     head_grant;

  // Ports
  logic [ARMS-1:0]                          own_valid;
  logic [ARMS-1:0]                          own_write;
  logic [ARMS-1:0][LOC_W-1:0]               own_loc;
  logic [ARMS-1:0][READERS-1:0]             own_source;
  logic [ARMS-1:0][WORD_W-1:0]              own_data;
  logic [ARMS-1:0]                          own_load;
  logic [ARMS-1:0]                          own_pick_found;
  logic [ARMS-1:0]                          own_pick_write;
  logic [ARMS-1:0][READERS-1:0]             own_pick;
  logic [ARMS-1:0][LOC_W-1:0]               own_pick_loc;
  logic [ARMS-1:0][WORD_W-1:0]              own_pick_data;
  logic [ARMS-1:0]                          own_read_granted;
  logic [ARMS-1:0]                          own_write_granted;
  logic [ARMS-1:0][READ_EDGES-1:0]          own_line_valid;
  logic [ARMS-1:0][READ_EDGES-1:0][READER_W-1:0] own_line;

  logic [ARMS-1:0][LANES-1:0]               extra_valid;
  logic [ARMS-1:0][LANES-1:0][LOC_W-1:0]    extra_loc;
  logic [ARMS-1:0][LANES-1:0][READER_W-1:0] extra_source;
  logic [ARMS-1:0][LANES-1:0]               extra_granted;
  logic [ARMS-1:0][LANES-1:0]               extra_load;
  logic [ARMS-1:0][LANES-1:0]               extra_pick_found;
  logic [ARMS-1:0][LANES-1:0][READER_W-1:0] extra_pick;
  logic [ARMS-1:0][LANES-1:0][LOC_W-1:0]    extra_pick_loc;
  logic [ARMS-1:0][LANES-1:0][READ_EDGES-1:0] extra_line_valid;
  logic [ARMS-1:0][LANES-1:0][READ_EDGES-1:0][READER_W-1:0] extra_line;

  // Per reader events
  logic [READERS-1:0][ARMS-1:0]             read_taken;
  logic [READERS-1:0]                       write_taken;
  logic [READERS-1:0]                       write_done;
  logic [READERS-1:0][ARMS-1:0]             read_return;
  logic [READERS-1:0][ARMS-1:0][WORD_W-1:0] return_data;

  // Decision stage
  logic                                     pick_valid;
  logic [ENTRY_W-1:0]                       pick_entry;
  logic                                     decide_valid;
  logic [ENTRY_W-1:0]                       decide_entry;
  logic [FP_W-1:0]                          decide_fp;
  logic [ARMS-1:0][LOC_W-1:0]               decide_loc;
  logic                                     decide_first;
  logic [WORD_W-1:0]                        decide_primary;
  logic [WORD_W-1:0]                        decide_secondary;
  logic                                     duplicate;
  logic [SLOTS-1:0]                         primary_empty;
  logic [SLOTS-1:0]                         secondary_empty;
  logic [WORD_W-1:0]                        primary_word;
  logic [WORD_W-1:0]                        secondary_word;
  logic                                     outcome_drop;
  logic                                     outcome_primary;
  logic                                     outcome_secondary;
  logic                                     outcome_hand;
  logic                                     outcome_park;
  logic [CONTEXTS-1:0]                      hand_context;

  // Context decisions and the stash
  logic [KICK_W-1:0]                        kick_bound;
  logic [15:0]                              lfsr;
  logic [CONTEXTS-1:0]                      context_end;
  logic [CONTEXTS-1:0]                      context_kick;
  logic [CONTEXTS-1:0]                      context_stash;
  logic [CONTEXTS-1:0][WORD_W-1:0]          context_word;
  logic [CONTEXTS-1:0][FP_W-1:0]            context_victim_next;
  logic [CONTEXTS-1:0]                      stash_grant;
  logic                                     stash_write;
  logic [FP_W-1:0]                          stash_write_fp;
  logic [IDX_W-1:0]                         stash_write_index;
  logic [IDX_W-1:0]                         stash_write_other;

  // Clock gate: open on reset, clear, an offered item and while anything is in flight
  assign engine_enable = rst | clear | item_valid | busy | ~idle | stored;

  cf_clock_gate u_gate (
    .clk(clk),
    .enable(engine_enable),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // Take build_mode a cycle late, from a register of the engine's own, to
  // keep the arbiter's net off the read return and port paths. The arbiter
  // changes build_mode only while the engine is idle, so in the cycle of the
  // lag the engine has no lane port request and no read in flight. The
  // register runs on the free clock because the gate may be shut then.
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_build_mode <= 1'b0;
    end else begin
      engine_build_mode <= build_mode;
    end
  end

  // ---------------------------------------------------------------------------
  // Intake: key hash or pair delay, alternate bucket, intake FIFO

  assign accept = item_valid & item_ready;

  // The engine's hash runs on the free clock and needs no wake for its rows
  // verilator lint_off UNUSEDSIGNAL
  logic hash_cfg_pending;
  // verilator lint_on UNUSEDSIGNAL

  cf_key_hash u_key_hash (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_pending(hash_cfg_pending),
    .in_valid(accept & ~item_is_pair),
    .in_key(item_key),
    .out_valid(hash_valid),
    .out_index(hash_index),
    .out_fp(hash_fp)
  );

  // Delay pairs to match the two hash stages, so items keep their order
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      intake_valid <= '0;
    end else begin
      intake_valid <= {intake_valid[0], accept};
    end
    intake_pair <= {intake_pair[0], item_is_pair};
    pair_index <= {pair_index[0], item_index};
    pair_fp <= {pair_fp[0], item_fp};
  end

  assign join_fp = intake_pair[1] ? pair_fp[1] : hash_fp;
  assign join_first = intake_pair[1] ? pair_index[1] : hash_index;

  cf_alt_hash u_item_alt (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .fp(join_fp),
    .alt(join_alt)
  );

  assign join_second = join_first ^ join_alt;

  // Admit the oldest intake item into the lowest free retry entry
  always_comb begin
    admit_entry = '0;
    entry_free_found = 1'b0;
    for (int entry = 0; entry < IN_FLIGHT; entry++) begin
      if (!entry_free_found && entry_state[entry] == ENTRY_FREE) begin
        admit_entry = ENTRY_W'(entry);
        entry_free_found = 1'b1;
      end
    end
  end

  assign admit = (fifo_count != '0) & entry_free_found;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      fifo_write_ptr <= '0;
      fifo_read_ptr <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write_ptr <= fifo_write_ptr + INTAKE_W'(intake_valid[1]);
      fifo_read_ptr <= fifo_read_ptr + INTAKE_W'(admit);
      fifo_count <= fifo_count + (INTAKE_W + 1)'(intake_valid[1]) - (INTAKE_W + 1)'(admit);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (intake_valid[1]) begin
      fifo_fp[fifo_write_ptr] <= join_fp;
      fifo_first[fifo_write_ptr] <= join_first[IDX_W-1];
      for (int arm = 0; arm < ARMS; arm++) begin
        fifo_loc[fifo_write_ptr][arm] <= (join_second[IDX_W-1] == 1'(arm)) ? join_second[LOC_W-1:0] : join_first[LOC_W-1:0];
      end
    end
  end

  // Ready only while every item in the hash stages and the FIFO has room
  assign intake_total_next = intake_total + (INTAKE_W + 1)'(accept) - (INTAKE_W + 1)'(admit);

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      intake_total <= '0;
      item_ready <= 1'b0;
    end else begin
      intake_total <= intake_total_next;
      item_ready <= intake_total_next < (INTAKE_W + 1)'(INTAKE_DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Lock table: the locks held by entries and contexts, as registered

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_busy[c] = context_state[c] != CONTEXT_IDLE;
      context_holds[c] = (context_state[c] == CONTEXT_READ) | (context_state[c] == CONTEXT_DECIDE)
                             | (context_state[c] == CONTEXT_WRITE);
    end
    context_idle_any = ~(&context_busy);
  end

  // The admission head takes both locks in one cycle, or none, and goes ahead
  // of every waiting context. A context also yields to an equal bucket of a
  // lower context waiting in the same cycle.
  logic [CONTEXTS-1:0] head_match;

  assign head_valid = queue_length != '0;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      head_match[c] = context_loc[c] == queue_loc[0][context_arm[c]];
    end
    head_blocked = 1'b0;
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int entry = 0; entry < IN_FLIGHT; entry++) begin
        if (entry_lock[entry][arm] && entry_loc[entry][arm] == queue_loc[0][arm]) begin
          head_blocked = 1'b1;
        end
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_holds[c] && head_match[c]) begin
        head_blocked = 1'b1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic blocked;
      blocked = head_valid & head_match[c];
      for (int entry = 0; entry < IN_FLIGHT; entry++) begin
        if (entry_lock[entry][context_arm[c]] && entry_loc[entry][context_arm[c]] == context_loc[c]) begin
          blocked = 1'b1;
        end
      end
      for (int other = 0; other < CONTEXTS; other++) begin
        if (other != c && context_arm[other] == context_arm[c] && context_loc[other] == context_loc[c]) begin
          if (context_holds[other] || (other < c && context_state[other] == CONTEXT_LOCK)) begin
            blocked = 1'b1;
          end
        end
      end
      context_lock_grant[c] = (context_state[c] == CONTEXT_LOCK) & ~blocked;
    end
  end

  assign head_grant = head_valid & ~head_blocked;

  // ---------------------------------------------------------------------------
  // Ports: registered requests, a granted or empty port loads the next one

  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      own_read_granted[arm] = grant[arm] & own_valid[arm] & ~own_write[arm];
      own_write_granted[arm] = grant[arm] & own_valid[arm] & own_write[arm];
      own_load[arm] = ~own_valid[arm] | grant[arm];
      for (int port = 0; port < LANES; port++) begin
        extra_granted[arm][port] = extra_grant[arm][port] & extra_valid[arm][port] & engine_build_mode;
        extra_load[arm][port] = ~extra_valid[arm][port] | extra_granted[arm][port];
      end
    end
  end

  // Own port, in priority order: context writes waiting, contexts deciding
  // in this cycle, entry writes waiting, the entry deciding in this cycle,
  // then reads. A write decided in this cycle goes straight into a free port
  // register. Reads take the own port only outside build mode, and then a
  // cycle after their locks, to keep the lock grant off this path.
  // A deciding context or entry holds its place in the order whether or not
  // it writes, so the port's address and the reads that leave rest on
  // registers alone. When the decision is a stash or a duplicate, the port
  // stays empty for that cycle.
  logic [ARMS-1:0]                  waiting_context_found;
  logic [ARMS-1:0][READERS-1:0]     waiting_context_source;
  logic [ARMS-1:0][LOC_W-1:0]       waiting_context_loc;
  logic [ARMS-1:0][WORD_W-1:0]      waiting_context_data;
  logic [ARMS-1:0]                  deciding_context_found;
  logic [ARMS-1:0]                  deciding_context_writes;
  logic [ARMS-1:0][READERS-1:0]     deciding_context_source;
  logic [ARMS-1:0][LOC_W-1:0]       deciding_context_loc;
  logic [ARMS-1:0][WORD_W-1:0]      deciding_context_data;
  logic [ARMS-1:0]                  waiting_entry_found;
  logic [ARMS-1:0][READERS-1:0]     waiting_entry_source;
  logic [ARMS-1:0][LOC_W-1:0]       waiting_entry_loc;
  logic [ARMS-1:0][WORD_W-1:0]      waiting_entry_data;
  logic [ARMS-1:0]                  deciding_entry_found;
  logic [ARMS-1:0]                  deciding_entry_writes;
  logic [READERS-1:0]               deciding_entry_source;
  logic [ARMS-1:0]                  read_waiting;
  logic [ARMS-1:0]                  read_found;
  logic [ARMS-1:0][READERS-1:0]     read_source;
  logic [ARMS-1:0][LOC_W-1:0]       read_loc;
  logic [ARMS-1:0]                  read_leaves;
  logic [WORD_W-1:0]                fresh_entry_word;

  // Entry deciding in this cycle. It holds its place in both arms, and
  // writes in the arm of its first empty slot.
  assign fresh_entry_word = (|primary_empty) ? primary_word : secondary_word;

  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      deciding_entry_found[arm] = decide_valid;
      deciding_entry_writes[arm] = ~duplicate & ((|primary_empty) ? (decide_first == 1'(arm))
                                                                  : ((|secondary_empty) & (decide_first != 1'(arm))));
    end
    deciding_entry_source = '0;
    deciding_entry_source[READER_W'(decide_entry)] = 1'b1;
  end

  // Pick the lowest candidate of each group
  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      waiting_context_found[arm] = 1'b0;
      waiting_context_source[arm] = '0;
      waiting_context_loc[arm] = '0;
      waiting_context_data[arm] = '0;
      deciding_context_found[arm] = 1'b0;
      deciding_context_writes[arm] = 1'b0;
      deciding_context_source[arm] = '0;
      deciding_context_loc[arm] = '0;
      deciding_context_data[arm] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!waiting_context_found[arm] && context_write_pending[c] && context_arm[c] == 1'(arm)) begin
          waiting_context_found[arm] = 1'b1;
          waiting_context_source[arm][IN_FLIGHT + c] = 1'b1;
          waiting_context_loc[arm] = context_loc[c];
          waiting_context_data[arm] = context_data[c];
        end
        if (!deciding_context_found[arm] && context_state[c] == CONTEXT_DECIDE && context_arm[c] == 1'(arm)) begin
          deciding_context_found[arm] = 1'b1;
          deciding_context_writes[arm] = context_end[c] | context_kick[c];
          deciding_context_source[arm][IN_FLIGHT + c] = 1'b1;
          deciding_context_loc[arm] = context_loc[c];
          deciding_context_data[arm] = context_word[c];
        end
      end

      waiting_entry_found[arm] = 1'b0;
      waiting_entry_source[arm] = '0;
      waiting_entry_loc[arm] = '0;
      waiting_entry_data[arm] = '0;
      for (int entry = 0; entry < IN_FLIGHT; entry++) begin
        if (!waiting_entry_found[arm] && entry_write_pending[entry] && entry_write_arm[entry] == 1'(arm)) begin
          waiting_entry_found[arm] = 1'b1;
          waiting_entry_source[arm][entry] = 1'b1;
          waiting_entry_loc[arm] = entry_loc[entry][arm];
          waiting_entry_data[arm] = entry_data[entry][arm];
        end
      end

      read_waiting[arm] = 1'b0;
      read_source[arm] = '0;
      read_loc[arm] = '0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!read_waiting[arm] && context_read_pending[c] && context_arm[c] == 1'(arm)) begin
          read_waiting[arm] = 1'b1;
          read_source[arm][IN_FLIGHT + c] = 1'b1;
          read_loc[arm] = context_loc[c];
        end
      end
      for (int entry = 0; entry < IN_FLIGHT; entry++) begin
        if (!read_waiting[arm] && entry_read_pending[entry][arm]) begin
          read_waiting[arm] = 1'b1;
          read_source[arm][entry] = 1'b1;
          read_loc[arm] = entry_loc[entry][arm];
        end
      end
      read_found[arm] = read_waiting[arm] & ~engine_build_mode;
    end
  end

  // Merge the groups; only the write flags wait for this cycle's decisions
  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      read_leaves[arm] = 1'b0;
      if (waiting_context_found[arm]) begin
        own_pick_write[arm] = 1'b1;
        own_pick[arm] = waiting_context_source[arm];
        own_pick_loc[arm] = waiting_context_loc[arm];
        own_pick_data[arm] = waiting_context_data[arm];
      end else if (deciding_context_found[arm]) begin
        own_pick_write[arm] = deciding_context_writes[arm];
        own_pick[arm] = deciding_context_source[arm];
        own_pick_loc[arm] = deciding_context_loc[arm];
        own_pick_data[arm] = deciding_context_data[arm];
      end else if (waiting_entry_found[arm]) begin
        own_pick_write[arm] = 1'b1;
        own_pick[arm] = waiting_entry_source[arm];
        own_pick_loc[arm] = waiting_entry_loc[arm];
        own_pick_data[arm] = waiting_entry_data[arm];
      end else if (deciding_entry_found[arm]) begin
        own_pick_write[arm] = deciding_entry_writes[arm];
        own_pick[arm] = deciding_entry_source;
        own_pick_loc[arm] = decide_loc[arm];
        own_pick_data[arm] = fresh_entry_word;
      end else begin
        own_pick_write[arm] = 1'b0;
        own_pick[arm] = read_source[arm];
        own_pick_loc[arm] = read_loc[arm];
        own_pick_data[arm] = '0;
        read_leaves[arm] = read_found[arm];
      end
      own_pick_found[arm] = own_pick_write[arm] | read_leaves[arm];
    end
  end

  // Lane port p reads for entries and contexts whose number is p modulo LANES,
  // contexts first, and takes a read in the cycle its locks are granted
  localparam int EXTRA_CANDIDATES = 2 * CONTEXTS + IN_FLIGHT + 1;

  logic [ARMS-1:0][LANES-1:0][EXTRA_CANDIDATES-1:0]               extra_candidate;
  logic [ARMS-1:0][LANES-1:0][EXTRA_CANDIDATES-1:0][READER_W-1:0] extra_candidate_source;
  logic [ARMS-1:0][LANES-1:0][EXTRA_CANDIDATES-1:0][LOC_W-1:0]    extra_candidate_loc;
  logic [ARMS-1:0][LANES-1:0][EXTRA_CANDIDATES-1:0]               extra_select;

  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int port = 0; port < LANES; port++) begin
        int n;
        n = 0;
        extra_candidate[arm][port] = '0;
        extra_candidate_source[arm][port] = '0;
        extra_candidate_loc[arm][port] = '0;
        for (int c = 0; c < CONTEXTS; c++) begin
          extra_candidate[arm][port][n] = (c % LANES == port) & context_read_pending[c] & (context_arm[c] == 1'(arm));
          extra_candidate_source[arm][port][n] = READER_W'(IN_FLIGHT + c);
          extra_candidate_loc[arm][port][n] = context_loc[c];
          n++;
        end
        for (int c = 0; c < CONTEXTS; c++) begin
          extra_candidate[arm][port][n] = (c % LANES == port) & context_lock_grant[c] & (context_arm[c] == 1'(arm));
          extra_candidate_source[arm][port][n] = READER_W'(IN_FLIGHT + c);
          extra_candidate_loc[arm][port][n] = context_loc[c];
          n++;
        end
        for (int entry = 0; entry < IN_FLIGHT; entry++) begin
          extra_candidate[arm][port][n] = (entry % LANES == port) & entry_read_pending[entry][arm];
          extra_candidate_source[arm][port][n] = READER_W'(entry);
          extra_candidate_loc[arm][port][n] = entry_loc[entry][arm];
          n++;
        end
        extra_candidate[arm][port][n] = head_grant & (32'(queue_entry[0]) % LANES == port);
        extra_candidate_source[arm][port][n] = READER_W'(queue_entry[0]);
        extra_candidate_loc[arm][port][n] = queue_loc[0][arm];
      end
    end
  end

  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int port = 0; port < LANES; port++) begin
        extra_select[arm][port] = extra_candidate[arm][port] & ~(extra_candidate[arm][port] - EXTRA_CANDIDATES'(1));
        extra_pick_found[arm][port] = engine_build_mode & (|extra_candidate[arm][port]);
        extra_pick[arm][port] = '0;
        extra_pick_loc[arm][port] = '0;
        for (int n = 0; n < EXTRA_CANDIDATES; n++) begin
          extra_pick[arm][port] = extra_pick[arm][port] | (extra_candidate_source[arm][port][n] & {READER_W{extra_select[arm][port][n]}});
          extra_pick_loc[arm][port] = extra_pick_loc[arm][port] | (extra_candidate_loc[arm][port][n] & {LOC_W{extra_select[arm][port][n]}});
        end
      end
    end
  end

  // Which readers and writers leave their pending state at this edge
  always_comb begin
    read_taken = '0;
    write_taken = '0;
    for (int arm = 0; arm < ARMS; arm++) begin
      // A read leaves only when no write takes the port
      for (int reader = 0; reader < READERS; reader++) begin
        if (own_load[arm] && own_pick_write[arm] && own_pick[arm][reader]) begin
          write_taken[reader] = 1'b1;
        end
        if (own_load[arm] && read_leaves[arm] && read_source[arm][reader]) begin
          read_taken[reader][arm] = 1'b1;
        end
      end
      // Decode the lane ports' reads from their one-hot selects, whose
      // readers are fixed but for the admission head's
      for (int port = 0; port < LANES; port++) begin
        for (int n = 0; n < EXTRA_CANDIDATES; n++) begin
          if (extra_load[arm][port] && engine_build_mode && extra_select[arm][port][n]) begin
            read_taken[extra_candidate_source[arm][port][n]][arm] = 1'b1;
          end
        end
      end
    end
  end

  // Port registers
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      own_valid <= '0;
      extra_valid <= '0;
    end else begin
      for (int arm = 0; arm < ARMS; arm++) begin
        if (own_load[arm]) begin
          own_valid[arm] <= own_pick_found[arm];
        end
        for (int port = 0; port < LANES; port++) begin
          if (extra_load[arm][port]) begin
            extra_valid[arm][port] <= extra_pick_found[arm][port];
          end
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int arm = 0; arm < ARMS; arm++) begin
      if (own_load[arm]) begin
        own_write[arm] <= own_pick_write[arm];
        own_source[arm] <= own_pick[arm];
        own_loc[arm] <= own_pick_loc[arm];
        own_data[arm] <= own_pick_data[arm];
      end
      for (int port = 0; port < LANES; port++) begin
        if (extra_load[arm][port]) begin
          extra_source[arm][port] <= extra_pick[arm][port];
          extra_loc[arm][port] <= extra_pick_loc[arm][port];
        end
      end
    end
  end

  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      req_valid[arm] = own_valid[arm];
      req_bank[arm] = own_loc[arm][LOC_W-1:ROW_W];
      req_row[arm] = own_loc[arm][ROW_W-1:0];
      write_valid[arm] = own_valid[arm] & own_write[arm];
      write_data[arm] = own_data[arm];
      for (int port = 0; port < LANES; port++) begin
        extra_req_valid[arm][port] = extra_valid[arm][port] & engine_build_mode;
        extra_req_bank[arm][port] = extra_loc[arm][port][LOC_W-1:ROW_W];
        extra_req_row[arm][port] = extra_loc[arm][port][ROW_W-1:0];
      end
    end
  end

  // Read delay lines: the reader of each granted read, four edges deep
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      own_line_valid <= '0;
      extra_line_valid <= '0;
    end else begin
      for (int arm = 0; arm < ARMS; arm++) begin
        own_line_valid[arm] <= {own_line_valid[arm][READ_EDGES-2:0], own_read_granted[arm]};
        for (int port = 0; port < LANES; port++) begin
          extra_line_valid[arm][port] <= {extra_line_valid[arm][port][READ_EDGES-2:0], extra_granted[arm][port]};
        end
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int arm = 0; arm < ARMS; arm++) begin
      own_line[arm][0] <= '0;
      for (int reader = 0; reader < READERS; reader++) begin
        if (own_source[arm][reader]) begin
          own_line[arm][0] <= READER_W'(reader);
        end
      end
      for (int stage = 1; stage < READ_EDGES; stage++) begin
        own_line[arm][stage] <= own_line[arm][stage-1];
      end
      for (int port = 0; port < LANES; port++) begin
        extra_line[arm][port][0] <= extra_source[arm][port];
        for (int stage = 1; stage < READ_EDGES; stage++) begin
          extra_line[arm][port][stage] <= extra_line[arm][port][stage-1];
        end
      end
    end
  end

  // Returned words and finished writes, by reader. A reader's word comes from
  // the own port or from its one lane port, so each reader selects from two.
  always_comb begin
    write_done = '0;
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int reader = 0; reader < READERS; reader++) begin
        int port;
        logic own_hit;
        logic extra_hit;
        port = (reader < IN_FLIGHT) ? reader % LANES : (reader - IN_FLIGHT) % LANES;
        own_hit = own_line_valid[arm][READ_EDGES-1] & rd_valid[arm] & (own_line[arm][READ_EDGES-1] == READER_W'(reader));
        extra_hit = extra_line_valid[arm][port][READ_EDGES-1] & extra_rd_valid[arm][port]
                  & (extra_line[arm][port][READ_EDGES-1] == READER_W'(reader));
        read_return[reader][arm] = own_hit | extra_hit;
        return_data[reader][arm] = own_hit ? rd_data[arm] : extra_rd_data[arm][port];
        if (own_write_granted[arm] && own_source[arm][reader]) begin
          write_done[reader] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage: one entry a cycle, taken as its last read returns or later
  logic [IN_FLIGHT-1:0]                       entry_complete;
  logic [ARMS-1:0][WORD_W-1:0]              pick_data;

  always_comb begin
    for (int entry = 0; entry < IN_FLIGHT; entry++) begin
      entry_complete[entry] = (entry_state[entry] == ENTRY_READ) & (&(entry_read_done[entry] | read_return[entry]));
    end
    pick_valid = 1'b0;
    pick_entry = '0;
    for (int entry = 0; entry < IN_FLIGHT; entry++) begin
      if (!pick_valid && entry_complete[entry]) begin
        pick_valid = 1'b1;
        pick_entry = ENTRY_W'(entry);
      end
    end
    for (int arm = 0; arm < ARMS; arm++) begin
      pick_data[arm] = read_return[pick_entry][arm] ? return_data[pick_entry][arm] : entry_data[pick_entry][arm];
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= pick_valid;
    end
    decide_entry <= pick_entry;
    decide_fp <= entry_fp[pick_entry];
    decide_loc <= entry_loc[pick_entry];
    decide_first <= entry_first[pick_entry];
    decide_primary <= pick_data[entry_first[pick_entry]];
    decide_secondary <= pick_data[~entry_first[pick_entry]];
  end

  // Search both buckets, the stash, every busy context and every parked entry
  // as they stand at the start of this cycle
  always_comb begin
    duplicate = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (decide_primary[slot*FP_W +: FP_W] == decide_fp || decide_secondary[slot*FP_W +: FP_W] == decide_fp) begin
        duplicate = 1'b1;
      end
    end
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      // Compare with both buckets and let the arm bit pick the match, so
      // the arm bit does not steer the compare's inputs
      if (stash_valid[entry] && stash_fp[entry] == decide_fp
          && (stash_index[entry][IDX_W-1] ? stash_index[entry][LOC_W-1:0] == decide_loc[1]
                                          : stash_index[entry][LOC_W-1:0] == decide_loc[0])) begin
        duplicate = 1'b1;
      end
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_busy[c] && context_fp[c] == decide_fp
          && (context_arm[c] ? context_loc[c] == decide_loc[1] : context_loc[c] == decide_loc[0])) begin
        duplicate = 1'b1;
      end
    end
    for (int entry = 0; entry < IN_FLIGHT; entry++) begin
      if (entry_state[entry] == ENTRY_PARKED && entry_fp[entry] == decide_fp && entry_loc[entry][0] == decide_loc[0]) begin
        duplicate = 1'b1;
      end
    end
  end

  // First empty slot, bucket i1 first
  assign primary_empty = first_of(empty_slots(decide_primary));
  assign secondary_empty = first_of(empty_slots(decide_secondary));
  assign primary_word = put_fp(decide_primary, primary_empty, decide_fp);
  assign secondary_word = put_fp(decide_secondary, secondary_empty, decide_fp);

  // Both full: the lowest context idle at the start of the cycle, else park.
  // The context inherits the lock and the read word of i1 at the hand-off and
  // decides its first kick in the next cycle, so i1 is never read twice. Only
  // the lock of i2 is released.
  always_comb begin
    hand_context = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (!context_busy[c]) begin
        hand_context = '0;
        hand_context[c] = 1'b1;
      end
    end
  end

  assign outcome_drop = decide_valid & duplicate;
  assign outcome_primary = decide_valid & ~duplicate & (|primary_empty);
  assign outcome_secondary = decide_valid & ~duplicate & ~(|primary_empty) & (|secondary_empty);
  assign outcome_hand = decide_valid & ~duplicate & ~(|primary_empty) & ~(|secondary_empty) & context_idle_any;
  assign outcome_park = decide_valid & ~duplicate & ~(|primary_empty) & ~(|secondary_empty) & ~context_idle_any;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      stored <= 1'b0;
    end else begin
      stored <= outcome_primary | outcome_secondary | outcome_hand;
    end
  end

  assign stored_count = {1'b0, stored};

  // Decisions for the duplicates flag: an item that is not unique is dropped
  assign decision_valid = decide_valid;
  assign decision_unique = decide_valid & ~duplicate;

  // ---------------------------------------------------------------------------
  // Retry entries

  assign reenter = (parked_length != '0) & context_idle_any;

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      entry_state <= '0;
      entry_lock <= '0;
      entry_read_pending <= '0;
      entry_read_done <= '0;
      entry_write_pending <= '0;
    end else begin
      for (int entry = 0; entry < IN_FLIGHT; entry++) begin
        case (entry_state[entry])
          ENTRY_FREE: begin
            if (admit && admit_entry == ENTRY_W'(entry)) begin
              entry_state[entry] <= ENTRY_QUEUED;
            end
          end
          ENTRY_QUEUED: begin
            if (head_grant && queue_entry[0] == ENTRY_W'(entry)) begin
              entry_state[entry] <= ENTRY_READ;
              entry_lock[entry] <= '1;
              entry_read_pending[entry] <= ~read_taken[entry];
              entry_read_done[entry] <= '0;
            end
          end
          ENTRY_READ: begin
            entry_read_pending[entry] <= entry_read_pending[entry] & ~read_taken[entry];
            entry_read_done[entry] <= entry_read_done[entry] | read_return[entry];
            if (pick_valid && pick_entry == ENTRY_W'(entry)) begin
              entry_state[entry] <= ENTRY_DECIDE;
            end
          end
          ENTRY_DECIDE: begin
            if (outcome_drop || outcome_hand) begin
              entry_state[entry] <= ENTRY_FREE;
              entry_lock[entry] <= '0;
            end else if (outcome_park) begin
              entry_state[entry] <= ENTRY_PARKED;
              entry_lock[entry] <= '0;
            end else if (outcome_primary) begin
              entry_state[entry] <= ENTRY_WRITE;
              entry_write_pending[entry] <= ~write_taken[entry];
              entry_lock[entry][~decide_first] <= 1'b0;
            end else if (outcome_secondary) begin
              entry_state[entry] <= ENTRY_WRITE;
              entry_write_pending[entry] <= ~write_taken[entry];
              entry_lock[entry][decide_first] <= 1'b0;
            end
          end
          ENTRY_WRITE: begin
            if (write_taken[entry]) begin
              entry_write_pending[entry] <= 1'b0;
            end
            if (write_done[entry]) begin
              entry_state[entry] <= ENTRY_FREE;
              entry_lock[entry] <= '0;
            end
          end
          ENTRY_PARKED: begin
            if (reenter && parked_entry[0] == ENTRY_W'(entry)) begin
              entry_state[entry] <= ENTRY_QUEUED;
            end
          end
          default: begin
            entry_state[entry] <= ENTRY_FREE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int entry = 0; entry < IN_FLIGHT; entry++) begin
      if (entry_state[entry] == ENTRY_FREE && admit && admit_entry == ENTRY_W'(entry)) begin
        entry_fp[entry] <= fifo_fp[fifo_read_ptr];
        entry_loc[entry] <= fifo_loc[fifo_read_ptr];
        entry_first[entry] <= fifo_first[fifo_read_ptr];
      end
      for (int arm = 0; arm < ARMS; arm++) begin
        if (read_return[entry][arm]) begin
          entry_data[entry][arm] <= return_data[entry][arm];
        end
      end
      if (entry_state[entry] == ENTRY_DECIDE) begin
        entry_data[entry][decide_first] <= primary_word;
        entry_data[entry][~decide_first] <= secondary_word;
        entry_write_arm[entry] <= (|primary_empty) ? decide_first : ~decide_first;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Admission queue: a returning parked entry, then a new item, at the tail

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      queue_length <= '0;
    end else begin
      queue_length <= queue_length - (ENTRY_W + 1)'(head_grant) + (ENTRY_W + 1)'(reenter) + (ENTRY_W + 1)'(admit);
    end
  end

  logic [ENTRY_W:0] queue_tail;
  logic [ENTRY_W:0] parked_tail;

  assign queue_tail = queue_length - (ENTRY_W + 1)'(head_grant);
  assign parked_tail = parked_length - (ENTRY_W + 1)'(reenter);

  always_ff @(posedge engine_clk) begin
    for (int position = 0; position < IN_FLIGHT; position++) begin
      if (head_grant && position < IN_FLIGHT - 1) begin
        queue_fp[position] <= queue_fp[position + 1];
        queue_loc[position] <= queue_loc[position + 1];
        queue_first[position] <= queue_first[position + 1];
        queue_entry[position] <= queue_entry[position + 1];
      end
      if (reenter && queue_tail == (ENTRY_W + 1)'(position)) begin
        queue_fp[position] <= entry_fp[parked_entry[0]];
        queue_loc[position] <= entry_loc[parked_entry[0]];
        queue_first[position] <= entry_first[parked_entry[0]];
        queue_entry[position] <= parked_entry[0];
      end
      if (admit && queue_tail + (ENTRY_W + 1)'(reenter) == (ENTRY_W + 1)'(position)) begin
        queue_fp[position] <= fifo_fp[fifo_read_ptr];
        queue_loc[position] <= fifo_loc[fifo_read_ptr];
        queue_first[position] <= fifo_first[fifo_read_ptr];
        queue_entry[position] <= admit_entry;
      end
    end
  end

  // Parked list: re-enter one a cycle while a context is idle, oldest first
  always_ff @(posedge engine_clk) begin
    if (rst) begin
      parked_length <= '0;
    end else begin
      parked_length <= parked_length - (ENTRY_W + 1)'(reenter) + (ENTRY_W + 1)'(outcome_park);
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int position = 0; position < IN_FLIGHT; position++) begin
      if (reenter && position < IN_FLIGHT - 1) begin
        parked_entry[position] <= parked_entry[position + 1];
      end
      if (outcome_park && parked_tail == (ENTRY_W + 1)'(position)) begin
        parked_entry[position] <= decide_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction contexts

  assign kick_bound = (kick_limit > KICK_W'(MAX_KICKS)) ? KICK_W'(MAX_KICKS) : kick_limit;

  always_ff @(posedge engine_clk) begin
    if (rst | clear) begin
      lfsr <= LFSR_SEED;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    cf_alt_hash u_victim_alt (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cfg_valid(cfg_valid),
      .cfg_addr(cfg_addr),
      .cfg_data(cfg_data),
      .fp(context_victim_next[c]),
      .alt(victim_alt[c])
    );
  end

  // Empty slot first; a full bucket is kicked below the limit and stashed at it
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [SLOTS-1:0] empty;
      logic [SLOTS-1:0] victim_hot;
      logic [SLOT_W-1:0] victim_slot;
      empty = first_of(empty_slots(context_data[c]));
      victim_slot = lfsr[c*SLOT_W +: SLOT_W];
      victim_hot = SLOTS'(1) << victim_slot;
      context_end[c] = (context_state[c] == CONTEXT_DECIDE) & (|empty);
      context_kick[c] = (context_state[c] == CONTEXT_DECIDE) & ~(|empty) & (context_kicks[c] < kick_bound);
      context_stash[c] = (context_state[c] == CONTEXT_DECIDE) & ~(|empty) & ~(context_kicks[c] < kick_bound);
      context_word[c] = put_fp(context_data[c], (|empty) ? empty : victim_hot, context_fp[c]);
      context_victim_next[c] = context_data[c][victim_slot*FP_W +: FP_W];
    end
  end

  // One context a cycle moves its item into the stash
  always_comb begin
    stash_grant = '0;
    stash_write = 1'b0;
    stash_write_fp = '0;
    stash_write_index = '0;
    stash_write_other = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!stash_write && context_stash[c]) begin
        stash_grant[c] = 1'b1;
        stash_write = 1'b1;
        stash_write_fp = context_fp[c];
        stash_write_index = {context_arm[c], context_loc[c]};
        stash_write_other = context_other[c];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      context_state <= '0;
      context_read_pending <= '0;
      context_write_pending <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        case (context_state[c])
          CONTEXT_IDLE: begin
            if (outcome_hand && hand_context[c]) begin
              context_state[c] <= CONTEXT_DECIDE;
            end
          end
          CONTEXT_LOCK: begin
            if (context_lock_grant[c]) begin
              context_state[c] <= CONTEXT_READ;
              context_read_pending[c] <= ~read_taken[IN_FLIGHT + c][context_arm[c]];
            end
          end
          CONTEXT_READ: begin
            if (read_taken[IN_FLIGHT + c][context_arm[c]]) begin
              context_read_pending[c] <= 1'b0;
            end
            if (read_return[IN_FLIGHT + c][context_arm[c]]) begin
              context_state[c] <= CONTEXT_DECIDE;
            end
          end
          CONTEXT_DECIDE: begin
            if (context_end[c] || context_kick[c]) begin
              context_state[c] <= CONTEXT_WRITE;
              context_write_pending[c] <= ~write_taken[IN_FLIGHT + c];
            end else if (stash_grant[c]) begin
              context_state[c] <= CONTEXT_IDLE;
            end
          end
          CONTEXT_WRITE: begin
            if (write_taken[IN_FLIGHT + c]) begin
              context_write_pending[c] <= 1'b0;
            end
            if (write_done[IN_FLIGHT + c]) begin
              context_state[c] <= context_last[c] ? CONTEXT_IDLE : CONTEXT_LOCK;
            end
          end
          default: begin
            context_state[c] <= CONTEXT_IDLE;
          end
        endcase
      end
    end
  end

  // The carried item becomes the victim when the kick's write is granted.
  // The carried item's other bucket is kept beside it for the stash: i2 at
  // the hand-off, and after a kick the bucket that the victim leaves. The
  // victim's next bucket is formed at the kick decision, from the slot that
  // it leaves, so the alternate hash is off the path into context_loc.
  always_ff @(posedge engine_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (context_state[c] == CONTEXT_IDLE && outcome_hand && hand_context[c]) begin
        context_fp[c] <= decide_fp;
        context_arm[c] <= decide_first;
        context_loc[c] <= decide_loc[decide_first];
        context_other[c] <= {~decide_first, decide_loc[~decide_first]};
        context_kicks[c] <= '0;
        context_data[c] <= decide_primary;
      end
      if (read_return[IN_FLIGHT + c][context_arm[c]]) begin
        context_data[c] <= return_data[IN_FLIGHT + c][context_arm[c]];
      end
      if (context_state[c] == CONTEXT_DECIDE && (context_end[c] || context_kick[c])) begin
        context_data[c] <= context_word[c];
        context_last[c] <= context_end[c];
        context_victim[c] <= context_victim_next[c];
        victim_loc[c] <= context_loc[c] ^ victim_alt[c][LOC_W-1:0];
        if (context_kick[c]) begin
          context_kicks[c] <= context_kicks[c] + KICK_W'(1);
        end
      end
      if (context_state[c] == CONTEXT_WRITE && write_done[IN_FLIGHT + c] && !context_last[c]) begin
        context_fp[c] <= context_victim[c];
        context_arm[c] <= ~context_arm[c];
        context_loc[c] <= victim_loc[c];
        context_other[c] <= {context_arm[c], context_loc[c]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stash, idle and the gate's activity term

  cf_stash u_stash (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .clear(clear),
    .write_valid(stash_write),
    .write_fp(stash_write_fp),
    .write_index(stash_write_index),
    .write_other(stash_write_other),
    .stash_valid(stash_valid),
    .stash_fp(stash_fp),
    .stash_index(stash_index),
    .stash_other(stash_other),
    .overflow(overflow)
  );

  always_comb begin
    busy = (|intake_valid) | (fifo_count != '0) | (|context_busy) | (|own_valid) | (|extra_valid) | decide_valid;
    for (int entry = 0; entry < IN_FLIGHT; entry++) begin
      busy = busy | (entry_state[entry] != ENTRY_FREE);
    end
  end

  always_ff @(posedge engine_clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= ~busy & ~accept;
    end
  end

  // The late copy of build_mode differs from it only while the engine is idle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (engine_build_mode == build_mode || (idle && !item_valid))
        else $error("build_mode changed while the insert engine was busy");
    end
  end

endmodule
