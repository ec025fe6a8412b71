// Probe ingress

module cf_probe_ingress
  import cf_pkg::*;
#(
  parameter int LANES = 4,
  parameter int QUEUE_DEPTH = 5
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               rst_n,
  input  logic                               port_allow,
  input  logic                               probe_valid,
  input  logic [PROBE_KEYS-1:0][KEY_W-1:0]   probe_data,
  input  logic [PROBE_KEYS-1:0]              probe_keep,
  input  logic                               probe_last,
  input  logic [TAG_W-1:0]                   probe_tag,
  output logic                               probe_ready,
  output logic                               probe_ready_local,
  input  logic                               probe_open,
  output logic                               probe_idle,
  output logic [LANES-1:0]                   key_wake,
  output logic [LANES-1:0]                   key_valid,
  output logic [LANES-1:0][KEY_W-1:0]        key,
  output logic [LANES-1:0][SEQ_W-1:0]        key_seq,
  input  logic [LANES-1:0][ARMS-1:0]         key_credit,
  input  logic [LANES-1:0]                   lane_idle,
  output logic                               alloc_valid,
  output logic [SEQ_W-1:0]                   alloc_first,
  output logic [2:0]                         alloc_count,
  output logic [1:0]                         alloc_wait,
  output logic                               batch_start_valid,
  output logic [TAG_W-1:0]                   batch_start_tag,
  output logic                               batch_end_valid,
  output logic [SEQ_W:0]                     batch_end_pos,
  input  logic [2:0]                         retire_count,
  input  logic                               record_room,
  input  logic                               output_held,
  input  logic                               status_queued,
  input  logic                               batch_sent,
  input  logic                               backlog
);

  localparam int CARRY = PROBE_KEYS - 1;
  localparam int SOURCES = CARRY + PROBE_KEYS;
  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int ROB_COUNT_W = $clog2(ROB_ENTRIES + 1);
  localparam int KEYS_HELD_MAX = 3 * LANES - PROBE_KEYS;
  localparam int ENTRY_CYCLES = 9;
  localparam int IN_USE_LIMIT = ENTRY_CYCLES * LANES;
  localparam bit BEAT_FITS = LANES >= PROBE_KEYS;
  localparam int ISSUED_W = $clog2(LANES + 1);
  localparam int HELD_W = 5;
  localparam int WORDS_AHEAD = 13;
  localparam int WORDS_W = 6;
  localparam int PICK_COPIES = 4;
  localparam int COPY_W = KEY_W / PICK_COPIES;

  typedef struct packed {
    logic [PROBE_KEYS-1:0][KEY_W-1:0] data;
    logic [PROBE_KEYS-1:0]            keep;
    logic [2:0]                       keys;
    logic                             last;
    logic [TAG_W-1:0]                 tag;
  } beat_t;

  beat_t                          pin_beat;
  beat_t                          head;
  beat_t                          second;
  logic                           head_valid;
  logic                           second_valid;
  logic [1:0]                     head_wait;
  logic [1:0]                     second_wait;
  logic                           arrive;
  logic                           head_free;
  logic [1:0]                     held_stay;
  logic [HELD_W-1:0]              keys_stay;
  logic                           ready_stay;
  logic                           ready_arrive;
  logic                           ready_next;
  logic [WORDS_W-1:0]             words_due;
  logic [WORDS_W-1:0]             words_stay;
  logic                           words_room;
  logic                           words_room_arrive;

  logic [CARRY-1:0][KEY_W-1:0]    carry;
  logic [1:0]                     carry_count;
  logic [1:0]                     carry_wait;
  logic [2:0]                     carry_left;

  logic [SEQ_W:0]                 alloc_base;
  logic [SEQ_W:0]                 alloc_ptr;
  logic                           in_batch;
  logic [LANES-1:0]               lane_open;
  logic [LANES-1:0]               lane_open_next;
  logic                           rob_open;
  logic [ROB_COUNT_W-1:0]         rob_count;
  logic [ROB_COUNT_W-1:0]         rob_count_next;
  logic [LANES:0]                 rob_room;
  logic [LANES:0]                 rob_room_whole;
  logic                           rob_open_whole;
  logic                           rob_room_held;
  logic                           bitmap_held;
  logic                           rob_stay;
  logic                           rob_arrive;
  logic [LANES-1:0][ARMS-1:0][CREDIT_W-1:0] in_lane;
  logic [LANES-1:0][ARMS-1:0][CREDIT_W-1:0] in_lane_next;

  logic                           allow;
  logic                           allow_q;
  logic [2:0]                     head_keys;
  logic [2:0]                     open_lanes;
  logic [2:0]                     open_lanes_next;
  logic [LANES-1:0][2:0]          lane_rank;
  logic                           take;
  logic [2:0]                     offered;
  logic [2:0]                     issued;
  logic [2:0]                     issued_take;
  logic [2:0]                     issued_hold;
  logic [LANES-1:0][PICK_COPIES-1:0][SOURCES-1:0] lane_pick;
  logic [PROBE_KEYS-1:0][2:0]     pin_rank;
  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]                     carry_left_take;
  logic [2:0]                     carry_left_hold;
  // verilator lint_on UNUSEDSIGNAL
  logic [LANES-1:0][SOURCES-1:0]  take_pick;
  logic [LANES-1:0][SOURCES-1:0]  hold_pick;
  logic [LANES-1:0][2:0]          lane_rank_next;
  logic [CARRY-1:0][SOURCES-1:0]  carry_pick;
  logic [SOURCES-1:0][KEY_W-1:0]  source;

  // Rank of each present key among the keys of its beat
  function automatic logic [PROBE_KEYS-1:0][2:0] rank_keys(input logic [PROBE_KEYS-1:0] keep);
    logic [2:0] count;
    logic [PROBE_KEYS-1:0][2:0] rank;
    count = '0;
    for (int slot = 0; slot < PROBE_KEYS; slot++) begin
      rank[slot] = count;
      count = count + 3'(keep[slot]);
    end
    return rank;
  endfunction

  // Rank of each open lane among the open lanes
  function automatic logic [LANES-1:0][2:0] rank_lanes(input logic [LANES-1:0] open);
    logic [2:0] count;
    logic [LANES-1:0][2:0] rank;
    count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = count;
      count = count + 3'(open[lane]);
    end
    return rank;
  endfunction

  assign head_keys = head.keys;
  assign open_lanes_next = lane_rank_next[LANES-1] + 3'(lane_open_next[LANES-1]);

  // Take the head beat only when the carry leaves this cycle and the rest fits in it
  assign allow = allow_q;
  assign take = allow & record_room & head_valid & (open_lanes >= 3'(carry_count))
                & (3'(carry_count) + head_keys <= open_lanes + 3'(CARRY));
  assign offered = take ? 3'(carry_count) + head_keys : 3'(carry_count);
  assign issued_take = (3'(carry_count) + head_keys < open_lanes) ? 3'(carry_count) + head_keys : open_lanes;
  assign issued_hold = ~allow ? 3'd0 : (3'(carry_count) < open_lanes) ? 3'(carry_count) : open_lanes;
  assign issued = take ? issued_take : issued_hold;
  assign carry_left = offered - issued;

  // Sources in key order: the carry first, then the head beat
  always_comb begin
    for (int slot = 0; slot < CARRY; slot++) begin
      source[slot] = carry[slot];
    end
    for (int slot = 0; slot < PROBE_KEYS; slot++) begin
      source[CARRY + slot] = head.data[slot];
    end
  end

  // One-hot choice of the source of list position `position`, for a carry
  // of `count` keys followed by the present keys of a beat. Head key k is
  // chosen when it is present and the keys ahead of it number position - count;
  // that difference is decoded first, so keep passes few gates.
  function automatic logic [SOURCES-1:0] pick(input logic [2:0] position, input logic [1:0] count,
                                              input logic [PROBE_KEYS-1:0] keep);
    logic [SOURCES-1:0] choice;
    logic [2:0] head_position;
    logic [PROBE_KEYS-1:0] wanted;
    logic [2:0] present_ahead;
    logic found;
    head_position = position - 3'(count);
    for (int rank = 0; rank < PROBE_KEYS; rank++) begin
      wanted[rank] = (position >= 3'(count)) & (head_position == 3'(rank));
    end
    for (int slot = 0; slot < CARRY; slot++) begin
      choice[slot] = (position == 3'(slot)) & (3'(slot) < 3'(count));
    end
    present_ahead = '0;
    for (int slot = 0; slot < PROBE_KEYS; slot++) begin
      found = 1'b0;
      for (int rank = 0; rank < PROBE_KEYS; rank++) begin
        found = found | (wanted[rank] & (present_ahead == 3'(rank)));
      end
      choice[CARRY + slot] = keep[slot] & found;
      present_ahead = present_ahead + 3'(keep[slot]);
    end
    return choice;
  endfunction

  // Carry left after this cycle, formed for both outcomes of take so that
  // take chooses last
  assign carry_left_take = (3'(carry_count) + head_keys > open_lanes) ? 3'(carry_count) + head_keys - open_lanes : 3'd0;
  assign carry_left_hold = ~allow ? 3'(carry_count) : (3'(carry_count) > open_lanes) ? 3'(carry_count) - open_lanes : 3'd0;

  // Next selects for both outcomes of take, with the beat from the pins
  // formed apart, so that probe_keep passes few gates present_ahead the registers
  assign lane_rank_next = rank_lanes(lane_open_next);
  assign pin_rank = rank_keys(probe_keep);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      // head taken: the next head is the second beat or the beat at the pins
      take_pick[lane] = second_valid ? pick(lane_rank_next[lane], carry_left_take[1:0], second.keep)
                                     : pick(lane_rank_next[lane], carry_left_take[1:0], probe_keep);
      // head kept, or no head: the pins fill an empty head
      hold_pick[lane] = head_valid ? pick(lane_rank_next[lane], carry_left_hold[1:0], head.keep)
                                   : pick(lane_rank_next[lane], carry_left_hold[1:0], probe_keep);
    end
  end

  // Keep the select in several equal registers, each steering a quarter of
  // the key, so that no select bit drives all 64 bits of a lane's key
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int copy = 0; copy < PICK_COPIES; copy++) begin
        lane_pick[lane][copy] <= take ? take_pick[lane] : hold_pick[lane];
      end
    end
  end

  // Keys to the lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      key_valid[lane] = lane_open[lane] & (lane_rank[lane] < issued);
      key_seq[lane] = alloc_ptr[SEQ_W-1:0] + SEQ_W'(lane_rank[lane]);
      key[lane] = '0;
      for (int copy = 0; copy < PICK_COPIES; copy++) begin
        for (int slot = 0; slot < SOURCES; slot++) begin
          key[lane][copy*COPY_W +: COPY_W] = key[lane][copy*COPY_W +: COPY_W]
                                             | ({COPY_W{lane_pick[lane][copy][slot]}} & source[slot][copy*COPY_W +: COPY_W]);
        end
      end
    end
    for (int slot = 0; slot < CARRY; slot++) begin
      carry_pick[slot] = pick(open_lanes + 3'(slot), carry_count, head.keep);
    end
  end

  // Wake the lanes that may get a key in this cycle; every input here is a register
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      key_wake[lane] = lane_open[lane] & (head_valid | (carry_count != 2'd0));
    end
  end

  // The registered selects must agree with the current state
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int copy = 0; copy < PICK_COPIES; copy++) begin
          assert (!key_valid[lane] || lane_pick[lane][copy] == pick(lane_rank[lane], carry_count, head.keep))
            else $error("ingress: lane %0d key select out of step", lane);
        end
      end
    end
  end

  // Carry the keys that found no lane. Whenever keys are left over, every
  // open lane got one, so the first key left is at list position open_lanes
  // and the choice does not wait for this cycle's count.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < CARRY; slot++) begin
      if (allow) begin
        carry[slot] <= '0;
        for (int from = 0; from < SOURCES; from++) begin
          if (carry_pick[slot][from]) begin
            carry[slot] <= source[from];
          end
        end
      end
    end
  end

  // Local copy of the port permission; the unit resets that follow it clear
  // whatever a beat sends on in the cycle present_ahead the copy falls
  always_ff @(posedge clk) begin
    allow_q <= port_allow;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_count <= '0;
      carry_wait <= '0;
    end else begin
      carry_count <= carry_left[1:0];
      if (take) begin
        carry_wait <= (head_wait == 2'd3) ? 2'd3 : head_wait + 2'd1;
      end else if (carry_wait != 2'd3) begin
        carry_wait <= carry_wait + 2'd1;
      end
    end
  end

  // Beat registers at the pins: the head and one more beat behind it
  assign pin_beat.data = probe_data;
  assign pin_beat.keep = probe_keep;
  assign pin_beat.keys = pin_rank[PROBE_KEYS-1] + 3'(probe_keep[PROBE_KEYS-1]);
  assign pin_beat.last = probe_last;
  assign pin_beat.tag = probe_tag;
  assign arrive = probe_valid & probe_ready_local;
  assign head_free = ~head_valid | take;

  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= second_valid ? second : pin_beat;
    end
    if ((head_free & second_valid) | (~head_free & ~second_valid)) begin
      second <= pin_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      head_wait <= '0;
      second_wait <= '0;
    end else begin
      if (head_free) begin
        head_valid <= second_valid | arrive;
        head_wait <= second_valid ? ((second_wait == 2'd3) ? 2'd3 : second_wait + 2'd1) : 2'd0;
      end else if (head_wait != 2'd3) begin
        head_wait <= head_wait + 2'd1;
      end
      if (head_free & second_valid) begin
        second_valid <= arrive;
        second_wait <= '0;
      end else if (~head_free & ~second_valid) begin
        second_valid <= arrive;
        second_wait <= '0;
      end else if (second_wait != 2'd3) begin
        second_wait <= second_wait + 2'd1;
      end
    end
  end

  // Ready falls at the edge that samples rst_n low. It also stays low while
  // the keys held here could keep the four keys of the next beat from
  // reaching the lanes within one cycle after their own, so that a faster
  // source waits at the pins rather than in the carry. A beat that arrives
  // is counted as four keys, and both outcomes are formed from registers so
  // that only the handshake passes the last gate.
  assign held_stay = 2'(head_valid) + 2'(second_valid) - 2'(take);
  assign keys_stay = HELD_W'(carry_left)
                     + ((head_valid & ~take) ? HELD_W'(head_keys) : HELD_W'(0))
                     + (second_valid ? HELD_W'(second.keys) : HELD_W'(0));
  assign ready_stay = (held_stay <= 2'd1) & (keys_stay <= HELD_W'(KEYS_HELD_MAX));
  assign ready_arrive = (held_stay == 2'd0) & (KEYS_HELD_MAX >= PROBE_KEYS)
                        & (keys_stay <= HELD_W'(KEYS_HELD_MAX - PROBE_KEYS));

  // A beat that goes to the lanes whole in the cycle it is taken may use
  // one more cycle of the bound, so it is taken with LANES more entries in
  // use. That holds when the keys held here leave in the cycle before it.
  assign rob_stay = rob_open | (rob_open_whole & BEAT_FITS & (keys_stay <= HELD_W'(LANES)));
  assign rob_arrive = rob_open | (rob_open_whole & BEAT_FITS & (keys_stay + HELD_W'(PROBE_KEYS) <= HELD_W'(LANES)));

  // Words still to leave the bitmap port: one for each batch end taken at the
  // pins and each status packet queued. Words leave one a cycle, so a beat
  // waits at the pins while more of them are ahead of it than can leave
  // before its own word is due. Without this a stream of short batches keeps
  // any backlog that a stall leaves, since it needs the port every cycle.
  // While the bitmap port holds a word the keys taken wait anyway, and the
  // batch records limit what is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_due <= '0;
    end else begin
      words_due <= words_stay + WORDS_W'(arrive & probe_last);
    end
  end

  assign words_stay = words_due + WORDS_W'(status_queued) - WORDS_W'(batch_sent);
  assign words_room = bitmap_held | (words_stay <= WORDS_W'(WORDS_AHEAD));
  assign words_room_arrive = bitmap_held | (words_stay <= WORDS_W'(WORDS_AHEAD - 1));

  // After a stall the port stays closed until its backlog has drained
  assign ready_next = rst_n & port_allow & ~rst & probe_open & ~(backlog & ~bitmap_held)
                      & (arrive ? ready_arrive & rob_arrive & words_room_arrive
                                : ready_stay & rob_stay & words_room);

  // Give the pin a register of its own; the twin drives the loads inside
  always_ff @(posedge clk) begin
    probe_ready <= ready_next;
    probe_ready_local <= ready_next;
  end

  // Sequence numbers and batch records. The pointer register holds the
  // value from the start of the previous cycle, and that cycle's registered
  // allocation brings it up to date, so this cycle's count stays off the
  // pointer's own path.
  assign alloc_ptr = alloc_base + (SEQ_W + 1)'(alloc_valid ? alloc_count : 3'd0);
  assign alloc_first = alloc_base[SEQ_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_base <= '0;
      in_batch <= 1'b0;
      alloc_valid <= 1'b0;
      batch_start_valid <= 1'b0;
      batch_end_valid <= 1'b0;
    end else begin
      alloc_base <= alloc_ptr;
      if (take) begin
        in_batch <= ~head.last;
      end
      alloc_valid <= issued != 3'd0;
      batch_start_valid <= take & ~in_batch;
      batch_end_valid <= take & head.last;
    end
    alloc_count <= issued;
    alloc_wait <= (carry_count != 2'd0) ? carry_wait : head_wait;
    batch_start_tag <= head.tag;
    batch_end_pos <= alloc_ptr + (SEQ_W + 1)'(carry_count) + (SEQ_W + 1)'(head_keys);
  end

  // Credits: keys sent to a lane and not yet out of its arm queues. A key
  // that meets no wait is counted for four cycles, so one key a cycle keeps
  // four keys in a lane, and a lane with more is behind. Such a lane is
  // passed over until it catches up, since lane 0, which the keys fill
  // first, would otherwise keep its backlog while the input runs below the
  // peak rate. The open flags allow for a key sent in this cycle, so they
  // need not wait for this cycle's choice, and a lane open on a flag one
  // cycle old can reach QUEUE_DEPTH keys.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_open_next[lane] = 1'b1;
      for (int arm = 0; arm < ARMS; arm++) begin
        in_lane_next[lane][arm] = in_lane[lane][arm] + CREDIT_W'(key_valid[lane]) - CREDIT_W'(key_credit[lane][arm]);
        if (in_lane[lane][arm] + CREDIT_W'(1) - CREDIT_W'(key_credit[lane][arm]) > CREDIT_W'(QUEUE_DEPTH - 1)) begin
          lane_open_next[lane] = 1'b0;
        end
      end
    end
  end

  // Reorder buffer entries in use, counted from the registered allocation.
  // A key that meets no bank conflict is in use for nine cycles, from the
  // cycle it goes to a lane to the cycle before it retires, so LANES keys a
  // cycle keep 9 x LANES entries in use. The port takes a beat only while no
  // more are in use, and never holds a taken key back for the buffer: the
  // count lags the port by three cycles, in which at most as many keys are
  // handed on as can retire, so every key taken retires on time whenever
  // the entries ahead of it complete on time.
  assign rob_count_next = rob_count + ROB_COUNT_W'(alloc_valid ? alloc_count : 3'd0) - ROB_COUNT_W'(retire_count);

  // While the bitmap port holds a word, the keys taken wait for it anyway,
  // so the port takes them up to the buffer's size less the keys that can
  // follow the count. The count closes the port again once words flow.
  assign rob_room_held = rob_count_next <= ROB_COUNT_W'(ROB_ENTRIES - 5 * LANES);

  // Compare for every count handed on in this cycle, which then picks one
  always_comb begin
    for (int count = 0; count <= LANES; count++) begin
      rob_room[count] = rob_count_next <= ROB_COUNT_W'(IN_USE_LIMIT + LANES - count);
      rob_room_whole[count] = rob_count_next <= ROB_COUNT_W'(IN_USE_LIMIT + 2 * LANES - count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_lane <= '0;
      lane_open <= '0;
      lane_rank <= '0;
      open_lanes <= '0;
      rob_count <= '0;
      rob_open <= 1'b0;
      rob_open_whole <= 1'b0;
      bitmap_held <= 1'b0;
    end else begin
      in_lane <= in_lane_next;
      lane_open <= lane_open_next;
      lane_rank <= lane_rank_next;
      open_lanes <= open_lanes_next;
      rob_count <= rob_count_next;
      bitmap_held <= output_held;
      rob_open <= bitmap_held ? rob_room_held : rob_room[ISSUED_W'(issued)];
      rob_open_whole <= rob_room_whole[ISSUED_W'(issued)];
    end
  end

  // Never use more entries than the buffer holds, nor send a lane more keys
  // than its queues hold
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (rob_count <= ROB_COUNT_W'(ROB_ENTRIES))
        else $error("ingress: %0d reorder buffer entries in use", rob_count);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int arm = 0; arm < ARMS; arm++) begin
          assert (in_lane[lane][arm] <= CREDIT_W'(QUEUE_DEPTH))
            else $error("ingress: lane %0d arm %0d holds %0d keys", lane, arm, in_lane[lane][arm]);
        end
      end
    end
  end

  // Nothing held here and nothing in any lane
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_idle <= 1'b1;
    end else begin
      probe_idle <= ~(head_valid & ~take) & ~second_valid & ~arrive & (carry_left == 3'd0)
                    & (&lane_idle) & ~(|key_valid);
    end
  end

endmodule
