// Alaotra-CF top-level testbench

`timescale 1ns/1ps

module alaotra_cf_tb;
  import cf_tb_pkg::*;

  localparam int LATENCY_BOUND = 13;
  localparam int BACKLOG_EDGES = 30;
  localparam int READY_RISE_BOUND = 300;
  localparam int SWEEP_EDGES = 250;
  localparam int POWER_UP_GRACE = 2;
  localparam int MAX_FAILURES = 5;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         probe_valid;
  wire          probe_ready;
  logic [255:0] probe_data;
  logic [3:0]   probe_keep;
  logic         probe_last;
  logic [7:0]   probe_tag;
  logic         build_valid;
  wire          build_ready;
  logic [127:0] build_data;
  logic [1:0]   build_kind;
  logic [3:0]   build_keep;
  logic         build_last;
  wire          bitmap_valid;
  logic         bitmap_ready;
  wire [63:0]   bitmap_data;
  wire          bitmap_status;
  wire          bitmap_last;
  wire [7:0]    bitmap_tag;
  wire [6:0]    bitmap_count;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire [15:0]   scan_out;

  alaotra_cf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .probe_valid  (probe_valid),
    .probe_ready  (probe_ready),
    .probe_data   (probe_data),
    .probe_keep   (probe_keep),
    .probe_last   (probe_last),
    .probe_tag    (probe_tag),
    .build_valid  (build_valid),
    .build_ready  (build_ready),
    .build_data   (build_data),
    .build_kind   (build_kind),
    .build_keep   (build_keep),
    .build_last   (build_last),
    .bitmap_valid (bitmap_valid),
    .bitmap_ready (bitmap_ready),
    .bitmap_data  (bitmap_data),
    .bitmap_status(bitmap_status),
    .bitmap_last  (bitmap_last),
    .bitmap_tag   (bitmap_tag),
    .bitmap_count (bitmap_count),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  real       period_ns;
  string     test_name;
  int        seed;
  cf_random  rng;
  cf_random  noise;
  cf_model   model;
  cf_source  source;
  longint    edge_count;
  longint    watchdog_edges;
  int        failures;
  int        failure_limit;
  string     first_failure;

  // Reset tracking
  bit        reset_seen;
  bit        in_reset;
  bit        awaiting_rise;
  longint    reset_edge;
  longint    release_edge;
  longint    rise_edge;
  int        reset_grace;
  int        reset_hold;
  int        reset_on;
  int        reset_on_length;
  int        resets_done;
  int        probe_beats_at_r;
  int        build_beats_at_r;
  int        words_at_r;

  // Batches in the order their first beats were accepted
  stream_unit units[$];
  int         model_index;
  stream_unit open_probe;
  stream_unit open_build;
  stream_unit last_build_unit;
  int         ties;
  bit         ties_allowed;
  bit         build_tied;
  longint     tie_edge;

  // Probe source
  probe_beat_t probe_current;
  bit          probe_offering;
  bit          probe_offer_first;
  bit          probe_mid_batch;
  bit          probe_wait_set;
  int          probe_wait;
  int          probe_idle_percent;
  longint      probe_pending_since;

  // Build source
  build_beat_t build_current;
  bit          build_offering;
  bit          build_offer_first;
  bit          build_mid_batch;
  bit          build_wait_set;
  int          build_wait;
  int          build_idle_percent;
  longint      build_pending_since;

  // Bitmap sink
  int          ready_mode;
  int          ready_percent;
  int          ready_low_left;

  // Port rules in force
  bit          probe_blocked;
  bit          probe_blocked_tie;
  bit          build_blocked;
  longint      blocked_last_edge;
  longint      blocked_wait_edge;
  longint      trace_from;
  longint      trace_to;
  bit          sweep_watch;
  stream_unit  sweep_unit;
  int          sweep_syncs;
  int          sweep_run;
  int          sweep_best;
  longint      sweep_edge;
  bit          bitmap_stalled;
  bit [63:0]   held_data;
  bit [7:0]    held_tag;
  bit [6:0]    held_count;
  bit          held_status;
  bit          held_last;

  // Results and measurements
  bit [63:0]   status_data[$];
  bit [7:0]    status_tag[$];
  longint      status_edge[$];
  longint      checked_bits;
  string       deferred_bits[$];
  int          deferred_epoch[$];
  longint      unchecked_bits;
  longint      words_seen;
  longint      max_latency;
  longint      phase_latency;
  bit          latency_enforced;
  longint      probe_key_serial;
  bit          window_on;
  longint      window_from_edge;
  longint      window_from_serial;
  longint      window_anchor_serial;
  longint      window_anchor_gap;
  longint      window_keys_checked;
  int          window_misses;
  string       window_first_miss;
  int          window_histogram[int];
  bit          window_follow_conflicts;
  longint      window_anchor_edge;
  longint      window_keys_accepted;
  longint      window_last_word;
  int          window_outside;
  string       window_first_outside;
  bit          window_skip_outside;
  longint      window_keys_skipped;
  longint      window_after_rise;
  longint      window_after_conflict;
  longint      ready_rise_edge;
  longint      ready_low_edge;

  // Bank conflicts among probe keys, as the latency bound defines them
  bit          conflict_watch;
  longint      recent_edges[$];
  bit [9:0]    recent_banks[$];
  bit          conflict_edges[longint];
  longint      last_conflict_edge;
  int          latency_misses;
  string       first_latency_miss;
  longint      probe_keys_accepted;
  longint      first_probe_edge;
  longint      last_probe_edge;
  longint      window_keys;
  int          window_delay;
  int          window_length;
  bit          build_offer_armed;
  longint      last_probe_start;
  longint      last_build_start;
  longint      probe_starts[$];
  longint      build_starts[$];
  longint      first_beat_edge[2];
  longint      last_beat_edge[2];
  longint      build_first_offer_edge;
  bit          keep_build_edges;
  longint      build_edges[$];
  int          build_idle_ready;

  // Clock from +period_ns
  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------

  function automatic void fail(string why);
    failures++;
    if (failures == 1)
      first_failure = why;
    $display("ERROR at edge %0d: %s", edge_count + 1, why);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL %s", first_failure);
      $finish;
    end
  endfunction

  function automatic void stop(string why);
    fail(why);
    $display("BENCH FAIL %s", first_failure);
    $finish;
  endfunction

  // ------------------------------------------------------------------
  // One clock cycle: look at the outputs, drive the inputs, account
  // for the transfers at the coming edge
  // ------------------------------------------------------------------

  event cycle_done;

  bit started = 1'b0;

  always @(negedge clk)
    if (started) begin
      observe();
      drive();
      account();
      if (edge_count >= watchdog_edges)
        stop($sformatf("watchdog: run longer than %0d edges", watchdog_edges));
      if (model.problem != "")
        stop({"bench: ", model.problem});
      ->cycle_done;
    end

  // Tests advance one cycle at a time, after the cycle's checks
  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      step();
  endtask

  function automatic bit judging();
    return reset_seen && (edge_count >= reset_edge + reset_grace);
  endfunction

  // Check what the DUT shows after the last edge
  function automatic void observe();
    if (!judging()) begin
      bitmap_stalled = 0;
      return;
    end

    // Control outputs are never unknown once reset has acted
    if ($isunknown({probe_ready, build_ready, bitmap_valid}))
      fail("unknown value on probe_ready, build_ready or bitmap_valid");
    if (bitmap_valid === 1'b1 &&
        $isunknown({bitmap_data, bitmap_status, bitmap_last, bitmap_tag, bitmap_count}))
      fail("unknown value on the bitmap stream while bitmap_valid is high");

    // Reset: readies and bitmap_valid low from edge R until the readies rise
    if (in_reset || awaiting_rise) begin
      if (bitmap_valid !== 1'b0)
        fail("bitmap_valid high during reset or the sweep after it");
      if (in_reset) begin
        if (probe_ready !== 1'b0 || build_ready !== 1'b0)
          fail($sformatf("ready high %0d edges after reset edge R", edge_count - reset_edge));
      end else if (probe_ready === 1'b1 || build_ready === 1'b1) begin
        if (probe_ready !== build_ready)
          fail("probe_ready and build_ready did not rise together after reset");
        if (edge_count - release_edge > READY_RISE_BOUND)
          fail($sformatf("readies rose %0d edges after reset release", edge_count - release_edge));
        if (edge_count - release_edge < SWEEP_EDGES)
          fail($sformatf("readies rose %0d edges after reset release, before a full sweep",
                         edge_count - release_edge));
        awaiting_rise = 0;
        rise_edge = edge_count;
        $display("[%0d] readies rose %0d edges after reset release", edge_count,
                 edge_count - release_edge);
      end else if (edge_count - release_edge > READY_RISE_BOUND) begin
        stop($sformatf("readies still low %0d edges after reset release", READY_RISE_BOUND));
      end
    end

    // A stalled word stays as it is
    if (bitmap_stalled) begin
      if (bitmap_valid !== 1'b1 || bitmap_data !== held_data || bitmap_tag !== held_tag ||
          bitmap_count !== held_count || bitmap_status !== held_status || bitmap_last !== held_last)
        fail("bitmap word changed or withdrawn while bitmap_ready was low");
    end

    // The active side stops at its last beat while the other side waits
    if (probe_blocked && probe_ready !== 1'b0) begin
      fail($sformatf("probe_ready high after edge %0d, after the probe batch that ended at edge %0d while a build beat waited from edge %0d",
                     edge_count, blocked_last_edge, blocked_wait_edge));
      probe_blocked = 0;
    end
    if (probe_blocked_tie) begin
      if (probe_ready !== 1'b0)
        fail($sformatf("probe_ready high after edge %0d, which accepted the last beat of the probe batch that tied with a build batch at edge %0d",
                       edge_count, tie_edge));
      probe_blocked_tie = 0;
    end
    if (build_blocked && build_ready !== 1'b0) begin
      fail($sformatf("build_ready high after edge %0d, after the build batch that ended at edge %0d while a probe beat waited from edge %0d",
                     edge_count, blocked_last_edge, blocked_wait_edge));
      build_blocked = 0;
    end

    // The clear sweep keeps both readies low
    if (sweep_watch) begin
      if (probe_ready === 1'b0 && build_ready === 1'b0)
        sweep_run++;
      else
        sweep_run = 0;
      if (sweep_run > sweep_best)
        sweep_best = sweep_run;
    end
  endfunction

  // ------------------------------------------------------------------
  // Sources and sink
  // ------------------------------------------------------------------

  function automatic void drive();
    bit probe_now_ready;
    bit build_now_ready;
    bit previous_ready;

    probe_now_ready = (probe_ready === 1'b1);
    build_now_ready = (build_ready === 1'b1);

    // Bitmap sink
    previous_ready = bitmap_ready;
    if (ready_low_left > 0) begin
      bitmap_ready = 1'b0;
      ready_low_left--;
    end else begin
      case (ready_mode)
        READY_RANDOM:
          bitmap_ready = noise.chance(ready_percent);
        READY_BURSTS: begin
          bitmap_ready = 1'b1;
          if (noise.chance(1)) begin
            ready_low_left = 50 + noise.below(750);
            bitmap_ready = 1'b0;
          end
        end
        default:
          bitmap_ready = 1'b1;
      endcase
    end
    if (!previous_ready && bitmap_ready)
      ready_rise_edge = edge_count + 1;
    if (!bitmap_ready)
      ready_low_edge = edge_count + 1;

    // Build source first, so that the probe source sees its choice
    if (!build_offering && source.build_queue.size() > 0) begin
      if (!build_wait_set) begin
        build_wait = source.build_queue[0].gap;
        if (build_idle_percent > 0 && noise.chance(build_idle_percent))
          build_wait += 1 + noise.below(4);
        build_wait_set = 1;
      end
      if (build_wait > 0) begin
        build_wait--;
      end else if (ties_allowed ||
                   !(!build_mid_batch && probe_offering && probe_offer_first && probe_now_ready &&
                     build_now_ready)) begin
        build_offering = 1;
        build_current = source.build_queue[0];
        build_offer_first = !build_mid_batch;
        build_pending_since = edge_count + 1;
        if (build_offer_armed && build_current.kind == KIND_KEYS) begin
          build_offer_armed = 0;
          build_first_offer_edge = edge_count + 1;
        end
      end
    end
    build_valid = build_offering;
    if (build_offering) begin
      build_data = build_current.data;
      build_kind = build_current.kind;
      build_keep = build_current.keep;
      build_last = build_current.last;
    end else begin
      build_data = {noise.next64(), noise.next64()};
      build_kind = 2'(noise.below(4));
      build_keep = 4'(noise.below(16));
      build_last = noise.chance(50);
    end

    // Probe source
    if (!probe_offering && source.probe_queue.size() > 0) begin
      if (!probe_wait_set) begin
        probe_wait = source.probe_queue[0].gap;
        if (probe_idle_percent > 0 && noise.chance(probe_idle_percent))
          probe_wait += 1 + noise.below(4);
        probe_wait_set = 1;
      end
      if (probe_wait > 0) begin
        probe_wait--;
      end else if (ties_allowed ||
                   !(!probe_mid_batch && build_offering && build_offer_first && build_now_ready &&
                     probe_now_ready)) begin
        probe_offering = 1;
        probe_current = source.probe_queue[0];
        probe_offer_first = !probe_mid_batch;
        probe_pending_since = edge_count + 1;
      end
    end
    probe_valid = probe_offering;
    if (probe_offering) begin
      probe_data = probe_current.data;
      probe_keep = probe_current.keep;
      probe_last = probe_current.last;
      probe_tag = probe_current.tag;
    end else begin
      probe_data = {noise.next64(), noise.next64(), noise.next64(), noise.next64()};
      probe_keep = 4'(noise.below(16));
      probe_last = noise.chance(50);
      probe_tag = 8'(noise.below(256));
    end

    // Reset line, possibly timed to a transfer on a chosen stream
    if ((reset_on == 1 && build_valid && build_now_ready) ||
        (reset_on == 2 && probe_valid && probe_now_ready) ||
        (reset_on == 3 && bitmap_valid === 1'b1 && bitmap_ready)) begin
      reset_hold = reset_on_length;
      reset_on = 0;
    end
    if (reset_hold > 0) begin
      rst_n = 1'b0;
      reset_hold--;
    end else begin
      rst_n = 1'b1;
    end

    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  function automatic void flush_sources();
    source.probe_queue.delete();
    source.build_queue.delete();
    probe_offering = 0;
    build_offering = 0;
    probe_wait_set = 0;
    build_wait_set = 0;
    probe_mid_batch = 0;
    build_mid_batch = 0;
  endfunction

  // ------------------------------------------------------------------
  // Transfers at the coming edge
  // ------------------------------------------------------------------

  function automatic void account();
    longint t;
    bit     probe_fire;
    bit     build_fire;
    bit     bitmap_fire;
    bit     probe_new;
    bit     build_new;

    t = edge_count + 1;
    probe_fire = probe_valid && (probe_ready === 1'b1);
    build_fire = build_valid && (build_ready === 1'b1);
    bitmap_fire = (bitmap_valid === 1'b1) && bitmap_ready;

    // A word transferred at edge R is a normal transfer
    if (judging() && bitmap_fire)
      check_bitmap(t);
    bitmap_stalled = (bitmap_valid === 1'b1) && !bitmap_ready && rst_n;
    held_data = bitmap_data;
    held_tag = bitmap_tag;
    held_count = bitmap_count;
    held_status = bitmap_status;
    held_last = bitmap_last;

    // Reset: beats at edge R are discarded, and so is all in flight
    if (!rst_n) begin
      if (!in_reset) begin
        probe_beats_at_r += probe_fire;
        build_beats_at_r += build_fire;
        words_at_r += judging() && bitmap_fire;
        reset_edge = t;
        reset_seen = 1;
        resets_done++;
        discard_all();
        flush_sources();
        $display("[%0d] reset edge R", t);
      end
      in_reset = 1;
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      awaiting_rise = 1;
      release_edge = t;
    end

    // Edges at which the build port was ready for a queued beat that was not offered
    if (keep_build_edges && build_ready === 1'b1 && !build_valid && source.build_queue.size() > 0)
      build_idle_ready++;

    // Port rules for the stream arbiter. A build batch whose first beat ties with a probe
    // batch's waits for the whole probe batch.
    if (probe_fire && build_fire && open_probe == null && open_build == null) begin
      build_tied = 1;
      tie_edge = t;
    end
    if (probe_fire && probe_current.last && build_tied) begin
      probe_blocked_tie = 1;
      build_tied = 0;
    end
    if (probe_fire && probe_current.last && build_offering && !build_fire && build_offer_first &&
        build_pending_since <= t - 1) begin
      probe_blocked = 1;
      blocked_last_edge = t;
      blocked_wait_edge = build_pending_since;
    end
    if (build_fire && build_current.last && probe_offering && !probe_fire && probe_offer_first &&
        probe_pending_since <= t - 1) begin
      build_blocked = 1;
      blocked_last_edge = t;
      blocked_wait_edge = probe_pending_since;
    end

    // Port activity in the traced window
    if (t >= trace_from && t <= trace_to)
      $display("edge %0d: rst_n %0d probe v%0d r%0d keep %h last %0d tag %0d | build v%0d r%0d kind %0d keep %h last %0d op %h | bitmap v%0d r%0d status %0d last %0d tag %0d count %0d data %h",
               t, rst_n, probe_valid, probe_ready, probe_keep, probe_last, probe_tag, build_valid,
               build_ready, build_kind, build_keep, build_last, build_data[7:0], bitmap_valid,
               bitmap_ready, bitmap_status, bitmap_last, bitmap_tag, bitmap_count, bitmap_data);
    if (build_fire)
      probe_blocked = 0;
    if (probe_fire)
      build_blocked = 0;

    // Probe beat
    probe_new = 0;
    if (probe_fire) begin
      if (first_beat_edge[0] < 0)
        first_beat_edge[0] = t;
      last_beat_edge[0] = t;
      probe_new = (open_probe == null);
      accept_probe(probe_current, t);
      probe_offering = 0;
      probe_wait_set = 0;
      probe_mid_batch = !probe_current.last;
      void'(source.probe_queue.pop_front());
    end

    // Build beat
    build_new = 0;
    if (build_fire) begin
      if (first_beat_edge[1] < 0)
        first_beat_edge[1] = t;
      last_beat_edge[1] = t;
      build_new = (open_build == null);
      accept_build(build_current, t);
      if (keep_build_edges)
        build_edges.push_back(t);
      if (!sweep_watch && build_current.kind == KIND_COMMAND &&
          (build_current.data[7:0] == OP_COMMIT || build_current.data[7:0] == OP_CLEAR)) begin
        sweep_watch = 1;
        sweep_run = 0;
        sweep_best = 0;
        sweep_edge = t;
        sweep_unit = last_build_unit;
        sweep_syncs = 0;
        foreach (sweep_unit.beats[i])
          if (sweep_unit.beats[i].kind == KIND_COMMAND && sweep_unit.beats[i].data[7:0] == OP_SYNC)
            sweep_syncs++;
      end
      build_offering = 0;
      build_wait_set = 0;
      build_mid_batch = !build_current.last;
      void'(source.build_queue.pop_front());
    end

    // Two batches started at one edge: the probe batch first
    if (probe_new && build_new) begin
      if (!units[units.size() - 2].is_probe)
        stop("bench: tie bookkeeping");
      ties++;
    end

    advance_model();
  endfunction

  function automatic void discard_all();
    units.delete();
    model_index = 0;
    open_probe = null;
    open_build = null;
    model.reset_state();
    probe_blocked = 0;
    probe_blocked_tie = 0;
    build_blocked = 0;
    build_tied = 0;
    sweep_watch = 0;
    bitmap_stalled = 0;
    deferred_bits.delete();
    deferred_epoch.delete();
  endfunction

  // Edges after the last key with a bank conflict from which the latency bound holds
  function automatic longint conflict_gap();
    return LATENCY_AFTER_CONFLICT_BASE + LATENCY_AFTER_CONFLICT_PER_LANE * model.lanes;
  endfunction

  // A window that follows conflicts starts no earlier than the gap after the last of them
  function automatic void mark_conflict(longint c);
    conflict_edges[c] = 1;
    if (c > last_conflict_edge)
      last_conflict_edge = c;
    if (window_on && window_follow_conflicts && window_anchor_edge >= 0 &&
        c + conflict_gap() > window_from_edge) begin
      if (window_keys_checked > 0)
        fail($sformatf("bench: bank conflict at edge %0d after keys of the window were judged", c));
      window_from_edge = c + conflict_gap();
    end
  endfunction

  // Compare the banks of a key accepted at edge t with those of the keys accepted in the
  // edges just before it and earlier in its own beat
  function automatic void note_banks(bit [63:0] key, longint t);
    bit [15:0] fp;
    bit [12:0] i1;
    bit [12:0] i2;
    longint    oldest;
    model.hash.key_item(key, fp, i1, i2);
    while (recent_edges.size() > 0 && recent_edges[0] < t - CONFLICT_REACH_EDGES) begin
      void'(recent_edges.pop_front());
      void'(recent_banks.pop_front());
    end
    foreach (recent_edges[j])
      if (recent_banks[j][4:0] == i1[12:8] || recent_banks[j][4:0] == i2[12:8] ||
          recent_banks[j][9:5] == i1[12:8] || recent_banks[j][9:5] == i2[12:8]) begin
        mark_conflict(recent_edges[j]);
        mark_conflict(t);
      end
    recent_edges.push_back(t);
    recent_banks.push_back({i2[12:8], i1[12:8]});

    // Keep the record short
    if (conflict_edges.first(oldest) && oldest < t - 4096)
      conflict_edges.delete(oldest);
  endfunction

  // Latest of the edges from e - span + 1 to e that accepted a key with a bank conflict, or -1.
  // Look up every edge, because Verilator's prev() on an associative array finds nothing for
  // an index that is not stored.
  function automatic longint conflict_within(longint e, longint span);
    for (longint c = e; c > e - span; c--)
      if (conflict_edges.exists(c))
        return c;
    return -1;
  endfunction

  // Why a window leaves out a key accepted at edge e, or an empty string when it judges it.
  // bitmap_ready must have been high since edge e - 4, and no key accepted after edge e - W,
  // up to edge e itself, may meet a bank conflict. This also leaves out a key whose beat meets
  // a conflict only behind it, which the interface bounds.
  function automatic string outside_bound(longint e);
    longint c;
    if (ready_low_edge >= e - LATENCY_AFTER_STALL_EDGES)
      return $sformatf("bitmap_ready low at edge %0d", ready_low_edge);
    c = conflict_within(e, conflict_gap());
    if (c >= 0)
      return $sformatf("a key accepted at edge %0d meets a bank conflict", c);
    return "";
  endfunction

  // Count a judged key accepted soon after bitmap_ready rose or soon after the gap that follows
  // a bank conflict
  function automatic void count_backlog_key(longint e);
    if (e - ready_rise_edge < LATENCY_AFTER_STALL_EDGES + BACKLOG_EDGES)
      window_after_rise++;
    if (conflict_within(e, conflict_gap() + BACKLOG_EDGES) >= 0)
      window_after_conflict++;
  endfunction

  function automatic void accept_probe(probe_beat_t beat, longint t);
    if (open_probe == null) begin
      open_probe = new(1, t, beat.tag);
      units.push_back(open_probe);
      last_probe_start = t;
      probe_starts.push_back(t);
    end
    for (int k = 0; k < 4; k++)
      if (beat.keep[k]) begin
        open_probe.keys.push_back(beat.data[64*k +: 64]);
        open_probe.key_edge.push_back(t);
        open_probe.key_serial.push_back(probe_key_serial);
        if (conflict_watch)
          note_banks(beat.data[64*k +: 64], t);
        if (window_on && probe_key_serial == window_anchor_serial) begin
          window_anchor_edge = t;
          window_from_edge = t + window_anchor_gap;
          if (window_follow_conflicts && last_conflict_edge + window_anchor_gap > window_from_edge)
            window_from_edge = last_conflict_edge + window_anchor_gap;
        end
        if (window_on && t >= window_from_edge && probe_key_serial >= window_from_serial)
          window_keys_accepted++;
        probe_key_serial++;
        probe_keys_accepted++;
        if (first_probe_edge < 0)
          first_probe_edge = t;
        last_probe_edge = t;
        if (t >= first_probe_edge + window_delay && t < first_probe_edge + window_delay + window_length)
          window_keys++;
      end
    if (beat.last) begin
      open_probe.closed = 1;
      open_probe = null;
    end
  endfunction

  function automatic void accept_build(build_beat_t beat, longint t);
    if (open_build == null) begin
      last_build_unit = new(0, t, 8'd0);
      open_build = last_build_unit;
      units.push_back(open_build);
      last_build_start = t;
      build_starts.push_back(t);
    end
    open_build.beats.push_back(beat);
    if (beat.last) begin
      open_build.closed = 1;
      open_build = null;
    end
  endfunction

  // ------------------------------------------------------------------
  // Reference model, applied in batch order
  // ------------------------------------------------------------------

  function automatic void apply_unit(stream_unit u);
    while (u.applied < u.beats.size()) begin
      model.apply_beat(u.beats[u.applied], u.statuses);
      u.applied++;
      if (model.problem != "")
        stop({"bench: ", model.problem});
    end
  endfunction

  function automatic void advance_model();
    while (model_index < units.size()) begin
      stream_unit u;
      u = units[model_index];
      if (u.is_probe) begin
        while (u.evaluated < u.keys.size()) begin
          int p;
          p = model.predict(u.keys[u.evaluated]);
          u.prediction.push_back(p);
          u.key_epoch.push_back(model.epoch);
          u.evaluated++;
        end
        if (!u.closed)
          break;
      end else begin
        apply_unit(u);
        if (!u.closed)
          break;
      end
      model_index++;
    end
    while (units.size() > 0 && model_index > 0 && units[0].output_done()) begin
      void'(units.pop_front());
      model_index--;
    end
  endfunction

  // ------------------------------------------------------------------
  // Bitmap stream
  // ------------------------------------------------------------------

  // A sweep must have run before any output that follows its command in stream order
  function automatic void sweep_check(stream_unit u, int status_index);
    bit after;
    if (!sweep_watch)
      return;
    if (u == sweep_unit)
      after = !u.is_probe && status_index >= sweep_syncs;
    else
      after = u.start_edge > sweep_unit.start_edge;
    if (after) begin
      if (sweep_best < SWEEP_EDGES)
        fail($sformatf("both readies low for only %0d edges in a row after the commit or clear at edge %0d",
                       sweep_best, sweep_edge));
      sweep_watch = 0;
    end
  endfunction

  function automatic void check_bitmap(longint t);
    int         head;
    stream_unit u;
    int         count;

    words_seen++;
    head = -1;
    for (int i = 0; i < units.size() && head < 0; i++)
      if (!units[i].output_done())
        head = i;
    if (head < 0) begin
      fail($sformatf("bitmap transfer (status %0d, tag %0d, count %0d) with nothing outstanding",
                     bitmap_status, bitmap_tag, bitmap_count));
      return;
    end
    u = units[head];

    // Status packet
    if (bitmap_status) begin
      stream_unit b;
      status_expect_t wanted;
      string why;

      // Stop at an order fault, since no later transfer can be matched to its batch
      if (u.is_probe) begin
        stop($sformatf("status packet ahead of the words of probe batch tag %0d", u.tag));
        return;
      end
      b = u;
      if (b.statuses_sent >= b.statuses.size()) begin
        fail($sformatf("status packet tag %0d with no sync outstanding", bitmap_tag));
        return;
      end
      wanted = b.statuses[b.statuses_sent];
      sweep_check(b, b.statuses_sent);
      b.statuses_sent++;
      if (bitmap_last !== 1'b1 || bitmap_count !== 7'd0)
        fail("status packet without bitmap_last or with a nonzero bitmap_count");
      if (bitmap_tag !== wanted.tag)
        fail($sformatf("status packet tag %0d, expected %0d", bitmap_tag, wanted.tag));
      why = model.check_status(wanted, bitmap_data);
      if (why != "")
        fail($sformatf("status packet tag %0d (%h): %s", bitmap_tag, bitmap_data, why));

      // Bits that only an overflow could have set are settled by this packet
      if (bitmap_data[1]) begin
        unchecked_bits += deferred_bits.size();
        deferred_bits.delete();
        deferred_epoch.delete();
      end else begin
        while (deferred_bits.size() > 0) begin
          if (deferred_epoch[0] == wanted.epoch)
            fail({deferred_bits[0], ", and no overflow by the next status packet"});
          else
            unchecked_bits++;
          void'(deferred_bits.pop_front());
          void'(deferred_epoch.pop_front());
        end
      end
      status_data.push_back(bitmap_data);
      status_tag.push_back(bitmap_tag);
      status_edge.push_back(t);
      return;
    end

    // Result word
    if (!u.is_probe) begin
      stop($sformatf("probe word tag %0d ahead of an earlier build batch or its status packet",
                     bitmap_tag));
      return;
    end
    sweep_check(u, 0);
    count = int'(bitmap_count);
    if (bitmap_tag !== u.tag)
      fail($sformatf("word tag %0d, expected %0d", bitmap_tag, u.tag));
    if (count > 64) begin
      fail($sformatf("bitmap_count %0d", count));
      return;
    end
    if (count < 64 && (bitmap_data >> count) != 0)
      fail($sformatf("bits above bitmap_count %0d are set: %h", count, bitmap_data));
    if (u.delivered + count > u.keys.size()) begin
      fail($sformatf("word of %0d bits for batch tag %0d, which has only %0d keys left",
                     count, u.tag, u.keys.size() - u.delivered));
      return;
    end
    if (u.delivered + count > u.evaluated)
      stop("bench: result word for keys the model has not reached");

    // Hold a short word that does not end its batch to its oldest bit's deadline. A word
    // without room for another LANES bits counts as full.
    if (!bitmap_last && count > 0 && count + (model.lanes > 0 ? model.lanes : 4) <= 64 &&
        t - u.key_edge[u.delivered] < LATENCY_BOUND)
      fail($sformatf("word of %0d bits for batch tag %0d left %0d edges after its oldest key (key %0d, accepted at edge %0d), before its deadline of %0d",
                     count, u.tag, t - u.key_edge[u.delivered], u.delivered,
                     u.key_edge[u.delivered], LATENCY_BOUND));
    for (int j = 0; j < count; j++) begin
      int     index;
      int     p;
      longint latency;
      bit     in_window;
      string  why;
      index = u.delivered + j;
      p = u.prediction[index];
      latency = t - u.key_edge[index];
      in_window = window_on && u.key_edge[index] >= window_from_edge &&
                  u.key_serial[index] >= window_from_serial;
      why = in_window ? outside_bound(u.key_edge[index]) : "";

      // A mixed window leaves out the keys that the bound does not cover
      if (in_window && why != "" && window_skip_outside) begin
        window_keys_skipped++;
        in_window = 0;
      end
      if (latency_enforced || in_window) begin
        if (latency > max_latency)
          max_latency = latency;
        if (latency > phase_latency)
          phase_latency = latency;
      end
      if (in_window) begin
        if (why != "") begin
          if (window_outside == 0)
            window_first_outside = $sformatf("key %0d of batch tag %0d accepted at edge %0d: %s",
                                             index, u.tag, u.key_edge[index], why);
          window_outside++;
        end
        window_last_word = t;
        window_keys_checked++;
        count_backlog_key(u.key_edge[index]);
        if (window_histogram.exists(int'(latency)))
          window_histogram[int'(latency)]++;
        else
          window_histogram[int'(latency)] = 1;
        if (latency > LATENCY_BOUND) begin
          if (window_misses == 0)
            window_first_miss = $sformatf("key %0d of batch tag %0d accepted at edge %0d left at edge %0d (%0d edges)",
                                          index, u.tag, u.key_edge[index], t, latency);
          window_misses++;
        end
      end
      if (latency_enforced && latency > LATENCY_BOUND) begin
        if (latency_misses == 0)
          first_latency_miss = $sformatf("key %0d of batch tag %0d accepted at edge %0d left at edge %0d (%0d edges)",
                                         index, u.tag, u.key_edge[index], t, latency);
        latency_misses++;
      end
      if (p == PRED_ANY) begin
        unchecked_bits++;
      end else if (p == PRED_ZERO_UNLESS_OVERFLOW) begin
        checked_bits++;
        if (bitmap_data[j]) begin
          deferred_bits.push_back($sformatf("batch tag %0d key %0d (%h, accepted at edge %0d): bit 1",
                                            u.tag, index, u.keys[index], u.key_edge[index]));
          deferred_epoch.push_back(u.key_epoch[index]);
        end
      end else begin
        checked_bits++;
        if (int'(bitmap_data[j]) != p)
          fail($sformatf("batch tag %0d key %0d (%h, accepted at edge %0d): bit %0d, expected %0d",
                         u.tag, index, u.keys[index], u.key_edge[index], bitmap_data[j], p));
      end
    end
    u.delivered += count;
    if (bitmap_last) begin
      if (!u.closed || u.delivered != u.keys.size())
        fail($sformatf("bitmap_last on batch tag %0d after %0d of %0d keys%s", u.tag, u.delivered,
                       u.keys.size(), u.closed ? "" : " (batch still open)"));
      u.finished = 1;
    end else if (count == 0) begin
      fail($sformatf("word with no bits that is not the last of batch tag %0d", u.tag));
    end
  endfunction

  // ------------------------------------------------------------------
  // Stimulus helpers
  // ------------------------------------------------------------------

  function automatic bit quiet();
    return source.probe_queue.size() == 0 && source.build_queue.size() == 0 && !probe_offering &&
           !build_offering && units.size() == 0 && open_probe == null && open_build == null;
  endfunction

  task automatic wait_quiet(int limit = 400000);
    longint deadline;
    deadline = edge_count + limit;
    while (!quiet()) begin
      step();
      if (edge_count > deadline)
        stop($sformatf("traffic not finished after %0d edges (%0d batches outstanding)", limit,
                       units.size()));
    end
  endtask

  // Send a sync on its own and wait for its packet
  task automatic sync_wait(output bit [63:0] data, input int limit = 400000);
    build_beat_t batch[$];
    bit [7:0]    tag;
    int          seen;
    longint      deadline;
    bit          found;

    tag = source.next_sync_tag;
    source.next_sync_tag++;
    seen = status_data.size();
    batch.push_back(source.command_beat(OP_SYNC, 8'd0, rng.next64(), tag));
    source.push_build_batch(batch);
    deadline = edge_count + limit;
    found = 0;
    while (!found) begin
      step();
      for (int i = seen; i < status_data.size(); i++)
        if (status_tag[i] == tag) begin
          found = 1;
          data = status_data[i];
        end
      if (!found && edge_count > deadline)
        stop($sformatf("no status packet for sync tag %0d after %0d edges", tag, limit));
    end
  endtask

  // Wait for the packet of a sync that is already queued
  task automatic wait_status(input bit [7:0] tag, input int seen, output bit [63:0] data,
                             output longint at_edge, input int limit = 400000);
    longint deadline;
    bit     found;
    deadline = edge_count + limit;
    found = 0;
    while (!found) begin
      step();
      for (int i = seen; i < status_data.size(); i++)
        if (status_tag[i] == tag && !found) begin
          found = 1;
          data = status_data[i];
          at_edge = status_edge[i];
        end
      if (!found && edge_count > deadline)
        stop($sformatf("no status packet for sync tag %0d after %0d edges", tag, limit));
    end
  endtask

  function automatic void show_status(string label, bit [63:0] d);
    $display("[%0d] %s: configured %0d overflow %0d forced %0d stash %0d kick %0d errors %0d items %0d lanes %0d",
             edge_count, label, d[0], d[1], d[2], d[7:4], d[15:8], d[31:16], d[55:32], d[59:56]);
  endfunction

  function automatic void expect_field(string what, int seen, int expected);
    if (seen != expected)
      fail($sformatf("%s %0d, expected %0d", what, seen, expected));
  endfunction

  // ------------------------------------------------------------------
  // Reset and configuration
  // ------------------------------------------------------------------

  // Hold rst_n low for a number of edges and return once edge R is past
  task automatic assert_reset(int edges);
    int resets_before;
    resets_before = resets_done;
    reset_hold = edges;
    while (resets_done == resets_before)
      step();
  endtask

  // Hold rst_n low from the next edge with a transfer on a stream (1 build, 2 probe, 3 bitmap)
  task automatic assert_reset_on(int stream, int edges);
    int     resets_before;
    longint deadline;
    resets_before = resets_done;
    reset_on = stream;
    reset_on_length = edges;
    deadline = edge_count + 20000;
    while (resets_done == resets_before) begin
      step();
      if (edge_count > deadline)
        stop("no transfer to time a reset to");
    end
  endtask

  task automatic wait_ready_rise();
    longint deadline;
    deadline = edge_count + 2000;
    while (in_reset || awaiting_rise) begin
      step();
      if (edge_count > deadline)
        stop("readies never rose after reset");
    end
  endtask

  task automatic power_up();
    reset_grace = POWER_UP_GRACE;
    assert_reset(16);
    reset_grace = 0;
    wait_ready_rise();
  endtask

  task automatic configure(bit alt_zero = 0);
    build_beat_t beats[$];
    bit [63:0]   d;
    source.coefficient_beats(beats, alt_zero);
    beats.push_back(source.command_beat(OP_COMMIT, 8'd0, rng.next64(), 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    show_status("configured", d);
  endtask


  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  // Sustained random probes on a loaded filter
  task automatic test_workload();
    bit [63:0] members[$];
    bit [63:0] probes[$];
    bit [63:0] d;
    real       rate;

    power_up();
    configure();
    source.fresh_keys(4096, members);
    source.push_keys(members, 128);
    sync_wait(d);
    show_status("loaded", d);

    $display("[%0d] sustained probes", edge_count);
    for (int b = 0; b < 80; b++) begin
      probes.delete();
      for (int i = 0; i < 256; i++)
        probes.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
      source.push_probe_batch(probes, 0);
    end
    first_probe_edge = -1;
    probe_keys_accepted = 0;
    window_keys = 0;
    window_delay = 200;
    window_length = 4000;
    wait_quiet();
    if (last_probe_edge < first_probe_edge + window_delay + window_length)
      fail("probe traffic ended before the end of the measuring window");
    rate = 100.0 * real'(window_keys) / (real'(window_length) * real'(model.lanes));
    $display("[%0d] %0d keys accepted in %0d edges at %0d lanes", edge_count, window_keys,
             window_length, model.lanes);
    $display("FIGURE probe_rate_pct %0.1f", rate);
    if (rate < 80.0)
      fail($sformatf("sustained probe rate %0.1f%% of peak, below 80%%", rate));
  endtask

  // Empty filter to 90% load
  task automatic test_fill();
    bit [63:0] keys[$];
    bit [63:0] probes[$];
    bit [63:0] d;
    bit [7:0]  tag;
    int        seen;
    longint    status_at;
    real       rate;
    int        count;

    power_up();
    configure();
    count = (SLOTS * 9 + 9) / 10;
    source.fresh_keys(count, keys);
    tag = source.next_sync_tag;
    source.next_sync_tag++;
    seen = status_data.size();
    build_offer_armed = 1;
    source.push_keys(keys, 256, 1, tag);
    $display("[%0d] filling with %0d keys", edge_count, count);
    wait_status(tag, seen, d, status_at);
    show_status("filled", d);
    rate = 100.0 * real'(count) / real'(status_at - build_first_offer_edge);
    $display("[%0d] %0d keys from edge %0d to the status packet at edge %0d", edge_count, count,
             build_first_offer_edge, status_at);
    $display("FIGURE insert_rate_pct %0.1f", rate);

    // Report the rate only: its bound of 50 is a goal of the sign-off limits
    if (rate < 50.0)
      $display("[%0d] note: insert rate below one key per two cycles", edge_count);

    $display("[%0d] probing inserted and fresh keys", edge_count);
    for (int i = 0; i < 2048; i++) begin
      probes.push_back(keys[rng.below(keys.size())]);
      probes.push_back(source.fresh_key());
    end
    source.push_probes(probes, 128, 0);
    wait_quiet();

    // Single keys into the loaded filter, each with the ports idle, then every key that
    // shares a bucket with one of them
    $display("[%0d] single keys into the loaded filter", edge_count);
    begin
      bit [63:0] by_bucket[int][$];
      bit [63:0] single[$];
      bit [63:0] one[$];
      foreach (keys[i]) begin
        bit [15:0] fp;
        bit [12:0] i1;
        bit [12:0] i2;
        model.hash.key_item(keys[i], fp, i1, i2);
        by_bucket[int'(i1)].push_back(keys[i]);
        by_bucket[int'(i2)].push_back(keys[i]);
      end
      source.fresh_keys(150, single);
      foreach (single[i]) begin
        one.delete();
        one.push_back(single[i]);
        source.push_keys(one, 1);
        source.build_queue[source.build_queue.size() - 1].gap = 12;
      end
      sync_wait(d);
      show_status("after single keys", d);
      probes = single;
      foreach (single[i]) begin
        bit [15:0] fp;
        bit [12:0] i1;
        bit [12:0] i2;
        model.hash.key_item(single[i], fp, i1, i2);
        if (by_bucket.exists(int'(i1)))
          foreach (by_bucket[int'(i1)][j])
            probes.push_back(by_bucket[int'(i1)][j]);
        if (by_bucket.exists(int'(i2)))
          foreach (by_bucket[int'(i2)][j])
            probes.push_back(by_bucket[int'(i2)][j]);
      end
      source.push_probes(probes, 128, 0);
      wait_quiet();
    end
  endtask

  task automatic test_latency();
    bit [63:0] members[$];
    bit [63:0] keys[$];
    int        recent[$];
    bit [63:0] d;
    longint    deadline;

    power_up();
    configure();
    source.fresh_keys(1024, members);
    source.push_keys(members, 64);
    sync_wait(d);

    latency_enforced = 1;
    max_latency = 0;

    $display("[%0d] full rate, conflict-free", edge_count);
    source.conflict_free_keys(4096, keys, recent);
    source.push_probes(keys, 256, 0);
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    $display("[%0d] paused in mid-word", edge_count);
    for (int b = 0; b < 60; b++) begin
      keys.delete();
      source.conflict_free_keys(1 + rng.below(150), keys, recent);
      source.push_probe_batch(keys, 1, 40, 30);
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    $display("[%0d] single keys with long pauses", edge_count);
    for (int b = 0; b < 20; b++) begin
      keys.delete();
      source.conflict_free_keys(1 + rng.below(8), keys, recent);
      source.push_probe_batch(keys, 1, 90, 25);
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    $display("[%0d] every beat flushed by its deadline", edge_count);
    for (int b = 0; b < 8; b++) begin
      keys.delete();
      source.conflict_free_keys(60 + rng.below(40), keys, recent);
      source.push_probe_batch(keys, 1, 100, 1);
      for (int i = source.probe_queue.size() - 1; i >= 0 && source.probe_queue[i].tag == source.probe_queue[source.probe_queue.size() - 1].tag; i--)
        source.probe_queue[i].gap = 14 + rng.below(8);
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    $display("[%0d] single keys, each alone in its word", edge_count);
    keys.delete();
    source.conflict_free_keys(520, keys, recent);
    foreach (keys[i]) begin
      probe_beat_t beat;
      int          position;
      position = rng.below(4);
      beat.data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
      beat.data[64*position +: 64] = keys[i];
      beat.keep = 4'b0001 << position;
      beat.tag = source.next_batch_tag;
      beat.last = (i % 65 == 64) || (i == keys.size() - 1);
      beat.gap = 14 + rng.below(4);
      source.probe_queue.push_back(beat);
      if (beat.last)
        source.next_batch_tag++;
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    // Many batch ends in flight at once, so that every recorded end is compared
    $display("[%0d] tiny batches back to back", edge_count);
    for (int b = 0; b < 700; b++) begin
      keys.delete();
      source.conflict_free_keys(rng.below(7), keys, recent);
      source.push_probe_batch(keys, 1);
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    // Bursts of short batches, then a batch that sweeps the whole reorder buffer
    $display("[%0d] short bursts before long batches", edge_count);
    for (int round = 0; round < 12; round++) begin
      repeat (3 + rng.below(8)) begin
        keys.delete();
        source.conflict_free_keys(rng.below(4), keys, recent);
        source.push_probe_batch(keys, 1);
      end
      keys.delete();
      source.conflict_free_keys(130 + rng.below(200), keys, recent);
      source.push_probe_batch(keys, rng.below(2), 3, 1 + rng.below(20));
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    // One batch a beat at full rate, so that the batch records run short
    $display("[%0d] one-beat batches at full rate", edge_count);
    for (int b = 0; b < 600; b++) begin
      keys.delete();
      source.conflict_free_keys(rng.below(5), keys, recent);
      source.push_probe_batch(keys, 0);
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    // A long batch that starts where a short one ended, one full lap of the sequence
    // numbers before its own tail, and a pause after it
    $display("[%0d] batch ends a lap apart", edge_count);
    for (int round = 0; round < 24; round++) begin
      repeat (3) begin
        keys.delete();
        source.conflict_free_keys(1, keys, recent);
        source.push_probe_batch(keys, 0);
      end
      source.probe_queue[source.probe_queue.size() - 3].gap = 30;
      keys.delete();
      source.conflict_free_keys(250 + rng.below(40), keys, recent);
      source.push_probe_batch(keys, rng.below(2));
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    // Reset while batch ends wait behind a stalled bitmap stream, then send batches alone.
    // The ends that the packer recorded before the reset stay in its registers, and the
    // 235 keys ahead of the backlog set the sequence numbers so that those old ends fall
    // inside the lone batches, on every column. This placement rests on the present packer,
    // in which two batches of the backlog leave into the port registers before it stalls.
    $display("[%0d] lone batches after a reset behind recorded batch ends", edge_count);
    assert_reset(1 + rng.below(3));
    wait_ready_rise();
    configure();
    keys.delete();
    source.conflict_free_keys(235, keys, recent);
    source.push_probe_batch(keys, 0);
    wait_quiet();
    ready_low_left = 100000;
    for (int b = 0; b < 14; b++) begin
      keys.delete();
      source.conflict_free_keys(7, keys, recent);
      source.push_probe_batch(keys, 0);
    end
    deadline = edge_count + 2000;
    while (source.probe_queue.size() > 0 || probe_offering) begin
      step();
      if (edge_count > deadline)
        stop("backlog of short batches not accepted behind the stalled bitmap stream");
    end
    run_cycles(40);
    assert_reset(1 + rng.below(3));
    ready_low_left = 0;
    wait_ready_rise();
    configure();
    for (int b = 0; b < 12; b++) begin
      int first_beat;
      keys.delete();
      source.conflict_free_keys(8, keys, recent);
      first_beat = source.probe_queue.size();
      source.push_probe_batch(keys, 0);
      source.probe_queue[first_beat].gap = 20;
    end
    wait_quiet();
    $display("[%0d] largest latency in this phase %0d", edge_count, phase_latency);
    phase_latency = 0;

    test_stall_latency();
    test_burst_latency();
    test_stall_batches();
    test_stall_sweep();
    test_stall_status();

    $display("FIGURE conflict_free_latency_cycles %0d", max_latency);
    latency_enforced = 0;
    if (latency_misses > 0)
      fail($sformatf("%0d keys over %0d edges, the first: %s", latency_misses, LATENCY_BOUND,
                     first_latency_miss));
  endtask

  // ------------------------------------------------------------------
  // Probe latency after a backlog
  // ------------------------------------------------------------------

  function automatic void open_window(longint from_edge, longint from_serial);
    window_on = 1;
    window_from_edge = from_edge;
    window_from_serial = from_serial;
    window_anchor_serial = -1;
    window_anchor_gap = 0;
    window_keys_checked = 0;
    window_misses = 0;
    window_first_miss = "";
    window_histogram.delete();
    window_follow_conflicts = 0;
    window_anchor_edge = -1;
    window_keys_accepted = 0;
    window_last_word = -1;
    window_outside = 0;
    window_first_outside = "";
    window_skip_outside = 0;
    window_keys_skipped = 0;
    window_after_rise = 0;
    window_after_conflict = 0;
    conflict_watch = 1;
    phase_latency = 0;
  endfunction

  // Window that opens the gap after the edge that accepts the given key, and no earlier than
  // the gap after the last key with a bank conflict
  function automatic void open_burst_window(longint anchor_serial);
    open_window(longint'(1) << 62, anchor_serial + 1);
    window_anchor_serial = anchor_serial;
    window_anchor_gap = conflict_gap();
    window_follow_conflicts = 1;
  endfunction

  // Print the latency of every key in the window and fail on any over the bound
  function automatic void close_window(string label, longint least_keys);
    string text;
    window_on = 0;
    text = "";
    foreach (window_histogram[latency])
      text = {text, $sformatf(" %0d:%0d", latency, window_histogram[latency])};
    $display("[%0d] %s: %0d keys in the window, edges:keys%s", edge_count, label,
             window_keys_checked, text);
    if (window_skip_outside)
      $display("[%0d] %s: %0d keys outside the bound's conditions left out; of the keys judged, %0d within %0d edges of the bound's start after a stall and %0d after a bank conflict",
               edge_count, label, window_keys_skipped, window_after_rise, BACKLOG_EDGES,
               window_after_conflict);
    if (window_keys_checked < least_keys)
      fail($sformatf("bench: %s: only %0d keys in the window, %0d planned", label,
                     window_keys_checked, least_keys));
    if (window_outside > 0)
      fail($sformatf("bench: %s: %0d keys in the window outside the bound's conditions, the first: %s",
                     label, window_outside, window_first_outside));
    if (window_misses > 0)
      fail($sformatf("%s: %0d of %0d keys over %0d edges, the first: %s", label, window_misses,
                     window_keys_checked, LATENCY_BOUND, window_first_miss));
  endfunction

  // Keys of the rotation, a quarter of them stored first so that the bits are mixed
  task automatic rotation_keys(int count, ref int position, ref bit [63:0] keys[$]);
    bit [63:0] stored[$];
    bit [63:0] d;
    keys.delete();
    source.bank_rotation_keys(count, keys, position);
    foreach (keys[i]) begin
      bit [15:0] fp;
      bit [12:0] i1;
      bit [12:0] i2;
      int        number;
      model.hash.key_item(keys[i], fp, i1, i2);
      number = position - count + i;
      if (int'(i1[12] ? i2[11:8] : i1[11:8]) != number % 16 ||
          int'(i1[12] ? i1[11:8] : i2[11:8]) != (5 * number + 3) % 16)
        stop("bench: rotation key in the wrong bank");
      if (rng.chance(25))
        stored.push_back(keys[i]);
    end
    source.push_keys(stored, 64);
    sync_wait(d);
  endtask

  task automatic test_stall_latency();
    bit [63:0] keys[$];
    int        position;
    longint    start_serial;
    longint    rise_serial;
    longint    stall_edge;
    longint    deadline;
    bit        enforced;

    if (edge_count == 0) begin
      power_up();
      configure();
    end
    enforced = latency_enforced;
    latency_enforced = 0;
    conflict_watch = 1;
    ready_mode = READY_ALWAYS;
    position = 0;
    rotation_keys(4200, position, keys);

    // Full rate, then bitmap_ready low for 150 edges, then high for good
    $display("[%0d] conflict-free keys at full rate across a bitmap stall", edge_count);
    start_serial = probe_key_serial;
    source.push_probes(keys, 256, 0);
    deadline = edge_count + 5000;
    while (probe_key_serial < start_serial + 600) begin
      step();
      if (edge_count > deadline)
        stop("bench: 600 probe keys not taken");
    end
    stall_edge = edge_count;
    ready_low_left = 150;
    while (ready_rise_edge <= stall_edge) begin
      step();
      if (edge_count > stall_edge + 200)
        stop("bench: bitmap_ready did not rise after the stall");
    end
    rise_serial = probe_key_serial;
    open_window(ready_rise_edge + LATENCY_AFTER_STALL_EDGES, 0);
    $display("[%0d] bitmap_ready rose at edge %0d, %0d keys taken before it; bound from edge %0d",
             edge_count, ready_rise_edge, rise_serial - start_serial, window_from_edge);
    wait_quiet();
    if (probe_key_serial - rise_serial < 3000)
      stop($sformatf("bench: only %0d keys offered after bitmap_ready rose",
                     probe_key_serial - rise_serial));
    close_window("latency after a bitmap stall", 2500);
    latency_enforced = enforced;
  endtask

  task automatic test_burst_latency();
    bit [63:0] keys[$];
    bit [63:0] all[$];
    int        position;
    longint    start_serial;
    bit        enforced;

    if (edge_count == 0) begin
      power_up();
      configure();
    end
    enforced = latency_enforced;
    latency_enforced = 0;
    conflict_watch = 1;
    ready_mode = READY_ALWAYS;
    position = 0;
    rotation_keys(3200, position, keys);

    // Random keys meet bank conflicts, and the rotation that follows meets none
    $display("[%0d] 1500 random keys, then conflict-free keys at full rate", edge_count);
    source.fresh_keys(1500, all);
    foreach (keys[i])
      all.push_back(keys[i]);
    // Check every key accepted at least the interface's gap after the edge that accepted the
    // last random key and after the last key with a bank conflict
    start_serial = probe_key_serial;
    open_burst_window(start_serial + 1499);
    source.push_probes(all, 256, 0);
    wait_quiet();
    close_window("latency after a burst of bank conflicts", 2800);
    latency_enforced = enforced;
  endtask

  // ------------------------------------------------------------------
  // Probe latency after a backlog, by batch size and beat shape
  // ------------------------------------------------------------------

  // The rotation runs on across the end of the pool, whose length is a multiple of 16
  localparam int POOL_KEYS = 1216;
  localparam int STALL_EDGES = 150;
  localparam int LEAD_KEYS = 40;
  localparam int QUEUED_BEATS = 8;
  localparam int SWEEP_BURST_KEYS = 400;

  bit [63:0] pool_keys[$];
  int        pool_next;
  int        pool_epoch;

  // Build the pool of rotation keys once for the loaded coefficients, a quarter of it stored
  task automatic ensure_pool();
    int position;
    if (pool_keys.size() == POOL_KEYS && pool_epoch == model.epoch)
      return;
    position = 0;
    rotation_keys(POOL_KEYS, position, pool_keys);
    pool_epoch = model.epoch;
    pool_next = 0;
  endtask

  function automatic void next_rotation(int count, ref bit [63:0] keys[$]);
    keys.delete();
    repeat (count) begin
      keys.push_back(pool_keys[pool_next]);
      pool_next = (pool_next + 1) % POOL_KEYS;
    end
  endfunction

  // Queue the next batch of rotation keys, its size taken from the list in turn
  function automatic void push_rotation_batch(int sizes[$], bit [3:0] shape, ref int batch_number);
    bit [63:0] keys[$];
    int        one[$];
    one.push_back(sizes[batch_number % sizes.size()]);
    batch_number++;
    next_rotation(one[0], keys);
    source.push_shaped(keys, one, shape);
  endfunction

  function automatic void top_up(int sizes[$], bit [3:0] shape, ref int batch_number);
    while (source.probe_queue.size() < QUEUED_BEATS)
      push_rotation_batch(sizes, shape, batch_number);
  endfunction

  task automatic backlog_setup();
    if (edge_count == 0) begin
      power_up();
      configure();
    end
    ready_mode = READY_ALWAYS;
    probe_idle_percent = 0;
    conflict_watch = 1;
    ensure_pool();
    wait_quiet();
  endtask

  // Offer rotation batches, a beat every edge, until the window has taken the planned keys
  task automatic offer_window_keys(string label, int sizes[$], bit [3:0] shape, int planned,
                                   ref int batch_number);
    longint deadline;
    deadline = edge_count + 20000;
    while (window_keys_accepted < planned) begin
      top_up(sizes, shape, batch_number);
      step();
      if (edge_count > deadline)
        stop($sformatf("bench: %s: %0d of %0d keys taken in the window", label,
                       window_keys_accepted, planned));
    end
    wait_quiet();
  endtask

  // Rotation keys, a beat every edge, with bitmap_ready low for 150 edges once the lead keys
  // are taken and high for good after that. Every key accepted from the fourth edge after the
  // rise is held to the bound.
  task automatic stall_window(string label, int sizes[$], bit [3:0] shape, int planned);
    longint start_serial;
    longint stall_edge;
    longint deadline;
    int     batch_number;

    $display("[%0d] %s", edge_count, label);
    batch_number = 0;
    start_serial = probe_key_serial;
    deadline = edge_count + 2000;
    while (probe_key_serial < start_serial + LEAD_KEYS) begin
      top_up(sizes, shape, batch_number);
      step();
      if (edge_count > deadline)
        stop($sformatf("bench: %s: lead keys not taken", label));
    end

    // Stall the bitmap stream and keep offering
    stall_edge = edge_count;
    ready_low_left = STALL_EDGES;
    while (ready_rise_edge <= stall_edge) begin
      top_up(sizes, shape, batch_number);
      step();
      if (edge_count > stall_edge + STALL_EDGES + 50)
        stop("bench: bitmap_ready did not rise after the stall");
    end
    open_window(ready_rise_edge + LATENCY_AFTER_STALL_EDGES, 0);
    $display("[%0d] bitmap_ready rose at edge %0d, %0d keys taken before it; bound from edge %0d",
             edge_count, ready_rise_edge, probe_key_serial - start_serial, window_from_edge);
    offer_window_keys(label, sizes, shape, planned, batch_number);
    close_window(label, planned - planned / 10);
  endtask

  // Random keys in the given batches and beats, then rotation keys in the same shape. Every key
  // accepted the gap or more after the last random key and after the last key with a bank
  // conflict is held to the bound.
  task automatic burst_window(string label, int burst, int sizes[$], bit [3:0] shape, int planned);
    bit [63:0] keys[$];
    longint    start_serial;
    int        batch_number;

    $display("[%0d] %s", edge_count, label);
    source.fresh_keys(burst, keys);
    start_serial = probe_key_serial;
    open_burst_window(start_serial + burst - 1);
    source.push_shaped(keys, sizes, shape);
    batch_number = 0;
    offer_window_keys(label, sizes, shape, planned, batch_number);
    $display("[%0d] last random key at edge %0d, last bank conflict at edge %0d; bound from edge %0d",
             edge_count, window_anchor_edge, last_conflict_edge, window_from_edge);
    close_window(label, planned - planned / 10);
  endtask

  // One-key and two-key batches after a bitmap stall
  task automatic test_stall_batches();
    int  one[$];
    int  two[$];
    bit  enforced;

    enforced = latency_enforced;
    latency_enforced = 0;
    backlog_setup();
    one.push_back(1);
    two.push_back(2);
    stall_window("one-key batches across a bitmap stall", one, 4'b0001, 1000);
    stall_window("two-key batches across a bitmap stall", two, 4'b0011, 1000);
    latency_enforced = enforced;
  endtask

  // Two-key batches after a burst of bank conflicts
  task automatic test_burst_batches();
    int  two[$];
    bit  enforced;

    enforced = latency_enforced;
    latency_enforced = 0;
    backlog_setup();
    two.push_back(2);
    burst_window("1500 random keys in two-key batches, then conflict-free keys", 1500, two, 4'b0011,
                 1000);
    latency_enforced = enforced;
  endtask

  // Three-key beats in long batches and in one-beat batches after a burst of bank conflicts.
  // With two lanes every beat needs two lane cycles.
  task automatic test_beat_latency();
    int  long_batch[$];
    int  three[$];
    bit  enforced;

    enforced = latency_enforced;
    latency_enforced = 0;
    backlog_setup();
    long_batch.push_back(240);
    three.push_back(3);
    burst_window("1500 random keys in 240-key batches of three-key beats, then conflict-free keys",
                 1500, long_batch, 4'b0111, 1000);
    burst_window("1500 random keys in one-beat batches of three keys, then conflict-free keys",
                 1500, three, 4'b0111, 1000);
    latency_enforced = enforced;
  endtask

  // Each window holds batches of a single size, so that a long run of small batches follows
  // the backlog. The sizes meet the shapes on a diagonal, shifted by two for the stall and by
  // four for the burst, which leaves out the pairs of the cases above and gives every size
  // two shapes.
  function automatic bit [3:0] sweep_shape(int size_index, int shift);
    bit [3:0] shapes[$];
    shapes = {4'b0001, 4'b0011, 4'b0111, 4'b1111, 4'b1010};
    return shapes[(size_index + shift) % shapes.size()];
  endfunction

  task automatic test_stall_sweep();
    int       sizes[$];
    int       one[$];
    bit [3:0] shape;
    bit       enforced;

    enforced = latency_enforced;
    latency_enforced = 0;
    backlog_setup();
    sizes = {1, 2, 3, 4, 5, 8};
    foreach (sizes[i]) begin
      one.delete();
      one.push_back(sizes[i]);
      shape = sweep_shape(i, 2);
      stall_window($sformatf("%0d-key batches in beats of keep %b across a bitmap stall", sizes[i],
                             shape), one, shape, 800);
    end
    latency_enforced = enforced;
  endtask

  task automatic test_burst_sweep();
    int       sizes[$];
    int       one[$];
    bit [3:0] shape;
    bit       enforced;

    enforced = latency_enforced;
    latency_enforced = 0;
    backlog_setup();
    sizes = {1, 2, 3, 4, 5, 8};
    foreach (sizes[i]) begin
      one.delete();
      one.push_back(sizes[i]);
      shape = sweep_shape(i, 4);
      burst_window($sformatf("%0d random keys, then conflict-free keys, in %0d-key batches in beats of keep %b",
                             SWEEP_BURST_KEYS, sizes[i], shape), SWEEP_BURST_KEYS, one, shape, 800);
    end
    latency_enforced = enforced;
  endtask

  // A sync waits behind a long probe batch that is still open when bitmap_ready falls, so its
  // status packet leaves among the words held to the bound. One-key batches follow at full rate.
  task automatic test_stall_status();
    bit [63:0]   keys[$];
    build_beat_t beats[$];
    int          sizes[$];
    int          one[$];
    int          batch_number;
    bit [7:0]    tag;
    int          seen;
    longint      start_serial;
    longint      stall_edge;
    longint      deadline;
    longint      packet_edge;
    bit          enforced;

    enforced = latency_enforced;
    latency_enforced = 0;
    backlog_setup();
    $display("[%0d] a sync behind a probe batch open across a bitmap stall, then one-key batches",
             edge_count);
    next_rotation(240, keys);
    sizes.push_back(240);
    source.push_shaped(keys, sizes, 4'b0001);
    start_serial = probe_key_serial;
    deadline = edge_count + 2000;
    while (probe_key_serial < start_serial + LEAD_KEYS) begin
      step();
      if (edge_count > deadline)
        stop("bench: lead keys not taken");
    end

    // Stall, and offer the sync while the batch is open
    stall_edge = edge_count;
    ready_low_left = STALL_EDGES;
    tag = source.take_sync_tag();
    seen = status_data.size();
    beats.push_back(source.command_beat(OP_SYNC, 8'd0, rng.next64(), tag));
    source.push_build_batch(beats);
    while (!build_offering) begin
      step();
      if (edge_count > stall_edge + 20)
        stop("bench: sync not offered");
    end
    if (open_probe == null || source.probe_queue.size() == 0)
      stop("bench: the probe batch closed before the sync was offered");
    batch_number = 0;
    one.push_back(1);
    while (ready_rise_edge <= stall_edge) begin
      top_up(one, 4'b0001, batch_number);
      step();
      if (edge_count > stall_edge + STALL_EDGES + 50)
        stop("bench: bitmap_ready did not rise after the stall");
    end
    open_window(ready_rise_edge + LATENCY_AFTER_STALL_EDGES, 0);
    $display("[%0d] bitmap_ready rose at edge %0d, %0d keys taken before it; bound from edge %0d",
             edge_count, ready_rise_edge, probe_key_serial - start_serial, window_from_edge);
    offer_window_keys("sync behind a stalled batch", one, 4'b0001, 800, batch_number);

    // The packet must have left among the words of the window
    packet_edge = -1;
    for (int i = seen; i < status_data.size(); i++)
      if (status_tag[i] == tag)
        packet_edge = status_edge[i];
    $display("[%0d] status packet at edge %0d, words of the window from edge %0d to %0d", edge_count,
             packet_edge, window_from_edge, window_last_word);
    if (packet_edge <= window_from_edge || packet_edge >= window_last_word)
      stop("bench: the status packet did not leave among the words of the window");
    close_window("one-key batches after a sync behind a stalled batch", 720);
    latency_enforced = enforced;
  endtask

  // ------------------------------------------------------------------
  // Probe latency in mixed traffic
  // ------------------------------------------------------------------

  localparam int MIXED_SEGMENTS = 100;
  localparam int MIXED_LEAST_KEYS = 1200;
  localparam int MIXED_LEAST_AFTER_STALL = 500;
  localparam int MIXED_LEAST_AFTER_CONFLICT = 25;
  localparam int MIXED_STALL_EDGES = 150;
  localparam int MIXED_LONG_BATCH = 100;

  // Queue one probe batch of 0 to 8 keys, now and then one of 9 to 100, with random keep
  // patterns in most batches
  function automatic void push_mixed_batch(bit random_keys, int gap_percent, int gap_max);
    bit [63:0] keys[$];
    int        size;
    if (rng.chance(8))
      size = 9 + rng.below(MIXED_LONG_BATCH - 8);
    else
      size = rng.below(9);
    if (random_keys)
      source.fresh_keys(size, keys);
    else
      next_rotation(size, keys);
    source.push_probe_batch(keys, rng.chance(75) ? 1 : 0, gap_percent, gap_max);
  endfunction

  // Segments of probe batches offered without a break, each with a bitmap stall, a stretch of
  // random bitmap_ready or neither, some opening with random keys, and syncs between the probe
  // batches. Every key of the phase is judged against the bound's conditions, and the keys
  // that they do not cover are left out.
  task automatic test_mixed_latency();
    bit          enforced;
    int          gap_percent;
    int          gap_max;
    int          stall_edges;
    int          random_ready_edges;
    int          sync_percent;
    int          tail_edges;
    bit          wait_conflicts;
    bit          disturbed;
    longint      disturb_at;
    longint      ready_until;
    longint      random_until;
    longint      segment_end;
    longint      start_serial;
    build_beat_t beats[$];
    cf_random    run_rng;
    cf_random    run_noise;

    enforced = latency_enforced;
    latency_enforced = 0;
    ready_mode = READY_ALWAYS;
    probe_idle_percent = 0;
    build_idle_percent = 0;
    ties_allowed = 1;

    // Start from reset and draw from generators of the phase's own, so that the phase does
    // not depend on the traffic before it. The random run draws several values in one
    // argument list, whose order of evaluation differs between simulators.
    if (edge_count == 0) begin
      power_up();
    end else begin
      wait_quiet();
      assert_reset(16);
      wait_ready_rise();
    end
    run_rng = rng;
    run_noise = noise;
    rng = new(~64'(seed));
    noise = new(~64'(seed) ^ 64'h5EED_0F_B17_5EED);
    source.rng = rng;
    configure();
    backlog_setup();

    // Open the window once no earlier key can reach into it
    run_cycles(int'(conflict_gap()));
    start_serial = probe_key_serial;
    open_window(edge_count + 1, start_serial);
    window_skip_outside = 1;
    $display("[%0d] mixed traffic: %0d segments with stalls, random keys and syncs", edge_count,
             MIXED_SEGMENTS);

    for (int segment = 0; segment < MIXED_SEGMENTS; segment++) begin

      // Open some segments with random keys. In half of them the sink is disturbed only once
      // the keys after the last bank conflict can be judged.
      random_until = edge_count;
      wait_conflicts = 0;
      if (rng.chance(25)) begin
        random_until = edge_count + 10 + rng.below(50);
        wait_conflicts = rng.chance(50);
      end
      disturb_at = edge_count + 10 + rng.below(20);
      disturbed = 0;

      // Choose the sink: mostly a stall of up to 150 edges, else a short stall, random ready
      // or ready throughout
      stall_edges = 0;
      random_ready_edges = 0;
      if (rng.chance(62))
        stall_edges = 1 + rng.below(MIXED_STALL_EDGES);
      else
        case (rng.below(4))
          0: stall_edges = 1 + rng.below(4);
          1: begin
            random_ready_edges = 10 + rng.below(60);
            ready_percent = 30 + rng.below(65);
          end
          default: ;
        endcase
      tail_edges = 10 + rng.below(40);

      // Choose the gaps and syncs. Most segments run at full rate, which builds the largest
      // backlog behind a stall.
      gap_percent = 0;
      if (rng.chance(25))
        gap_percent = rng.chance(50) ? 10 : rng.below(100);
      gap_max = 1 + rng.below(rng.chance(50) ? 3 : 20);
      sync_percent = rng.chance(50) ? 0 : 5 + rng.below(20);

      // Offer batches until the tail after the disturbance ends
      while (!disturbed || edge_count < segment_end) begin
        while (source.probe_queue.size() < QUEUED_BEATS) begin
          if (rng.chance(sync_percent)) begin
            beats.delete();
            repeat (1 + rng.below(2))
              beats.push_back(sync_beat());
            source.push_build_batch(beats);
          end
          push_mixed_batch(edge_count < random_until, gap_percent, gap_max);
        end
        if (!disturbed && edge_count >= disturb_at &&
            (!wait_conflicts || (edge_count >= random_until &&
                                 edge_count >= last_conflict_edge + conflict_gap() + tail_edges))) begin
          disturbed = 1;
          ready_low_left = stall_edges;
          if (random_ready_edges > 0)
            ready_mode = READY_RANDOM;
          ready_until = edge_count + random_ready_edges;
          segment_end = edge_count + stall_edges + random_ready_edges + tail_edges;
        end
        if (disturbed && edge_count == ready_until)
          ready_mode = READY_ALWAYS;
        step();
        if (edge_count > disturb_at + 20000)
          stop($sformatf("bench: mixed segment %0d not finished", segment));
      end
      if (segment % 20 == 19)
        $display("[%0d] mixed traffic: %0d segments, %0d keys taken, %0d judged", edge_count,
                 segment + 1, probe_key_serial - start_serial, window_keys_checked);
    end

    wait_quiet();
    $display("[%0d] mixed traffic: %0d keys taken", edge_count, probe_key_serial - start_serial);
    close_window("mixed traffic", MIXED_LEAST_KEYS);
    if (window_after_rise < MIXED_LEAST_AFTER_STALL)
      fail($sformatf("bench: mixed traffic: only %0d keys judged soon after a stall, %0d planned",
                     window_after_rise, MIXED_LEAST_AFTER_STALL));
    if (window_after_conflict < MIXED_LEAST_AFTER_CONFLICT)
      fail($sformatf("bench: mixed traffic: only %0d keys judged soon after a bank conflict, %0d planned",
                     window_after_conflict, MIXED_LEAST_AFTER_CONFLICT));
    window_skip_outside = 0;
    latency_enforced = enforced;
    rng = run_rng;
    noise = run_noise;
    source.rng = rng;
  endtask

  task automatic probe_and_wait(bit [63:0] keys[$], int extra_fresh);
    bit [63:0] all[$];
    all = keys;
    repeat (extra_fresh)
      all.push_back(source.fresh_key());
    source.push_probes(all, 96, 1);
    wait_quiet();
  endtask

  // Coefficient reload, commit, merge, clear, mode and kick limit
  task automatic test_reconfig();
    bit [63:0]   first_keys[$];
    bit [63:0]   second_keys[$];
    bit [63:0]   merged[$];
    bit [63:0]   keys[$];
    bit [63:0]   d;
    build_beat_t beats[$];
    int          limits[6];
    int          expected_limits[6];

    power_up();
    configure();

    $display("[%0d] build under the first coefficients", edge_count);
    source.fresh_keys(300, first_keys);
    source.push_keys(first_keys, 16);
    sync_wait(d);
    probe_and_wait(first_keys, 300);

    $display("[%0d] partial coefficient load", edge_count);
    beats.delete();
    source.coefficient_beats(beats, 0, 0, 9);
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("configured during a partial load", int'(d[0]), 0);
    probe_and_wait(first_keys, 300);
    source.fresh_keys(5, keys);
    source.push_keys(keys, 8);
    source.push_merge(keys, 1);
    sync_wait(d);
    show_status("keys and pairs dropped while unconfigured", d);
    probe_and_wait(keys, 50);

    $display("[%0d] finish the load and commit", edge_count);
    beats.delete();
    source.coefficient_beats(beats, 0, 10, 40);
    beats.push_back(source.command_beat(OP_COMMIT, 8'd0, rng.next64(), 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    show_status("committed", d);
    probe_and_wait(first_keys, 300);
    source.fresh_keys(300, second_keys);
    source.push_keys(second_keys, 32);
    sync_wait(d);
    keys = first_keys;
    foreach (second_keys[i])
      keys.push_back(second_keys[i]);
    probe_and_wait(keys, 300);

    $display("[%0d] merge pairs", edge_count);
    source.fresh_keys(200, merged);
    source.push_merge(merged, 3);
    sync_wait(d);
    show_status("merged", d);
    probe_and_wait(merged, 200);

    $display("[%0d] clear keeps the configuration", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_CLEAR, 8'd0, rng.next64(), 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("configured after clear", int'(d[0]), 1);
    probe_and_wait(keys, 100);
    probe_and_wait(merged, 0);

    $display("[%0d] kick limit values", edge_count);
    limits = '{200, 255, 129, 7, 0, 128};
    expected_limits = '{128, 128, 128, 7, 0, 128};
    foreach (limits[i]) begin
      beats.delete();
      beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'(rng.below(256)),
                                   (rng.next64() & ~64'hFF) | 64'(limits[i]), 8'd0));
      source.push_build_batch(beats);
      sync_wait(d);
      expect_field("kick limit", int'(d[15:8]), expected_limits[i]);
    end

    $display("[%0d] forced pass-all, merge from a filter that overflowed", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_MODE, 8'd0, (rng.next64() & ~64'd1) | 64'd1, 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("forced pass-all", int'(d[2]), 1);
    probe_and_wait(keys, 200);
    source.fresh_keys(150, merged);
    source.push_merge(merged, 0);
    sync_wait(d);
    probe_and_wait(merged, 200);
    beats.delete();
    beats.push_back(source.command_beat(OP_MODE, 8'd0, rng.next64() & ~64'd1, 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("forced pass-all", int'(d[2]), 0);
    probe_and_wait(merged, 300);

    $display("[%0d] clear and commit while unconfigured", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_WRITE_ALT, 8'd3, rng.next64(), 8'd0));
    beats.push_back(source.command_beat(OP_CLEAR, 8'd0, rng.next64(), 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("configured after clear while unconfigured", int'(d[0]), 0);
    probe_and_wait(merged, 50);
    beats.delete();
    beats.push_back(source.command_beat(OP_COMMIT, 8'd0, rng.next64(), 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("configured after commit", int'(d[0]), 1);
    source.push_keys(merged, 16);
    sync_wait(d);
    probe_and_wait(merged, 200);
  endtask

  // Traffic for a reset scenario, chosen by number
  task automatic reset_traffic(int scenario);
    bit [63:0]   keys[$];
    bit [63:0]   pair[$];
    build_beat_t beats[$];

    // Leave state that the reset must restore
    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'(rng.below(128)), 8'd0));
    beats.push_back(source.command_beat(OP_MODE, 8'd0, 64'(scenario % 2), 8'd0));
    source.push_build_batch(beats);
    beats.delete();
    case (scenario)
      0: begin
        // Probes with the bitmap stalled now and then, a build waiting
        ready_mode = READY_RANDOM;
        ready_percent = 40;
        source.fresh_keys(2000, keys);
        source.push_probes(keys, 200, 1, 10, 6);
        source.fresh_keys(60, keys);
        source.push_keys(keys, 30);
        run_cycles(150 + rng.below(200));
      end
      1: begin
        // Eviction walks running, probes waiting, a status packet stalled
        for (int p = 0; p < 6; p++)
          source.pair_keys(13'(rng.below(4096)), 12, pair);
        source.push_keys(pair, 4);
        beats.push_back(source.command_beat(OP_SYNC, 8'd0, rng.next64(), source.next_sync_tag));
        source.next_sync_tag++;
        source.push_build_batch(beats);
        source.fresh_keys(400, keys);
        source.push_probes(keys, 100, 0);
        ready_mode = READY_RANDOM;
        ready_percent = 5;
        run_cycles(60 + rng.below(150));
      end
      2: begin
        // The clear sweep after a commit
        beats.push_back(source.command_beat(OP_CLEAR, 8'd0, rng.next64(), 8'd0));
        source.push_build_batch(beats);
        source.fresh_keys(200, keys);
        source.push_probes(keys, 50, 0);
        run_cycles(40 + rng.below(200));
      end
      3: begin
        // Full-rate probes and bitmap words on every edge
        ready_mode = READY_ALWAYS;
        source.fresh_keys(3000, keys);
        source.push_probes(keys, 128, 0);
        source.fresh_keys(100, keys);
        source.push_keys(keys, 50);
        run_cycles(100 + rng.below(300));
      end
      default: begin
        // Build beats on every edge that takes them, probes waiting
        source.fresh_keys(3000, keys);
        source.push_keys(keys, 500);
        source.fresh_keys(200, keys);
        source.push_probes(keys, 100, 0);
        while (open_build == null)
          step();
        run_cycles(20 + rng.below(200));


      end
    endcase
  endtask

  task automatic test_reset();
    bit [63:0]   keys[$];
    bit [63:0]   first[$];
    bit [63:0]   d;
    build_beat_t beats[$];
    bit [63:0]   row_value;

    power_up();
    configure(1);
    source.fresh_keys(1000, keys);
    source.push_keys(keys, 64);
    sync_wait(d);

    for (int scenario = 0; scenario < 10; scenario++) begin
      int length;
      bit key_first;
      length = (scenario == 3 || scenario == 9) ? 1 : 1 + rng.below(6);
      key_first = scenario[0];
      $display("[%0d] reset scenario %0d, %0d edges low", edge_count, scenario % 5, length);
      reset_traffic(scenario % 5);
      case (scenario % 5)
        0: assert_reset_on(3, length);
        3: assert_reset_on(2, length);
        4: assert_reset_on(1, length);
        default: assert_reset(length);
      endcase
      ready_mode = READY_ALWAYS;
      ready_low_left = 0;

      // Offer on both streams from the release on, so both are taken at the first edge
      source.fresh_keys(6, first);
      source.push_probe_batch(first, 0);
      beats.delete();
      row_value = rng.next64();
      if (key_first)
        beats.push_back(source.key_beat(rng.next64(), rng.next64(), 2'b11));
      else
        beats.push_back(source.command_beat(OP_WRITE_KEY, 8'd0, row_value, 8'd0));
      source.push_build_batch(beats);
      wait_ready_rise();
      if (last_probe_start != rise_edge + 1 || last_build_start != rise_edge + 1)
        fail($sformatf("first beats after reset taken at edges %0d and %0d, readies high from edge %0d",
                       last_probe_start, last_build_start, rise_edge));
      wait_quiet();
      sync_wait(d);
      show_status("after reset", d);
      expect_field("configured after reset", int'(d[0]), 0);
      expect_field("kick limit after reset", int'(d[15:8]), 128);
      expect_field("error count after reset", int'(d[31:16]), key_first ? 2 : 0);

      // Reload (keeping the row written first), commit and use the filter
      beats.delete();
      source.coefficient_beats(beats, (scenario + 1) % 5 == 1, key_first ? 0 : 1, 40);
      beats.push_back(source.command_beat(OP_COMMIT, 8'd0, rng.next64(), 8'd0));
      source.push_build_batch(beats);
      sync_wait(d);
      source.fresh_keys(400, keys);
      source.push_keys(keys, 32);
      sync_wait(d);
      probe_and_wait(keys, 400);
    end

    // The run must have met each kind of transfer at edge R
    $display("[%0d] at edge R: %0d probe beats, %0d build beats, %0d bitmap words", edge_count,
             probe_beats_at_r, build_beats_at_r, words_at_r);
    if (probe_beats_at_r == 0 || build_beats_at_r == 0 || words_at_r == 0)
      fail("the reset run met no transfer at edge R on some stream");
  endtask

  // Stash use, overflow and pass-all, and a fill past 95% with a low kick limit
  // Mix in keys of the same raw fingerprints in free bucket pairs, and duplicates a few beats behind
  function automatic void add_shadows_and_duplicates(ref bit [63:0] keys[$], ref bit [63:0] shadows[$]);
    bit        used[int];
    bit [63:0] original[$];
    foreach (keys[i]) begin
      bit [15:0] fp;
      bit [12:0] i1;
      bit [12:0] i2;
      model.hash.key_item(keys[i], fp, i1, i2);
      used[int'(i1[11:0])] = 1;
    end
    original = keys;
    foreach (original[i])
      if (rng.chance(50)) begin
        bit [28:0] h;
        int        other;
        h = model.hash.raw(original[i]);
        do
          other = rng.below(4096);
        while (used.exists(other));
        used[other] = 1;
        shadows.push_back(source.key_for(h[28:13], 13'(other)));
      end
    foreach (shadows[i])
      keys.insert(rng.below(keys.size() + 1), shadows[i]);
    original = keys;
    for (int i = original.size() - 1; i >= 0; i--)
      if (rng.chance(25))
        keys.insert(i + 1 + rng.below(original.size() - i < 8 ? original.size() - i : 8), original[i]);
  endfunction

  task automatic test_overflow();
    bit [63:0]   pair[$];
    bit [63:0]   more[$];
    bit [63:0]   keys[$];
    bit [63:0]   part[$];
    bit [63:0]   probes[$];
    bit [63:0]   d;
    build_beat_t beats[$];
    bit [12:0]   bucket;
    int          total;

    power_up();
    configure(1);

    // Walks must still use the loaded alternate matrix after writes out of range
    $display("[%0d] row writes out of range", edge_count);
    source.stray_row_beats(beats);
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("configured after writes out of range", int'(d[0]), 1);

    $display("[%0d] one bucket pair: eight slots, then the stash, then overflow", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd5, 8'd0));
    source.push_build_batch(beats);
    bucket = 13'(rng.below(4096));
    source.pair_keys(bucket, 17, pair);
    for (int n = 0; n < 16; n++) begin
      part.delete();
      part.push_back(pair[n]);
      source.push_keys(part, 1);
      sync_wait(d);
      expect_field("items", int'(d[55:32]), n + 1);
      expect_field("stash entries", int'(d[7:4]), (n + 1 > 8) ? n + 1 - 8 : 0);
      expect_field("overflow", int'(d[1]), 0);
      if (n % 4 == 3) begin
        probes.delete();
        for (int i = 0; i <= n; i++)
          probes.push_back(pair[i]);
        // Same fingerprints in other buckets, which the stash must not match
        for (int i = 0; i <= n; i++) begin
          bit [15:0] fp;
          bit [12:0] i1;
          bit [12:0] i2;
          model.hash.key_item(pair[i], fp, i1, i2);
          probes.push_back(source.key_for(fp, i1 ^ 13'(1 + rng.below(4095))));
        end
        probe_and_wait(probes, 100);
      end
    end

    $display("[%0d] duplicates of stored and stashed items", edge_count);
    part.delete();
    for (int i = 0; i < 16; i++)
      part.push_back(pair[15 - i]);
    source.push_keys(part, 3);
    sync_wait(d);
    expect_field("items after duplicates", int'(d[55:32]), 16);
    expect_field("stash entries after duplicates", int'(d[7:4]), 8);

    part.delete();
    part.push_back(pair[16]);
    source.push_keys(part, 1);
    sync_wait(d);
    show_status("seventeenth item", d);
    expect_field("overflow", int'(d[1]), 1);
    expect_field("stash entries", int'(d[7:4]), 8);
    probe_and_wait(pair, 300);

    $display("[%0d] clear ends pass-all", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_CLEAR, 8'd0, 64'd0, 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("overflow after clear", int'(d[1]), 0);
    expect_field("stash after clear", int'(d[7:4]), 0);
    expect_field("kick limit after clear", int'(d[15:8]), 5);
    probe_and_wait(pair, 300);

    $display("[%0d] kick limit 0", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd0, 8'd0));
    beats.push_back(source.command_beat(OP_SYNC, 8'd0, 64'd0, source.take_sync_tag()));
    source.push_build_batch(beats);
    more.delete();
    source.pair_keys(13'(rng.below(4096)), 12, more);
    source.push_keys(more, 3);
    sync_wait(d);
    expect_field("kick limit", int'(d[15:8]), 0);
    expect_field("stash entries with kick limit 0", int'(d[7:4]), 4);
    expect_field("items with kick limit 0", int'(d[55:32]), 12);
    probe_and_wait(more, 100);
    beats.delete();
    beats.push_back(source.command_beat(OP_CLEAR, 8'd0, 64'd0, 8'd0));
    source.push_build_batch(beats);

    $display("[%0d] walks in every context with keys waiting behind them", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd128, 8'd0));
    source.push_build_batch(beats);
    keys.delete();
    for (int p = 0; p < 4; p++) begin
      more.delete();
      source.pair_keys(13'(rng.below(4096)), 10, more);
      foreach (more[i])
        keys.insert(rng.below(keys.size() + 1), more[i]);
    end
    part.delete();
    add_shadows_and_duplicates(keys, part);
    source.push_keys(keys, 80);
    sync_wait(d, 200000);
    show_status("four full pairs", d);
    expect_field("items", int'(d[55:32]), 40 + part.size());
    expect_field("stash entries", int'(d[7:4]), 8);
    expect_field("overflow", int'(d[1]), 0);
    probe_and_wait(keys, 200);
    more.delete();
    source.pair_keys(13'(rng.below(4096)), 9, more);
    source.push_keys(more, 9);
    sync_wait(d, 200000);
    expect_field("overflow with a ninth stash item", int'(d[1]), 1);
    probe_and_wait(more, 200);

    $display("[%0d] thirty-two pairs filled exactly in one batch", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_CLEAR, 8'd0, 64'd0, 8'd0));
    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd128, 8'd0));
    source.push_build_batch(beats);
    keys.delete();
    part.delete();
    for (int p = 0; p < 32; p++) begin
      more.delete();
      source.pair_keys(13'(p * 128 + rng.below(128)), 9, more);
      part.push_back(more[8]);
      for (int i = 0; i < 8; i++)
        keys.insert(rng.below(keys.size() + 1), more[i]);
    end
    more.delete();
    add_shadows_and_duplicates(keys, more);
    source.push_keys(keys, 600);
    sync_wait(d, 200000);
    show_status("thirty-two full pairs", d);
    expect_field("items", int'(d[55:32]), 256 + more.size());
    expect_field("stash entries", int'(d[7:4]), 0);
    expect_field("overflow", int'(d[1]), 0);
    probe_and_wait(keys, 300);
    while (part.size() > 8)
      void'(part.pop_back());
    source.push_keys(part, 1);
    sync_wait(d, 200000);
    expect_field("items", int'(d[55:32]), 264 + more.size());
    expect_field("stash entries", int'(d[7:4]), 8);
    expect_field("overflow", int'(d[1]), 0);
    foreach (part[i])
      keys.push_back(part[i]);
    probe_and_wait(keys, 300);

    // Two walks hold one bucket pair while fresh keys queue behind a duplicate of its items
    $display("[%0d] fresh keys queued behind walks in a loaded filter", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_CLEAR, 8'd0, 64'd0, 8'd0));
    source.push_build_batch(beats);
    source.fresh_keys(7000, probes);
    source.push_keys(probes, 500);
    more.delete();
    source.pair_keys(13'(rng.below(4096)), 10, more);
    keys.delete();
    for (int i = 0; i < 8; i++)
      keys.push_back(more[i]);
    source.push_keys(keys, 8);
    keys.delete();
    keys.push_back(more[8]);
    keys.push_back(more[9]);
    for (int round = 0; round < 150; round++) begin
      keys.push_back(more[rng.below(8)]);
      repeat (7)
        keys.push_back(source.fresh_key());
    end
    source.push_keys(keys, 200);
    sync_wait(d, 200000);
    show_status("queued behind walks", d);

    // With a zero alternate matrix each pair is closed, so its items past eight are stashed
    begin
      int per_pair[int];
      int extra;
      extra = 0;
      foreach (model.items[id])
        per_pair[id & 32'hFFF]++;
      foreach (per_pair[pair_id])
        if (per_pair[pair_id] > 8)
          extra += per_pair[pair_id] - 8;
      expect_field("stash entries", int'(d[7:4]), extra > 8 ? 8 : extra);
      expect_field("overflow", int'(d[1]), extra > 8);
    end
    foreach (keys[i])
      probes.push_back(keys[i]);
    probe_and_wait(probes, 200);

    $display("[%0d] sixteen pairs of twelve items in one batch", edge_count);
    beats.delete();
    beats.push_back(source.command_beat(OP_CLEAR, 8'd0, 64'd0, 8'd0));
    source.push_build_batch(beats);
    keys.delete();
    for (int p = 0; p < 16; p++) begin
      more.delete();
      source.pair_keys(13'(p * 256 + rng.below(256)), 12, more);
      foreach (more[i])
        keys.insert(rng.below(keys.size() + 1), more[i]);
    end
    more = keys;
    foreach (more[i])
      if (rng.chance(20))
        keys.insert(rng.below(keys.size() + 1), more[i]);
    source.push_keys(keys, 400);
    sync_wait(d, 200000);
    show_status("sixteen full pairs", d);
    expect_field("overflow", int'(d[1]), 1);
    probe_and_wait(keys, 200);

    $display("[%0d] fill past 95%% with kick limit 16", edge_count);
    configure(0);
    beats.delete();
    source.stray_row_beats(beats);
    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd16, 8'd0));
    source.push_build_batch(beats);
    total = 0;
    keys.delete();
    while (total < (SLOTS * 96) / 100) begin
      source.fresh_keys((SLOTS * 96) / 100 + 1 - total < 4096 ? (SLOTS * 96) / 100 + 1 - total : 4096, part);
      foreach (part[i])
        keys.push_back(part[i]);
      total += part.size();
      source.push_keys(part, 256);
      sync_wait(d);
      show_status($sformatf("%0d keys", total), d);
      probes.delete();
      for (int i = 0; i < 128; i++)
        probes.push_back(keys[rng.below(keys.size())]);
      probe_and_wait(probes, 128);
    end
  endtask

  // Empty batches, keep patterns, mid-word pauses, odd key and pair counts
  task automatic test_edges();
    bit [63:0]   keys[$];
    bit [63:0]   none[$];
    bit [63:0]   members[$];
    bit [63:0]   d;
    build_beat_t beats[$];
    probe_beat_t b;
    bit [31:0]   slots[4];
    int          items;

    power_up();

    $display("[%0d] probes and an empty batch while unconfigured", edge_count);
    source.push_probe_batch(none, 0);
    source.fresh_keys(9, keys);
    source.push_probe_batch(keys, 1);
    wait_quiet();

    configure();

    $display("[%0d] three keys in two beats", edge_count);
    source.fresh_keys(3, members);
    source.push_keys(members, 4);
    sync_wait(d);
    expect_field("items after a three-key build", int'(d[55:32]), 3);

    $display("[%0d] key keep patterns", edge_count);
    beats.delete();
    for (int i = 0; i < 12; i++) begin
      bit [63:0] k0;
      bit [63:0] k1;
      bit [1:0]  keep;
      k0 = source.fresh_key();
      k1 = source.fresh_key();
      keep = 2'(i % 4);
      beats.push_back(source.key_beat(k0, k1, keep));
      if (keep[0])
        members.push_back(k0);
      if (keep[1])
        members.push_back(k1);
    end
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("items after keep patterns", int'(d[55:32]), 3 + 12);

    $display("[%0d] merge pair keep patterns", edge_count);
    items = int'(d[55:32]);
    for (int pattern = 0; pattern < 16; pattern++) begin
      beats.delete();
      for (int j = 0; j < 4; j++) begin
        bit [63:0] key;
        bit [15:0] fp;
        bit [12:0] i1;
        bit [12:0] i2;
        key = source.fresh_key();
        model.hash.key_item(key, fp, i1, i2);
        slots[j] = {3'(rng.below(8)), fp, i2};
        if (pattern[j]) begin
          members.push_back(key);
          items++;
        end
      end
      beats.push_back(source.merge_beat(slots, 4'(pattern)));
      source.push_build_batch(beats);
    end
    sync_wait(d);
    expect_field("items after merge patterns", int'(d[55:32]), items);

    $display("[%0d] a build batch of empty beats and commands with random keep", edge_count);
    beats.delete();
    beats.push_back(source.key_beat(source.fresh_key(), source.fresh_key(), 2'b00));
    beats.push_back(source.command_beat(OP_SYNC, 8'h5A, 64'd0, 8'hA5));
    beats.push_back(source.key_beat(source.fresh_key(), source.fresh_key(), 2'b00));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("items", int'(d[55:32]), items);

    $display("[%0d] empty probe batches", edge_count);
    source.push_probe_batch(none, 0);
    source.push_probe_batch(none, 0);
    source.push_probe_batch(members, 0);
    source.push_probe_batch(none, 0);
    for (int i = 0; i < 4; i++) begin
      b.data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
      b.keep = 0;
      b.tag = source.next_batch_tag;
      b.last = (i == 3);
      b.gap = rng.below(5);
      source.probe_queue.push_back(b);
    end
    source.next_batch_tag++;
    wait_quiet();

    $display("[%0d] batch lengths around one word", edge_count);
    foreach (members[i])
      keys.push_back(members[i]);
    for (int length = 60; length <= 68; length++) begin
      bit [63:0] part[$];
      for (int i = 0; i < length; i++)
        part.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
      source.push_probe_batch(part, length % 2);
    end
    wait_quiet();

    $display("[%0d] later beats with other tags", edge_count);
    for (int n = 0; n < 6; n++) begin
      bit [63:0] part[$];
      int        first_index;
      int        length;
      length = 20 + rng.below(60);
      for (int i = 0; i < length; i++)
        part.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
      first_index = source.probe_queue.size();
      source.push_probe_batch(part, 1);
      for (int i = first_index + 1; i < source.probe_queue.size(); i++)
        source.probe_queue[i].tag = 8'(rng.below(256));
    end
    wait_quiet();

    $display("[%0d] keep patterns and pauses in mid-word", edge_count);
    for (int n = 0; n < 40; n++) begin
      bit [63:0] part[$];
      int        length;
      length = rng.below(200);
      for (int i = 0; i < length; i++)
        part.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
      source.push_probe_batch(part, 1, 25, 40);
    end
    wait_quiet();

    $display("[%0d] the same under bitmap backpressure", edge_count);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int n = 0; n < 30; n++) begin
      bit [63:0] part[$];
      int        length;
      length = rng.below(130);
      for (int i = 0; i < length; i++)
        part.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
      source.push_probe_batch(part, 1, 15, 20);
    end
    wait_quiet();
    ready_mode = READY_ALWAYS;
  endtask

  // ------------------------------------------------------------------
  // Order between the streams
  // ------------------------------------------------------------------

  // Probe batch with a chosen tag and number of keys a beat
  function automatic void push_tagged_probes(bit [63:0] keys[$], bit [7:0] tag, int keys_per_beat);
    probe_beat_t beat;
    int          i;
    i = 0;
    do begin
      for (int k = 0; k < 4; k++)
        beat.data[64*k +: 64] = rng.next64();
      beat.keep = 0;
      for (int k = 0; k < keys_per_beat && i < keys.size(); k++) begin
        beat.data[64*k +: 64] = keys[i];
        beat.keep[k] = 1'b1;
        i++;
      end
      beat.tag = tag;
      beat.last = (i >= keys.size());
      beat.gap = 0;
      source.probe_queue.push_back(beat);
    end while (i < keys.size());
  endfunction

  // Wait until nothing is outstanding and both readies have been high for two cycles. Traffic
  // counts as finished in the cycle of its last transfer, when the readies still show the
  // state before it, so one high cycle does not mean the arbiter is free.
  task automatic wait_free();
    longint deadline;
    int     high;
    wait_quiet();
    deadline = edge_count + 2000;
    high = 0;
    while (high < 2) begin
      step();
      high = (probe_ready === 1'b1 && build_ready === 1'b1) ? high + 1 : 0;
      if (edge_count > deadline)
        stop("both readies not high with nothing outstanding");
    end
  endtask

  function automatic bit [63:0] pick_member(ref bit [63:0] members[$]);
    return members[rng.below(members.size())];
  endfunction

  // Offer probe batch P (tag 2, one beat of three keys) and build batch B from one edge on
  // with the arbiter free, and probe batch P2 (tag 102) right behind P. P goes first,
  // probe_ready falls at the edge that takes P, and P2 sees the effect of B.
  task automatic tie_case(string label, build_beat_t beats[$], bit [63:0] second[$],
                          ref bit [63:0] members[$]);
    bit [63:0] first[$];
    int        ties_before;

    wait_free();
    probe_starts.delete();
    build_starts.delete();
    first.push_back(pick_member(members));
    first.push_back(source.fresh_key());
    first.push_back(pick_member(members));
    push_tagged_probes(first, 8'd2, 4);
    push_tagged_probes(second, 8'd102, 2);
    source.push_build_batch(beats);
    ties_before = ties;
    wait_quiet();
    $display("[%0d] tie with %s: P at edge %0d, B at edge %0d, P2 at edge %0d", edge_count, label,
             probe_starts[0], build_starts[0], probe_starts[1]);
    if (ties != ties_before + 1 || probe_starts[0] != build_starts[0])
      stop($sformatf("bench: P and B (%s) were not taken at one edge", label));
  endtask

  task automatic test_tie();
    bit [63:0]   members[$];
    bit [63:0]   added[$];
    bit [63:0]   second[$];
    build_beat_t beats[$];
    bit [63:0]   d;
    int          only;

    if (edge_count == 0) begin
      power_up();
      configure();
    end
    only = -1;
    void'($value$plusargs("tie_case=%d", only));
    ties_allowed = 1;
    ready_mode = READY_ALWAYS;
    source.fresh_keys(100, members);
    source.push_keys(members, 10);
    sync_wait(d);

    for (int variant = 0; variant < 6; variant++) begin
      if (only >= 0 && variant != only)
        continue;
      beats.delete();
      second.delete();
      case (variant)
        0: begin
          // Sync: its packet follows the words of P and precedes those of P2
          beats.push_back(sync_beat());
          for (int i = 0; i < 4; i++)
            second.push_back(rng.chance(50) ? pick_member(members) : source.fresh_key());
          tie_case("a sync", beats, second, members);
        end
        1: begin
          // Forced pass-all: P2 reads ones for keys never inserted
          beats.push_back(source.command_beat(OP_MODE, 8'd0, 64'd1, 8'd0));
          source.fresh_keys(4, second);
          tie_case("forced pass-all", beats, second, members);
          beats.delete();
          beats.push_back(source.command_beat(OP_MODE, 8'd0, 64'd0, 8'd0));
          source.push_build_batch(beats);
        end
        2: begin
          // Two new keys: P2 finds them
          source.fresh_keys(2, added);
          beats.push_back(source.key_beat(added[0], added[1], 2'b11));
          second = added;
          second.push_back(source.fresh_key());
          second.push_back(pick_member(members));
          tie_case("a beat of two new keys", beats, second, members);
          foreach (added[i])
            members.push_back(added[i]);
        end
        3: begin
          // Two beats of new keys
          source.fresh_keys(4, added);
          beats.push_back(source.key_beat(added[0], added[1], 2'b11));
          beats.push_back(source.key_beat(added[2], added[3], 2'b11));
          tie_case("two beats of new keys", beats, added, members);
          foreach (added[i])
            members.push_back(added[i]);
        end
        4: begin
          // New keys and a sync in two beats
          source.fresh_keys(2, added);
          beats.push_back(source.key_beat(added[0], added[1], 2'b11));
          beats.push_back(sync_beat());
          second = added;
          second.push_back(pick_member(members));
          second.push_back(source.fresh_key());
          tie_case("new keys and a sync", beats, second, members);
          foreach (added[i])
            members.push_back(added[i]);
        end
        default: begin
          // Clear: P2 no longer finds stored keys
          beats.push_back(source.command_beat(OP_CLEAR, 8'd0, rng.next64(), 8'd0));
          for (int i = 0; i < 4; i++)
            second.push_back(pick_member(members));
          tie_case("a clear", beats, second, members);
          members.delete();
        end
      endcase
    end
    ties_allowed = 0;
  endtask

  // A build batch BA ends while probe batch P1 (one beat) waits, and build batch B2 is first
  // offered d edges after the edge L that takes BA's last beat, with probe batch P2 (one beat)
  // right behind P1. Returns the edges that took P1, B2 and P2, and the edge that first offered B2.
  task automatic handover_trial(int d, ref bit [63:0] members[$], output longint last_edge,
                                output longint p1_edge, output longint b2_offer,
                                output longint b2_edge, output longint p2_edge);
    bit [63:0]   keys[$];
    bit [63:0]   added[$];
    bit [63:0]   one[$];
    build_beat_t beats[$];
    longint      deadline;

    wait_free();
    probe_starts.delete();
    build_starts.delete();
    source.fresh_keys(6, keys);
    source.push_keys(keys, 3);
    deadline = edge_count + 1000;
    while (build_starts.size() == 0) begin
      step();
      if (edge_count > deadline)
        stop("bench: first build beat not taken");
    end

    // P1 and P2 queue behind the build batch
    one.delete();
    one.push_back(pick_member(members));
    one.push_back(source.fresh_key());
    push_tagged_probes(one, 8'd11, 4);
    source.fresh_keys(2, added);
    one = added;
    one.push_back(pick_member(members));
    push_tagged_probes(one, 8'd111, 4);
    while (open_build != null) begin
      step();
      if (edge_count > deadline)
        stop("bench: last build beat not taken");
    end
    last_edge = last_beat_edge[1];
    foreach (keys[i])
      members.push_back(keys[i]);

    // B2 is offered from edge L + d: a push after the step at edge E reaches the port at E + 2
    while (edge_count < last_edge + d - 2)
      step();
    beats.delete();
    beats.push_back(source.key_beat(added[0], added[1], 2'b11));
    build_offer_armed = 1;
    source.push_build_batch(beats);
    wait_quiet();
    foreach (added[i])
      members.push_back(added[i]);
    if (probe_starts.size() != 2 || build_starts.size() != 2)
      stop("bench: handover trial did not take two batches on each stream");
    p1_edge = probe_starts[0];
    p2_edge = probe_starts[1];
    b2_edge = build_starts[1];
    b2_offer = build_first_offer_edge;
  endtask

  // Probe side takes the filter while B2 starts to wait. The switch edge cannot be seen at the
  // ports, so a first trial offers B2 late and measures when P1 is taken after L, and the
  // offsets up to one edge past that are swept; the run fails unless some trial offered B2
  // first at exactly the edge before the edge that took P1.
  task automatic test_handover();
    bit [63:0] members[$];
    bit [63:0] d;
    longint    last_edge;
    longint    p1_edge;
    longint    b2_offer;
    longint    b2_edge;
    longint    p2_edge;
    int        delay;
    int        hits;

    if (edge_count == 0) begin
      power_up();
      configure();
    end
    ready_mode = READY_ALWAYS;
    source.fresh_keys(100, members);
    source.push_keys(members, 10);
    sync_wait(d);

    handover_trial(60, members, last_edge, p1_edge, b2_offer, b2_edge, p2_edge);
    delay = int'(p1_edge - last_edge);
    $display("[%0d] handover: P1 taken %0d edges after the last build beat, with B2 late", edge_count,
             delay);
    if (b2_offer <= p1_edge)
      stop("bench: B2 of the first handover trial was offered before P1 was taken");
    hits = 0;
    for (int offset = 1; offset <= delay + 1; offset++) begin
      handover_trial(offset, members, last_edge, p1_edge, b2_offer, b2_edge, p2_edge);
      $display("[%0d] handover: L %0d, B2 offered from %0d, P1 taken at %0d, B2 at %0d, P2 at %0d",
               edge_count, last_edge, b2_offer, p1_edge, b2_edge, p2_edge);
      if (b2_edge < p1_edge)
        fail($sformatf("B2 taken at edge %0d ahead of P1 at edge %0d, which waited when the build batch ended at edge %0d",
                       b2_edge, p1_edge, last_edge));
      else if (b2_offer < p1_edge && p2_edge < b2_edge)
        fail($sformatf("P2 taken at edge %0d ahead of B2 at edge %0d, which waited from edge %0d when P1 was taken at edge %0d",
                       p2_edge, b2_edge, b2_offer, p1_edge));
      if (p1_edge - b2_offer == 1)
        hits++;
    end
    $display("[%0d] handover: %0d trials offered B2 first at the edge before P1 was taken", edge_count,
             hits);
    if (hits == 0)
      fail("bench: no handover trial offered B2 first at the edge before P1 was taken");
  endtask

  // Probe batch P1 (tag 21, three one-key beats) holds the filter alone and drains, and a
  // one-beat sync batch B is first offered at edge L + offset, where L took P1's last beat.
  // With second set, probe batch P2 (tag 121, twenty one-key beats) is offered from L + 1.
  // Returns the first edge after L with build_ready high, V, the first edge at or after V with
  // build_ready high, the edges that took B and P2's beats, and the edges of P2's last word and
  // of B's status packet.
  task automatic release_trial(int offset, bit second, bit [63:0] first_keys[$],
                               bit [63:0] second_keys[$], output longint last_edge,
                               output longint high_edge, output longint offer_edge,
                               output longint ready_edge,
                               output longint build_edge, output longint second_first,
                               output longint second_last, output longint second_word,
                               output longint status_at);
    build_beat_t beats[$];
    bit [7:0]    tag;
    longint      deadline;
    longint      t;
    bit          pushed;

    wait_free();
    probe_starts.delete();
    build_starts.delete();
    push_tagged_probes(first_keys, 8'd21, 1);
    deadline = edge_count + 1000;
    while (probe_starts.size() == 0 || open_probe != null) begin
      step();
      if (edge_count > deadline)
        stop("bench: P1 not taken");
    end
    last_edge = last_beat_edge[0];
    if (second)
      push_tagged_probes(second_keys, 8'd121, 1);

    // Offer B from edge L + offset, and watch the ports until the traffic has finished. A push
    // after the step at edge E reaches the port at E + 2.
    tag = source.take_sync_tag();
    pushed = 0;
    high_edge = -1;
    offer_edge = -1;
    ready_edge = -1;
    second_word = -1;
    status_at = -1;
    deadline = edge_count + 4000;
    while (!pushed || !quiet()) begin
      if (!pushed && edge_count >= last_edge + offset - 2) begin
        beats.push_back(source.command_beat(OP_SYNC, 8'd0, rng.next64(), tag));
        source.push_build_batch(beats);
        pushed = 1;
      end
      step();
      t = edge_count + 1;
      if (high_edge < 0 && build_ready === 1'b1)
        high_edge = t;
      if (offer_edge < 0 && build_valid)
        offer_edge = t;
      if (offer_edge >= 0 && ready_edge < 0 && build_ready === 1'b1)
        ready_edge = t;
      if (bitmap_valid === 1'b1 && bitmap_ready) begin
        if (!bitmap_status && bitmap_tag == 8'd121)
          second_word = t;
        if (bitmap_status && bitmap_tag == tag)
          status_at = t;
      end
      if (edge_count > deadline)
        stop("bench: release trial did not finish");
    end
    if (build_starts.size() != 1 || probe_starts.size() != (second ? 2 : 1) || status_at < 0)
      stop("bench: release trial did not take its batches");
    build_edge = build_starts[0];
    second_first = second ? probe_starts[1] : -1;
    second_last = second ? last_beat_edge[0] : -1;
  endtask

  // The probe side is released while the build side starts to offer B. The release edge cannot
  // be seen at the ports, so a first trial offers B late and measures the edge G at which
  // build_ready is first high after L. By the release rule the filter was released at G - 2,
  // and B first offered at G - 2 was not waiting there, so it must be taken at G. That edge is
  // placed by the rule itself, so every trial is also held to the rule's port consequences: B is
  // taken at the first edge with build_ready high, within two edges of V when V is not before
  // G - 2, never inside a probe batch, and after P2 drains, with its packet behind P2's words.
  // A design whose build_ready rose at the release edge itself moves G one edge early, and the
  // trial at G - 2 then finds B waiting and taken late, which the two-edge bound catches.
  task automatic test_release();
    bit [63:0] members[$];
    bit [63:0] first_keys[$];
    bit [63:0] second_keys[$];
    bit [63:0] d;
    longint    last_edge;
    longint    high_edge;
    longint    offer_edge;
    longint    ready_edge;
    longint    build_edge;
    longint    second_first;
    longint    second_last;
    longint    second_word;
    longint    status_at;
    longint    free_edge;
    int        rise;
    int        handover;
    int        hits;

    if (edge_count == 0) begin
      power_up();
      configure();
    end
    ready_mode = READY_ALWAYS;
    source.fresh_keys(60, members);
    source.push_keys(members, 10);
    sync_wait(d);

    // Keep the same probe keys in every trial, so that every drain takes as long
    for (int i = 0; i < 3; i++)
      first_keys.push_back(i == 1 ? source.fresh_key() : pick_member(members));
    for (int i = 0; i < 20; i++)
      second_keys.push_back(rng.chance(50) ? pick_member(members) : source.fresh_key());

    // Measure the rise with B late
    release_trial(60, 0, first_keys, second_keys, last_edge, high_edge, offer_edge, ready_edge, build_edge,
                  second_first, second_last, second_word, status_at);
    rise = int'(high_edge - last_edge);
    $display("[%0d] release: build_ready high %0d edges after P1's last beat with B late", edge_count,
             rise);
    hits = 0;
    handover = -1;
    for (int second = 0; second < 2; second++)
      for (int offset = rise - 5; offset <= rise + 1; offset++) begin
        if (offset < 1)
          continue;
        release_trial(offset, second, first_keys, second_keys, last_edge, high_edge, offer_edge, ready_edge,
                      build_edge, second_first, second_last, second_word, status_at);
        free_edge = last_edge + rise - 2;
        $display("[%0d] release: %s L %0d, B offered from %0d, build_ready high at %0d, B at %0d, P2 at %0d to %0d, P2 word at %0d, packet at %0d",
                 edge_count, second ? "with P2," : "alone,", last_edge, offer_edge, ready_edge,
                 build_edge, second_first, second_last, second_word, status_at);
        if (offer_edge != last_edge + offset)
          stop($sformatf("bench: B offered from edge %0d, not %0d", offer_edge, last_edge + offset));
        if (build_edge != ready_edge)
          fail($sformatf("B taken at edge %0d, not at edge %0d, the first edge with build_ready high after it was offered at edge %0d",
                         build_edge, ready_edge, offer_edge));
        if (second && second_first < build_edge && build_edge <= second_last)
          fail($sformatf("B taken at edge %0d inside probe batch P2, taken from edge %0d to %0d",
                         build_edge, second_first, second_last));
        if (!second && offer_edge >= free_edge) begin
          if (build_edge > offer_edge + 2)
            fail($sformatf("B offered from edge %0d, with the filter released at edge %0d, was taken only at edge %0d",
                           offer_edge, free_edge, build_edge));
          if (build_edge < last_edge + rise)
            fail($sformatf("B taken at edge %0d, before build_ready rose on a late B at edge %0d",
                           build_edge, last_edge + rise));
          if (offer_edge == free_edge && build_edge == last_edge + rise)
            hits++;
        end
        if (second && second_first <= build_edge) begin
          if (status_at < second_word)
            fail($sformatf("B's status packet at edge %0d ahead of P2's word at edge %0d", status_at,
                           second_word));
          if (handover < 0)
            handover = int'(build_edge - second_last);
          else if (build_edge - second_last != handover)
            fail($sformatf("B taken %0d edges after P2's last beat at edge %0d, against %0d in the first trial with P2",
                           build_edge - second_last, second_last, handover));
        end
      end
    $display("[%0d] release: %0d trials offered B first at the release edge, B taken %0d edges after P2's last beat",
             edge_count, hits, handover);
    if (hits == 0)
      fail("bench: no release trial offered B first at the release edge");
  endtask

  // Offer a random probe batch and a random build batch from one edge on with the arbiter free,
  // so that their first beats tie
  task automatic paired_start(ref bit [63:0] members[$]);
    bit [63:0] keys[$];
    bit [63:0] added[$];
    int        probe_idle;
    int        build_idle;
    int        first;
    int        length;

    wait_free();
    probe_idle = probe_idle_percent;
    build_idle = build_idle_percent;
    probe_idle_percent = 0;
    build_idle_percent = 0;
    length = 1 + rng.below(60);
    for (int i = 0; i < length; i++)
      keys.push_back(rng.chance(50) ? pick_member(members) : source.fresh_key());
    first = source.probe_queue.size();
    source.push_probe_batch(keys, rng.below(2), 10, 20);
    source.probe_queue[first].gap = 0;
    source.fresh_keys(1 + rng.below(20), added);
    source.push_keys(added, 1 + rng.below(8), rng.chance(40), source.take_sync_tag());
    foreach (added[i])
      members.push_back(added[i]);
    run_cycles(2);
    probe_idle_percent = probe_idle;
    build_idle_percent = build_idle;
  endtask

  // Backpressure and switching between the streams
  task automatic test_switch();
    bit [63:0]   members[$];
    bit [63:0]   keys[$];
    bit [63:0]   later[$];
    bit [63:0]   d;
    build_beat_t beats[$];

    power_up();
    configure();
    source.fresh_keys(600, members);
    source.push_keys(members, 50);
    sync_wait(d);

    $display("[%0d] bitmap_ready low for 3000 edges", edge_count);
    ready_low_left = 3000;
    for (int b = 0; b < 40; b++) begin
      keys.delete();
      for (int i = 0; i < 64; i++)
        keys.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
      source.push_probe_batch(keys, b % 2);
    end
    wait_quiet();

    // Let tiny batches pile up behind a stalled bitmap stream, so that the drain meets
    // several batch ends in every retire window
    $display("[%0d] tiny batches behind bitmap stalls", edge_count);
    for (int round = 0; round < 16; round++) begin
      for (int b = 0; b < 14; b++) begin
        keys.delete();
        repeat (rng.below(4))
          keys.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
        source.push_probe_batch(keys, b % 2);
      end
      ready_low_left = 20 + rng.below(40);
      wait_quiet();
    end

    $display("[%0d] long stalls and random bitmap_ready", edge_count);
    ready_mode = READY_BURSTS;
    for (int b = 0; b < 40; b++) begin
      keys.delete();
      for (int i = 0; i < 100; i++)
        keys.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
      source.push_probe_batch(keys, 1, 5, 10);
    end
    wait_quiet();
    ready_mode = READY_RANDOM;
    ready_percent = 50;

    $display("[%0d] probe batches back to back while a build batch waits", edge_count);
    for (int round = 0; round < 6; round++) begin
      keys.delete();
      for (int i = 0; i < 400; i++)
        keys.push_back(members[rng.below(members.size())]);
      source.push_probe_batch(keys, 0);
      while (open_probe == null)
        step();
      source.fresh_keys(40, later);
      source.push_keys(later, 20, 1, source.next_sync_tag);
      source.next_sync_tag++;
      for (int b = 0; b < 4; b++)
        source.push_probe_batch(later, b % 2);
      wait_quiet();
      foreach (later[i])
        members.push_back(later[i]);
    end

    $display("[%0d] one-beat batches while the other side waits", edge_count);
    for (int round = 0; round < 4; round++) begin
      bit [63:0] one[$];
      bit [63:0] first[$];
      bit [63:0] second[$];

      // A build batch runs while a one-beat probe batch waits, with more of each behind
      source.fresh_keys(200, first);
      source.push_keys(first, 100);
      while (open_build == null)
        step();
      source.fresh_keys(1 + rng.below(4), one);
      source.push_probe_batch(one, 0);
      source.fresh_keys(10, second);
      source.push_keys(second, 10);
      keys = second;
      foreach (first[i])
        keys.push_back(first[i]);
      source.push_probe_batch(keys, 0);
      wait_quiet();

      // A probe batch runs while a one-beat sync batch waits, with more of each behind
      keys.delete();
      for (int i = 0; i < 200; i++)
        keys.push_back(members[rng.below(members.size())]);
      source.push_probe_batch(keys, 0);
      while (open_probe == null)
        step();
      beats.delete();
      beats.push_back(source.command_beat(OP_SYNC, 8'd0, 64'd0, source.take_sync_tag()));
      source.push_build_batch(beats);
      source.push_probe_batch(second, 0);
      source.fresh_keys(10, later);
      source.push_keys(later, 10);
      wait_quiet();
      foreach (first[i])
        members.push_back(first[i]);
      foreach (second[i])
        members.push_back(second[i]);
      foreach (later[i])
        members.push_back(later[i]);
    end

    $display("[%0d] build batches back to back while a probe batch waits", edge_count);
    for (int round = 0; round < 6; round++) begin
      bit [63:0] first[$];
      source.fresh_keys(300, first);
      source.fresh_keys(60, later);
      source.push_keys(first, 150);
      while (open_build == null)
        step();
      keys = first;
      foreach (later[i])
        keys.push_back(later[i]);
      source.push_probe_batch(keys, 1);
      source.push_keys(later, 30);
      wait_quiet();
      foreach (first[i])
        members.push_back(first[i]);
      foreach (later[i])
        members.push_back(later[i]);
    end

    $display("[%0d] one stream alone keeps the filter between batches", edge_count);
    ready_mode = READY_ALWAYS;
    for (int stream = 0; stream < 2; stream++) begin
      longint span[2];
      for (int shape = 0; shape < 2; shape++) begin
        source.fresh_keys(stream == 0 ? 800 : 400, keys);
        first_beat_edge[stream] = -1;
        // Probe beats carry LANES keys, so that no beat needs more than one lane cycle
        if (stream == 0) begin
          for (int i = 0; i < keys.size(); i += model.lanes) begin
            probe_beat_t beat;
            beat.data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
            beat.keep = 0;
            for (int k = 0; k < model.lanes && i + k < keys.size(); k++) begin
              beat.data[64*k +: 64] = keys[i + k];
              beat.keep[k] = 1'b1;
            end
            beat.tag = source.next_batch_tag;
            beat.last = (shape == 1) || (i + model.lanes >= keys.size());
            beat.gap = 0;
            source.probe_queue.push_back(beat);
            if (beat.last)
              source.next_batch_tag++;
          end
        end else
          source.push_keys(keys, shape == 0 ? 200 : 1);
        wait_quiet();
        span[shape] = last_beat_edge[stream] - first_beat_edge[stream] + 1;
        if (stream == 1)
          foreach (keys[i])
            members.push_back(keys[i]);
      end
      $display("[%0d] %s beats: %0d edges as one batch, %0d edges as one-beat batches", edge_count,
               stream == 0 ? "probe" : "build", span[0], span[1]);
      if (span[1] * 4 > span[0] * 5)
        fail($sformatf("%s beats took %0d edges as one-beat batches against %0d as one batch, with the other stream idle",
                       stream == 0 ? "probe" : "build", span[1], span[0]));
    end

    $display("[%0d] both streams at random", edge_count);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    probe_idle_percent = 20;
    build_idle_percent = 20;
    ties_allowed = 1;
    for (int b = 0; b < 60; b++) begin
      if (rng.chance(50)) begin
        int length;
        length = 1 + rng.below(120);
        keys.delete();
        for (int i = 0; i < length; i++)
          keys.push_back(rng.chance(60) ? members[rng.below(members.size())] : source.fresh_key());
        source.push_probe_batch(keys, rng.below(2), 10, 8);
      end else begin
        source.fresh_keys(1 + rng.below(40), later);
        source.push_keys(later, 1 + rng.below(16), rng.chance(50), source.next_sync_tag);
        source.next_sync_tag++;
        foreach (later[i])
          members.push_back(later[i]);
      end
      if (rng.chance(15)) begin
        beats.delete();
        beats.push_back(source.command_beat(OP_MODE, 8'd0, 64'(rng.below(2)), 8'd0));
        source.push_build_batch(beats);
      end
      if (rng.chance(15))
        paired_start(members);
      run_cycles(rng.below(40));
    end
    wait_quiet();
    beats.delete();
    beats.push_back(source.command_beat(OP_MODE, 8'd0, 64'd0, 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    show_status("after mixed traffic", d);
    ties_allowed = 0;
    probe_idle_percent = 0;
    build_idle_percent = 0;
    ready_mode = READY_ALWAYS;
  endtask

  // A key whose first bucket is in a given bank and whose alternate bank differs from it by
  // a given step, so that both of its requests go to two fixed banks
  function automatic bit [63:0] hot_key(bit [4:0] bank, bit [3:0] step);
    bit [28:0] h;
    do begin
      h = 29'(rng.next64());
      h[12:8] = bank;
    end while (h[28:13] == 0 || model.hash.alt(h[28:13]) [11:8] != step);
    return source.key_with_hash(h);
  endfunction

  // Bank conflicts, duplicates and error counting
  task automatic test_conflicts();
    bit [63:0]   members[$];
    bit [63:0]   keys[$];
    bit [63:0]   part[$];
    bit [63:0]   d;
    build_beat_t beats[$];
    int          items;

    power_up();

    // Each packet counts the errors since the previous sync, or since reset
    $display("[%0d] errors while unconfigured", edge_count);
    source.fresh_keys(3, keys);
    source.push_keys(keys, 2);
    beats.delete();
    beats.push_back(source.key_beat(source.fresh_key(), source.fresh_key(), 2'b10));
    source.push_build_batch(beats);
    source.push_merge(keys, 1);
    sync_wait(d);
    expect_field("errors for keys and pairs while unconfigured", int'(d[31:16]), 3 + 1 + 3 + 1);

    configure();
    source.fresh_keys(800, members);
    source.push_keys(members, 64);
    sync_wait(d);
    items = int'(d[55:32]);

    $display("[%0d] reserved kind, unknown opcodes and rows out of range", edge_count);
    beats.delete();
    for (int keep = 0; keep < 4; keep++) begin
      build_beat_t r;
      r = source.key_beat(source.fresh_key(), source.fresh_key(), 2'(keep));
      r.kind = KIND_RESERVED;
      beats.push_back(r);
    end
    beats.push_back(source.command_beat(8'h00, 8'd0, rng.next64(), 8'd0));
    beats.push_back(source.command_beat(8'h08, 8'd0, rng.next64(), 8'd0));
    beats.push_back(source.command_beat(8'h81, 8'd0, rng.next64(), 8'd0));
    beats.push_back(source.command_beat(8'hFF, 8'd0, rng.next64(), 8'd0));
    beats.push_back(source.command_beat(OP_WRITE_KEY, 8'd29, rng.next64(), 8'd0));
    beats.push_back(source.command_beat(OP_WRITE_KEY, 8'd255, rng.next64(), 8'd0));
    beats.push_back(source.command_beat(OP_WRITE_ALT, 8'd12, rng.next64(), 8'd0));
    beats.push_back(source.command_beat(OP_WRITE_ALT, 8'd200, rng.next64(), 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("errors", int'(d[31:16]), 12);
    expect_field("configured after writes out of range", int'(d[0]), 1);
    probe_and_wait(members, 200);

    $display("[%0d] every unknown opcode and every argument out of range", edge_count);
    beats.delete();
    for (int opcode = 0; opcode < 256; opcode++)
      if (opcode == 0 || opcode > 7)
        beats.push_back(source.command_beat(8'(opcode), 8'(rng.below(KEY_ROWS)), rng.next64(), 8'd0));
    for (int argument = KEY_ROWS; argument < 256; argument++)
      beats.push_back(source.command_beat(OP_WRITE_KEY, 8'(argument), rng.next64(), 8'd0));
    for (int argument = ALT_ROWS; argument < 256; argument++)
      beats.push_back(source.command_beat(OP_WRITE_ALT, 8'(argument), rng.next64(), 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("errors", int'(d[31:16]), 249 + 227 + 244);
    expect_field("configured after writes out of range", int'(d[0]), 1);
    probe_and_wait(members, 400);

    $display("[%0d] merge pairs with a zero fingerprint", edge_count);
    source.fresh_keys(20, keys);
    source.push_merge(keys, 4);
    sync_wait(d);
    expect_field("errors", int'(d[31:16]), 4);
    foreach (keys[i])
      members.push_back(keys[i]);

    $display("[%0d] duplicates in one beat, in flight, and by item", edge_count);
    items = int'(d[55:32]);
    beats.delete();
    for (int i = 0; i < 8; i++) begin
      bit [63:0] k;
      k = source.fresh_key();
      beats.push_back(source.key_beat(k, k, 2'b11));
      beats.push_back(source.key_beat(k, source.fresh_key(), 2'b01));
      members.push_back(k);
    end
    for (int i = 0; i < 8; i++) begin
      bit [63:0] k;
      bit [63:0] same;
      bit [63:0] swapped;
      bit [28:0] h;
      bit [15:0] fp;
      bit [12:0] i1;
      bit [12:0] i2;
      k = source.fresh_key();
      h = model.hash.raw(k);
      model.hash.key_item(k, fp, i1, i2);
      same = source.key_with_hash(h);
      swapped = source.key_for(h[28:13], i2);
      beats.push_back(source.key_beat(k, same, 2'b11));
      beats.push_back(source.key_beat(swapped, k, 2'b11));
      members.push_back(same);
      members.push_back(swapped);
    end
    for (int i = 0; i < 4; i++) begin
      bit [63:0] zero_fp;
      bit [63:0] one_fp;
      bit [12:0] index;
      index = 13'(rng.below(8192));
      zero_fp = source.key_for(16'd0, index);
      one_fp = source.key_for(16'd1, index);
      beats.push_back(source.key_beat(zero_fp, one_fp, 2'b11));
      members.push_back(zero_fp);
    end
    source.push_build_batch(beats);
    sync_wait(d);
    expect_field("items after duplicates", int'(d[55:32]), items + 8 + 8 + 4);
    expect_field("errors after duplicates", int'(d[31:16]), 0);
    probe_and_wait(members, 100);

    $display("[%0d] probe keys of one beat on one bank", edge_count);
    keys.delete();
    for (int b = 0; b < 200; b++) begin
      bit [4:0] bank;
      bank = 5'(rng.below(32));
      for (int k = 0; k < 4; k++) begin
        if (rng.chance(30)) begin
          keys.push_back(members[rng.below(members.size())]);
        end else begin
          bit [28:0] h;
          h = 29'(rng.next64());
          if (k < 2 || rng.chance(50))
            h[12:8] = bank;
          keys.push_back(source.key_with_hash(h));
        end
      end
      if (rng.chance(20))
        keys[keys.size() - 1] = keys[keys.size() - 2];
    end
    source.push_probes(keys, 64, 0);
    wait_quiet();

    // Lanes close while their queues to two banks are full, so keys wait in the ingress carry
    $display("[%0d] every probe key on the same two banks for many beats", edge_count);
    for (int round = 0; round < 4; round++) begin
      bit [63:0] crowd[$];
      bit [4:0]  bank;
      bit [3:0]  step;
      bank = 5'(rng.below(32));
      step = 4'(rng.below(16));
      crowd.delete();
      for (int i = 0; i < 120; i++)
        crowd.push_back(hot_key(bank, step));
      source.push_keys(crowd, 30);
      sync_wait(d);
      foreach (crowd[i])
        members.push_back(crowd[i]);
      keys.delete();
      for (int i = 0; i < 400; i++) begin
        if (rng.chance(50)) begin
          keys.push_back(crowd[rng.below(crowd.size())]);
        end else begin
          keys.push_back(hot_key(bank, step));
        end
      end
      source.push_probes(keys, 200, round % 2);
      wait_quiet();
    end

    $display("[%0d] inserts on one bucket back to back", edge_count);
    keys.delete();
    for (int b = 0; b < 30; b++) begin
      bit [12:0] index;
      index = 13'(rng.below(8192));
      for (int i = 0; i < 3; i++)
        keys.push_back(source.key_for(16'(rng.next64()), index));
    end
    source.push_keys(keys, 8);
    sync_wait(d);
    foreach (keys[i])
      members.push_back(keys[i]);
    probe_and_wait(members, 200);
  endtask

  // Everything legal at random
  task automatic test_random();
    bit [63:0]   members[$];
    bit [63:0]   keys[$];
    bit [63:0]   d;
    build_beat_t beats[$];

    power_up();
    configure();
    source.fresh_keys(500, members);
    source.push_keys(members, 40);
    sync_wait(d);

    ready_mode = READY_RANDOM;
    ready_percent = 60 + rng.below(40);
    probe_idle_percent = rng.below(30);
    build_idle_percent = rng.below(30);
    ties_allowed = 1;
    for (int step_number = 0; step_number < 150; step_number++) begin
      int choice;
      choice = rng.below(100);
      if (choice < 45) begin
        int length;
        length = rng.below(160);
        keys.delete();
        for (int i = 0; i < length; i++)
          keys.push_back(rng.chance(50) ? members[rng.below(members.size())] : source.fresh_key());
        source.push_probe_batch(keys, rng.below(2), 10, 20);
      end else if (choice < 75) begin
        source.fresh_keys(rng.below(60), keys);
        source.push_keys(keys, 1 + rng.below(20), rng.chance(40), source.next_sync_tag);
        source.next_sync_tag++;
        foreach (keys[i])
          members.push_back(keys[i]);
      end else if (choice < 82) begin
        source.fresh_keys(rng.below(30), keys);
        if (keys.size() > 0)
          source.push_merge(keys, rng.below(2));
        foreach (keys[i])
          members.push_back(keys[i]);
      end else if (choice < 90) begin
        beats.delete();
        case (rng.below(5))
          0: beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'(rng.below(256)), 8'd0));
          1: beats.push_back(source.command_beat(OP_MODE, 8'd0, 64'(rng.below(2)), 8'd0));
          2: beats.push_back(source.command_beat(OP_CLEAR, 8'd0, 64'd0, 8'd0));
          3: beats.push_back(source.command_beat(8'(8 + rng.below(248)), 8'd0, 64'd0, 8'd0));
          default: begin
            beats.push_back(source.command_beat(OP_SYNC, 8'd0, 64'd0, source.next_sync_tag));
            source.next_sync_tag++;
          end
        endcase
        source.push_build_batch(beats);
      end else if (choice < 93) begin
        beats.delete();
        source.coefficient_beats(beats, 0);
        beats.push_back(source.command_beat(OP_COMMIT, 8'd0, 64'd0, 8'd0));
        source.push_build_batch(beats);
      end else if (choice < 95) begin
        wait_quiet();
        assert_reset(1 + rng.below(4));
        wait_ready_rise();
        configure();
      end else begin
        ready_mode = rng.below(3);
        ready_percent = 20 + rng.below(80);
      end
      if (rng.chance(10))
        paired_start(members);
      run_cycles(rng.below(60));
    end
    wait_quiet();
    ready_mode = READY_ALWAYS;
    beats.delete();
    beats.push_back(source.command_beat(OP_MODE, 8'd0, 64'd0, 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    show_status("end of random traffic", d);
    while (members.size() > 2000)
      void'(members.pop_front());
    probe_and_wait(members, 500);
  endtask

  // ------------------------------------------------------------------
  // Error count per sync interval
  // ------------------------------------------------------------------

  function automatic build_beat_t sync_beat();
    return source.command_beat(OP_SYNC, 8'd0, rng.next64(), source.take_sync_tag());
  endfunction

  // Wait for the traffic to finish, then compare the error count of every packet after seen
  task automatic expect_errors(string label, int seen, int counts[$]);
    string text;
    wait_quiet();
    text = "";
    for (int i = seen; i < status_data.size(); i++)
      text = {text, $sformatf(" %0d", status_data[i][31:16])};
    $display("[%0d] %s: errors%s", edge_count, label, text);
    if (status_data.size() - seen != counts.size()) begin
      fail($sformatf("%s: %0d status packets, expected %0d", label, status_data.size() - seen,
                     counts.size()));
      return;
    end
    foreach (counts[i])
      expect_field($sformatf("%s, errors in packet %0d", label, i + 1),
                   int'(status_data[seen + i][31:16]), counts[i]);
  endtask

  // Count errors after a sync, reset in mid-traffic at a transfer on a stream (1 build,
  // 2 probe), and offer an error beat and a sync from the release on
  task automatic reset_with_errors(int stream, int length);
    build_beat_t beats[$];
    bit [63:0]   keys[$];
    bit [63:0]   d;
    bit [7:0]    tag;
    longint      at_edge;
    int          seen;
    int          counts[$];

    // Errors, a sync, and errors that the reset must discard
    seen = status_data.size();
    repeat (20)
      beats.push_back(source.error_beat(rng.below(4)));
    tag = source.next_sync_tag;
    beats.push_back(sync_beat());
    repeat (300)
      beats.push_back(rng.chance(30) ? source.zero_pairs_beat() : source.error_beat(rng.below(4)));
    source.push_build_batch(beats);
    if (stream == 2) begin
      source.fresh_keys(3000, keys);
      source.push_probes(keys, 500, 0);
    end
    wait_status(tag, seen, d, at_edge);
    show_status("packet before the reset", d);
    expect_field("errors in the packet before the reset", int'(d[31:16]), 20);
    if (stream == 2) begin
      while (open_probe == null)
        step();
      run_cycles(rng.below(200));
    end else begin
      run_cycles(20 + rng.below(200));
    end
    if (model.errors == 0)
      stop("bench: no errors counted ahead of the reset");
    $display("[%0d] reset at the next %s transfer, %0d errors accepted since the last sync", edge_count,
             stream == 1 ? "build" : "probe", model.errors);
    assert_reset_on(stream, length);

    // Both streams offer from the release on, so both are taken at the first edge
    seen = status_data.size();
    source.fresh_keys(5, keys);
    source.push_probe_batch(keys, 0);
    beats.delete();
    beats.push_back(source.zero_pairs_beat());
    beats.push_back(sync_beat());
    source.push_build_batch(beats);
    wait_ready_rise();
    if (last_probe_start != rise_edge + 1 || last_build_start != rise_edge + 1)
      fail($sformatf("first beats after reset taken at edges %0d and %0d, readies high from edge %0d",
                     last_probe_start, last_build_start, rise_edge));
    counts = {4};
    expect_errors("first packet after the reset", seen, counts);
  endtask

  task automatic test_errors();
    build_beat_t beats[$];
    build_beat_t pairs;
    bit [31:0]   slots[4];
    bit [63:0]   keys[$];
    int          counts[$];
    int          sizes[$];
    int          seen;
    int          pending;
    longint      gap;
    longint      narrowest;
    longint      widest;

    power_up();

    $display("[%0d] errors before and after a sync, unconfigured", edge_count);
    seen = status_data.size();
    source.fresh_keys(6, keys);
    beats.push_back(source.zero_pairs_beat());
    beats.push_back(source.error_beat(0));
    beats.push_back(source.key_beat(keys[0], keys[1], 2'b11));
    beats.push_back(sync_beat());
    beats.push_back(source.key_beat(keys[2], keys[3], 2'b10));
    beats.push_back(source.error_beat(1));
    beats.push_back(source.error_beat(2));
    beats.push_back(sync_beat());
    beats.push_back(source.key_beat(keys[4], keys[5], 2'b01));
    source.push_build_batch(beats);

    // The error of a batch without a sync goes to the next sync, past a probe batch
    source.fresh_keys(10, keys);
    source.push_probe_batch(keys, 1);
    beats.delete();
    beats.push_back(source.error_beat(3));
    source.push_build_batch(beats);
    beats.delete();
    beats.push_back(sync_beat());
    source.push_build_batch(beats);
    counts = {7, 3, 2};
    expect_errors("before and after a sync", seen, counts);

    // Saturate with dropped merge pairs, four errors a beat
    $display("[%0d] 65,540 errors in one interval", edge_count);
    seen = status_data.size();
    for (int j = 0; j < 4; j++)
      slots[j] = 32'(rng.next64());
    pairs = source.merge_beat(slots, 4'hF);
    beats.delete();
    repeat (16384)
      beats.push_back(pairs);
    for (int i = 0; i < 4; i++)
      beats.push_back(source.error_beat(rng.below(4)));
    beats.push_back(sync_beat());
    beats.push_back(source.error_beat(0));
    beats.push_back(source.error_beat(3));
    beats.push_back(sync_beat());
    beats.push_back(sync_beat());
    source.push_build_batch(beats);
    counts = {65535, 2, 0};
    expect_errors("saturation", seen, counts);

    configure();

    // Kind 4 is a beat of four zero-fingerprint pairs
    $display("[%0d] an error in the beat before each sync and in the beat after it", edge_count);
    seen = status_data.size();
    beats.delete();
    counts.delete();
    pending = 0;
    for (int ahead = 0; ahead < 5; ahead++)
      for (int behind = 0; behind < 5; behind++) begin
        beats.push_back(ahead == 4 ? source.zero_pairs_beat() : source.error_beat(ahead));
        pending += (ahead == 4) ? 4 : 1;
        beats.push_back(sync_beat());
        counts.push_back(pending);
        beats.push_back(behind == 4 ? source.zero_pairs_beat() : source.error_beat(behind));
        pending = (behind == 4) ? 4 : 1;
      end
    beats.push_back(sync_beat());
    counts.push_back(pending);
    build_edges.delete();
    build_idle_ready = 0;
    keep_build_edges = 1;
    source.push_build_batch(beats);
    expect_errors("errors next to syncs", seen, counts);
    keep_build_edges = 0;

    // Report how closely the port took each sync and its two neighbours
    if (build_edges.size() != beats.size() || build_idle_ready != 0)
      stop($sformatf("bench: %0d of %0d build beats recorded, port ready and idle at %0d edges",
                     build_edges.size(), beats.size(), build_idle_ready));
    narrowest = build_edges[1] - build_edges[0];
    widest = narrowest;
    for (int i = 1; i < beats.size() - 1; i += 3)
      for (int side = 0; side < 2; side++) begin
        gap = build_edges[i + side] - build_edges[i + side - 1];
        if (gap < narrowest)
          narrowest = gap;
        if (gap > widest)
          widest = gap;
      end
    $display("[%0d] beats next to a sync taken %0d to %0d edges apart, each at the first edge with build_ready high",
             edge_count, narrowest, widest);

    // Last error just before the sync, at and around the carry between the counter's halves
    $display("[%0d] intervals of 255 to 1,024 errors", edge_count);
    seen = status_data.size();
    beats.delete();
    sizes = {255, 256, 257, 511, 512, 513, 1023, 1024};
    foreach (sizes[n]) begin
      repeat ((sizes[n] - 1) / 4)
        beats.push_back(source.zero_pairs_beat());
      repeat ((sizes[n] - 1) % 4 + 1)
        beats.push_back(source.error_beat(rng.below(4)));
      beats.push_back(sync_beat());
    end
    source.push_build_batch(beats);
    expect_errors("carry boundaries", seen, sizes);

    $display("[%0d] syncs back to back", edge_count);
    seen = status_data.size();
    beats.delete();
    repeat (3)
      beats.push_back(source.error_beat(rng.below(4)));
    repeat (3)
      beats.push_back(sync_beat());
    beats.push_back(source.error_beat(rng.below(4)));
    repeat (2)
      beats.push_back(sync_beat());
    source.push_build_batch(beats);
    for (int i = 0; i < 2; i++) begin
      beats.delete();
      beats.push_back(sync_beat());
      source.push_build_batch(beats);
    end
    beats.delete();
    beats.push_back(source.zero_pairs_beat());
    beats.push_back(source.error_beat(rng.below(4)));
    source.push_build_batch(beats);
    for (int i = 0; i < 2; i++) begin
      beats.delete();
      beats.push_back(sync_beat());
      source.push_build_batch(beats);
    end
    counts = {3, 0, 0, 1, 0, 0, 0, 5, 0};
    expect_errors("back to back", seen, counts);

    $display("[%0d] syncs back to back behind a stalled bitmap stream", edge_count);
    seen = status_data.size();
    ready_low_left = 300;
    beats.delete();
    beats.push_back(source.error_beat(rng.below(4)));
    beats.push_back(sync_beat());
    beats.push_back(sync_beat());
    beats.push_back(source.zero_pairs_beat());
    beats.push_back(source.error_beat(rng.below(4)));
    beats.push_back(sync_beat());
    beats.push_back(sync_beat());
    beats.push_back(source.error_beat(rng.below(4)));
    beats.push_back(sync_beat());
    beats.push_back(sync_beat());
    source.push_build_batch(beats);
    counts = {1, 0, 5, 0, 1, 0};
    expect_errors("back to back, stalled", seen, counts);

    $display("[%0d] reset in mid-build with errors counted", edge_count);
    reset_with_errors(1, 1 + rng.below(4));
    configure();
    $display("[%0d] single-edge reset in mid-probe with errors counted", edge_count);
    reset_with_errors(2, 1);
  endtask

  // ------------------------------------------------------------------
  // Duplicates flag per sync interval
  // ------------------------------------------------------------------

  // Beats for the duplicates run
  localparam int DUP_FRESH = 0;
  localparam int DUP_RECENT = 1;
  localparam int DUP_STORED = 2;
  localparam int DUP_IN_BEAT = 3;
  localparam int DUP_IN_MERGE = 4;
  localparam int DUP_RESERVED = 5;
  localparam int DUP_ZERO_PAIRS = 6;
  localparam int DUP_BAD_OPCODE = 7;
  localparam int DUP_KINDS = 8;

  // The run works out each packet's duplicates bit and error count from its own stimulus
  bit        dup_item_used[int];
  bit [63:0] dup_stored[$];
  bit        dup_pending;
  int        dup_pending_errors;
  bit        dup_expected[$];
  int        dup_expected_errors[$];

  function automatic string dup_kind_name(int kind);
    case (kind)
      DUP_FRESH:      return "new keys";
      DUP_RECENT:     return "key 0 repeats the last stored key";
      DUP_STORED:     return "key 1 repeats an older stored key";
      DUP_IN_BEAT:    return "key 1 equal to key 0";
      DUP_IN_MERGE:   return "pair 3 repeats pair 0 by its other bucket";
      DUP_RESERVED:   return "reserved beat of stored keys";
      DUP_ZERO_PAIRS: return "four equal zero-fingerprint pairs";
      default:        return "unknown opcode";
    endcase
  endfunction

  // Draw a key whose item the run has not used under the loaded coefficients
  function automatic bit [63:0] dup_new_key();
    bit [63:0] key;
    int        id;
    do begin
      key = source.fresh_key();
      id = model.hash.item_of_key(key);
    end while (dup_item_used.exists(id));
    dup_item_used[id] = 1;
    return key;
  endfunction

  function automatic bit [31:0] dup_pair(bit [63:0] key, bit other_bucket);
    bit [15:0] fp;
    bit [12:0] i1;
    bit [12:0] i2;
    bit [2:0]  ignored;
    model.hash.key_item(key, fp, i1, i2);
    ignored = 3'(rng.below(8));
    return {ignored, fp, other_bucket ? i2 : i1};
  endfunction

  // One beat of a kind, on a configured filter that holds at least two stored keys
  function automatic build_beat_t dup_beat(int kind);
    build_beat_t b;
    bit [63:0]   first;
    bit [63:0]   second;
    bit [63:0]   third;
    bit [31:0]   pairs[4];
    bit [31:0]   zero_pair;
    bit          side;
    bit [7:0]    opcode;
    case (kind)
      DUP_FRESH: begin
        first = dup_new_key();
        second = dup_new_key();
        b = source.key_beat(first, second, 2'b11);
        dup_stored.push_back(first);
        dup_stored.push_back(second);
      end
      DUP_RECENT: begin
        first = dup_stored[dup_stored.size() - 1];
        second = dup_new_key();
        b = source.key_beat(first, second, 2'b11);
        dup_stored.push_back(second);
        dup_pending = 1;
      end
      DUP_STORED: begin
        second = dup_stored[rng.below(dup_stored.size())];
        first = dup_new_key();
        b = source.key_beat(first, second, 2'b11);
        dup_stored.push_back(first);
        dup_pending = 1;
      end
      DUP_IN_BEAT: begin
        first = dup_new_key();
        b = source.key_beat(first, first, 2'b11);
        dup_stored.push_back(first);
        dup_pending = 1;
      end
      DUP_IN_MERGE: begin
        first = dup_new_key();
        second = dup_new_key();
        third = dup_new_key();
        side = rng.chance(50);
        pairs[0] = dup_pair(first, side);
        pairs[1] = dup_pair(second, rng.chance(50));
        pairs[2] = dup_pair(third, rng.chance(50));
        pairs[3] = dup_pair(first, !side);
        b = source.merge_beat(pairs, 4'hF);
        dup_stored.push_back(first);
        dup_stored.push_back(second);
        dup_stored.push_back(third);
        dup_pending = 1;
      end
      DUP_RESERVED: begin
        first = dup_stored[rng.below(dup_stored.size())];
        second = dup_stored[rng.below(dup_stored.size())];
        b = source.key_beat(first, second, 2'b11);
        b.kind = KIND_RESERVED;
        dup_pending_errors += 1;
      end
      DUP_ZERO_PAIRS: begin
        zero_pair = 32'(rng.next64());
        zero_pair[28:13] = 16'd0;
        for (int j = 0; j < 4; j++)
          pairs[j] = zero_pair;
        b = source.merge_beat(pairs, 4'hF);
        dup_pending_errors += 4;
      end
      default: begin
        opcode = 8'(8 + rng.below(248));
        b = source.command_beat(opcode, 8'd0, rng.next64(), 8'd0);
        dup_pending_errors += 1;
      end
    endcase
    return b;
  endfunction

  // A sync takes the interval's expected fields and starts the next interval
  function automatic build_beat_t dup_sync();
    dup_expected.push_back(dup_pending);
    dup_expected_errors.push_back(dup_pending_errors);
    dup_pending = 0;
    dup_pending_errors = 0;
    return sync_beat();
  endfunction

  // A clear or commit empties the filter and leaves the interval's fields alone
  function automatic build_beat_t dup_sweep(bit [7:0] opcode);
    dup_stored.delete();
    return source.command_beat(opcode, 8'd0, rng.next64(), 8'd0);
  endfunction

  function automatic void dup_check(string what, int seen, int expected);
    if (seen != expected) begin
      $error("%s %0d, expected %0d", what, seen, expected);
      fail($sformatf("%s %0d, expected %0d", what, seen, expected));
    end
  endfunction

  function automatic void dup_check_packet(string label, int number, bit [63:0] d, bit [7:0] tag,
                                           bit expected, int errors);
    $display("[%0d] check %s, packet %0d (tag %0d): duplicates %0d, expected %0d; errors %0d, expected %0d",
             edge_count, label, number, tag, d[3], expected, d[31:16], errors);
    if (d[1])
      stop($sformatf("bench: %s, packet %0d reports overflow, which the run must never reach", label,
                     number));
    dup_check($sformatf("%s, packet %0d: duplicates", label, number), int'(d[3]), int'(expected));
    dup_check($sformatf("%s, packet %0d: error count", label, number), int'(d[31:16]), errors);
  endfunction

  // Wait for the traffic to finish, then compare every packet after seen with the expected fields
  task automatic expect_duplicates(string label, int seen);
    wait_quiet();
    if (status_data.size() - seen != dup_expected.size()) begin
      $error("%s: %0d status packets, expected %0d", label, status_data.size() - seen,
             dup_expected.size());
      fail($sformatf("%s: %0d status packets, expected %0d", label, status_data.size() - seen,
                     dup_expected.size()));
    end else begin
      foreach (dup_expected[i])
        dup_check_packet(label, i + 1, status_data[seen + i], status_tag[seen + i], dup_expected[i],
                         dup_expected_errors[i]);
    end
    dup_expected.delete();
    dup_expected_errors.delete();
  endtask

  // Load the given coefficients and commit
  task automatic dup_reload(bit [63:0] key_rows[KEY_ROWS], bit [15:0] alt_rows[ALT_ROWS]);
    build_beat_t beats[$];
    bit [63:0]   d;
    for (int r = 0; r < KEY_ROWS; r++)
      beats.push_back(source.command_beat(OP_WRITE_KEY, 8'(r), key_rows[r], 8'd0));
    for (int r = 0; r < ALT_ROWS; r++)
      beats.push_back(source.command_beat(OP_WRITE_ALT, 8'(r), 64'(alt_rows[r]), 8'd0));
    beats.push_back(source.command_beat(OP_COMMIT, 8'd0, rng.next64(), 8'd0));
    source.push_build_batch(beats);
    sync_wait(d);
    show_status("coefficients reloaded", d);
  endtask

  // Check that the first beats offered from the release on were taken at the first edge
  function automatic void dup_check_first_access();
    $display("[%0d] check first beats after the reset: probe at edge %0d, build at edge %0d, readies high from edge %0d",
             edge_count, last_probe_start, last_build_start, rise_edge);
    if (last_probe_start != rise_edge + 1 || last_build_start != rise_edge + 1) begin
      $error("first beats after reset taken at edges %0d and %0d, readies high from edge %0d",
             last_probe_start, last_build_start, rise_edge);
      fail($sformatf("first beats after reset taken at edges %0d and %0d, readies high from edge %0d",
                     last_probe_start, last_build_start, rise_edge));
    end
  endfunction

  // Reset at a transfer on a stream (1 build, 3 bitmap) while duplicates are counted, then
  // offer a probe batch and a build beat from the release on; the first packet shows none
  task automatic dup_reset(int stream, int length, int seen);
    build_beat_t beats[$];
    bit [63:0]   keys[$];
    bit [63:0]   key;
    int          arrived;
    string       stream_name;

    stream_name = (stream == 1) ? "build" : "bitmap";
    $display("[%0d] reset at the next %s transfer, %0d edges low, a duplicate pending in the model: %0d",
             edge_count, stream_name, length, model.duplicates);
    assert_reset_on(stream, length);

    // Packets sent up to edge R keep their intervals, the rest are lost
    arrived = status_data.size() - seen;
    if (arrived > dup_expected.size())
      stop("bench: more packets before the reset than syncs");
    for (int i = 0; i < arrived; i++)
      dup_check_packet("packet before the reset", i + 1, status_data[seen + i], status_tag[seen + i],
                       dup_expected[i], dup_expected_errors[i]);
    $display("[%0d] %0d of %0d packets left before the reset", edge_count, arrived,
             dup_expected.size());
    dup_expected.delete();
    dup_expected_errors.delete();
    dup_pending = 0;
    dup_pending_errors = 0;
    dup_stored.delete();
    dup_item_used.delete();

    // Both streams offer from the release on; the unconfigured filter drops both keys as errors
    seen = status_data.size();
    source.fresh_keys(5, keys);
    source.push_probe_batch(keys, 0);
    key = source.fresh_key();
    beats.push_back(source.key_beat(key, key, 2'b11));
    dup_pending_errors += 2;
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    wait_ready_rise();
    dup_check_first_access();
    expect_duplicates("first packet after the reset", seen);
  endtask

  task automatic test_duplicates();
    build_beat_t beats[$];
    bit [63:0]   keys[$];
    bit [63:0]   before_reset[$];
    bit [63:0]   d;
    bit [63:0]   key;
    bit [63:0]   key_rows[KEY_ROWS];
    bit [15:0]   alt_rows[ALT_ROWS];
    bit [31:0]   pairs[4];
    bit [12:0]   bucket;
    bit [7:0]    tag;
    int          seen;
    int          row;
    longint      at_edge;
    longint      gap;
    longint      narrowest;
    longint      widest;

    power_up();

    // Drops while unconfigured are errors, even of equal keys and pairs
    $display("[%0d] equal keys and pairs while unconfigured, a reserved beat, zero-fingerprint pairs",
             edge_count);
    seen = status_data.size();
    key = source.fresh_key();
    beats.push_back(source.key_beat(key, key, 2'b11));
    pairs[0] = 32'(rng.next64());
    pairs[0][28:13] = 16'h1234;
    for (int j = 1; j < 4; j++)
      pairs[j] = pairs[0];
    beats.push_back(source.merge_beat(pairs, 4'hF));
    beats.push_back(source.key_beat(key, key, 2'b11));
    beats[beats.size() - 1].kind = KIND_RESERVED;
    dup_pending_errors += 2 + 4 + 1;
    beats.push_back(dup_sync());
    beats.push_back(source.zero_pairs_beat());
    dup_pending_errors += 4;
    beats.push_back(dup_sync());
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    expect_duplicates("unconfigured", seen);

    configure(1);
    for (int r = 0; r < KEY_ROWS; r++)
      key_rows[r] = model.hash.key_row[r];
    for (int r = 0; r < ALT_ROWS; r++)
      alt_rows[r] = model.hash.alt_row[r];

    $display("[%0d] duplicates before and after a sync, and intervals with none", edge_count);
    seen = status_data.size();
    beats.delete();
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_STORED));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_RECENT));
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_RECENT));
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    source.push_build_batch(beats);

    // The same in one-beat batches, with a probe batch between
    beats.delete();
    beats.push_back(dup_beat(DUP_FRESH));
    source.push_build_batch(beats);
    source.fresh_keys(6, keys);
    source.push_probe_batch(keys, 1);
    beats.delete();
    beats.push_back(dup_beat(DUP_RECENT));
    source.push_build_batch(beats);
    beats.delete();
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    beats.delete();
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    expect_duplicates("before and after a sync", seen);

    $display("[%0d] duplicates within one key beat and within one merge beat", edge_count);
    seen = status_data.size();
    beats.delete();
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_IN_BEAT));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_IN_MERGE));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_IN_BEAT));
    beats.push_back(dup_beat(DUP_IN_MERGE));
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    expect_duplicates("within one beat", seen);

    // Every pair of kinds in the beats before and after a sync
    $display("[%0d] a duplicate or an error in the beat before each sync and in the beat after it",
             edge_count);
    seen = status_data.size();
    beats.delete();
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    for (int ahead = 0; ahead < DUP_KINDS; ahead++)
      for (int behind = 0; behind < DUP_KINDS; behind++) begin
        beats.push_back(dup_beat(ahead));
        beats.push_back(dup_sync());
        beats.push_back(dup_beat(behind));
      end
    beats.push_back(dup_sync());
    build_edges.delete();
    build_idle_ready = 0;
    keep_build_edges = 1;
    source.push_build_batch(beats);
    expect_duplicates("next to syncs", seen);
    keep_build_edges = 0;

    // Report how closely the port took each sync and its two neighbours
    if (build_edges.size() != beats.size() || build_idle_ready != 0)
      stop($sformatf("bench: %0d of %0d build beats recorded, port ready and idle at %0d edges",
                     build_edges.size(), beats.size(), build_idle_ready));
    narrowest = build_edges[3] - build_edges[2];
    widest = narrowest;
    for (int i = 3; i < beats.size() - 1; i += 3)
      for (int side = 0; side < 2; side++) begin
        gap = build_edges[i + side] - build_edges[i + side - 1];
        if (gap < narrowest)
          narrowest = gap;
        if (gap > widest)
          widest = gap;
      end
    $display("[%0d] beats next to a sync taken %0d to %0d edges apart, each at the first edge with build_ready high",
             edge_count, narrowest, widest);

    $display("[%0d] syncs back to back", edge_count);
    seen = status_data.size();
    beats.delete();
    beats.push_back(dup_beat(DUP_STORED));
    beats.push_back(dup_sync());
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_IN_BEAT));
    beats.push_back(dup_sync());
    beats.push_back(dup_sync());
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    beats.delete();
    beats.push_back(dup_beat(DUP_IN_MERGE));
    source.push_build_batch(beats);
    for (int i = 0; i < 2; i++) begin
      beats.delete();
      beats.push_back(dup_sync());
      source.push_build_batch(beats);
    end
    expect_duplicates("back to back", seen);

    $display("[%0d] syncs back to back behind a stalled bitmap stream", edge_count);
    seen = status_data.size();
    ready_low_left = 300;
    beats.delete();
    beats.push_back(dup_beat(DUP_RECENT));
    beats.push_back(dup_sync());
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_IN_MERGE));
    beats.push_back(dup_sync());
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    expect_duplicates("back to back, stalled", seen);

    $display("[%0d] errors that are not duplicates on a configured filter", edge_count);
    seen = status_data.size();
    beats.delete();
    beats.push_back(dup_beat(DUP_RESERVED));
    beats.push_back(dup_beat(DUP_ZERO_PAIRS));
    beats.push_back(dup_beat(DUP_BAD_OPCODE));
    row = ALT_ROWS + rng.below(64);
    beats.push_back(source.command_beat(OP_WRITE_ALT, 8'(row), rng.next64(), 8'd0));
    dup_pending_errors += 1;
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    expect_duplicates("errors on a configured filter", seen);

    // A row write unconfigures the filter, so stored keys are dropped as errors until the
    // commit, whose sweep leaves them new again
    $display("[%0d] stored keys and pairs while unconfigured by a row write, then after the commit",
             edge_count);
    seen = status_data.size();
    keys.delete();
    keys.push_back(dup_stored[dup_stored.size() - 1]);
    keys.push_back(dup_stored[dup_stored.size() - 2]);
    row = rng.below(KEY_ROWS);
    beats.delete();
    beats.push_back(source.command_beat(OP_WRITE_KEY, 8'(row), key_rows[row], 8'd0));
    beats.push_back(source.key_beat(keys[0], keys[1], 2'b11));
    pairs[0] = dup_pair(keys[0], 1'b1);
    for (int j = 1; j < 4; j++)
      pairs[j] = 32'(rng.next64());
    beats.push_back(source.merge_beat(pairs, 4'b0001));
    dup_pending_errors += 3;
    beats.push_back(dup_sync());
    beats.push_back(dup_sweep(OP_COMMIT));
    beats.push_back(source.key_beat(keys[0], keys[1], 2'b11));
    beats.push_back(dup_sync());
    beats.push_back(source.key_beat(keys[1], keys[0], 2'b11));
    dup_pending = 1;
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    dup_stored.push_back(keys[0]);
    dup_stored.push_back(keys[1]);
    expect_duplicates("unconfigured by a row write", seen);

    $display("[%0d] a clear between two syncs", edge_count);
    seen = status_data.size();
    beats.delete();
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_STORED));
    beats.push_back(dup_sweep(OP_CLEAR));
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());

    // Keys after the clear that equal keys before it
    keys.delete();
    keys.push_back(dup_stored[0]);
    keys.push_back(dup_stored[1]);
    beats.push_back(dup_sweep(OP_CLEAR));
    beats.push_back(source.key_beat(keys[0], keys[1], 2'b11));
    dup_stored.push_back(keys[0]);
    dup_stored.push_back(keys[1]);
    beats.push_back(dup_sync());

    // A duplicate after the clear, a clear that follows a sync, and a commit
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sweep(OP_CLEAR));
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_RECENT));
    beats.push_back(dup_sync());
    beats.push_back(dup_sweep(OP_CLEAR));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_IN_BEAT));
    beats.push_back(dup_sweep(OP_COMMIT));
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    expect_duplicates("clear between syncs", seen);

    // Fill one closed bucket pair past its eight slots, then insert each item again
    $display("[%0d] a full bucket pair with items in the stash, then each item again", edge_count);
    seen = status_data.size();
    do begin
      bit taken;
      bucket = 13'(rng.below(4096));
      taken = 0;
      foreach (dup_item_used[id])
        if ((id & 'hFFF) == int'(bucket))
          taken = 1;
      if (!taken)
        break;
    end while (1);
    keys.delete();
    while (keys.size() < 10) begin
      bit [15:0] fp;
      int        id;
      fp = 16'(1 + rng.below(65535));
      id = model.hash.item_of_pair(fp, bucket);
      if (!dup_item_used.exists(id)) begin
        dup_item_used[id] = 1;
        keys.push_back(source.key_for(fp, rng.chance(50) ? bucket : bucket ^ 13'h1000));
      end
    end
    beats.delete();
    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd3, 8'd0));
    foreach (keys[i])
      beats.push_back(source.key_beat(keys[i], source.fresh_key(), 2'b01));
    beats.push_back(dup_sync());
    tag = source.next_sync_tag - 8'd1;
    source.push_build_batch(beats);
    wait_status(tag, seen, d, at_edge);
    $display("[%0d] check stash entries after ten items on one pair: %0d, expected 2", edge_count,
             d[7:4]);
    dup_check("stash entries after ten items on one pair", int'(d[7:4]), 2);
    beats.delete();
    foreach (keys[i]) begin
      case (i % 3)
        0: beats.push_back(source.key_beat(keys[i], source.fresh_key(), 2'b01));
        1: beats.push_back(source.key_beat(source.fresh_key(), keys[i], 2'b10));
        default: begin
          pairs[0] = dup_pair(keys[i], rng.chance(50));
          for (int j = 1; j < 4; j++)
            pairs[j] = 32'(rng.next64());
          beats.push_back(source.merge_beat(pairs, 4'b0001));
        end
      endcase
      dup_pending = 1;
      beats.push_back(dup_sync());
    end
    source.push_build_batch(beats);
    expect_duplicates("items of a pair with a stash", seen);
    sync_wait(d);
    $display("[%0d] check stash entries after the repeats: %0d, expected 2", edge_count, d[7:4]);
    dup_check("stash entries after the repeats", int'(d[7:4]), 2);
    beats.delete();
    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd128, 8'd0));
    beats.push_back(dup_sweep(OP_CLEAR));
    source.push_build_batch(beats);

    // Resets while duplicates are counted, each followed by a build beat at the first edge
    $display("[%0d] reset in mid-build with duplicates counted", edge_count);
    seen = status_data.size();
    beats.delete();
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_IN_BEAT));
    beats.push_back(dup_sync());
    tag = source.next_sync_tag - 8'd1;
    repeat (300)
      beats.push_back(dup_beat(rng.chance(50) ? DUP_STORED : DUP_IN_BEAT));
    source.push_build_batch(beats);
    wait_status(tag, seen, d, at_edge);
    run_cycles(20 + rng.below(100));
    if (!model.duplicates)
      stop("bench: no duplicate accepted ahead of the reset");
    before_reset = dup_stored;
    dup_reset(1, 1 + rng.below(4), seen);

    // The same coefficients again: keys stored before the reset are new
    $display("[%0d] keys stored before the reset, under the same coefficients", edge_count);
    dup_reload(key_rows, alt_rows);
    seen = status_data.size();
    beats.delete();
    for (int i = 0; i < 4; i++) begin
      dup_item_used[model.hash.item_of_key(before_reset[i])] = 1;
      dup_stored.push_back(before_reset[i]);
    end
    beats.push_back(source.key_beat(before_reset[0], before_reset[1], 2'b11));
    beats.push_back(source.key_beat(before_reset[2], before_reset[3], 2'b11));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_IN_MERGE));
    beats.push_back(dup_sync());
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    expect_duplicates("after the reset", seen);

    $display("[%0d] single-edge reset at the transfer of a status packet that shows a duplicate",
             edge_count);
    seen = status_data.size();
    ready_low_left = 1000;
    beats.delete();
    beats.push_back(dup_beat(DUP_RECENT));
    beats.push_back(dup_sync());
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_sync());
    repeat (40)
      beats.push_back(dup_beat(DUP_IN_BEAT));
    source.push_build_batch(beats);
    while (source.build_queue.size() > 0 || build_offering) begin
      step();
      if (ready_low_left == 0)
        stop("bench: build beats not all taken behind the stalled bitmap stream");
    end
    if (!model.duplicates)
      stop("bench: no duplicate accepted ahead of the reset");
    run_cycles(20);
    ready_low_left = 0;
    dup_reset(3, 1, seen);
    configure(1);
    seen = status_data.size();
    beats.delete();
    beats.push_back(dup_beat(DUP_FRESH));
    beats.push_back(dup_beat(DUP_RECENT));
    beats.push_back(dup_sync());
    source.push_build_batch(beats);
    expect_duplicates("after the second reset", seen);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    // Start every variable from a known value, whatever the simulator fills in
    rst_n = 1'b0;
    probe_valid = 1'b0;
    probe_data = '0;
    probe_keep = '0;
    probe_last = 1'b0;
    probe_tag = '0;
    build_valid = 1'b0;
    build_data = '0;
    build_kind = '0;
    build_keep = '0;
    build_last = 1'b0;
    bitmap_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    edge_count = 0;
    failures = 0;
    failure_limit = MAX_FAILURES;
    first_failure = "";
    dup_pending = 0;
    dup_pending_errors = 0;
    reset_seen = 0;
    in_reset = 0;
    awaiting_rise = 0;
    reset_edge = 0;
    release_edge = 0;
    rise_edge = 0;
    reset_grace = 0;
    reset_hold = 0;
    reset_on = 0;
    reset_on_length = 0;
    resets_done = 0;
    probe_beats_at_r = 0;
    build_beats_at_r = 0;
    words_at_r = 0;
    model_index = 0;
    open_probe = null;
    open_build = null;
    last_build_unit = null;
    sweep_unit = null;
    sweep_syncs = 0;
    ties = 0;
    ties_allowed = 0;
    build_tied = 0;
    tie_edge = 0;
    probe_blocked_tie = 0;
    probe_offering = 0;
    probe_offer_first = 0;
    probe_mid_batch = 0;
    probe_wait_set = 0;
    probe_wait = 0;
    probe_idle_percent = 0;
    probe_pending_since = 0;
    build_offering = 0;
    build_offer_first = 0;
    build_mid_batch = 0;
    build_wait_set = 0;
    build_wait = 0;
    build_idle_percent = 0;
    build_pending_since = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_low_left = 0;
    probe_blocked = 0;
    build_blocked = 0;
    blocked_last_edge = 0;
    blocked_wait_edge = 0;
    sweep_watch = 0;
    sweep_run = 0;
    sweep_best = 0;
    sweep_edge = 0;
    bitmap_stalled = 0;
    checked_bits = 0;
    unchecked_bits = 0;
    words_seen = 0;
    max_latency = 0;
    phase_latency = 0;
    latency_enforced = 0;
    probe_key_serial = 0;
    window_on = 0;
    window_from_edge = 0;
    window_from_serial = 0;
    window_anchor_serial = -1;
    window_keys_checked = 0;
    window_misses = 0;
    window_first_miss = "";
    ready_rise_edge = 0;
    ready_low_edge = -1;
    conflict_watch = 0;
    last_conflict_edge = -1;
    window_follow_conflicts = 0;
    window_anchor_edge = -1;
    window_keys_accepted = 0;
    window_last_word = -1;
    window_outside = 0;
    window_first_outside = "";
    window_skip_outside = 0;
    window_keys_skipped = 0;
    window_after_rise = 0;
    window_after_conflict = 0;
    latency_misses = 0;
    first_latency_miss = "";
    probe_keys_accepted = 0;
    first_probe_edge = -1;
    last_probe_edge = 0;
    window_keys = 0;
    window_delay = 0;
    window_length = 0;
    build_offer_armed = 0;
    build_first_offer_edge = 0;
    keep_build_edges = 0;
    build_idle_ready = 0;
    last_probe_start = 0;
    last_build_start = 0;
    first_beat_edge = '{-1, -1};
    last_beat_edge = '{0, 0};

    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_from = 0;
    trace_to = -1;
    void'($value$plusargs("max_failures=%d", failure_limit));
    if ($value$plusargs("trace=%d", trace_from))
      void'($value$plusargs("trace_to=%d", trace_to));
    rng = new(64'(seed));
    noise = new(64'(seed) ^ 64'h5EED_0F_B17_5EED);
    model = new();
    source = new(rng, model);
    started = 1'b1;
    watchdog_edges = 300000;
    if (test_name == "fill" || test_name == "overflow" || test_name == "errors")
      watchdog_edges = 600000;
    $display("[0] test %s, seed %0d", test_name, seed);

    case (test_name)
      "workload":  test_workload();
      "fill":      test_fill();
      "latency":   test_latency();
      "stall_latency": test_stall_latency();
      "burst_latency": test_burst_latency();
      "stall_batches": test_stall_batches();
      "stall_sweep":   test_stall_sweep();
      "stall_status":  test_stall_status();
      "burst_batches": test_burst_batches();
      "burst_sweep":   test_burst_sweep();
      "beat_latency":  test_beat_latency();
      "mixed_latency": test_mixed_latency();
      "reconfig":  test_reconfig();
      "reset":     test_reset();
      "overflow":  test_overflow();
      "edges":     test_edges();
      "switch": begin
        test_switch();
        test_tie();
        test_handover();
        test_release();
      end
      "tie":       test_tie();
      "handover":  test_handover();
      "release":   test_release();
      "conflicts": begin
        test_conflicts();
        test_burst_batches();
        test_burst_sweep();
        test_beat_latency();
      end
      "random":    test_random();
      "random_latency": begin
        test_random();
        test_mixed_latency();
      end
      "errors": begin
        test_errors();
        test_duplicates();
      end
      "duplicates": test_duplicates();
      default:     stop({"unknown test ", test_name});
    endcase

    // Nothing may be left over
    wait_quiet();
    run_cycles(50);
    if (bitmap_valid !== 1'b0)
      fail("bitmap_valid high with nothing outstanding");
    unchecked_bits += deferred_bits.size();
    $display("[%0d] %0d words, %0d bits checked, %0d bits open to either value, %0d resets, %0d ties",
             edge_count, words_seen, checked_bits, unchecked_bits, resets_done, ties);
    $display("[%0d] %0d status packets with the duplicates bit checked, %0d left open after a possible overflow",
             edge_count, model.duplicates_checked, model.duplicates_unchecked);
    if (failures > 0)
      $display("BENCH FAIL %s", first_failure);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
