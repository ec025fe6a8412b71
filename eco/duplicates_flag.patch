diff -ru a/model/cf_model.py b/model/cf_model.py
--- a/model/cf_model.py
+++ b/model/cf_model.py
@@ -52,7 +52,7 @@
     ("configured", 0, 1),
     ("overflow", 1, 1),
     ("forced_pass_all", 2, 1),
-    ("zero_3", 3, 1),
+    ("duplicates", 3, 1),
     ("stash", 4, 4),
     ("kick_limit", 8, 8),
     ("error_count", 16, 16),
@@ -121,6 +121,11 @@
     has run since the last clear; after a walk the overflow flag and the stash
     count are unknown (None) until a status packet is observed. Before overflow
     every item is stored, and after it every probe returns one.
+
+    The duplicates flag of a status packet is predicted only while every
+    insert of its interval met a known stored set: no overflow can have
+    happened by the packet, and no sweep of the interval followed inserts
+    made while overflow was possible.
     """
 
     def __init__(self, lanes=4):
@@ -140,6 +145,9 @@
         self.error_count = 0
         self.status_queue = []
         self.clear()
+        self.duplicates = False
+        self.duplicates_open = False
+        self.interval_inserts = False
 
     def clear(self):
         self.items = set()
@@ -154,6 +162,12 @@
         self.component_buckets = {}
         self.excess = 0
 
+    def sweep(self):
+        # A sweep after inserts that may have met an overflow hides which of them were duplicates
+        if self.interval_inserts and self.overflow is not False:
+            self.duplicates_open = True
+        self.clear()
+
     def count_error(self):
         self.error_count = min(self.error_count + 1, ERROR_COUNT_MAX)
 
@@ -191,18 +205,21 @@
             self.alt_rows[argument] = value & 0xFFFF
             self.configured = False
         elif opcode == OP_COMMIT:
-            self.clear()
+            self.sweep()
             self.configured = True
         elif opcode == OP_CLEAR:
-            self.clear()
+            self.sweep()
         elif opcode == OP_KICK_LIMIT:
             self.kick_limit = min(value & 0xFF, MAX_KICK_LIMIT)
         elif opcode == OP_MODE:
             self.forced_pass_all = bool(value & 1)
         elif opcode == OP_SYNC:
-            # The packet takes the errors since the previous sync, and the count restarts
+            # The packet takes the errors and duplicates since the previous sync, and both restart
             self.status_queue.append(self.status(tag))
             self.error_count = 0
+            self.duplicates = False
+            self.duplicates_open = False
+            self.interval_inserts = False
         else:
             self.count_error()
 
@@ -222,7 +239,9 @@
         self.insert_item(make_item(index, fp, self.alt_rows), index)
 
     def insert_item(self, item, first):
+        self.interval_inserts = True
         if item in self.items:
+            self.duplicates = True
             return
         fp, low, high = item
         second = low if first == high else high
@@ -324,6 +343,7 @@
         value = (int(self.configured)
                  | overflow << 1
                  | int(self.forced_pass_all) << 2
+                 | int(self.duplicates) << 3
                  | stash << 4
                  | self.kick_limit << 8
                  | self.error_count << 16
@@ -336,6 +356,8 @@
             mask &= ~field_mask("stash")
         if self.overflow is not False:
             mask &= ~field_mask("item_count")
+        if self.overflow is not False or self.duplicates_open:
+            mask &= ~field_mask("duplicates")
         return Status(value & mask, mask, tag & 0xFF)
 
     def take_status(self):
@@ -718,6 +740,95 @@
     model.command(OP_SYNC)
     test.check(packet_errors() == [1], "a reset discards the errors counted before it")
 
+    # Each packet shows whether a duplicate was dropped since the previous sync, or since reset
+    test.section("duplicates flag per sync interval")
+    model = CuckooFilterModel()
+    load(model, identity_key, identity_alt)
+
+    def packet_flags():
+        return [(decode_status(packet.value)["duplicates"], packet.mask & field_mask("duplicates") != 0)
+                for packet in model.take_status()]
+
+    def pair_of(index, fp):
+        return index | fp << 13
+
+    first = 0x1234_5678
+    second = 0x0ABC_0123
+    third = 0x0765_4321
+    model.insert_key(first)
+    model.insert_key(first)
+    model.command(OP_SYNC, tag=1)
+    model.command(OP_SYNC, tag=2)
+    model.insert_key(second)
+    model.command(OP_SYNC, tag=3)
+    model.insert_key(first)
+    model.command(OP_SYNC, tag=4)
+    test.check(packet_flags() == [(1, True), (0, True), (0, True), (1, True)],
+               "duplicates before a sync, none, a new key, and a key stored before the sync")
+    model.build_beat(KIND_KEYS, third << 64 | third, keep=0b11)
+    model.command(OP_SYNC)
+    model.build_beat(KIND_PAIRS, pair_of(0x0321 ^ 0x1765, 0x3B2A) << 96 | pair_of(0x0321, 0x3B2A), keep=0b1001)
+    model.command(OP_SYNC)
+    test.check(packet_flags() == [(1, True), (1, True)], "duplicates within one key beat and one merge beat")
+    test.check(model.error_count == 0 and model.item_count == 4, "duplicates are neither errors nor items")
+
+    # Drops for other reasons are errors, not duplicates
+    model.build_beat(KIND_RESERVED, first << 64 | first)
+    model.build_beat(KIND_PAIRS, 0x0321 << 96 | 0x0321 << 64 | 0x0321 << 32 | 0x0321, keep=0xF)
+    model.command(0xEE)
+    model.command(OP_WRITE_KEY_ROW, 0, 0, identity_key[0])
+    model.insert_key(first)
+    model.insert_pair(0x1678, 0x91A2)
+    model.command(OP_SYNC)
+    packets = model.take_status()
+    test.check([decode_status(packet.value)["duplicates"] for packet in packets] == [0]
+               and decode_status(packets[0].value)["error_count"] == 8,
+               "reserved beats, zero fingerprints, bad opcodes and unconfigured drops are not duplicates")
+
+    # A sweep neither sets nor clears the flag
+    model.command(OP_COMMIT)
+    model.insert_key(first)
+    model.command(OP_SYNC)
+    model.insert_key(first)
+    model.command(OP_CLEAR)
+    model.command(OP_SYNC)
+    model.insert_key(second)
+    model.command(OP_CLEAR)
+    model.insert_key(second)
+    model.command(OP_SYNC)
+    model.command(OP_CLEAR)
+    model.command(OP_SYNC)
+    test.check(packet_flags() == [(0, True), (1, True), (0, True), (0, True)],
+               "a key new after the commit, a duplicate before a clear, a key again after a clear, a clear alone")
+
+    # A reset clears the flag
+    model.insert_key(second)
+    model.insert_key(second)
+    model.reset()
+    load(model, identity_key, identity_alt)
+    model.command(OP_SYNC)
+    test.check(packet_flags() == [(0, True)], "a reset discards the duplicates before it")
+
+    # Not predicted once an overflow is possible, until a sync after a sweep that no insert preceded
+    model = CuckooFilterModel()
+    load(model, identity_key, [1 << row for row in range(ALT_ROWS - 1)] + [0])
+    same_pair = [(fp << 13) | 0x0055 for fp in range(0x0800, 0x10000, 0x0800)]
+    for key in same_pair[:10]:
+        model.insert_key(key)
+    test.check(model.overflow is None, "a walk on one bucket pair")
+    model.insert_key(same_pair[0])
+    model.command(OP_SYNC)
+    model.insert_key(same_pair[1])
+    model.command(OP_CLEAR)
+    model.insert_key(same_pair[1])
+    model.command(OP_SYNC)
+    model.command(OP_CLEAR)
+    model.insert_key(same_pair[2])
+    model.insert_key(same_pair[2])
+    model.command(OP_SYNC)
+    test.check(packet_flags() == [(0, False), (0, False), (1, True)],
+               "open after a walk and across a sweep that followed inserts, predicted after a clean sweep")
+
     # Overflow with a kick limit of zero: 32 items share one bucket pair
     test.section("overflow with a kick limit of zero")
     narrow_alt = [1 << row for row in range(ALT_ROWS - 1)] + [0]
diff -ru a/rtl/alaotra_cf.sv b/rtl/alaotra_cf.sv
--- a/rtl/alaotra_cf.sv
+++ b/rtl/alaotra_cf.sv
@@ -87,6 +87,8 @@
   logic               engine_idle;
   logic               overflow;
   logic [1:0]         stored_count;
+  logic               decision_valid;
+  logic               decision_unique;
   logic               status_valid;
   logic [WORD_W-1:0]  status_data;
   logic [TAG_W-1:0]   status_tag;
@@ -213,6 +215,8 @@
     .overflow(overflow),
     .stash_valid(stash_valid),
     .stored_count(stored_count),
+    .decision_valid(decision_valid),
+    .decision_unique(decision_unique),
     .clear(clear),
     .sweep_active(sweep_active),
     .sweep_row(sweep_row),
@@ -334,7 +338,9 @@
     .stash_index(stash_index),
     .stash_other(stash_other),
     .overflow(overflow),
-    .stored_count(stored_count)
+    .stored_count(stored_count),
+    .decision_valid(decision_valid),
+    .decision_unique(decision_unique)
   );
 
   // Share each lane's requester port with the insert engine. The lanes are
diff -ru a/rtl/cf_insert_engine.sv b/rtl/cf_insert_engine.sv
--- a/rtl/cf_insert_engine.sv
+++ b/rtl/cf_insert_engine.sv
@@ -48,7 +48,9 @@
   output logic [STASH_ENTRIES-1:0][IDX_W-1:0]     stash_index,
   output logic [STASH_ENTRIES-1:0][IDX_W-1:0]     stash_other,
   output logic                                    overflow,
-  output logic [1:0]                              stored_count
+  output logic [1:0]                              stored_count,
+  output logic                                    decision_valid,
+  output logic                                    decision_unique
 );
 
   localparam int IN_FLIGHT = 8;
@@ -885,6 +887,10 @@
 
   assign stored_count = {1'b0, stored};
 
+  // Decisions for the duplicates flag: an item that is not unique is dropped
+  assign decision_valid = decide_valid;
+  assign decision_unique = decide_valid & ~duplicate;
+
   // ---------------------------------------------------------------------------
   // Retry entries
 
diff -ru a/rtl/cf_packet_decoder.sv b/rtl/cf_packet_decoder.sv
--- a/rtl/cf_packet_decoder.sv
+++ b/rtl/cf_packet_decoder.sv
@@ -35,6 +35,8 @@
   input  logic                     overflow,
   input  logic [STASH_ENTRIES-1:0] stash_valid,
   input  logic [1:0]               stored_count,
+  input  logic                     decision_valid,
+  input  logic                     decision_unique,
   output logic                     clear,
 
   // Clear sweep
@@ -113,6 +115,10 @@
   logic                     error_carrying;
   logic                     item_carrying;
   logic [3:0]               stash_used;
+  logic                     decision_seen;
+  logic                     decision_unique_seen;
+  logic                     duplicate_pending;
+  logic                     duplicates_seen;
 
   // Port transfer
   assign port_accept = build_valid & build_ready_local;
@@ -365,6 +371,31 @@
     .carrying(item_carrying)
   );
 
+  // Duplicates flag. The engine's decision is registered first, like the
+  // error step, and a drop is a decision that was not unique. A drop decided
+  // in cycle D sets the flag at edge D+2, and the earliest sync executes at
+  // edge D+3, so no stage may be added on this path.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      decision_seen <= 1'b0;
+    end else begin
+      decision_seen <= decision_valid;
+    end
+    decision_unique_seen <= decision_unique;
+  end
+
+  assign duplicate_pending = decision_seen & ~decision_unique_seen;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      duplicates_seen <= 1'b0;
+    end else if (sync_go) begin
+      duplicates_seen <= 1'b0;
+    end else if (duplicate_pending) begin
+      duplicates_seen <= 1'b1;
+    end
+  end
+
   // Status packet
   always_comb begin
     stash_used = '0;
@@ -386,7 +417,7 @@
   always_ff @(posedge clk) begin
     if (sync_go) begin
       status_tag <= command_tag;
-      status_data <= {4'd0, 4'(LANES), item_count, error_count, kick_limit, stash_used, 1'b0, forced, overflow, configured};
+      status_data <= {4'd0, 4'(LANES), item_count, error_count, kick_limit, stash_used, duplicates_seen, forced, overflow, configured};
     end
   end
 
diff -ru a/tb/alaotra_cf_tb.sv b/tb/alaotra_cf_tb.sv
--- a/tb/alaotra_cf_tb.sv
+++ b/tb/alaotra_cf_tb.sv
@@ -79,6 +79,7 @@
   longint    edge_count;
   longint    watchdog_edges;
   int        failures;
+  int        failure_limit;
   string     first_failure;
 
   // Reset tracking
@@ -200,7 +201,7 @@
     if (failures == 1)
       first_failure = why;
     $display("ERROR at edge %0d: %s", edge_count + 1, why);
-    if (failures >= MAX_FAILURES) begin
+    if (failures >= failure_limit) begin
       $display("BENCH FAIL %s", first_failure);
       $finish;
     end
@@ -2690,6 +2691,645 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Duplicates flag per sync interval
+  // ------------------------------------------------------------------
+
+  // Beats for the duplicates run
+  localparam int DUP_FRESH = 0;
+  localparam int DUP_RECENT = 1;
+  localparam int DUP_STORED = 2;
+  localparam int DUP_IN_BEAT = 3;
+  localparam int DUP_IN_MERGE = 4;
+  localparam int DUP_RESERVED = 5;
+  localparam int DUP_ZERO_PAIRS = 6;
+  localparam int DUP_BAD_OPCODE = 7;
+  localparam int DUP_KINDS = 8;
+
+  // The run works out each packet's duplicates bit and error count from its own stimulus
+  bit        dup_item_used[int];
+  bit [63:0] dup_stored[$];
+  bit        dup_pending;
+  int        dup_pending_errors;
+  bit        dup_expected[$];
+  int        dup_expected_errors[$];
+
+  function automatic string dup_kind_name(int kind);
+    case (kind)
+      DUP_FRESH:      return "new keys";
+      DUP_RECENT:     return "key 0 repeats the last stored key";
+      DUP_STORED:     return "key 1 repeats an older stored key";
+      DUP_IN_BEAT:    return "key 1 equal to key 0";
+      DUP_IN_MERGE:   return "pair 3 repeats pair 0 by its other bucket";
+      DUP_RESERVED:   return "reserved beat of stored keys";
+      DUP_ZERO_PAIRS: return "four equal zero-fingerprint pairs";
+      default:        return "unknown opcode";
+    endcase
+  endfunction
+
+  // Draw a key whose item the run has not used under the loaded coefficients
+  function automatic bit [63:0] dup_new_key();
+    bit [63:0] key;
+    int        id;
+    do begin
+      key = source.fresh_key();
+      id = model.hash.item_of_key(key);
+    end while (dup_item_used.exists(id));
+    dup_item_used[id] = 1;
+    return key;
+  endfunction
+
+  function automatic bit [31:0] dup_pair(bit [63:0] key, bit other_bucket);
+    bit [15:0] fp;
+    bit [12:0] i1;
+    bit [12:0] i2;
+    bit [2:0]  ignored;
+    model.hash.key_item(key, fp, i1, i2);
+    ignored = 3'(rng.below(8));
+    return {ignored, fp, other_bucket ? i2 : i1};
+  endfunction
+
+  // One beat of a kind, on a configured filter that holds at least two stored keys
+  function automatic build_beat_t dup_beat(int kind);
+    build_beat_t b;
+    bit [63:0]   first;
+    bit [63:0]   second;
+    bit [63:0]   third;
+    bit [31:0]   pairs[4];
+    bit [31:0]   zero_pair;
+    bit          side;
+    bit [7:0]    opcode;
+    case (kind)
+      DUP_FRESH: begin
+        first = dup_new_key();
+        second = dup_new_key();
+        b = source.key_beat(first, second, 2'b11);
+        dup_stored.push_back(first);
+        dup_stored.push_back(second);
+      end
+      DUP_RECENT: begin
+        first = dup_stored[dup_stored.size() - 1];
+        second = dup_new_key();
+        b = source.key_beat(first, second, 2'b11);
+        dup_stored.push_back(second);
+        dup_pending = 1;
+      end
+      DUP_STORED: begin
+        second = dup_stored[rng.below(dup_stored.size())];
+        first = dup_new_key();
+        b = source.key_beat(first, second, 2'b11);
+        dup_stored.push_back(first);
+        dup_pending = 1;
+      end
+      DUP_IN_BEAT: begin
+        first = dup_new_key();
+        b = source.key_beat(first, first, 2'b11);
+        dup_stored.push_back(first);
+        dup_pending = 1;
+      end
+      DUP_IN_MERGE: begin
+        first = dup_new_key();
+        second = dup_new_key();
+        third = dup_new_key();
+        side = rng.chance(50);
+        pairs[0] = dup_pair(first, side);
+        pairs[1] = dup_pair(second, rng.chance(50));
+        pairs[2] = dup_pair(third, rng.chance(50));
+        pairs[3] = dup_pair(first, !side);
+        b = source.merge_beat(pairs, 4'hF);
+        dup_stored.push_back(first);
+        dup_stored.push_back(second);
+        dup_stored.push_back(third);
+        dup_pending = 1;
+      end
+      DUP_RESERVED: begin
+        first = dup_stored[rng.below(dup_stored.size())];
+        second = dup_stored[rng.below(dup_stored.size())];
+        b = source.key_beat(first, second, 2'b11);
+        b.kind = KIND_RESERVED;
+        dup_pending_errors += 1;
+      end
+      DUP_ZERO_PAIRS: begin
+        zero_pair = 32'(rng.next64());
+        zero_pair[28:13] = 16'd0;
+        for (int j = 0; j < 4; j++)
+          pairs[j] = zero_pair;
+        b = source.merge_beat(pairs, 4'hF);
+        dup_pending_errors += 4;
+      end
+      default: begin
+        opcode = 8'(8 + rng.below(248));
+        b = source.command_beat(opcode, 8'd0, rng.next64(), 8'd0);
+        dup_pending_errors += 1;
+      end
+    endcase
+    return b;
+  endfunction
+
+  // A sync takes the interval's expected fields and starts the next interval
+  function automatic build_beat_t dup_sync();
+    dup_expected.push_back(dup_pending);
+    dup_expected_errors.push_back(dup_pending_errors);
+    dup_pending = 0;
+    dup_pending_errors = 0;
+    return sync_beat();
+  endfunction
+
+  // A clear or commit empties the filter and leaves the interval's fields alone
+  function automatic build_beat_t dup_sweep(bit [7:0] opcode);
+    dup_stored.delete();
+    return source.command_beat(opcode, 8'd0, rng.next64(), 8'd0);
+  endfunction
+
+  function automatic void dup_check(string what, int seen, int expected);
+    if (seen != expected) begin
+      $error("%s %0d, expected %0d", what, seen, expected);
+      fail($sformatf("%s %0d, expected %0d", what, seen, expected));
+    end
+  endfunction
+
+  function automatic void dup_check_packet(string label, int number, bit [63:0] d, bit [7:0] tag,
+                                           bit expected, int errors);
+    $display("[%0d] check %s, packet %0d (tag %0d): duplicates %0d, expected %0d; errors %0d, expected %0d",
+             edge_count, label, number, tag, d[3], expected, d[31:16], errors);
+    if (d[1])
+      stop($sformatf("bench: %s, packet %0d reports overflow, which the run must never reach", label,
+                     number));
+    dup_check($sformatf("%s, packet %0d: duplicates", label, number), int'(d[3]), int'(expected));
+    dup_check($sformatf("%s, packet %0d: error count", label, number), int'(d[31:16]), errors);
+  endfunction
+
+  // Wait for the traffic to finish, then compare every packet after seen with the expected fields
+  task automatic expect_duplicates(string label, int seen);
+    wait_quiet();
+    if (status_data.size() - seen != dup_expected.size()) begin
+      $error("%s: %0d status packets, expected %0d", label, status_data.size() - seen,
+             dup_expected.size());
+      fail($sformatf("%s: %0d status packets, expected %0d", label, status_data.size() - seen,
+                     dup_expected.size()));
+    end else begin
+      foreach (dup_expected[i])
+        dup_check_packet(label, i + 1, status_data[seen + i], status_tag[seen + i], dup_expected[i],
+                         dup_expected_errors[i]);
+    end
+    dup_expected.delete();
+    dup_expected_errors.delete();
+  endtask
+
+  // Load the given coefficients and commit
+  task automatic dup_reload(bit [63:0] key_rows[KEY_ROWS], bit [15:0] alt_rows[ALT_ROWS]);
+    build_beat_t beats[$];
+    bit [63:0]   d;
+    for (int r = 0; r < KEY_ROWS; r++)
+      beats.push_back(source.command_beat(OP_WRITE_KEY, 8'(r), key_rows[r], 8'd0));
+    for (int r = 0; r < ALT_ROWS; r++)
+      beats.push_back(source.command_beat(OP_WRITE_ALT, 8'(r), 64'(alt_rows[r]), 8'd0));
+    beats.push_back(source.command_beat(OP_COMMIT, 8'd0, rng.next64(), 8'd0));
+    source.push_build_batch(beats);
+    sync_wait(d);
+    show_status("coefficients reloaded", d);
+  endtask
+
+  // Check that the first beats offered from the release on were taken at the first edge
+  function automatic void dup_check_first_access();
+    $display("[%0d] check first beats after the reset: probe at edge %0d, build at edge %0d, readies high from edge %0d",
+             edge_count, last_probe_start, last_build_start, rise_edge);
+    if (last_probe_start != rise_edge + 1 || last_build_start != rise_edge + 1) begin
+      $error("first beats after reset taken at edges %0d and %0d, readies high from edge %0d",
+             last_probe_start, last_build_start, rise_edge);
+      fail($sformatf("first beats after reset taken at edges %0d and %0d, readies high from edge %0d",
+                     last_probe_start, last_build_start, rise_edge));
+    end
+  endfunction
+
+  // Reset at a transfer on a stream (1 build, 3 bitmap) while duplicates are counted, then
+  // offer a probe batch and a build beat from the release on; the first packet shows none
+  task automatic dup_reset(int stream, int length, int seen);
+    build_beat_t beats[$];
+    bit [63:0]   keys[$];
+    bit [63:0]   key;
+    int          arrived;
+    string       stream_name;
+
+    stream_name = (stream == 1) ? "build" : "bitmap";
+    $display("[%0d] reset at the next %s transfer, %0d edges low, a duplicate pending in the model: %0d",
+             edge_count, stream_name, length, model.duplicates);
+    assert_reset_on(stream, length);
+
+    // Packets sent up to edge R keep their intervals, the rest are lost
+    arrived = status_data.size() - seen;
+    if (arrived > dup_expected.size())
+      stop("bench: more packets before the reset than syncs");
+    for (int i = 0; i < arrived; i++)
+      dup_check_packet("packet before the reset", i + 1, status_data[seen + i], status_tag[seen + i],
+                       dup_expected[i], dup_expected_errors[i]);
+    $display("[%0d] %0d of %0d packets left before the reset", edge_count, arrived,
+             dup_expected.size());
+    dup_expected.delete();
+    dup_expected_errors.delete();
+    dup_pending = 0;
+    dup_pending_errors = 0;
+    dup_stored.delete();
+    dup_item_used.delete();
+
+    // Both streams offer from the release on; the unconfigured filter drops both keys as errors
+    tie_neutral = 1;
+    seen = status_data.size();
+    source.fresh_keys(5, keys);
+    source.push_probe_batch(keys, 0);
+    key = source.fresh_key();
+    beats.push_back(source.key_beat(key, key, 2'b11));
+    dup_pending_errors += 2;
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    wait_ready_rise();
+    dup_check_first_access();
+    tie_neutral = 0;
+    expect_duplicates("first packet after the reset", seen);
+  endtask
+
+  task automatic test_duplicates();
+    build_beat_t beats[$];
+    bit [63:0]   keys[$];
+    bit [63:0]   before_reset[$];
+    bit [63:0]   d;
+    bit [63:0]   key;
+    bit [63:0]   key_rows[KEY_ROWS];
+    bit [15:0]   alt_rows[ALT_ROWS];
+    bit [31:0]   pairs[4];
+    bit [12:0]   bucket;
+    bit [7:0]    tag;
+    int          seen;
+    int          row;
+    longint      at_edge;
+    longint      gap;
+    longint      narrowest;
+    longint      widest;
+
+    power_up();
+
+    // Drops while unconfigured are errors, even of equal keys and pairs
+    $display("[%0d] equal keys and pairs while unconfigured, a reserved beat, zero-fingerprint pairs",
+             edge_count);
+    seen = status_data.size();
+    key = source.fresh_key();
+    beats.push_back(source.key_beat(key, key, 2'b11));
+    pairs[0] = 32'(rng.next64());
+    pairs[0][28:13] = 16'h1234;
+    for (int j = 1; j < 4; j++)
+      pairs[j] = pairs[0];
+    beats.push_back(source.merge_beat(pairs, 4'hF));
+    beats.push_back(source.key_beat(key, key, 2'b11));
+    beats[beats.size() - 1].kind = KIND_RESERVED;
+    dup_pending_errors += 2 + 4 + 1;
+    beats.push_back(dup_sync());
+    beats.push_back(source.zero_pairs_beat());
+    dup_pending_errors += 4;
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    expect_duplicates("unconfigured", seen);
+
+    configure(1);
+    for (int r = 0; r < KEY_ROWS; r++)
+      key_rows[r] = model.hash.key_row[r];
+    for (int r = 0; r < ALT_ROWS; r++)
+      alt_rows[r] = model.hash.alt_row[r];
+
+    $display("[%0d] duplicates before and after a sync, and intervals with none", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_STORED));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_RECENT));
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_RECENT));
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+
+    // The same in one-beat batches, with a probe batch between
+    beats.delete();
+    beats.push_back(dup_beat(DUP_FRESH));
+    source.push_build_batch(beats);
+    source.fresh_keys(6, keys);
+    source.push_probe_batch(keys, 1);
+    beats.delete();
+    beats.push_back(dup_beat(DUP_RECENT));
+    source.push_build_batch(beats);
+    beats.delete();
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    beats.delete();
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    expect_duplicates("before and after a sync", seen);
+
+    $display("[%0d] duplicates within one key beat and within one merge beat", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_IN_BEAT));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_IN_MERGE));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_IN_BEAT));
+    beats.push_back(dup_beat(DUP_IN_MERGE));
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    expect_duplicates("within one beat", seen);
+
+    // Every pair of kinds in the beats before and after a sync
+    $display("[%0d] a duplicate or an error in the beat before each sync and in the beat after it",
+             edge_count);
+    seen = status_data.size();
+    beats.delete();
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    for (int ahead = 0; ahead < DUP_KINDS; ahead++)
+      for (int behind = 0; behind < DUP_KINDS; behind++) begin
+        beats.push_back(dup_beat(ahead));
+        beats.push_back(dup_sync());
+        beats.push_back(dup_beat(behind));
+      end
+    beats.push_back(dup_sync());
+    build_edges.delete();
+    build_idle_ready = 0;
+    keep_build_edges = 1;
+    source.push_build_batch(beats);
+    expect_duplicates("next to syncs", seen);
+    keep_build_edges = 0;
+
+    // Report how closely the port took each sync and its two neighbours
+    if (build_edges.size() != beats.size() || build_idle_ready != 0)
+      stop($sformatf("bench: %0d of %0d build beats recorded, port ready and idle at %0d edges",
+                     build_edges.size(), beats.size(), build_idle_ready));
+    narrowest = build_edges[3] - build_edges[2];
+    widest = narrowest;
+    for (int i = 3; i < beats.size() - 1; i += 3)
+      for (int side = 0; side < 2; side++) begin
+        gap = build_edges[i + side] - build_edges[i + side - 1];
+        if (gap < narrowest)
+          narrowest = gap;
+        if (gap > widest)
+          widest = gap;
+      end
+    $display("[%0d] beats next to a sync taken %0d to %0d edges apart, each at the first edge with build_ready high",
+             edge_count, narrowest, widest);
+
+    $display("[%0d] syncs back to back", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    beats.push_back(dup_beat(DUP_STORED));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_IN_BEAT));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    beats.delete();
+    beats.push_back(dup_beat(DUP_IN_MERGE));
+    source.push_build_batch(beats);
+    for (int i = 0; i < 2; i++) begin
+      beats.delete();
+      beats.push_back(dup_sync());
+      source.push_build_batch(beats);
+    end
+    expect_duplicates("back to back", seen);
+
+    $display("[%0d] syncs back to back behind a stalled bitmap stream", edge_count);
+    seen = status_data.size();
+    ready_low_left = 300;
+    beats.delete();
+    beats.push_back(dup_beat(DUP_RECENT));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_IN_MERGE));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    expect_duplicates("back to back, stalled", seen);
+
+    $display("[%0d] errors that are not duplicates on a configured filter", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    beats.push_back(dup_beat(DUP_RESERVED));
+    beats.push_back(dup_beat(DUP_ZERO_PAIRS));
+    beats.push_back(dup_beat(DUP_BAD_OPCODE));
+    row = ALT_ROWS + rng.below(64);
+    beats.push_back(source.command_beat(OP_WRITE_ALT, 8'(row), rng.next64(), 8'd0));
+    dup_pending_errors += 1;
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    expect_duplicates("errors on a configured filter", seen);
+
+    // A row write unconfigures the filter, so stored keys are dropped as errors until the
+    // commit, whose sweep leaves them new again
+    $display("[%0d] stored keys and pairs while unconfigured by a row write, then after the commit",
+             edge_count);
+    seen = status_data.size();
+    keys.delete();
+    keys.push_back(dup_stored[dup_stored.size() - 1]);
+    keys.push_back(dup_stored[dup_stored.size() - 2]);
+    row = rng.below(KEY_ROWS);
+    beats.delete();
+    beats.push_back(source.command_beat(OP_WRITE_KEY, 8'(row), key_rows[row], 8'd0));
+    beats.push_back(source.key_beat(keys[0], keys[1], 2'b11));
+    pairs[0] = dup_pair(keys[0], 1'b1);
+    for (int j = 1; j < 4; j++)
+      pairs[j] = 32'(rng.next64());
+    beats.push_back(source.merge_beat(pairs, 4'b0001));
+    dup_pending_errors += 3;
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sweep(OP_COMMIT));
+    beats.push_back(source.key_beat(keys[0], keys[1], 2'b11));
+    beats.push_back(dup_sync());
+    beats.push_back(source.key_beat(keys[1], keys[0], 2'b11));
+    dup_pending = 1;
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    dup_stored.push_back(keys[0]);
+    dup_stored.push_back(keys[1]);
+    expect_duplicates("unconfigured by a row write", seen);
+
+    $display("[%0d] a clear between two syncs", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_STORED));
+    beats.push_back(dup_sweep(OP_CLEAR));
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+
+    // Keys after the clear that equal keys before it
+    keys.delete();
+    keys.push_back(dup_stored[0]);
+    keys.push_back(dup_stored[1]);
+    beats.push_back(dup_sweep(OP_CLEAR));
+    beats.push_back(source.key_beat(keys[0], keys[1], 2'b11));
+    dup_stored.push_back(keys[0]);
+    dup_stored.push_back(keys[1]);
+    beats.push_back(dup_sync());
+
+    // A duplicate after the clear, a clear that follows a sync, and a commit
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sweep(OP_CLEAR));
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_RECENT));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sweep(OP_CLEAR));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_IN_BEAT));
+    beats.push_back(dup_sweep(OP_COMMIT));
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    expect_duplicates("clear between syncs", seen);
+
+    // Fill one closed bucket pair past its eight slots, then insert each item again
+    $display("[%0d] a full bucket pair with items in the stash, then each item again", edge_count);
+    seen = status_data.size();
+    do begin
+      bit taken;
+      bucket = 13'(rng.below(4096));
+      taken = 0;
+      foreach (dup_item_used[id])
+        if ((id & 'hFFF) == int'(bucket))
+          taken = 1;
+      if (!taken)
+        break;
+    end while (1);
+    keys.delete();
+    while (keys.size() < 10) begin
+      bit [15:0] fp;
+      int        id;
+      fp = 16'(1 + rng.below(65535));
+      id = model.hash.item_of_pair(fp, bucket);
+      if (!dup_item_used.exists(id)) begin
+        dup_item_used[id] = 1;
+        keys.push_back(source.key_for(fp, rng.chance(50) ? bucket : bucket ^ 13'h1000));
+      end
+    end
+    beats.delete();
+    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd3, 8'd0));
+    foreach (keys[i])
+      beats.push_back(source.key_beat(keys[i], source.fresh_key(), 2'b01));
+    beats.push_back(dup_sync());
+    tag = source.next_sync_tag - 8'd1;
+    source.push_build_batch(beats);
+    wait_status(tag, seen, d, at_edge);
+    $display("[%0d] check stash entries after ten items on one pair: %0d, expected 2", edge_count,
+             d[7:4]);
+    dup_check("stash entries after ten items on one pair", int'(d[7:4]), 2);
+    beats.delete();
+    foreach (keys[i]) begin
+      case (i % 3)
+        0: beats.push_back(source.key_beat(keys[i], source.fresh_key(), 2'b01));
+        1: beats.push_back(source.key_beat(source.fresh_key(), keys[i], 2'b10));
+        default: begin
+          pairs[0] = dup_pair(keys[i], rng.chance(50));
+          for (int j = 1; j < 4; j++)
+            pairs[j] = 32'(rng.next64());
+          beats.push_back(source.merge_beat(pairs, 4'b0001));
+        end
+      endcase
+      dup_pending = 1;
+      beats.push_back(dup_sync());
+    end
+    source.push_build_batch(beats);
+    expect_duplicates("items of a pair with a stash", seen);
+    sync_wait(d);
+    $display("[%0d] check stash entries after the repeats: %0d, expected 2", edge_count, d[7:4]);
+    dup_check("stash entries after the repeats", int'(d[7:4]), 2);
+    beats.delete();
+    beats.push_back(source.command_beat(OP_KICK_LIMIT, 8'd0, 64'd128, 8'd0));
+    beats.push_back(dup_sweep(OP_CLEAR));
+    source.push_build_batch(beats);
+
+    // Resets while duplicates are counted, each followed by a build beat at the first edge
+    $display("[%0d] reset in mid-build with duplicates counted", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_IN_BEAT));
+    beats.push_back(dup_sync());
+    tag = source.next_sync_tag - 8'd1;
+    repeat (300)
+      beats.push_back(dup_beat(rng.chance(50) ? DUP_STORED : DUP_IN_BEAT));
+    source.push_build_batch(beats);
+    wait_status(tag, seen, d, at_edge);
+    run_cycles(20 + rng.below(100));
+    if (!model.duplicates)
+      stop("bench: no duplicate accepted ahead of the reset");
+    before_reset = dup_stored;
+    dup_reset(1, 1 + rng.below(4), seen);
+
+    // The same coefficients again: keys stored before the reset are new
+    $display("[%0d] keys stored before the reset, under the same coefficients", edge_count);
+    dup_reload(key_rows, alt_rows);
+    seen = status_data.size();
+    beats.delete();
+    for (int i = 0; i < 4; i++) begin
+      dup_item_used[model.hash.item_of_key(before_reset[i])] = 1;
+      dup_stored.push_back(before_reset[i]);
+    end
+    beats.push_back(source.key_beat(before_reset[0], before_reset[1], 2'b11));
+    beats.push_back(source.key_beat(before_reset[2], before_reset[3], 2'b11));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_IN_MERGE));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    expect_duplicates("after the reset", seen);
+
+    $display("[%0d] single-edge reset at the transfer of a status packet that shows a duplicate",
+             edge_count);
+    seen = status_data.size();
+    ready_low_left = 1000;
+    beats.delete();
+    beats.push_back(dup_beat(DUP_RECENT));
+    beats.push_back(dup_sync());
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_sync());
+    repeat (40)
+      beats.push_back(dup_beat(DUP_IN_BEAT));
+    source.push_build_batch(beats);
+    while (source.build_queue.size() > 0 || build_offering) begin
+      step();
+      if (ready_low_left == 0)
+        stop("bench: build beats not all taken behind the stalled bitmap stream");
+    end
+    if (!model.duplicates)
+      stop("bench: no duplicate accepted ahead of the reset");
+    run_cycles(20);
+    ready_low_left = 0;
+    dup_reset(3, 1, seen);
+    configure(1);
+    seen = status_data.size();
+    beats.delete();
+    beats.push_back(dup_beat(DUP_FRESH));
+    beats.push_back(dup_beat(DUP_RECENT));
+    beats.push_back(dup_sync());
+    source.push_build_batch(beats);
+    expect_duplicates("after the second reset", seen);
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
 
@@ -2711,7 +3351,10 @@
     scan_in = '0;
     edge_count = 0;
     failures = 0;
+    failure_limit = MAX_FAILURES;
     first_failure = "";
+    dup_pending = 0;
+    dup_pending_errors = 0;
     reset_seen = 0;
     in_reset = 0;
     awaiting_rise = 0;
@@ -2789,6 +3432,7 @@
     void'($value$plusargs("seed=%d", seed));
     trace_from = 0;
     trace_to = -1;
+    void'($value$plusargs("max_failures=%d", failure_limit));
     if ($value$plusargs("trace=%d", trace_from))
       void'($value$plusargs("trace_to=%d", trace_to));
     rng = new(64'(seed));
@@ -2797,7 +3441,7 @@
     source = new(rng, model);
     started = 1'b1;
     watchdog_edges = 300000;
-    if (test_name == "fill" || test_name == "overflow")
+    if (test_name == "fill" || test_name == "overflow" || test_name == "errors")
       watchdog_edges = 600000;
     $display("[0] test %s, seed %0d", test_name, seed);
 
@@ -2812,7 +3456,11 @@
       "switch":    test_switch();
       "conflicts": test_conflicts();
       "random":    test_random();
-      "errors":    test_errors();
+      "errors": begin
+        test_errors();
+        test_duplicates();
+      end
+      "duplicates": test_duplicates();
       default:     stop({"unknown test ", test_name});
     endcase
 
@@ -2824,6 +3472,8 @@
     unchecked_bits += deferred_bits.size();
     $display("[%0d] %0d words, %0d bits checked, %0d bits open to either value, %0d resets, %0d ties",
              edge_count, words_seen, checked_bits, unchecked_bits, resets_done, ties);
+    $display("[%0d] %0d status packets with the duplicates bit checked, %0d left open after a possible overflow",
+             edge_count, model.duplicates_checked, model.duplicates_unchecked);
     if (failures > 0)
       $display("BENCH FAIL %s", first_failure);
     else
diff -ru a/tb/cf_tb_pkg.sv b/tb/cf_tb_pkg.sv
--- a/tb/cf_tb_pkg.sv
+++ b/tb/cf_tb_pkg.sv
@@ -58,6 +58,8 @@
     int       stash_high;
     int       kick_limit;
     int       errors;
+    bit       duplicates;
+    bit       duplicates_open;
     int       items;
     int       serial;
     int       epoch;
@@ -218,6 +220,11 @@
     bit     items[int];
     int     item_total;
     int     errors;
+    bit     duplicates;
+    bit     duplicates_open;
+    bit     interval_inserts;
+    int     duplicates_checked;
+    int     duplicates_unchecked;
     int     serial;
     int     epoch;
     int     lanes;
@@ -228,6 +235,8 @@
       lanes = -1;
       problem = "";
       epoch = 0;
+      duplicates_checked = 0;
+      duplicates_unchecked = 0;
       reset_state();
     endfunction
 
@@ -241,9 +250,16 @@
       forced = 0;
       errors = 0;
       sweep();
+      duplicates = 0;
+      duplicates_open = 0;
+      interval_inserts = 0;
     endfunction
 
+    // Which items were stored before a sweep is certain only if no overflow can have
+    // happened, so a sweep after an uncertain insert leaves the interval's duplicates open
     function void sweep();
+      if (interval_inserts && overflow != OVF_CLEAR)
+        duplicates_open = 1;
       items.delete();
       item_total = 0;
       stash_low = 0;
@@ -259,8 +275,11 @@
     endfunction
 
     function void insert(int id);
-      if (items.exists(id))
+      interval_inserts = 1;
+      if (items.exists(id)) begin
+        duplicates = 1;
         return;
+      end
       items[id] = 1;
       item_total++;
       serial++;
@@ -345,13 +364,18 @@
           status.stash_high = stash_high;
           status.kick_limit = kick_limit;
           status.errors = errors;
+          status.duplicates = duplicates;
+          status.duplicates_open = duplicates_open;
           status.items = item_total;
           status.serial = serial;
           status.epoch = epoch;
           statuses.push_back(status);
 
-          // Restart the count at the edge that takes the packet's fields
+          // Restart the count and the duplicates flag at the edge that takes the packet's fields
           errors = 0;
+          duplicates = 0;
+          duplicates_open = 0;
+          interval_inserts = 0;
         end
         default:
           count_error();
@@ -400,7 +424,7 @@
         why = $sformatf("configured %0d, expected %0d", data[0], wanted.configured);
       else if (data[2] != wanted.forced)
         why = $sformatf("forced pass-all %0d, expected %0d", data[2], wanted.forced);
-      else if (data[3] != 0 || data[63:60] != 0)
+      else if (data[63:60] != 0)
         why = "reserved bits set";
       else if (int'(data[15:8]) != wanted.kick_limit)
         why = $sformatf("kick limit %0d, expected %0d", data[15:8], wanted.kick_limit);
@@ -416,9 +440,17 @@
         why = $sformatf("item count %0d, expected %0d", data[55:32], wanted.items);
       else if (lanes_seen < 2 || lanes_seen > 4 || (lanes >= 0 && lanes_seen != lanes))
         why = $sformatf("lanes %0d", lanes_seen);
+      else if (!overflow_seen && !wanted.duplicates_open && data[3] != wanted.duplicates)
+        why = $sformatf("duplicates %0d, expected %0d", data[3], wanted.duplicates);
       if (why != "")
         return why;
 
+      // After an overflow the stored set depends on the eviction order
+      if (overflow_seen || wanted.duplicates_open)
+        duplicates_unchecked++;
+      else
+        duplicates_checked++;
+
       // Learn what the packet tells about overflow and the stash
       lanes = lanes_seen;
       if (wanted.epoch == epoch) begin
diff -ru a/tests/cases/model_identity.json b/tests/cases/model_identity.json
--- a/tests/cases/model_identity.json
+++ b/tests/cases/model_identity.json
@@ -24,7 +24,7 @@
   {"batch": 1, "bits": "11"},
   {"status": "0x0400000000008000", "mask": "0xffffffffffffffff", "tag": 16},
   {"batch": 2, "bits": "110101"},
-  {"status": "0x0400000200018001", "mask": "0xffffffffffffffff", "tag": 17},
+  {"status": "0x0400000200018009", "mask": "0xffffffffffffffff", "tag": 17},
   {"batch": 3, "bits": "1"},
   {"batch": 4, "bits": "0"},
   {"batch": 5, "bits": ""},
