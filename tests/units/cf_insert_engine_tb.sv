// Insert engine unit testbench
//
// Simulate from the repository top with cf_pkg, cf_clock_gate, cf_key_hash,
// cf_alt_hash, cf_stash, cf_insert_engine, the platform's model of the clock
// gate cell and this file, top cf_insert_engine_tb. Plusargs: +test=NAME with
// NAME one of fill, random, dups, own_port, overflow, full_pair, two_full,
// stash_i2 and dup_moving, +count=N keys a round for the random tests, and
// +stall=P for the percentage of cycles in which a bank grants nothing.

`timescale 1ns/1ps

module cf_insert_engine_tb;
  import cf_pkg::*;

  parameter int LANES = 4;

  localparam int REQS_TB = LANES + 1;
  localparam int ARM_BANKS_TB = BANKS / ARMS;
  localparam int READ_EDGES = 4;
  localparam int CAPACITY = BANKS * 256 * SLOTS;
  localparam int IN_FLIGHT = 8;
  localparam int CONTEXTS = 4;

  logic clk = 1'b0;
  always #0.357 clk = ~clk;

  logic rst;
  logic clear;
  logic cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [WORD_W-1:0] cfg_data;
  logic [KICK_W-1:0] kick_limit;
  logic build_mode;
  logic item_valid;
  logic item_is_pair;
  logic [KEY_W-1:0] item_key;
  logic [IDX_W-1:0] item_index;
  logic [FP_W-1:0] item_fp;
  logic item_ready;
  logic idle;
  logic [ARMS-1:0] req_valid;
  logic [ARMS-1:0][LBANK_W-1:0] req_bank;
  logic [ARMS-1:0][ROW_W-1:0] req_row;
  logic [ARMS-1:0] write_valid;
  logic [ARMS-1:0][WORD_W-1:0] write_data;
  logic [ARMS-1:0] grant;
  logic [ARMS-1:0] rd_valid;
  logic [ARMS-1:0][WORD_W-1:0] rd_data;
  logic [ARMS-1:0][LANES-1:0] extra_req_valid;
  logic [ARMS-1:0][LANES-1:0][LBANK_W-1:0] extra_req_bank;
  logic [ARMS-1:0][LANES-1:0][ROW_W-1:0] extra_req_row;
  logic [ARMS-1:0][LANES-1:0] extra_grant;
  logic [ARMS-1:0][LANES-1:0] extra_rd_valid;
  logic [ARMS-1:0][LANES-1:0][WORD_W-1:0] extra_rd_data;
  logic [STASH_ENTRIES-1:0] stash_valid;
  logic [STASH_ENTRIES-1:0][FP_W-1:0] stash_fp;
  logic [STASH_ENTRIES-1:0][IDX_W-1:0] stash_index;
  logic [STASH_ENTRIES-1:0][IDX_W-1:0] stash_other;
  logic overflow;
  logic [1:0] stored_count;

  cf_insert_engine #(.LANES(LANES)) u_dut (
    .clk, .rst, .scan_en(1'b0), .clear, .cfg_valid, .cfg_addr, .cfg_data, .kick_limit, .build_mode,
    .item_valid, .item_is_pair, .item_key, .item_index, .item_fp, .item_ready, .idle,
    .req_valid, .req_bank, .req_row, .write_valid, .write_data, .grant, .rd_valid, .rd_data,
    .extra_req_valid, .extra_req_bank, .extra_req_row, .extra_grant, .extra_rd_valid, .extra_rd_data,
    .stash_valid, .stash_fp, .stash_index, .stash_other, .overflow, .stored_count
  );

  // Progress and error counters
  longint cycle;
  longint errors;
  longint last_progress;
  longint accepted_items;
  longint first_accept;
  longint stored_total;
  longint kicks;
  longint write_grants;
  longint denied;
  string  test;

  always_ff @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    $display("cf_insert_engine_tb: FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // ---------------------------------------------------------------------------
  // Crossbar and bank model: per-bank round robin over the requesters of an
  // arm, grants in the cycle of the request, read data in the cycle after the
  // fourth edge behind the grant, writes overwrite the word

  bit [WORD_W-1:0] bank_word [BANKS][256];
  int bank_turn [ARMS][ARM_BANKS_TB];
  int stall_percent;
  logic [ARMS-1:0][REQS_TB-1:0] xb_valid;
  logic [ARMS-1:0][REQS_TB-1:0][LBANK_W-1:0] xb_bank;
  logic [ARMS-1:0][REQS_TB-1:0][ROW_W-1:0] xb_row;
  logic [ARMS-1:0][REQS_TB-1:0] xb_grant;
  logic [ARMS-1:0][ARM_BANKS_TB-1:0] xb_block;
  logic [READ_EDGES-1:0][ARMS-1:0][REQS_TB-1:0] line_valid;
  logic [READ_EDGES-1:0][ARMS-1:0][REQS_TB-1:0][WORD_W-1:0] line_data;

  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int r = 0; r < LANES; r++) begin
        xb_valid[arm][r] = extra_req_valid[arm][r];
        xb_bank[arm][r] = extra_req_bank[arm][r];
        xb_row[arm][r] = extra_req_row[arm][r];
      end
      xb_valid[arm][LANES] = req_valid[arm];
      xb_bank[arm][LANES] = req_bank[arm];
      xb_row[arm][LANES] = req_row[arm];
    end
  end

  // Random bank blocking stands in for other traffic
  always @(negedge clk) begin
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int bank = 0; bank < ARM_BANKS_TB; bank++) xb_block[arm][bank] = ($urandom % 100) < stall_percent;
    end
  end

  always_comb begin
    xb_grant = '0;
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int bank = 0; bank < ARM_BANKS_TB; bank++) begin
        bit taken;
        taken = xb_block[arm][bank];
        for (int step = 0; step < REQS_TB; step++) begin
          int r;
          r = (bank_turn[arm][bank] + step) % REQS_TB;
          if (!taken && xb_valid[arm][r] && xb_bank[arm][r] == bank) begin
            xb_grant[arm][r] = 1'b1;
            taken = 1;
          end
        end
      end
    end
    for (int arm = 0; arm < ARMS; arm++) begin
      grant[arm] = xb_grant[arm][LANES];
      for (int r = 0; r < LANES; r++) extra_grant[arm][r] = xb_grant[arm][r];
    end
  end

  // Compare a written word with the stored one: exactly one slot changes, to a nonzero value
  function automatic void check_write(input int bank, input int row, input bit [WORD_W-1:0] word);
    int changed;
    changed = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (word[slot*FP_W +: FP_W] != bank_word[bank][row][slot*FP_W +: FP_W]) begin
        changed++;
        if (word[slot*FP_W +: FP_W] == '0) fail($sformatf("write clears a slot of bank %0d row %0d", bank, row));
        if (bank_word[bank][row][slot*FP_W +: FP_W] != '0) kicks++;
      end
    end
    if (changed != 1) fail($sformatf("write to bank %0d row %0d changes %0d slots (lost update)", bank, row, changed));
  endfunction

  always @(posedge clk) begin
    line_valid[0] <= '0;
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int r = 0; r < REQS_TB; r++) begin
        if (xb_grant[arm][r]) begin
          int bank;
          bank = arm * ARM_BANKS_TB + xb_bank[arm][r];
          bank_turn[arm][xb_bank[arm][r]] <= (r + 1) % REQS_TB;
          last_progress <= cycle;
          if (r == LANES && write_valid[arm]) begin
            check_write(bank, xb_row[arm][r], write_data[arm]);
            bank_word[bank][xb_row[arm][r]] = write_data[arm];
            write_grants++;
          end else begin
            line_valid[0][arm][r] <= 1'b1;
            line_data[0][arm][r] <= bank_word[bank][xb_row[arm][r]];
          end
        end else if (xb_valid[arm][r]) begin
          denied++;
        end
      end
      if (!build_mode && (|extra_req_valid[arm])) fail("lane port request outside build mode");
    end
    for (int stage = 1; stage < READ_EDGES; stage++) begin
      line_valid[stage] <= line_valid[stage-1];
      line_data[stage] <= line_data[stage-1];
    end
  end

  always_comb begin
    for (int arm = 0; arm < ARMS; arm++) begin
      rd_valid[arm] = line_valid[READ_EDGES-1][arm][LANES];
      rd_data[arm] = line_data[READ_EDGES-1][arm][LANES];
      for (int r = 0; r < LANES; r++) begin
        extra_rd_valid[arm][r] = line_valid[READ_EDGES-1][arm][r];
        extra_rd_data[arm][r] = line_data[READ_EDGES-1][arm][r];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference hashes and item bookkeeping

  bit [KEY_W-1:0] key_matrix [KEY_ROWS];
  bit [FP_W-1:0] alt_matrix [ALT_ROWS];
  int inserted [bit [28:0]];

  function automatic bit [IDX_W-1:0] alt_of(input bit [FP_W-1:0] fp);
    bit [IDX_W-1:0] alt;
    for (int row = 0; row < ALT_ROWS; row++) alt[row] = ^(fp & alt_matrix[row]);
    alt[IDX_W-1] = 1'b1;
    return alt;
  endfunction

  function automatic void hash_key(input bit [KEY_W-1:0] key, output bit [IDX_W-1:0] first, output bit [FP_W-1:0] fp);
    bit [KEY_ROWS-1:0] parity;
    for (int row = 0; row < KEY_ROWS; row++) parity[row] = ^(key & key_matrix[row]);
    first = parity[IDX_W-1:0];
    fp = parity[KEY_ROWS-1:IDX_W];
    if (fp == '0) fp = 1;
  endfunction

  // An item is named by its fingerprint and the lower index of its pair
  function automatic bit [28:0] item_name(input bit [FP_W-1:0] fp, input bit [IDX_W-1:0] index);
    bit [IDX_W-1:0] other;
    other = index ^ alt_of(fp);
    return {fp, (index < other) ? index : other};
  endfunction

  always @(posedge clk) begin
    if (!rst) stored_total += stored_count;
    if (item_valid && item_ready) begin
      bit [IDX_W-1:0] first;
      bit [FP_W-1:0] fp;
      if (accepted_items == 0) first_accept = cycle;
      accepted_items++;
      last_progress <= cycle;
      if (item_is_pair) begin
        first = item_index;
        fp = item_fp;
      end else begin
        hash_key(item_key, first, fp);
      end
      inserted[item_name(fp, first)] = 1;
    end
  end

  // Every stash entry holds the other bucket of its item
  always @(negedge clk) begin
    if (!rst) begin
      for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
        if (stash_valid[entry] && stash_other[entry] != (stash_index[entry] ^ alt_of(stash_fp[entry]))) begin
          fail($sformatf("stash entry %0d holds %h as the other bucket of %h", entry, stash_other[entry], stash_index[entry]));
        end
      end
    end
  end

  // No control output is unknown once the reset has been applied
  always @(negedge clk) begin
    if (!rst && $isunknown({idle, item_ready, req_valid, write_valid, extra_req_valid, stash_valid, overflow, stored_count})) begin
      fail("control output unknown after reset");
    end
  end

  // Idle means quiet: no request on any port for two cycles of idle
  logic idle_before;
  always @(posedge clk) begin
    idle_before <= idle;
    if (!rst && idle && idle_before && ((|req_valid) || (|extra_req_valid))) fail("request while idle");
  end

  // build_mode changes only while the engine is idle, so the engine's copy,
  // which follows it a cycle late, never differs from it while work is in flight
  always @(posedge clk) begin
    if (!rst && build_mode != u_dut.engine_build_mode && !(idle && !item_valid)) fail("build_mode changed while the engine was busy");
  end

  // Cover the parking of an item that finds a full pair with every context busy
  longint parked_events;
  always @(posedge clk) begin
    if (!rst && u_dut.outcome_park) parked_events++;
  end

  // Progress watchdog
  always @(posedge clk) begin
    if (!rst && !idle && cycle - last_progress > 3000) begin
      fail("no progress for 3000 cycles");
      $display("cf_insert_engine_tb: FAIL, hang");
      $finish;
    end
  end

  // Count every copy of the items of the tracked pair in each cycle, as the
  // model does: bank slots, stash entries, carried items, parked entries and
  // decided writes not yet granted
  bit track_pair;
  int pair_items;

  always @(negedge clk) begin
    if (track_pair && !rst) begin
      for (int n = 0; n < pair_items; n++) begin
        int copies;
        bit [FP_W-1:0] fp;
        fp = pair_fps[n];
        copies = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (bank_word[pair_a[12:8]][pair_a[7:0]][slot*FP_W +: FP_W] == fp) copies++;
          if (bank_word[pair_b[12:8]][pair_b[7:0]][slot*FP_W +: FP_W] == fp) copies++;
        end
        for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
          if (stash_valid[entry] && stash_fp[entry] == fp && (stash_index[entry] == pair_a || stash_index[entry] == pair_b)) copies++;
        end
        for (int c = 0; c < CONTEXTS; c++) begin
          if (u_dut.context_state[c] != 0 && u_dut.context_fp[c] == fp) copies++;
        end
        for (int entry = 0; entry < IN_FLIGHT; entry++) begin
          if ((u_dut.entry_state[entry] == 3'd4 || u_dut.entry_state[entry] == 3'd5) && u_dut.entry_fp[entry] == fp
              && u_dut.entry_loc[entry][0] == pair_a[11:0]) copies++;
        end
        if (copies > 1) fail($sformatf("item with fp %h held %0d times", fp, copies));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus

  typedef struct {
    bit is_pair;
    bit [KEY_W-1:0] key;
    bit [IDX_W-1:0] index;
    bit [FP_W-1:0] fp;
    int gap;
  } item_t;

  item_t items [$];
  bit driving;

  // Present queued items with their gaps; an item leaves at the edge that accepts it
  always begin
    @(negedge clk);
    while (items.size() != 0) begin
      item_t it;
      driving = 1'b1;
      it = items.pop_front();
      item_valid = 1'b0;
      repeat (it.gap) @(negedge clk);
      item_valid = 1'b1;
      item_is_pair = it.is_pair;
      item_key = it.key;
      item_index = it.index;
      item_fp = it.fp;
      forever begin
        bit ready_now;
        ready_now = item_ready;
        @(negedge clk);
        if (ready_now) break;
      end
      item_valid = 1'b0;
    end
    driving = 1'b0;
  end

  function automatic item_t make_key(input bit [KEY_W-1:0] key, input int gap);
    item_t it;
    it.is_pair = 1'b0;
    it.key = key;
    it.index = '0;
    it.fp = '0;
    it.gap = gap;
    return it;
  endfunction

  function automatic item_t make_pair(input bit [IDX_W-1:0] index, input bit [FP_W-1:0] fp, input int gap);
    item_t it;
    it.is_pair = 1'b1;
    it.key = '0;
    it.index = index;
    it.fp = fp;
    it.gap = gap;
    return it;
  endfunction

  task automatic write_coefficient(input int address, input bit [WORD_W-1:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = CFG_ADDR_W'(address);
    cfg_data = value;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // Identity rows give i1 = key[12:0] and fp = key[28:13], so keys can be chosen for a bucket pair
  task automatic load_coefficients(input bit identity);
    for (int row = 0; row < KEY_ROWS; row++) begin
      key_matrix[row] = identity ? (64'd1 << row) : {$urandom, $urandom};
      write_coefficient(row, key_matrix[row]);
    end
    for (int row = 0; row < ALT_ROWS; row++) begin
      alt_matrix[row] = FP_W'($urandom);
      write_coefficient(CFG_ALT_BASE + row, {48'd0, alt_matrix[row]});
    end
  endtask

  // Clear as the sweep does: zero every word, empty the stash
  task automatic clear_filter();
    @(negedge clk);
    clear = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < 256; row++) bank_word[bank][row] = '0;
    end
    inserted.delete();
    stored_total = 0;
    @(negedge clk);
    clear = 1'b0;
    @(negedge clk);
    if (stash_valid != '0 || overflow) fail("stash or overflow left after clear");
  endtask

  task automatic wait_drain(input int limit);
    int quiet;
    quiet = 0;
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge clk);
      if (idle && !driving && items.size() == 0 && !item_valid) quiet++;
      else quiet = 0;
      if (quiet == 8) return;
    end
    fail("no drain");
  endtask

  // Check every inserted item against the banks and the stash
  task automatic check_contents(input string label, input int expect_stash);
    int copies [bit [28:0]];
    int stash_used;
    int lost;
    int stored_items;
    stash_used = 0;
    lost = 0;
    stored_items = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < 256; row++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          bit [FP_W-1:0] fp;
          fp = bank_word[bank][row][slot*FP_W +: FP_W];
          if (fp != '0) begin
            copies[item_name(fp, IDX_W'(bank * 256 + row))]++;
            stored_items++;
          end
        end
      end
    end
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      if (stash_valid[entry]) begin
        copies[item_name(stash_fp[entry], stash_index[entry])]++;
        stash_used++;
        stored_items++;
      end
    end
    foreach (copies[name]) begin
      if (copies[name] > 1) fail($sformatf("%s: item %h stored %0d times", label, name, copies[name]));
      if (!inserted.exists(name)) fail($sformatf("%s: item %h stored but never inserted", label, name));
    end
    foreach (inserted[name]) begin
      if (!copies.exists(name)) lost++;
    end
    if (lost != 0 && !overflow) fail($sformatf("%s: %0d items lost without overflow", label, lost));
    if (overflow && stash_used != STASH_ENTRIES) fail($sformatf("%s: overflow with %0d stash entries", label, stash_used));
    if (!overflow && stored_total != inserted.size()) begin
      fail($sformatf("%s: stored count %0d, distinct items %0d", label, stored_total, inserted.size()));
    end
    if (expect_stash >= 0 && stash_used != expect_stash) begin
      fail($sformatf("%s: %0d stash entries, expected %0d", label, stash_used, expect_stash));
    end
    $display("cf_insert_engine_tb: %s: %0d distinct items, %0d stored, %0d lost, stash %0d, overflow %0d, load %0.1f%%",
             label, inserted.size(), stored_items, lost, stash_used, overflow,
             100.0 * real'(stored_items) / real'(CAPACITY));
  endtask

  // Keys of one bucket pair {a, b}: fingerprints that share an alternate value
  bit [FP_W-1:0] pair_fps [$];
  bit [IDX_W-1:0] pair_a;
  bit [IDX_W-1:0] pair_b;

  task automatic choose_pair();
    bit [IDX_W-1:0] alt;
    bit [FP_W-1:0] seed_fp;
    pair_fps.delete();
    seed_fp = FP_W'($urandom) | 16'h1;
    alt = alt_of(seed_fp);
    pair_a = {1'b0, 12'($urandom)};
    pair_b = pair_a ^ alt;
    for (int fp = 1; fp < 65536; fp++) begin
      if (alt_of(FP_W'(fp)) == alt) pair_fps.push_back(FP_W'(fp));
    end
    pair_fps.shuffle();
  endtask

  function automatic bit [KEY_W-1:0] pair_key(input int n, input bit at_b);
    return {35'({$urandom, $urandom}), pair_fps[n], at_b ? pair_b : pair_a};
  endfunction

  // Full pair with every context busy, as in the model's deadlock traces
  task automatic run_full_pair(input int extra, input int gap, input bit all_at_a);
    choose_pair();
    pair_items = 8 + extra;
    kick_limit = 8'd128;
    for (int n = 0; n < 8; n++) items.push_back(make_key(pair_key(n, all_at_a ? 1'b0 : 1'(n % 2)), 0));
    for (int n = 8; n < 8 + extra; n++) items.push_back(make_key(pair_key(n, 1'(n % 2) & ~all_at_a), gap));
    wait_drain(200000);
    check_contents($sformatf("%0d keys on one pair, gap %0d", 8 + extra, gap), extra);
    if (overflow) fail("overflow on a pair with room in the stash");
  endtask

  // Random keys with repeats, pairs given with either index, and gaps
  task automatic run_random(input int count, input int repeat_percent, input int gap_percent);
    bit [KEY_W-1:0] keys [$];
    for (int n = 0; n < count; n++) begin
      int gap;
      gap = (($urandom % 100) < gap_percent) ? $urandom % 5 : 0;
      if (keys.size() != 0 && ($urandom % 100) < repeat_percent) begin
        bit [KEY_W-1:0] key;
        bit [IDX_W-1:0] first;
        bit [FP_W-1:0] fp;
        key = keys[$urandom % keys.size()];
        hash_key(key, first, fp);
        case ($urandom % 3)
          0: items.push_back(make_key(key, gap));
          1: items.push_back(make_pair(first, fp, gap));
          default: items.push_back(make_pair(first ^ alt_of(fp), fp, gap));
        endcase
      end else begin
        bit [KEY_W-1:0] key;
        key = {$urandom, $urandom};
        keys.push_back(key);
        items.push_back(make_key(key, gap));
      end
      while (items.size() > 64) @(negedge clk);
    end
  endtask

  int seed;
  int count;
  real rate;
  longint start_cycle;
  int next_report;
  longint end_cycle;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("count=%d", count)) count = 3000;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    track_pair = test == "full_pair" || test == "two_full" || test == "dup_moving";
    rst = 1'b1;
    clear = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    kick_limit = 8'd128;
    build_mode = 1'b1;
    item_valid = 1'b0;
    item_is_pair = 1'b0;
    item_key = '0;
    item_index = '0;
    item_fp = '0;
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int bank = 0; bank < ARM_BANKS_TB; bank++) bank_turn[arm][bank] = 0;
    end
    line_valid = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    $display("cf_insert_engine_tb: test %s, LANES %0d, stall %0d%%", test, LANES, stall_percent);

    // Check that the white-box counts above match the engine
    if ($bits(u_dut.entry_state) != IN_FLIGHT * 3 || $bits(u_dut.context_state) != CONTEXTS * 3) begin
      fail($sformatf("engine has %0d retry entries and %0d contexts, bench expects %0d and %0d",
                     $bits(u_dut.entry_state) / 3, $bits(u_dut.context_state) / 3, IN_FLIGHT, CONTEXTS));
    end

    load_coefficients(test != "fill" && test != "random" && test != "own_port" && test != "dups");
    clear_filter();

    case (test)
      "fill": begin
        // Fill an empty filter to 90% load with distinct random keys
        bit [KEY_W-1:0] key;
        $display("cf_insert_engine_tb: filling to 90%% load");
        next_report = 5000;
        while (inserted.size() + items.size() < (CAPACITY * 9) / 10) begin
          key = {$urandom, $urandom};
          items.push_back(make_key(key, 0));
          while (items.size() > 16) @(negedge clk);
          if (inserted.size() >= next_report) begin
            $display("cf_insert_engine_tb: %0d items at cycle %0d", inserted.size(), cycle);
            next_report += 5000;
          end
        end
        wait_drain(100000);
        end_cycle = cycle - 8;
        check_contents("fill to 90%", -1);
        start_cycle = first_accept;
        rate = 100.0 * real'(accepted_items) / real'(end_cycle - start_cycle);
        $display("cf_insert_engine_tb: %0d keys in %0d cycles, %0d kicks (%0.3f a key)", accepted_items,
                 end_cycle - start_cycle, kicks, real'(kicks) / real'(accepted_items));
        $display("FIGURE unit_insert_rate_pct %0.1f", rate);
        if (rate < 50.0) fail($sformatf("insert rate %0.1f%% below 50%%", rate));
      end
      "random", "dups", "own_port": begin
        for (int round = 0; round < 3; round++) begin
          // The own port test changes build_mode between rounds, while the
          // engine is idle, and offers no item in the cycle after, as the
          // decoder does
          if (test == "own_port") begin
            build_mode = (round == 1);
            repeat (2) @(negedge clk);
          end
          kick_limit = (round == 0) ? 8'd128 : 8'($urandom % 20);
          run_random(count, (test == "dups") ? 40 : 10, 20);
          wait_drain(200000);
          check_contents($sformatf("round %0d, kick limit %0d", round, kick_limit), -1);
          clear_filter();
        end
      end
      "overflow": begin
        // Sixteen keys fill a pair and the stash; nine on a second pair overflow it
        for (int round = 0; round < 4; round++) begin
          kick_limit = 8'(round);
          choose_pair();
          for (int n = 0; n < 16 && n < pair_fps.size(); n++) items.push_back(make_key(pair_key(n, 1'(n % 2)), $urandom % 3));
          wait_drain(200000);
          check_contents($sformatf("one pair full, kick limit %0d", kick_limit), 8);
          if (overflow) fail("overflow before the stash was full");
          choose_pair();
          for (int n = 0; n < 9; n++) items.push_back(make_key(pair_key(n, 1'(n % 2)), $urandom % 3));
          wait_drain(200000);
          check_contents($sformatf("second pair, kick limit %0d", kick_limit), 8);
          if (!overflow) fail("no overflow with the stash full");
          clear_filter();
        end
      end
      "full_pair", "two_full": begin
        for (int gap = 0; gap <= 6; gap++) begin
          run_full_pair(test == "full_pair" ? 5 : 6, gap, 1'b0);
          clear_filter();
        end
        if (parked_events == 0) fail("no item parked with every context busy");
      end
      "stash_i2": begin
        // Every key at a, kick limit 1: the first walk ends in the stash at the victim's i2
        bit found_i2;
        choose_pair();
        kick_limit = 8'd1;
        for (int n = 0; n < 9; n++) items.push_back(make_key(pair_key(n, 1'b0), 0));
        wait_drain(20000);
        check_contents("stash at i2", 1);
        found_i2 = 1'b0;
        for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
          if (stash_valid[entry] && stash_index[entry] == pair_b) found_i2 = 1'b1;
        end
        if (!found_i2) fail("no stash entry at the key's i2");
      end
      "dup_moving": begin
        // Repeat keys of a full pair while walks carry them and entries park,
        // given with either index, then repeat them again once they have settled
        for (int trial = 0; trial < 7; trial++) begin
          bit sent;
          choose_pair();
          pair_items = 14;
          kick_limit = 8'd128;
          for (int n = 0; n < 14; n++) items.push_back(make_key(pair_key(n, 1'(n % 2)), 0));
          sent = 1'b0;
          for (int waited = 0; waited < 2000 && !sent; waited++) begin
            @(negedge clk);
            for (int c = 0; c < CONTEXTS && !sent; c++) begin
              if (u_dut.context_state[c] != 0 && waited > 20 + trial * 7) begin
                bit [IDX_W-1:0] index;
                index = {u_dut.context_arm[c], u_dut.context_loc[c]};
                items.push_back(make_pair(index ^ alt_of(u_dut.context_fp[c]), u_dut.context_fp[c], 0));
                sent = 1'b1;
              end
            end
          end
          if (!sent) fail("no context carried an item");
          for (int n = 0; n < 60; n++) begin
            int pick;
            pick = $urandom % 14;
            items.push_back(make_pair(($urandom % 2) ? pair_b : pair_a, pair_fps[pick], $urandom % 4));
          end
          wait_drain(200000);
          for (int n = 0; n < 14; n++) begin
            items.push_back(make_pair(pair_a, pair_fps[n], 0));
            items.push_back(make_key(pair_key(n, 1'b1), 0));
          end
          wait_drain(200000);
          check_contents($sformatf("repeats of carried, parked and stashed items, trial %0d", trial), 6);
          clear_filter();
        end
      end
      default: fail({"unknown test ", test});
    endcase

    $display("cf_insert_engine_tb: %0d items accepted, %0d writes, %0d kicks, %0d requests denied, %0d items parked",
             accepted_items, write_grants, kicks, denied, parked_events);
    if (errors == 0) $display("cf_insert_engine_tb: PASS");
    else $display("cf_insert_engine_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
