// Probe path unit testbench
//
// Simulate from the repository top with cf_pkg, the other modules of rtl/ by
// library search (-y rtl), the platform's model of the clock gate cell and
// this file, top cf_probe_path_tb, and LANES set with -GLANES=N. Plusargs:
// +test=NAME with NAME one of random, conflict_free, pass_all, status and
// reset, +beats=N, +ready=P, +gap=P, +empty=P, +last=P (percent of beats
// that end a batch), +full=1 for four keys in every beat, +min_rate=P and
// +max_latency=N, the last two failing the run when missed.

`timescale 1ns/1ps

module cf_probe_path_tb;
  import cf_pkg::*;

  parameter int LANES = 4;

  localparam int ARM_BANKS_TB = BANKS / ARMS;
  localparam int READ_EDGES = 4;

  logic clk = 1'b0;
  always #0.357 clk = ~clk;

  // Reset as the reset controller gives it: two pin registers, then the unit reset
  logic rst_n;
  logic pin_sample;
  logic held_sample;
  logic rst;
  logic port_allow;

  always_ff @(posedge clk) begin
    pin_sample <= rst_n;
    held_sample <= pin_sample;
    rst <= ~held_sample;
    port_allow <= rst_n & pin_sample & held_sample;
  end

  // Configuration and filter state
  logic                                   cfg_valid;
  logic [CFG_ADDR_W-1:0]                  cfg_addr;
  logic [WORD_W-1:0]                      cfg_data;
  logic                                   configured;
  logic                                   pass_all;
  logic [STASH_ENTRIES-1:0]               stash_valid;
  logic [STASH_ENTRIES-1:0][FP_W-1:0]     stash_fp;
  logic [STASH_ENTRIES-1:0][IDX_W-1:0]    stash_index;
  logic [STASH_ENTRIES-1:0][IDX_W-1:0]    stash_other;

  // Probe port and arbiter side
  logic                                   probe_valid;
  logic [PROBE_KEYS-1:0][KEY_W-1:0]       probe_data;
  logic [PROBE_KEYS-1:0]                  probe_keep;
  logic                                   probe_last;
  logic [TAG_W-1:0]                       probe_tag;
  logic                                   probe_ready;
  logic                                   probe_open;
  logic                                   probe_idle;

  // Ingress to lanes and packer
  logic [LANES-1:0]                       key_wake;
  logic [LANES-1:0]                       key_valid;
  logic [LANES-1:0][KEY_W-1:0]            key;
  logic [LANES-1:0][SEQ_W-1:0]            key_seq;
  logic [LANES-1:0][ARMS-1:0]             key_credit;
  logic [LANES-1:0]                       lane_idle;
  logic                                   alloc_valid;
  logic [SEQ_W-1:0]                       alloc_first;
  logic [2:0]                             alloc_count;
  logic [1:0]                             alloc_wait;
  logic                                   batch_start_valid;
  logic [TAG_W-1:0]                       batch_start_tag;
  logic                                   batch_end_valid;
  logic [SEQ_W:0]                         batch_end_pos;
  logic [2:0]                             retire_count;
  logic                                   record_room;

  // Lanes to crossbar and packer
  logic [LANES-1:0][ARMS-1:0]              req_valid;
  logic [LANES-1:0][ARMS-1:0][LBANK_W-1:0] req_bank;
  logic [LANES-1:0][ARMS-1:0][ROW_W-1:0]   req_row;
  logic [LANES-1:0][ARMS-1:0]              req_grant;
  logic [LANES-1:0][ARMS-1:0]              rd_valid;
  logic [LANES-1:0][ARMS-1:0][WORD_W-1:0]  rd_data;
  logic [LANES-1:0][ARMS-1:0]              result_valid;
  logic [LANES-1:0][ARMS-1:0][SEQ_W-1:0]   result_seq;
  logic [LANES-1:0][ARMS-1:0]              result_hit;

  // Status and bitmap port
  logic                                   status_valid;
  logic [WORD_W-1:0]                      status_data;
  logic [TAG_W-1:0]                       status_tag;
  logic                                   status_ready;
  logic                                   bitmap_ready;
  logic                                   bitmap_valid;
  logic [WORD_W-1:0]                      bitmap_data;
  logic                                   bitmap_status;
  logic                                   bitmap_last;
  logic [TAG_W-1:0]                       bitmap_tag;
  logic [COUNT_W-1:0]                     bitmap_count;

  cf_probe_ingress #(.LANES(LANES)) u_ingress (
    .clk, .rst, .rst_n, .port_allow,
    .probe_valid, .probe_data, .probe_keep, .probe_last, .probe_tag, .probe_ready,
    .probe_open, .probe_idle,
    .key_wake, .key_valid, .key, .key_seq, .key_credit, .lane_idle,
    .alloc_valid, .alloc_first, .alloc_count, .alloc_wait,
    .batch_start_valid, .batch_start_tag, .batch_end_valid, .batch_end_pos,
    .retire_count, .record_room
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cf_probe_lane #(.LANE(lane)) u_lane (
      .clk, .rst, .scan_en(1'b0),
      .cfg_valid, .cfg_addr, .cfg_data, .configured, .pass_all,
      .key_wake(key_wake[lane]), .key_valid(key_valid[lane]), .key(key[lane]), .key_seq(key_seq[lane]),
      .key_credit(key_credit[lane]), .idle(lane_idle[lane]),
      .stash_valid, .stash_fp, .stash_index, .stash_other,
      .req_valid(req_valid[lane]), .req_bank(req_bank[lane]), .req_row(req_row[lane]),
      .req_grant(req_grant[lane]), .rd_valid(rd_valid[lane]), .rd_data(rd_data[lane]),
      .result_valid(result_valid[lane]), .result_seq(result_seq[lane]), .result_hit(result_hit[lane])
    );
  end

  cf_bitmap_packer #(.LANES(LANES)) u_packer (
    .clk, .rst, .rst_n, .port_allow,
    .result_valid, .result_seq, .result_hit,
    .alloc_valid, .alloc_first, .alloc_count, .alloc_wait,
    .batch_start_valid, .batch_start_tag, .batch_end_valid, .batch_end_pos,
    .retire_count, .record_room,
    .status_valid, .status_data, .status_tag, .status_ready,
    .bitmap_ready, .bitmap_valid, .bitmap_data, .bitmap_status, .bitmap_last, .bitmap_tag, .bitmap_count
  );

  // Banks and a crossbar model: one round-robin arbiter per bank over the
  // lanes of its arm, grants in the cycle of the request, read data in the
  // cycle after the fourth edge behind the grant
  bit [WORD_W-1:0]                  bank_word [BANKS][256];
  int                               bank_turn [ARMS][ARM_BANKS_TB];
  logic [LANES-1:0][ARMS-1:0]       grant_line [READ_EDGES];
  logic [LANES-1:0][ARMS-1:0][WORD_W-1:0] data_line [READ_EDGES];
  longint                           lost_requests;

  always_comb begin
    req_grant = '0;
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int bank = 0; bank < ARM_BANKS_TB; bank++) begin
        bit taken;
        taken = 0;
        for (int step = 0; step < LANES; step++) begin
          int lane;
          lane = (bank_turn[arm][bank] + step) % LANES;
          if (!taken && req_valid[lane][arm] && req_bank[lane][arm] == bank) begin
            req_grant[lane][arm] = 1'b1;
            taken = 1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_grant[lane][arm]) begin
          bank_turn[arm][req_bank[lane][arm]] <= (lane + 1) % LANES;
          data_line[0][lane][arm] <= bank_word[arm * ARM_BANKS_TB + req_bank[lane][arm]][req_row[lane][arm]];
        end else if (req_valid[lane][arm]) begin
          lost_requests++;
        end
      end
    end
    grant_line[0] <= rst ? '0 : req_grant;
    for (int stage = 1; stage < READ_EDGES; stage++) begin
      grant_line[stage] <= rst ? '0 : grant_line[stage-1];
      data_line[stage] <= data_line[stage-1];
    end
  end

  assign rd_valid = grant_line[READ_EDGES-1];
  assign rd_data = data_line[READ_EDGES-1];

  // Reference hash and probe result
  bit [KEY_W-1:0] key_matrix [KEY_ROWS];
  bit [FP_W-1:0]  alt_matrix [ALT_ROWS];

  function automatic void hash_key(input bit [KEY_W-1:0] probe_key, output bit [IDX_W-1:0] first,
                                   output bit [IDX_W-1:0] second, output bit [FP_W-1:0] fp);
    bit [KEY_ROWS-1:0] parity;
    bit [IDX_W-1:0] alt;
    for (int row = 0; row < KEY_ROWS; row++) parity[row] = ^(probe_key & key_matrix[row]);
    first = parity[IDX_W-1:0];
    fp = parity[KEY_ROWS-1:IDX_W];
    if (fp == '0) fp = 1;
    for (int row = 0; row < ALT_ROWS; row++) alt[row] = ^(fp & alt_matrix[row]);
    alt[IDX_W-1] = 1'b1;
    second = first ^ alt;
  endfunction

  function automatic bit expected_bit(input bit [KEY_W-1:0] probe_key);
    bit [IDX_W-1:0] first;
    bit [IDX_W-1:0] second;
    bit [FP_W-1:0] fp;
    if (!configured || pass_all) return 1'b1;
    hash_key(probe_key, first, second, fp);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (bank_word[first[12:8]][first[7:0]][FP_W*slot +: FP_W] == fp) return 1'b1;
      if (bank_word[second[12:8]][second[7:0]][FP_W*slot +: FP_W] == fp) return 1'b1;
    end
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      if (stash_valid[entry] && stash_fp[entry] == fp && (stash_index[entry] == first || stash_index[entry] == second)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Expected output stream: batches and status packets in order
  typedef struct {
    bit                is_status;
    bit [TAG_W-1:0]    tag;
    bit [WORD_W-1:0]   status;
    int                batch;
  } expected_t;

  expected_t   expected_items [$];
  bit          expected_bits [$];
  int          expected_batch [$];
  int          batches_in;
  longint      accept_cycle [$];
  longint      cycle;
  longint      errors;
  longint      worst_latency;
  longint      keys_in;
  longint      keys_out;
  longint      words_out;
  longint      first_accept;
  longint      last_accept;
  bit          in_batch;
  bit          out_in_batch;
  bit [TAG_W-1:0] next_tag;

  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("cf_probe_path_tb: FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Record the keys of every accepted beat
  always @(posedge clk) begin
    if (probe_valid && probe_ready) begin
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
      if (!in_batch) begin
        expected_t item;
        item.is_status = 1'b0;
        item.tag = probe_tag;
        item.status = '0;
        item.batch = batches_in;
        expected_items.push_back(item);
        in_batch = 1'b1;
        batches_in++;
      end
      for (int slot = 0; slot < PROBE_KEYS; slot++) begin
        if (probe_keep[slot]) begin
          expected_bits.push_back(expected_bit(probe_data[slot]));
          expected_batch.push_back(expected_items[$].batch);
          accept_cycle.push_back(cycle);
          keys_in++;
        end
      end
      if (probe_last) in_batch = 1'b0;
    end
  end

  // Check every word and status packet that leaves
  always @(posedge clk) begin
    if (bitmap_valid && bitmap_ready) begin
      words_out++;
      if (expected_items.size() == 0) begin
        fail("output with nothing expected");
      end else if (bitmap_status) begin
        if (!expected_items[0].is_status || out_in_batch) fail("status packet out of order");
        else if (bitmap_tag != expected_items[0].tag || bitmap_data != expected_items[0].status
                 || !bitmap_last || bitmap_count != 0) fail("status packet fields");
        void'(expected_items.pop_front());
      end else begin
        if (expected_items[0].is_status) fail("word where a status packet was due");
        if (bitmap_tag != expected_items[0].tag) fail($sformatf("tag %0h, expected %0h", bitmap_tag, expected_items[0].tag));
        if (bitmap_count == 0 && !bitmap_last) fail("word without bits that does not end its batch");
        out_in_batch = 1'b1;
        for (int position = 0; position < WORD_W; position++) begin
          if (position >= bitmap_count) begin
            if (bitmap_data[position] !== 1'b0) fail($sformatf("bit %0d above the count is set", position));
          end else if (expected_bits.size() == 0) begin
            fail("more bits than keys");
          end else begin
            if (bitmap_data[position] !== expected_bits[0]) begin
              fail($sformatf("bit %0d is %b, expected %b", position, bitmap_data[position], expected_bits[0]));
            end
            if (expected_batch[0] != expected_items[0].batch) begin
              fail($sformatf("bit %0d belongs to batch %0d, word to batch %0d", position, expected_batch[0], expected_items[0].batch));
            end
            if (cycle - accept_cycle[0] > worst_latency) begin
              worst_latency = cycle - accept_cycle[0];
              $display("cf_probe_path_tb: latency %0d, key accepted at cycle %0d, word sent at cycle %0d",
                       worst_latency, accept_cycle[0], cycle);
            end
            void'(expected_bits.pop_front());
            void'(expected_batch.pop_front());
            void'(accept_cycle.pop_front());
            keys_out++;
          end
        end
        if (bitmap_last) begin
          out_in_batch = 1'b0;
          void'(expected_items.pop_front());
        end
      end
    end
  end

  // No bank request while the filter is unconfigured or in pass-all
  always @(posedge clk) begin
    if (!rst && (!configured || pass_all) && (|req_valid)) fail("bank request while unconfigured or in pass-all");
  end

  // From the edge that samples rst_n low until the unit resets are over, no port transfers
  always @(negedge clk) begin
    if ((!pin_sample || !held_sample || rst) && (probe_ready || bitmap_valid)) fail("port open during reset");
  end

  // Stimulus settings
  string test;
  int beats;
  int ready_percent;
  int gap_percent;
  int empty_percent;
  int last_percent;
  int full_beats;
  int min_rate_percent;
  int max_latency;
  real rate_percent;
  bit spread_banks;
  bit accepted;

  always @(posedge clk) accepted <= probe_valid && probe_ready;
  always @(negedge clk) bitmap_ready = ($urandom % 100) < ready_percent;

  task automatic write_coefficient(input int address, input bit [WORD_W-1:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr = CFG_ADDR_W'(address);
    cfg_data = value;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  // With identity coefficients the bank of a key is key[12:8], so a beat
  // can be given four different banks and no conflicts
  task automatic load_coefficients(input bit identity);
    for (int row = 0; row < KEY_ROWS; row++) begin
      key_matrix[row] = identity ? (64'd1 << row) : {$urandom, $urandom};
      write_coefficient(row, key_matrix[row]);
    end
    for (int row = 0; row < ALT_ROWS; row++) begin
      alt_matrix[row] = identity ? '0 : FP_W'($urandom);
      write_coefficient(CFG_ALT_BASE + row, {48'd0, alt_matrix[row]});
    end
  endtask

  // Random bank contents with the items of some keys stored in them
  task automatic fill_banks(input int items, ref bit [KEY_W-1:0] stored [$]);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < 256; row++) bank_word[bank][row] = {$urandom, $urandom};
    end
    for (int item = 0; item < items; item++) begin
      bit [KEY_W-1:0] stored_key;
      bit [IDX_W-1:0] first;
      bit [IDX_W-1:0] second;
      bit [IDX_W-1:0] bucket;
      bit [FP_W-1:0] fp;
      stored_key = {$urandom, $urandom};
      hash_key(stored_key, first, second, fp);
      bucket = ($urandom % 2) ? first : second;
      bank_word[bucket[12:8]][bucket[7:0]][FP_W * ($urandom % SLOTS) +: FP_W] = fp;
      stored.push_back(stored_key);
    end
  endtask

  function automatic bit [KEY_W-1:0] pick_key(ref bit [KEY_W-1:0] stored [$]);
    return ($urandom % 2) ? stored[$urandom % stored.size()] : {$urandom, $urandom};
  endfunction

  // Keys of the conflict-free test use no bank that any of the eleven keys
  // before them used, so that keys of neighbouring beats never meet at a bank
  localparam int SPREAD_KEYS = 11;
  bit [LBANK_W-1:0] recent_banks [$];

  // Offer beats back to back, with idle cycles by gap_percent
  task automatic stream_beats(input int count, ref bit [KEY_W-1:0] stored [$]);
    int sent;
    bit holding;
    sent = 0;
    holding = 1'b0;
    while (sent < count || holding) begin
      @(negedge clk);
      if (holding && accepted) holding = 1'b0;
      if (holding) continue;
      probe_valid = 1'b0;
      if (sent == count || ($urandom % 100) < gap_percent) continue;
      for (int slot = 0; slot < PROBE_KEYS; slot++) begin
        probe_data[slot] = pick_key(stored);
        if (spread_banks) begin
          bit [LBANK_W-1:0] bank;
          do bank = LBANK_W'($urandom); while (bank inside {recent_banks});
          recent_banks.push_back(bank);
          if (recent_banks.size() > SPREAD_KEYS) void'(recent_banks.pop_front());
          probe_data[slot][11:8] = bank;
        end
      end
      if (full_beats != 0) probe_keep = '1;
      else if (($urandom % 100) < empty_percent) probe_keep = '0;
      else if (($urandom % 100) < 75) probe_keep = '1;
      else probe_keep = PROBE_KEYS'($urandom);
      probe_last = (($urandom % 100) < last_percent) || (sent == count - 1);
      probe_tag = next_tag;
      if (probe_last) next_tag++;
      probe_valid = 1'b1;
      holding = 1'b1;
      sent++;
    end
    probe_valid = 1'b0;
  endtask

  task automatic wait_for_output(input int limit);
    for (int waited = 0; waited < limit && (expected_bits.size() != 0 || expected_items.size() != 0); waited++) begin
      @(negedge clk);
    end
  endtask

  initial begin
    bit [KEY_W-1:0] stored [$];

    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("beats=%d", beats)) beats = 2000;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("empty=%d", empty_percent)) empty_percent = 0;
    if (!$value$plusargs("last=%d", last_percent)) last_percent = 5;
    if (!$value$plusargs("full=%d", full_beats)) full_beats = 0;
    if (!$value$plusargs("min_rate=%d", min_rate_percent)) min_rate_percent = 0;
    if (!$value$plusargs("max_latency=%d", max_latency)) max_latency = 0;
    spread_banks = test == "conflict_free";
    first_accept = -1;
    next_tag = 8'h10;

    rst_n = 1'b0;
    probe_open = 1'b0;
    probe_valid = 1'b0;
    probe_data = '0;
    probe_keep = '0;
    probe_last = 1'b0;
    probe_tag = '0;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    configured = 1'b0;
    pass_all = 1'b0;
    status_valid = 1'b0;
    status_data = '0;
    status_tag = '0;
    stash_valid = '0;
    stash_fp = '0;
    stash_index = '0;
    stash_other = '0;
    for (int arm = 0; arm < ARMS; arm++) begin
      for (int bank = 0; bank < ARM_BANKS_TB; bank++) bank_turn[arm][bank] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    $display("cf_probe_path_tb: test %s, LANES %0d, %0d beats", test, LANES, beats);

    $display("cf_probe_path_tb: loading coefficients and banks");
    load_coefficients(spread_banks);
    fill_banks(2000, stored);
    // Stash items belong to keys that are in no bank, and join the probe keys
    for (int entry = 0; entry < STASH_ENTRIES; entry++) begin
      bit [KEY_W-1:0] stash_key;
      bit [IDX_W-1:0] first;
      bit [IDX_W-1:0] second;
      bit [FP_W-1:0] fp;
      stash_key = {$urandom, $urandom};
      hash_key(stash_key, first, second, fp);
      for (int copy = 0; copy < 100; copy++) stored.push_back(stash_key);
      stash_valid[entry] = (entry % 3) != 2;
      stash_fp[entry] = fp;
      stash_index[entry] = (entry % 2) ? first : second;
      stash_other[entry] = (entry % 2) ? second : first;
    end
    configured = test != "pass_all";
    probe_open = 1'b1;
    repeat (3) @(negedge clk);

    $display("cf_probe_path_tb: streaming");
    if (test == "status") begin
      // Between rounds the probe side drains and a status packet is sent, as
      // when the build side takes the filter for a batch with a sync command
      for (int round = 0; round < 6; round++) begin
        expected_t item;
        stream_beats(beats / 6, stored);
        probe_open = 1'b0;
        while (!probe_idle) @(negedge clk);
        item.is_status = 1'b1;
        item.tag = 8'hA0 + TAG_W'(round);
        item.status = {$urandom, $urandom};
        item.batch = -1;
        expected_items.push_back(item);
        status_valid = 1'b1;
        status_data = item.status;
        status_tag = item.tag;
        do @(posedge clk); while (!status_ready);
        @(negedge clk);
        status_valid = 1'b0;
        repeat ($urandom % 4) @(negedge clk);
        probe_open = 1'b1;
      end
    end else if (test == "reset") begin
      // A reset of one edge in mid traffic drops everything in flight
      stream_beats(beats / 2, stored);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      expected_bits.delete();
      expected_batch.delete();
      accept_cycle.delete();
      expected_items.delete();
      in_batch = 1'b0;
      out_in_batch = 1'b0;
      while (!rst) @(negedge clk);
      configured = 1'b0;
      while (!probe_ready) @(negedge clk);
      $display("cf_probe_path_tb: reset done, streaming again");
      stream_beats(beats / 2, stored);
    end else begin
      stream_beats(beats, stored);
    end
    $display("cf_probe_path_tb: draining");
    wait_for_output(4000);

    if (expected_bits.size() != 0 || expected_items.size() != 0) begin
      fail($sformatf("%0d bits and %0d batches or packets never left", expected_bits.size(), expected_items.size()));
    end
    $display("cf_probe_path_tb: keys in %0d, keys out %0d, words %0d, requests that lost arbitration %0d",
             keys_in, keys_out, words_out, lost_requests);
    rate_percent = 100.0 * real'(keys_in) / real'(last_accept - first_accept + 1) / LANES;
    $display("FIGURE unit_probe_rate_pct %0.1f", rate_percent);
    $display("FIGURE unit_probe_latency_cycles %0d", worst_latency);
    if (rate_percent < real'(min_rate_percent)) fail($sformatf("probe rate %0.1f%% below %0d%%", rate_percent, min_rate_percent));
    if (max_latency > 0 && worst_latency > max_latency) fail($sformatf("latency %0d above %0d", worst_latency, max_latency));
    if (errors == 0) $display("cf_probe_path_tb: PASS");
    else $display("cf_probe_path_tb: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #400000;
    fail("time-out");
    $display("cf_probe_path_tb: FAIL, time-out");
    $finish;
  end

endmodule
