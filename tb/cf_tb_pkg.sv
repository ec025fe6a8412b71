// Alaotra-CF testbench model

package cf_tb_pkg;

  localparam int KEY_ROWS = 29;
  localparam int ALT_ROWS = 12;
  localparam int SLOTS = 32768;
  localparam int STASH_ENTRIES = 8;

  // Start of the probe latency bound after a bitmap stall (edges after the first edge with
  // bitmap_ready high) and after a burst of bank conflicts (edges after the edge that accepted
  // the last conflicting key, 18 + 12 x LANES), as the interface gives them
  localparam int LATENCY_AFTER_STALL_EDGES = 4;
  localparam int LATENCY_AFTER_CONFLICT_BASE = 18;
  localparam int LATENCY_AFTER_CONFLICT_PER_LANE = 12;

  // Two probe keys accepted at most this many edges apart meet a bank conflict when they
  // have a bucket in one bank
  localparam int CONFLICT_REACH_EDGES = 3;

  // Build stream kinds and command opcodes
  localparam bit [1:0] KIND_KEYS = 2'd0;
  localparam bit [1:0] KIND_MERGE = 2'd1;
  localparam bit [1:0] KIND_COMMAND = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  localparam bit [7:0] OP_WRITE_KEY = 8'h01;
  localparam bit [7:0] OP_WRITE_ALT = 8'h02;
  localparam bit [7:0] OP_COMMIT = 8'h03;
  localparam bit [7:0] OP_CLEAR = 8'h04;
  localparam bit [7:0] OP_KICK_LIMIT = 8'h05;
  localparam bit [7:0] OP_MODE = 8'h06;
  localparam bit [7:0] OP_SYNC = 8'h07;

  // Prediction of one probe bit
  localparam int PRED_ZERO = 0;
  localparam int PRED_ONE = 1;
  localparam int PRED_ANY = 2;
  localparam int PRED_ZERO_UNLESS_OVERFLOW = 3;

  // Overflow knowledge
  localparam int OVF_CLEAR = 0;
  localparam int OVF_SET = 1;
  localparam int OVF_UNKNOWN = 2;

  typedef struct {
    bit [255:0] data;
    bit [3:0]   keep;
    bit         last;
    bit [7:0]   tag;
    int         gap;
  } probe_beat_t;

  typedef struct {
    bit [127:0] data;
    bit [1:0]   kind;
    bit [3:0]   keep;
    bit         last;
    int         gap;
  } build_beat_t;

  // Expected status packet, with ranges where eviction order decides
  typedef struct {
    bit [7:0] tag;
    bit       configured;
    int       overflow;
    bit       forced;
    int       stash_low;
    int       stash_high;
    int       kick_limit;
    int       errors;
    bit       duplicates;
    bit       duplicates_open;
    int       items;
    int       serial;
    int       epoch;
  } status_expect_t;

  // Small deterministic generator, so stimulus never depends on the simulator
  class cf_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next64() % 64'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  class cf_hash;
    bit [63:0] key_row[KEY_ROWS];
    bit [15:0] alt_row[ALT_ROWS];

    function new();
      foreach (key_row[r])
        key_row[r] = '0;
      foreach (alt_row[r])
        alt_row[r] = '0;
    endfunction

    function bit [28:0] raw(bit [63:0] key);
      bit [28:0] h;
      for (int r = 0; r < KEY_ROWS; r++)
        h[r] = ^(key & key_row[r]);
      return h;
    endfunction

    function bit [12:0] alt(bit [15:0] fp);
      bit [12:0] a;
      for (int r = 0; r < ALT_ROWS; r++)
        a[r] = ^(fp & alt_row[r]);
      a[12] = 1'b1;
      return a;
    endfunction

    function void key_item(input bit [63:0] key, output bit [15:0] fp, output bit [12:0] i1,
                           output bit [12:0] i2);
      bit [28:0] h;
      h = raw(key);
      i1 = h[12:0];
      fp = h[28:13];
      if (fp == 0)
        fp = 16'd1;
      i2 = i1 ^ alt(fp);
    endfunction

    // One name per item: the fingerprint and the bucket of the pair whose bit 12 is clear
    function int item_of_pair(bit [15:0] fp, bit [12:0] index);
      bit [12:0] low;
      low = index[12] ? (index ^ alt(fp)) : index;
      return int'({4'd0, fp, low[11:0]});
    endfunction

    function int item_of_key(bit [63:0] key);
      bit [15:0] fp;
      bit [12:0] i1;
      bit [12:0] i2;
      key_item(key, fp, i1, i2);
      return item_of_pair(fp, i1);
    endfunction

    // Solve raw(key) == target over GF(2), free bits from the generator
    function bit solve_key(input bit [28:0] target, input cf_random rng, output bit [63:0] key);
      bit [63:0] row[KEY_ROWS];
      bit        rhs[KEY_ROWS];
      int        pivot_col[KEY_ROWS];
      int        rank;
      bit [63:0] value;

      foreach (row[r]) begin
        row[r] = key_row[r];
        rhs[r] = target[r];
        pivot_col[r] = -1;
      end

      // Reduce to row echelon form
      rank = 0;
      for (int c = 0; c < 64 && rank < KEY_ROWS; c++) begin
        int found;
        found = -1;
        for (int r = rank; r < KEY_ROWS; r++)
          if (row[r][c] && found < 0)
            found = r;
        if (found >= 0) begin
          bit [63:0] t_row;
          bit        t_rhs;
          t_row = row[found];
          row[found] = row[rank];
          row[rank] = t_row;
          t_rhs = rhs[found];
          rhs[found] = rhs[rank];
          rhs[rank] = t_rhs;
          for (int r = 0; r < KEY_ROWS; r++)
            if (r != rank && row[r][c]) begin
              row[r] ^= row[rank];
              rhs[r] ^= rhs[rank];
            end
          pivot_col[rank] = c;
          rank++;
        end
      end

      // Check consistency of the zero rows
      for (int r = rank; r < KEY_ROWS; r++)
        if (rhs[r])
          return 0;

      // Choose free bits, then set each pivot bit
      value = rng.next64();
      for (int r = 0; r < rank; r++)
        value[pivot_col[r]] = 1'b0;
      for (int r = rank - 1; r >= 0; r--) begin
        bit b;
        b = rhs[r] ^ (^(row[r] & value));
        value[pivot_col[r]] = b;
      end
      key = value;
      return 1;
    endfunction
  endclass

  // State at the ports, with the set of stored items
  class cf_model;
    cf_hash hash;
    bit     key_known[KEY_ROWS];
    bit     alt_known[ALT_ROWS];
    bit     configured;
    int     kick_limit;
    bit     forced;
    int     overflow;
    int     stash_low;
    int     stash_high;
    bit     items[int];
    int     item_total;
    int     errors;
    bit     duplicates;
    bit     duplicates_open;
    bit     interval_inserts;
    int     duplicates_checked;
    int     duplicates_unchecked;
    int     serial;
    int     epoch;
    int     lanes;
    string  problem;

    function new();
      hash = new();
      lanes = -1;
      problem = "";
      epoch = 0;
      duplicates_checked = 0;
      duplicates_unchecked = 0;
      reset_state();
    endfunction

    function void reset_state();
      foreach (key_known[r])
        key_known[r] = 0;
      foreach (alt_known[r])
        alt_known[r] = 0;
      configured = 0;
      kick_limit = 128;
      forced = 0;
      errors = 0;
      sweep();
      duplicates = 0;
      duplicates_open = 0;
      interval_inserts = 0;
    endfunction

    // Which items were stored before a sweep is certain only if no overflow can have
    // happened, so a sweep after an uncertain insert leaves the interval's duplicates open
    function void sweep();
      if (interval_inserts && overflow != OVF_CLEAR)
        duplicates_open = 1;
      items.delete();
      item_total = 0;
      stash_low = 0;
      stash_high = 0;
      overflow = OVF_CLEAR;
      serial = 0;
      epoch++;
    endfunction

    function void count_error();
      if (errors < 65535)
        errors++;
    endfunction

    function void insert(int id);
      interval_inserts = 1;
      if (items.exists(id)) begin
        duplicates = 1;
        return;
      end
      items[id] = 1;
      item_total++;
      serial++;
      if (stash_high >= STASH_ENTRIES) begin
        if (overflow == OVF_CLEAR)
          overflow = OVF_UNKNOWN;
      end else begin
        stash_high++;
      end
    endfunction

    function bit all_rows_known();
      bit ok;
      ok = 1;
      foreach (key_known[r])
        ok &= key_known[r];
      foreach (alt_known[r])
        ok &= alt_known[r];
      return ok;
    endfunction

    function int predict(bit [63:0] key);
      if (!configured || forced || overflow == OVF_SET)
        return PRED_ONE;
      if (items.exists(hash.item_of_key(key)))
        return PRED_ONE;
      if (overflow == OVF_UNKNOWN)
        return PRED_ZERO_UNLESS_OVERFLOW;
      return PRED_ZERO;
    endfunction

    function bit stores_key(bit [63:0] key);
      return items.exists(hash.item_of_key(key));
    endfunction

    function void apply_command(bit [127:0] data, ref status_expect_t statuses[$]);
      bit [7:0]  opcode;
      bit [7:0]  argument;
      bit [7:0]  tag;
      bit [63:0] value;
      status_expect_t status;

      opcode = data[7:0];
      argument = data[15:8];
      tag = data[23:16];
      value = data[127:64];
      case (opcode)
        OP_WRITE_KEY:
          if (argument < KEY_ROWS) begin
            hash.key_row[argument] = value;
            key_known[argument] = 1;
            configured = 0;
          end else begin
            count_error();
          end
        OP_WRITE_ALT:
          if (argument < ALT_ROWS) begin
            hash.alt_row[argument] = value[15:0];
            alt_known[argument] = 1;
            configured = 0;
          end else begin
            count_error();
          end
        OP_COMMIT: begin
          if (!all_rows_known())
            problem = "commit with coefficient rows that the bench never wrote";
          sweep();
          configured = 1;
        end
        OP_CLEAR:
          sweep();
        OP_KICK_LIMIT:
          kick_limit = (value[7:0] > 128) ? 128 : int'(value[7:0]);
        OP_MODE:
          forced = value[0];
        OP_SYNC: begin
          status.tag = tag;
          status.configured = configured;
          status.overflow = overflow;
          status.forced = forced;
          status.stash_low = stash_low;
          status.stash_high = stash_high;
          status.kick_limit = kick_limit;
          status.errors = errors;
          status.duplicates = duplicates;
          status.duplicates_open = duplicates_open;
          status.items = item_total;
          status.serial = serial;
          status.epoch = epoch;
          statuses.push_back(status);

          // Restart the count and the duplicates flag at the edge that takes the packet's fields
          errors = 0;
          duplicates = 0;
          duplicates_open = 0;
          interval_inserts = 0;
        end
        default:
          count_error();
      endcase
    endfunction

    function void apply_beat(build_beat_t beat, ref status_expect_t statuses[$]);
      case (beat.kind)
        KIND_KEYS:
          for (int k = 0; k < 2; k++)
            if (beat.keep[k]) begin
              if (!configured)
                count_error();
              else
                insert(hash.item_of_key(beat.data[64*k +: 64]));
            end
        KIND_MERGE:
          for (int j = 0; j < 4; j++)
            if (beat.keep[j]) begin
              bit [31:0] pair;
              pair = beat.data[32*j +: 32];
              if (!configured || pair[28:13] == 0)
                count_error();
              else
                insert(hash.item_of_pair(pair[28:13], pair[12:0]));
            end
        KIND_COMMAND:
          apply_command(beat.data, statuses);
        default:
          count_error();
      endcase
    endfunction

    // Compare a status packet; returns an empty string when it matches
    function string check_status(status_expect_t wanted, bit [63:0] data);
      int  stash;
      int  lanes_seen;
      bit  overflow_seen;
      string why;

      why = "";
      stash = int'(data[7:4]);
      overflow_seen = data[1];
      lanes_seen = int'(data[59:56]);
      if (data[0] != wanted.configured)
        why = $sformatf("configured %0d, expected %0d", data[0], wanted.configured);
      else if (data[2] != wanted.forced)
        why = $sformatf("forced pass-all %0d, expected %0d", data[2], wanted.forced);
      else if (data[63:60] != 0)
        why = "reserved bits set";
      else if (int'(data[15:8]) != wanted.kick_limit)
        why = $sformatf("kick limit %0d, expected %0d", data[15:8], wanted.kick_limit);
      else if (int'(data[31:16]) != wanted.errors)
        why = $sformatf("error count %0d, expected %0d", data[31:16], wanted.errors);
      else if (wanted.overflow != OVF_UNKNOWN && int'(overflow_seen) != wanted.overflow)
        why = $sformatf("overflow %0d, expected %0d", overflow_seen, wanted.overflow);
      else if (stash > STASH_ENTRIES || stash < wanted.stash_low || stash > wanted.stash_high)
        why = $sformatf("stash %0d, expected %0d to %0d", stash, wanted.stash_low, wanted.stash_high);
      else if (overflow_seen && stash != STASH_ENTRIES)
        why = $sformatf("overflow with only %0d stash entries", stash);
      else if (!overflow_seen && int'(data[55:32]) != wanted.items)
        why = $sformatf("item count %0d, expected %0d", data[55:32], wanted.items);
      else if (lanes_seen < 2 || lanes_seen > 4 || (lanes >= 0 && lanes_seen != lanes))
        why = $sformatf("lanes %0d", lanes_seen);
      else if (!overflow_seen && !wanted.duplicates_open && data[3] != wanted.duplicates)
        why = $sformatf("duplicates %0d, expected %0d", data[3], wanted.duplicates);
      if (why != "")
        return why;

      // After an overflow the stored set depends on the eviction order
      if (overflow_seen || wanted.duplicates_open)
        duplicates_unchecked++;
      else
        duplicates_checked++;

      // Learn what the packet tells about overflow and the stash
      lanes = lanes_seen;
      if (wanted.epoch == epoch) begin
        if (overflow_seen) begin
          overflow = OVF_SET;
          stash_low = STASH_ENTRIES;
          stash_high = STASH_ENTRIES;
        end else begin
          int added;
          added = serial - wanted.serial;
          if (stash > stash_low)
            stash_low = stash;
          if (stash + added < stash_high)
            stash_high = stash + added;
          if (overflow == OVF_UNKNOWN && stash + added < STASH_ENTRIES + 1)
            overflow = OVF_CLEAR;
        end
      end
      return "";
    endfunction
  endclass

  // One batch on either stream, in the order its first beat was accepted
  class stream_unit;
    bit             is_probe;
    longint         start_edge;
    bit             closed;
    bit [7:0]       tag;
    bit [63:0]      keys[$];
    longint         key_edge[$];
    longint         key_serial[$];
    int             prediction[$];
    int             key_epoch[$];
    int             evaluated;
    int             delivered;
    bit             finished;
    build_beat_t    beats[$];
    int             applied;
    status_expect_t statuses[$];
    int             statuses_sent;

    function new(bit probe, longint first_edge, bit [7:0] batch_tag);
      is_probe = probe;
      start_edge = first_edge;
      tag = batch_tag;
      closed = 0;
      evaluated = 0;
      delivered = 0;
      finished = 0;
      applied = 0;
      statuses_sent = 0;
    endfunction

    function bit output_done();
      if (is_probe)
        return finished;
      return closed && applied == beats.size() && statuses_sent == statuses.size();
    endfunction
  endclass

  // Stimulus: batches for both streams, built from the model's hash
  class cf_source;
    cf_random    rng;
    cf_model     model;
    probe_beat_t probe_queue[$];
    build_beat_t build_queue[$];
    bit [7:0]    next_sync_tag;
    bit [7:0]    next_batch_tag;

    function new(cf_random generator, cf_model shared_model);
      rng = generator;
      model = shared_model;
      next_sync_tag = 8'(rng.below(256));
      next_batch_tag = 8'(rng.below(256));
    endfunction

    function bit [63:0] fresh_key();
      return rng.next64();
    endfunction

    // Keys whose raw hash is a chosen value
    function bit [63:0] key_with_hash(bit [28:0] target);
      bit [63:0] key;
      if (!model.hash.solve_key(target, rng, key))
        model.problem = "key matrix of low rank";
      return key;
    endfunction

    function bit [63:0] key_for(bit [15:0] fp_raw, bit [12:0] index);
      return key_with_hash({fp_raw, index});
    endfunction

    function bit [7:0] take_sync_tag();
      next_sync_tag++;
      return next_sync_tag - 8'd1;
    endfunction

    function void fresh_keys(int count, ref bit [63:0] keys[$]);
      keys.delete();
      repeat (count)
        keys.push_back(rng.next64());
    endfunction

    function build_beat_t key_beat(bit [63:0] key0, bit [63:0] key1, bit [1:0] keep);
      build_beat_t b;
      b.data = {key1, key0};
      b.kind = KIND_KEYS;
      b.keep = {2'(rng.below(4)), keep};
      b.last = 0;
      b.gap = 0;
      return b;
    endfunction

    function build_beat_t command_beat(bit [7:0] opcode, bit [7:0] argument,
                                                 bit [63:0] value, bit [7:0] tag);
      build_beat_t b;
      bit [63:0]   filler;
      filler = rng.next64();

      // Give commands that take no argument a random one, which must be ignored
      if (opcode != OP_WRITE_KEY && opcode != OP_WRITE_ALT)
        argument = 8'(rng.below(256));
      b.data = {value, filler[39:0], tag, argument, opcode};
      b.kind = KIND_COMMAND;
      b.keep = 4'(rng.below(16));
      b.last = 0;
      b.gap = 0;
      return b;
    endfunction

    function build_beat_t merge_beat(bit [31:0] pairs[4], bit [3:0] keep);
      build_beat_t b;
      for (int j = 0; j < 4; j++)
        b.data[32*j +: 32] = keep[j] ? pairs[j] : 32'(rng.next64());
      b.kind = KIND_MERGE;
      b.keep = keep;
      b.last = 0;
      b.gap = 0;
      return b;
    endfunction

    // One beat that counts exactly one error: kind 0 reserved, 1 unknown opcode, 2 row write
    // out of range, 3 merge pair with a zero fingerprint. Draw one value a statement, so that
    // the order of argument evaluation cannot change the stimulus.
    function build_beat_t error_beat(int kind);
      build_beat_t b;
      bit [31:0]   slots[4];
      int          zero;
      bit [7:0]    opcode;
      bit [7:0]    argument;
      bit [63:0]   data;
      case (kind)
        0: begin
          data = rng.next64();
          b = key_beat(data, ~data, 2'b11);
          b.kind = KIND_RESERVED;
        end
        1: begin
          opcode = rng.chance(10) ? 8'h00 : 8'(8 + rng.below(248));
          b = command_beat(opcode, 8'd0, rng.next64(), 8'd0);
        end
        2: begin
          if (rng.chance(50)) begin
            opcode = OP_WRITE_KEY;
            argument = 8'(KEY_ROWS + rng.below(256 - KEY_ROWS));
          end else begin
            opcode = OP_WRITE_ALT;
            argument = 8'(ALT_ROWS + rng.below(256 - ALT_ROWS));
          end
          b = command_beat(opcode, argument, rng.next64(), 8'd0);
        end
        default: begin
          for (int j = 0; j < 4; j++)
            slots[j] = 32'(rng.next64());
          zero = rng.below(4);
          slots[zero][28:13] = 16'd0;
          b = merge_beat(slots, 4'b0001 << zero);
        end
      endcase
      return b;
    endfunction

    // Four merge pairs with a zero fingerprint, four errors in four cycles
    function build_beat_t zero_pairs_beat();
      bit [31:0] slots[4];
      for (int j = 0; j < 4; j++) begin
        slots[j] = 32'(rng.next64());
        slots[j][28:13] = 16'd0;
      end
      return merge_beat(slots, 4'hF);
    endfunction

    function void push_build_batch(build_beat_t beats[$]);
      if (beats.size() == 0)
        return;
      foreach (beats[i]) begin
        beats[i].last = (i == beats.size() - 1);
        build_queue.push_back(beats[i]);
      end
    endfunction

    // Keys two a beat, odd counts ending with keep 01
    function void push_keys(bit [63:0] keys[$], int beats_per_batch, bit with_sync = 0,
                                      bit [7:0] sync_tag = 0);
      build_beat_t batch[$];
      int i;
      i = 0;
      while (i < keys.size()) begin
        if (i + 1 < keys.size()) begin
          batch.push_back(key_beat(keys[i], keys[i + 1], 2'b11));
          i += 2;
        end else begin
          batch.push_back(key_beat(keys[i], rng.next64(), 2'b01));
          i += 1;
        end
        if (batch.size() >= beats_per_batch && i < keys.size()) begin
          push_build_batch(batch);
          batch.delete();
        end
      end
      if (with_sync)
        batch.push_back(command_beat(OP_SYNC, 8'd0, rng.next64(), sync_tag));
      push_build_batch(batch);
    endfunction

    // Probe batch: style 0 packs four keys a beat, style 1 uses random keep patterns
    function void push_probe_batch(bit [63:0] keys[$], int style, int gap_percent = 0,
                                             int gap_max = 1);
      probe_beat_t b;
      int          i;
      bit [7:0]    tag;
      probe_beat_t batch[$];

      tag = next_batch_tag;
      next_batch_tag++;
      i = 0;
      do begin
        b.data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
        if (style == 0)
          b.keep = 4'hF;
        else if (rng.chance(10))
          b.keep = 4'h0;
        else
          b.keep = 4'(rng.below(16));
        for (int k = 0; k < 4; k++)
          if (b.keep[k]) begin
            if (i < keys.size()) begin
              b.data[64*k +: 64] = keys[i];
              i++;
            end else begin
              b.keep[k] = 1'b0;
            end
          end
        b.tag = tag;
        b.last = 0;
        b.gap = (gap_percent > 0 && rng.chance(gap_percent)) ? 1 + rng.below(gap_max) : 0;
        batch.push_back(b);
      end while (i < keys.size());

      // Sometimes end a batch on a beat without keys
      if (style == 1 && keys.size() > 0 && rng.chance(20)) begin
        b.data = {rng.next64(), rng.next64(), rng.next64(), rng.next64()};
        b.keep = 4'h0;
        b.gap = 0;
        batch.push_back(b);
      end
      batch[batch.size() - 1].last = 1;
      foreach (batch[j])
        probe_queue.push_back(batch[j]);
    endfunction

    // Probe batches whose sizes follow the list in turn, every beat with the keep pattern
    // shape. The last beat of a batch keeps only the lanes that its remaining keys fill.
    function void push_shaped(bit [63:0] keys[$], int sizes[$], bit [3:0] shape);
      int i;
      int n;
      if (shape == 4'h0) begin
        model.problem = "probe beat shape without keys";
        return;
      end
      i = 0;
      n = 0;
      while (i < keys.size()) begin
        int          batch_end;
        bit [7:0]    tag;
        probe_beat_t b;
        batch_end = i + sizes[n % sizes.size()];
        if (batch_end > keys.size())
          batch_end = keys.size();
        n++;
        tag = next_batch_tag;
        next_batch_tag++;
        while (i < batch_end) begin
          b.keep = 4'h0;
          for (int k = 0; k < 4; k++) begin
            b.data[64*k +: 64] = rng.next64();
            if (shape[k] && i < batch_end) begin
              b.data[64*k +: 64] = keys[i];
              b.keep[k] = 1'b1;
              i++;
            end
          end
          b.tag = tag;
          b.last = (i == batch_end);
          b.gap = 0;
          probe_queue.push_back(b);
        end
      end
    endfunction

    // Split keys into probe batches of a given size
    function void push_probes(bit [63:0] keys[$], int keys_per_batch, int style,
                                        int gap_percent = 0, int gap_max = 1);
      bit [63:0] part[$];
      foreach (keys[i]) begin
        part.push_back(keys[i]);
        if (part.size() >= keys_per_batch) begin
          push_probe_batch(part, style, gap_percent, gap_max);
          part.delete();
        end
      end
      if (part.size() > 0)
        push_probe_batch(part, style, gap_percent, gap_max);
    endfunction

    // Row writes out of range, whose low argument bits together name every row of both
    // matrices; each must change nothing but the error count
    function void stray_row_beats(ref build_beat_t beats[$]);
      build_beat_t all[$];
      for (int argument = KEY_ROWS; argument < 64; argument++)
        all.push_back(command_beat(OP_WRITE_KEY, 8'(argument), rng.next64(), 8'd0));
      for (int low = 0; low < 64; low++)
        all.push_back(command_beat(OP_WRITE_ALT, 8'(64 * (1 + rng.below(3)) + low), rng.next64(),
                                   8'd0));
      while (all.size() > 0) begin
        int pick;
        pick = rng.below(all.size());
        beats.push_back(all[pick]);
        all.delete(pick);
      end
    endfunction

    // Coefficient writes of a random (or given) set, optionally stopping part way
    function void coefficient_beats(ref build_beat_t beats[$], input bit alt_zero,
                                              input int first_row = 0, input int last_row = 40);
      for (int r = first_row; r <= last_row && r < KEY_ROWS + ALT_ROWS; r++) begin
        if (r < KEY_ROWS)
          beats.push_back(command_beat(OP_WRITE_KEY, 8'(r), rng.next64(), 8'd0));
        else
          beats.push_back(command_beat(OP_WRITE_ALT, 8'(r - KEY_ROWS),
                                       alt_zero ? 64'd0 : rng.next64(), 8'd0));
      end
    endfunction

    // Conflict-free keys: no bank repeats within the last few keys
    function void conflict_free_keys(int count, ref bit [63:0] keys[$],
                                               ref int recent[$]);
      while (count > 0) begin
        bit [63:0] key;
        bit [15:0] fp;
        bit [12:0] i1;
        bit [12:0] i2;
        bit        clash;
        key = fresh_key();
        model.hash.key_item(key, fp, i1, i2);
        clash = 0;
        foreach (recent[j])
          if (recent[j] == int'(i1[12:8]) || recent[j] == int'(i2[12:8]))
            clash = 1;
        if (!clash) begin
          keys.push_back(key);
          recent.push_back(int'(i1[12:8]));
          recent.push_back(int'(i2[12:8]));
          while (recent.size() > 22)
            void'(recent.pop_front());
          count--;
        end
      end
    endfunction

    // Keys whose buckets follow a fixed order of the 16 east banks and of the 16 north banks,
    // so that any 16 keys in a row use 16 different banks in each arm
    function void bank_rotation_keys(int count, ref bit [63:0] keys[$], ref int position);
      repeat (count) begin
        bit [3:0]  east;
        bit [3:0]  north;
        bit [28:0] h;
        bit [12:0] step;
        bit        north_first;
        int        tries;
        east = 4'(position);
        north = 4'(5 * position + 3);
        tries = 0;
        do begin
          h = 29'(rng.next64());
          step = model.hash.alt(h[28:13]);
          tries++;
        end while ((h[28:13] == 0 || step[11:8] != (east ^ north)) && tries < 100000);
        if (tries >= 100000)
          model.problem = "alternate matrix gives no bank step";
        north_first = rng.chance(50);
        h[12] = north_first;
        h[11:8] = north_first ? north : east;
        keys.push_back(key_with_hash(h));
        position++;
      end
    endfunction

    // Merge pairs from keys, taking either bucket of each
    function void push_merge(bit [63:0] keys[$], int zero_fp_pairs, bit to_last = 1);
      bit [31:0]   pairs[$];
      build_beat_t beats[$];
      int          i;
      foreach (keys[k]) begin
        bit [15:0] fp;
        bit [12:0] i1;
        bit [12:0] i2;
        model.hash.key_item(keys[k], fp, i1, i2);
        pairs.push_back({3'(rng.below(8)), fp, rng.chance(50) ? i1 : i2});
      end
      repeat (zero_fp_pairs)
        pairs.insert(rng.below(pairs.size() + 1), {3'(rng.below(8)), 16'd0, 13'(rng.below(8192))});
      i = 0;
      while (i < pairs.size()) begin
        bit [31:0] slot[4];
        bit [3:0]  keep;
        keep = rng.chance(50) ? 4'hF : 4'(rng.below(16));
        for (int j = 0; j < 4; j++) begin
          slot[j] = 32'(rng.next64());
          if (keep[j]) begin
            if (i < pairs.size()) begin
              slot[j] = pairs[i];
              i++;
            end else begin
              keep[j] = 1'b0;
            end
          end
        end
        beats.push_back(merge_beat(slot, keep));
      end
      push_build_batch(beats);
    endfunction

    // Keys that bounce within one pair of buckets when the alternate matrix is zero
    function void pair_keys(bit [12:0] bucket, int count, ref bit [63:0] keys[$]);
      bit [15:0] used[$];
      while (count > 0) begin
        bit [15:0] fp;
        bit        again;
        fp = 16'(1 + rng.below(65535));
        again = 0;
        foreach (used[i])
          if (used[i] == fp)
            again = 1;
        if (!again) begin
          used.push_back(fp);
          keys.push_back(key_for(fp, rng.chance(50) ? bucket : bucket ^ 13'h1000));
          count--;
        end
      end
    endfunction
  endclass

endpackage
