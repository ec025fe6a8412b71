--- a/design.json
+++ b/design.json
@@ -55,7 +55,8 @@
       "+test=switch +seed=8",
       "+test=conflicts +seed=9",
       "+test=random +seed=10",
-      "+test=random +seed=11"
+      "+test=random +seed=11",
+      "+test=errors +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- a/rtl/cf_packet_decoder.sv
+++ b/rtl/cf_packet_decoder.sv
@@ -97,6 +97,7 @@
   logic               known_opcode;
   logic               argument_ok;
   logic               start_sweep;
+  logic               sync_go;
   logic               error_step;
   logic               error_pending;
   logic               write_pending;
@@ -256,6 +257,7 @@
   end
 
   assign start_sweep = command_go & ((opcode == OP_COMMIT) | (opcode == OP_CLEAR));
+  assign sync_go = command_go & (opcode == OP_SYNC);
   assign error_step = (item_step & pick_drop) | (work_go & (work_kind == KIND_RESERVED)) | (command_go & ~(known_opcode & argument_ok));
 
   // Configuration bus. The write is staged in a register of its own, so
@@ -336,13 +338,16 @@
     end
   end
 
+  // Restart the error count at the edge that executes a sync, as its packet
+  // takes the count. A command waits for the drain, so no error is on its
+  // way to the counter at that edge and none is lost or counted twice.
   cf_sat_counter #(
     .WIDTH(ERROR_COUNT_W),
     .STEP_W(1)
   ) u_error_count (
     .clk(clk),
     .rst(rst),
-    .clear(1'b0),
+    .clear(sync_go),
     .step(error_pending),
     .count(error_count),
     .carrying(error_carrying)
@@ -371,7 +376,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       status_valid <= 1'b0;
-    end else if (command_go & (opcode == OP_SYNC)) begin
+    end else if (sync_go) begin
       status_valid <= 1'b1;
     end else if (status_ready) begin
       status_valid <= 1'b0;
@@ -379,7 +384,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (command_go & (opcode == OP_SYNC)) begin
+    if (sync_go) begin
       status_tag <= command_tag;
       status_data <= {4'd0, 4'(LANES), item_count, error_count, kick_limit, stash_used, 1'b0, forced, overflow, configured};
     end
--- a/tb/alaotra_cf_tb.sv
+++ b/tb/alaotra_cf_tb.sv
@@ -177,6 +177,9 @@
   longint      first_beat_edge[2];
   longint      last_beat_edge[2];
   longint      build_first_offer_edge;
+  bit          keep_build_edges;
+  longint      build_edges[$];
+  int          build_idle_ready;
 
   // Clock from +period_ns
   initial begin
@@ -487,6 +490,10 @@
       release_edge = t;
     end
 
+    // Edges at which the build port was ready for a queued beat that was not offered
+    if (keep_build_edges && build_ready === 1'b1 && !build_valid && source.build_queue.size() > 0)
+      build_idle_ready++;
+
     // Port rules for the stream arbiter
     if (probe_fire && probe_current.last && build_offering && !build_fire && build_offer_first &&
         build_pending_since <= t - 1) begin
@@ -534,6 +541,8 @@
       last_beat_edge[1] = t;
       build_new = (open_build == null);
       accept_build(build_current, t);
+      if (keep_build_edges)
+        build_edges.push_back(t);
       if (!sweep_watch && build_current.kind == KIND_COMMAND &&
           (build_current.data[7:0] == OP_COMMIT || build_current.data[7:0] == OP_CLEAR)) begin
         sweep_watch = 1;
@@ -2171,10 +2180,10 @@
     bit [63:0]   d;
     build_beat_t beats[$];
     int          items;
-    int          errors;
 
     power_up();
 
+    // Each packet counts the errors since the previous sync, or since reset
     $display("[%0d] errors while unconfigured", edge_count);
     source.fresh_keys(3, keys);
     source.push_keys(keys, 2);
@@ -2184,7 +2193,6 @@
     source.push_merge(keys, 1);
     sync_wait(d);
     expect_field("errors for keys and pairs while unconfigured", int'(d[31:16]), 3 + 1 + 3 + 1);
-    errors = int'(d[31:16]);
 
     configure();
     source.fresh_keys(800, members);
@@ -2210,7 +2218,7 @@
     beats.push_back(source.command_beat(OP_WRITE_ALT, 8'd200, rng.next64(), 8'd0));
     source.push_build_batch(beats);
     sync_wait(d);
-    expect_field("errors", int'(d[31:16]), errors + 12);
+    expect_field("errors", int'(d[31:16]), 12);
     expect_field("configured after writes out of range", int'(d[0]), 1);
     probe_and_wait(members, 200);
 
@@ -2225,16 +2233,15 @@
       beats.push_back(source.command_beat(OP_WRITE_ALT, 8'(argument), rng.next64(), 8'd0));
     source.push_build_batch(beats);
     sync_wait(d);
-    expect_field("errors", int'(d[31:16]), errors + 12 + 249 + 227 + 244);
+    expect_field("errors", int'(d[31:16]), 249 + 227 + 244);
     expect_field("configured after writes out of range", int'(d[0]), 1);
-    errors = int'(d[31:16]) - 12;
     probe_and_wait(members, 400);
 
     $display("[%0d] merge pairs with a zero fingerprint", edge_count);
     source.fresh_keys(20, keys);
     source.push_merge(keys, 4);
     sync_wait(d);
-    expect_field("errors", int'(d[31:16]), errors + 16);
+    expect_field("errors", int'(d[31:16]), 4);
     foreach (keys[i])
       members.push_back(keys[i]);
 
@@ -2279,7 +2286,7 @@
     source.push_build_batch(beats);
     sync_wait(d);
     expect_field("items after duplicates", int'(d[55:32]), items + 8 + 8 + 4);
-    expect_field("errors after duplicates", int'(d[31:16]), errors + 16);
+    expect_field("errors after duplicates", int'(d[31:16]), 0);
     probe_and_wait(members, 100);
 
     $display("[%0d] probe keys of one beat on one bank", edge_count);
@@ -2427,6 +2434,262 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Error count per sync interval
+  // ------------------------------------------------------------------
+
+  function automatic build_beat_t sync_beat();
+    return source.command_beat(OP_SYNC, 8'd0, rng.next64(), source.take_sync_tag());
+  endfunction
+
+  // Wait for the traffic to finish, then compare the error count of every packet after seen
+  task automatic expect_errors(string label, int seen, int counts[$]);
+    string text;
+    wait_quiet();
+    text = "";
+    for (int i = seen; i < status_data.size(); i++)
+      text = {text, $sformatf(" %0d", status_data[i][31:16])};
+    $display("[%0d] %s: errors%s", edge_count, label, text);
+    if (status_data.size() - seen != counts.size()) begin
+      fail($sformatf("%s: %0d status packets, expected %0d", label, status_data.size() - seen,
+                     counts.size()));
+      return;
+    end
+    foreach (counts[i])
+      expect_field($sformatf("%s, errors in packet %0d", label, i + 1),
+                   int'(status_data[seen + i][31:16]), counts[i]);
+  endtask
+
+  // Count errors after a sync, reset in mid-traffic at a transfer on a stream (1 build,
+  // 2 probe), and offer an error beat and a sync from the release on
+  task automatic reset_with_errors(int stream, int length);
+    build_beat_t beats[$];
+    bit [63:0]   keys[$];
+    bit [63:0]   d;
+    bit [7:0]    tag;
+    longint      at_edge;
+    int          seen;
+    int          counts[$];
+
+    // Errors, a sync, and errors that the reset must discard
+    seen = status_data.size();
+    repeat (20)
+      beats.push_back(source.error_beat(rng.below(4)));
+    tag = source.next_sync_tag;
+    beats.push_back(sync_beat());
+    repeat (300)
+      beats.push_back(rng.chance(30) ? source.zero_pairs_beat() : source.error_beat(rng.below(4)));
+    source.push_build_batch(beats);
+    if (stream == 2) begin
+      source.fresh_keys(3000, keys);
+      source.push_probes(keys, 500, 0);
+    end
+    wait_status(tag, seen, d, at_edge);
+    show_status("packet before the reset", d);
+    expect_field("errors in the packet before the reset", int'(d[31:16]), 20);
+    if (stream == 2) begin
+      while (open_probe == null)
+        step();
+      run_cycles(rng.below(200));
+    end else begin
+      run_cycles(20 + rng.below(200));
+    end
+    if (model.errors == 0)
+      stop("bench: no errors counted ahead of the reset");
+    $display("[%0d] reset at the next %s transfer, %0d errors accepted since the last sync", edge_count,
+             stream == 1 ? "build" : "probe", model.errors);
+    assert_reset_on(stream, length);
+
+    // Both streams offer from the release on, so both are taken at the first edge
+    tie_neutral = 1;
+    seen = status_data.size();
+    source.fresh_keys(5, keys);
+    source.push_probe_batch(keys, 0);
+    beats.delete();
+    beats.push_back(source.zero_pairs_beat());
+    beats.push_back(sync_beat());
+    source.push_build_batch(beats);
+    wait_ready_rise();
+    if (last_probe_start != rise_edge + 1 || last_build_start != rise_edge + 1)
+      fail($sformatf("first beats after reset taken at edges %0d and %0d, readies high from edge %0d",
+                     last_probe_start, last_build_start, rise_edge));
+    tie_neutral = 0;
+    counts = {4};
+    expect_errors("first packet after the reset", seen, counts);
+  endtask
+
+  task automatic test_errors();
+    build_beat_t beats[$];
+    build_beat_t pairs;
+    bit [31:0]   slots[4];
+    bit [63:0]   keys[$];
+    int          counts[$];
+    int          sizes[$];
+    int          seen;
+    int          pending;
+    longint      gap;
+    longint      narrowest;
+    longint      widest;
+
+    power_up();
+
+    $display("[%0d] errors before and after a sync, unconfigured", edge_count);
+    seen = status_data.size();
+    source.fresh_keys(6, keys);
+    beats.push_back(source.zero_pairs_beat());
+    beats.push_back(source.error_beat(0));
+    beats.push_back(source.key_beat(keys[0], keys[1], 2'b11));
+    beats.push_back(sync_beat());
+    beats.push_back(source.key_beat(keys[2], keys[3], 2'b10));
+    beats.push_back(source.error_beat(1));
+    beats.push_back(source.error_beat(2));
+    beats.push_back(sync_beat());
+    beats.push_back(source.key_beat(keys[4], keys[5], 2'b01));
+    source.push_build_batch(beats);
+
+    // The error of a batch without a sync goes to the next sync, past a probe batch
+    source.fresh_keys(10, keys);
+    source.push_probe_batch(keys, 1);
+    beats.delete();
+    beats.push_back(source.error_beat(3));
+    source.push_build_batch(beats);
+    beats.delete();
+    beats.push_back(sync_beat());
+    source.push_build_batch(beats);
+    counts = {7, 3, 2};
+    expect_errors("before and after a sync", seen, counts);
+
+    // Saturate with dropped merge pairs, four errors a beat
+    $display("[%0d] 65,540 errors in one interval", edge_count);
+    seen = status_data.size();
+    for (int j = 0; j < 4; j++)
+      slots[j] = 32'(rng.next64());
+    pairs = source.merge_beat(slots, 4'hF);
+    beats.delete();
+    repeat (16384)
+      beats.push_back(pairs);
+    for (int i = 0; i < 4; i++)
+      beats.push_back(source.error_beat(rng.below(4)));
+    beats.push_back(sync_beat());
+    beats.push_back(source.error_beat(0));
+    beats.push_back(source.error_beat(3));
+    beats.push_back(sync_beat());
+    beats.push_back(sync_beat());
+    source.push_build_batch(beats);
+    counts = {65535, 2, 0};
+    expect_errors("saturation", seen, counts);
+
+    configure();
+
+    // Kind 4 is a beat of four zero-fingerprint pairs
+    $display("[%0d] an error in the beat before each sync and in the beat after it", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    counts.delete();
+    pending = 0;
+    for (int ahead = 0; ahead < 5; ahead++)
+      for (int behind = 0; behind < 5; behind++) begin
+        beats.push_back(ahead == 4 ? source.zero_pairs_beat() : source.error_beat(ahead));
+        pending += (ahead == 4) ? 4 : 1;
+        beats.push_back(sync_beat());
+        counts.push_back(pending);
+        beats.push_back(behind == 4 ? source.zero_pairs_beat() : source.error_beat(behind));
+        pending = (behind == 4) ? 4 : 1;
+      end
+    beats.push_back(sync_beat());
+    counts.push_back(pending);
+    build_edges.delete();
+    build_idle_ready = 0;
+    keep_build_edges = 1;
+    source.push_build_batch(beats);
+    expect_errors("errors next to syncs", seen, counts);
+    keep_build_edges = 0;
+
+    // Report how closely the port took each sync and its two neighbours
+    if (build_edges.size() != beats.size() || build_idle_ready != 0)
+      stop($sformatf("bench: %0d of %0d build beats recorded, port ready and idle at %0d edges",
+                     build_edges.size(), beats.size(), build_idle_ready));
+    narrowest = build_edges[1] - build_edges[0];
+    widest = narrowest;
+    for (int i = 1; i < beats.size() - 1; i += 3)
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
+    // Last error just before the sync, at and around the carry between the counter's halves
+    $display("[%0d] intervals of 255 to 1,024 errors", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    sizes = {255, 256, 257, 511, 512, 513, 1023, 1024};
+    foreach (sizes[n]) begin
+      repeat ((sizes[n] - 1) / 4)
+        beats.push_back(source.zero_pairs_beat());
+      repeat ((sizes[n] - 1) % 4 + 1)
+        beats.push_back(source.error_beat(rng.below(4)));
+      beats.push_back(sync_beat());
+    end
+    source.push_build_batch(beats);
+    expect_errors("carry boundaries", seen, sizes);
+
+    $display("[%0d] syncs back to back", edge_count);
+    seen = status_data.size();
+    beats.delete();
+    repeat (3)
+      beats.push_back(source.error_beat(rng.below(4)));
+    repeat (3)
+      beats.push_back(sync_beat());
+    beats.push_back(source.error_beat(rng.below(4)));
+    repeat (2)
+      beats.push_back(sync_beat());
+    source.push_build_batch(beats);
+    for (int i = 0; i < 2; i++) begin
+      beats.delete();
+      beats.push_back(sync_beat());
+      source.push_build_batch(beats);
+    end
+    beats.delete();
+    beats.push_back(source.zero_pairs_beat());
+    beats.push_back(source.error_beat(rng.below(4)));
+    source.push_build_batch(beats);
+    for (int i = 0; i < 2; i++) begin
+      beats.delete();
+      beats.push_back(sync_beat());
+      source.push_build_batch(beats);
+    end
+    counts = {3, 0, 0, 1, 0, 0, 0, 5, 0};
+    expect_errors("back to back", seen, counts);
+
+    $display("[%0d] syncs back to back behind a stalled bitmap stream", edge_count);
+    seen = status_data.size();
+    ready_low_left = 300;
+    beats.delete();
+    beats.push_back(source.error_beat(rng.below(4)));
+    beats.push_back(sync_beat());
+    beats.push_back(sync_beat());
+    beats.push_back(source.zero_pairs_beat());
+    beats.push_back(source.error_beat(rng.below(4)));
+    beats.push_back(sync_beat());
+    beats.push_back(sync_beat());
+    beats.push_back(source.error_beat(rng.below(4)));
+    beats.push_back(sync_beat());
+    beats.push_back(sync_beat());
+    source.push_build_batch(beats);
+    counts = {1, 0, 5, 0, 1, 0};
+    expect_errors("back to back, stalled", seen, counts);
+
+    $display("[%0d] reset in mid-build with errors counted", edge_count);
+    reset_with_errors(1, 1 + rng.below(4));
+    configure();
+    $display("[%0d] single-edge reset in mid-probe with errors counted", edge_count);
+    reset_with_errors(2, 1);
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
 
@@ -2513,6 +2776,8 @@
     window_length = 0;
     build_offer_armed = 0;
     build_first_offer_edge = 0;
+    keep_build_edges = 0;
+    build_idle_ready = 0;
     last_probe_start = 0;
     last_build_start = 0;
     first_beat_edge = '{-1, -1};
@@ -2547,6 +2812,7 @@
       "switch":    test_switch();
       "conflicts": test_conflicts();
       "random":    test_random();
+      "errors":    test_errors();
       default:     stop({"unknown test ", test_name});
     endcase
 
--- a/tb/cf_tb_pkg.sv
+++ b/tb/cf_tb_pkg.sv
@@ -349,6 +349,9 @@
           status.serial = serial;
           status.epoch = epoch;
           statuses.push_back(status);
+
+          // Restart the count at the edge that takes the packet's fields
+          errors = 0;
         end
         default:
           count_error();
@@ -560,6 +563,57 @@
       return b;
     endfunction
 
+    // One beat that counts exactly one error: kind 0 reserved, 1 unknown opcode, 2 row write
+    // out of range, 3 merge pair with a zero fingerprint. Draw one value a statement, so that
+    // the order of argument evaluation cannot change the stimulus.
+    function build_beat_t error_beat(int kind);
+      build_beat_t b;
+      bit [31:0]   slots[4];
+      int          zero;
+      bit [7:0]    opcode;
+      bit [7:0]    argument;
+      bit [63:0]   data;
+      case (kind)
+        0: begin
+          data = rng.next64();
+          b = key_beat(data, ~data, 2'b11);
+          b.kind = KIND_RESERVED;
+        end
+        1: begin
+          opcode = rng.chance(10) ? 8'h00 : 8'(8 + rng.below(248));
+          b = command_beat(opcode, 8'd0, rng.next64(), 8'd0);
+        end
+        2: begin
+          if (rng.chance(50)) begin
+            opcode = OP_WRITE_KEY;
+            argument = 8'(KEY_ROWS + rng.below(256 - KEY_ROWS));
+          end else begin
+            opcode = OP_WRITE_ALT;
+            argument = 8'(ALT_ROWS + rng.below(256 - ALT_ROWS));
+          end
+          b = command_beat(opcode, argument, rng.next64(), 8'd0);
+        end
+        default: begin
+          for (int j = 0; j < 4; j++)
+            slots[j] = 32'(rng.next64());
+          zero = rng.below(4);
+          slots[zero][28:13] = 16'd0;
+          b = merge_beat(slots, 4'b0001 << zero);
+        end
+      endcase
+      return b;
+    endfunction
+
+    // Four merge pairs with a zero fingerprint, four errors in four cycles
+    function build_beat_t zero_pairs_beat();
+      bit [31:0] slots[4];
+      for (int j = 0; j < 4; j++) begin
+        slots[j] = 32'(rng.next64());
+        slots[j][28:13] = 16'd0;
+      end
+      return merge_beat(slots, 4'hF);
+    endfunction
+
     function void push_build_batch(build_beat_t beats[$]);
       if (beats.size() == 0)
         return;
--- a/model/cf_model.py
+++ b/model/cf_model.py
@@ -200,7 +200,9 @@
         elif opcode == OP_MODE:
             self.forced_pass_all = bool(value & 1)
         elif opcode == OP_SYNC:
+            # The packet takes the errors since the previous sync, and the count restarts
             self.status_queue.append(self.status(tag))
+            self.error_count = 0
         else:
             self.count_error()
 
@@ -689,6 +691,33 @@
     expected = 1 | 1 << 2 | 77 << 8 | 1 << 16 | 10 << 32 | 3 << 56
     test.check(status.value == expected and status.mask == MASK64, f"status {status.value:#x}")
 
+    # Each packet counts the errors since the previous sync, or since reset
+    test.section("error count per sync interval")
+    model = CuckooFilterModel()
+
+    def packet_errors():
+        return [decode_status(packet.value)["error_count"] for packet in model.take_status()]
+
+    model.insert_key(0x55)
+    model.build_beat(KIND_RESERVED, 0)
+    model.command(OP_SYNC, tag=1)
+    model.command(0xEE)
+    model.command(OP_SYNC, tag=2)
+    model.command(OP_SYNC, tag=3)
+    test.check(packet_errors() == [2, 1, 0], "errors before, between and after syncs")
+    for _ in range(16385):
+        model.build_beat(KIND_PAIRS, rng.getrandbits(128), keep=0xF)
+    model.command(OP_SYNC)
+    model.command(OP_WRITE_KEY_ROW, 29)
+    model.command(OP_SYNC)
+    test.check(packet_errors() == [ERROR_COUNT_MAX, 1],
+               "65,540 errors report 65,535, and the next interval starts at zero")
+    model.build_beat(KIND_RESERVED, 0)
+    model.reset()
+    model.insert_pair(0x10, 0)
+    model.command(OP_SYNC)
+    test.check(packet_errors() == [1], "a reset discards the errors counted before it")
+
     # Overflow with a kick limit of zero: 32 items share one bucket pair
     test.section("overflow with a kick limit of zero")
     narrow_alt = [1 << row for row in range(ALT_ROWS - 1)] + [0]
--- a/tests/cases/model_identity.json
+++ b/tests/cases/model_identity.json
@@ -28,6 +28,6 @@
   {"batch": 3, "bits": "1"},
   {"batch": 4, "bits": "0"},
   {"batch": 5, "bits": ""},
-  {"status": "0x0400000000028001", "mask": "0xffffffffffffffff", "tag": 18}
+  {"status": "0x0400000000018001", "mask": "0xffffffffffffffff", "tag": 18}
  ]
 }
