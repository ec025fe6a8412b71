// Alaotra-CF top level

module alaotra_cf
  import cf_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Probe stream
  input  logic                        probe_valid,
  output logic                        probe_ready,
  input  logic [PROBE_KEYS*KEY_W-1:0] probe_data,
  input  logic [PROBE_KEYS-1:0]       probe_keep,
  input  logic                        probe_last,
  input  logic [TAG_W-1:0]            probe_tag,

  // Build stream
  input  logic                        build_valid,
  output logic                        build_ready,
  input  logic [BUILD_W-1:0]          build_data,
  input  logic [1:0]                  build_kind,
  input  logic [3:0]                  build_keep,
  input  logic                        build_last,

  // Bitmap stream
  output logic                        bitmap_valid,
  input  logic                        bitmap_ready,
  output logic [WORD_W-1:0]           bitmap_data,
  output logic                        bitmap_status,
  output logic                        bitmap_last,
  output logic [TAG_W-1:0]            bitmap_tag,
  output logic [COUNT_W-1:0]          bitmap_count,

  // Scan
  input  logic                        scan_en,
  // Scan insertion connects scan_in to the chains after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                 scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]                 scan_out
);

  localparam int REQS = LANES + 1;

  // Resets
  logic             rst_ingress;
  logic [LANES-1:0] rst_lane;
  logic             rst_xbar;
  logic             rst_engine;
  logic             rst_packer;
  logic             rst_decoder;
  logic             rst_arbiter;
  logic             west_allow;
  logic             bitmap_allow;

  // Stream arbiter
  logic probe_open;
  logic build_open;
  logic probe_ready_local;
  logic build_ready_local;
  logic build_mode;
  logic probe_idle;
  logic build_offered;
  logic build_held;
  logic build_idle;

  // Shared status and configuration bus
  logic                  configured;
  logic                  pass_all;
  logic [KICK_W-1:0]     kick_limit;
  logic                  cfg_valid;
  logic [CFG_ADDR_W-1:0] cfg_addr;
  logic [WORD_W-1:0]     cfg_data;
  logic                  sweep_active;
  logic [ROW_W-1:0]      sweep_row;
  logic                  clear;

  // Items and status packets
  logic               item_valid;
  logic               item_is_pair;
  logic [KEY_W-1:0]   item_key;
  logic [IDX_W-1:0]   item_index;
  logic [FP_W-1:0]    item_fp;
  logic               item_ready;
  logic               engine_idle;
  logic               overflow;
  logic [1:0]         stored_count;
  logic               decision_valid;
  logic               decision_unique;
  logic               status_valid;
  logic [WORD_W-1:0]  status_data;
  logic [TAG_W-1:0]   status_tag;
  logic               status_ready;

  // Ingress to lanes and packer
  logic [LANES-1:0]                   key_wake;
  logic [LANES-1:0]                   key_valid;
  logic [LANES-1:0][KEY_W-1:0]        key;
  logic [LANES-1:0][SEQ_W-1:0]        key_seq;
  logic [LANES-1:0][ARMS-1:0]         key_credit;
  logic [LANES-1:0]                   lane_idle;
  logic                               alloc_valid;
  logic [SEQ_W-1:0]                   alloc_first;
  logic [2:0]                         alloc_count;
  logic [1:0]                         alloc_wait;
  logic                               batch_start_valid;
  logic [TAG_W-1:0]                   batch_start_tag;
  logic                               batch_end_valid;
  logic [SEQ_W:0]                     batch_end_pos;
  logic [2:0]                         retire_count;
  logic                               record_room;
  logic                               output_held;
  logic                               status_queued;
  logic                               batch_sent;
  logic                               backlog;

  // Lane results
  logic [LANES-1:0][ARMS-1:0]            result_valid;
  logic [LANES-1:0][ARMS-1:0][SEQ_W-1:0] result_seq;
  logic [LANES-1:0][ARMS-1:0]            result_hit;

  // Stash
  logic [STASH_ENTRIES-1:0]            stash_valid;
  logic [STASH_ENTRIES-1:0][FP_W-1:0]  stash_fp;
  logic [STASH_ENTRIES-1:0][IDX_W-1:0] stash_index;
  logic [STASH_ENTRIES-1:0][IDX_W-1:0] stash_other;

  // Lane requester ports
  logic [LANES-1:0][ARMS-1:0]               lane_req_valid;
  logic [LANES-1:0][ARMS-1:0][LBANK_W-1:0]  lane_req_bank;
  logic [LANES-1:0][ARMS-1:0][ROW_W-1:0]    lane_req_row;
  logic [LANES-1:0][ARMS-1:0]               lane_grant;
  logic [LANES-1:0][ARMS-1:0]               lane_rd_valid;
  logic [LANES-1:0][ARMS-1:0][WORD_W-1:0]   lane_rd_data;

  // Insert engine requester ports
  logic [ARMS-1:0]                          engine_req_valid;
  logic [ARMS-1:0][LBANK_W-1:0]             engine_req_bank;
  logic [ARMS-1:0][ROW_W-1:0]               engine_req_row;
  logic [ARMS-1:0]                          engine_write_valid;
  logic [ARMS-1:0][WORD_W-1:0]              engine_write_data;
  logic [ARMS-1:0][LANES-1:0]               extra_req_valid;
  logic [ARMS-1:0][LANES-1:0][LBANK_W-1:0]  extra_req_bank;
  logic [ARMS-1:0][LANES-1:0][ROW_W-1:0]    extra_req_row;
  logic [ARMS-1:0][LANES-1:0]               extra_grant;
  logic [ARMS-1:0][LANES-1:0]               extra_rd_valid;
  logic [ARMS-1:0][LANES-1:0][WORD_W-1:0]   extra_rd_data;

  // Crossbar ports
  logic [ARMS-1:0][REQS-1:0]                xbar_req_valid;
  logic [ARMS-1:0][REQS-1:0][LBANK_W-1:0]   xbar_req_bank;
  logic [ARMS-1:0][REQS-1:0][ROW_W-1:0]     xbar_req_row;
  logic [ARMS-1:0][REQS-1:0]                xbar_grant;
  logic [ARMS-1:0][REQS-1:0]                xbar_rd_valid;
  logic [ARMS-1:0][REQS-1:0][WORD_W-1:0]    xbar_rd_data;

  cf_reset_ctrl #(
    .LANES(LANES)
  ) u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst_ingress(rst_ingress),
    .rst_lane(rst_lane),
    .rst_xbar(rst_xbar),
    .rst_engine(rst_engine),
    .rst_packer(rst_packer),
    .rst_decoder(rst_decoder),
    .rst_arbiter(rst_arbiter),
    .west_allow(west_allow),
    .bitmap_allow(bitmap_allow)
  );

  cf_stream_arbiter u_arbiter (
    .clk(clk),
    .rst(rst_arbiter),
    .west_allow(west_allow),
    .sweep_active(sweep_active),
    .probe_valid(probe_valid),
    .probe_ready(probe_ready_local),
    .probe_last(probe_last),
    .probe_idle(probe_idle),
    .build_valid(build_valid),
    .build_ready(build_ready_local),
    .build_last(build_last),
    .build_offered(build_offered),
    .build_held(build_held),
    .build_idle(build_idle),
    .probe_open(probe_open),
    .build_open(build_open),
    .build_mode(build_mode)
  );

  cf_packet_decoder #(
    .LANES(LANES)
  ) u_decoder (
    .clk(clk),
    .rst(rst_decoder),
    .rst_n(rst_n),
    .build_valid(build_valid),
    .build_data(build_data),
    .build_kind(build_kind),
    .build_keep(build_keep),
    .build_ready(build_ready),
    .build_ready_local(build_ready_local),
    .build_open(build_open),
    .build_mode(build_mode),
    .build_offered(build_offered),
    .build_held(build_held),
    .build_idle(build_idle),
    .item_valid(item_valid),
    .item_is_pair(item_is_pair),
    .item_key(item_key),
    .item_index(item_index),
    .item_fp(item_fp),
    .item_ready(item_ready),
    .engine_idle(engine_idle),
    .overflow(overflow),
    .stash_valid(stash_valid),
    .stored_count(stored_count),
    .decision_valid(decision_valid),
    .decision_unique(decision_unique),
    .clear(clear),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .configured(configured),
    .pass_all(pass_all),
    .kick_limit(kick_limit),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_tag(status_tag),
    .status_ready(status_ready)
  );

  cf_probe_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk),
    .rst(rst_ingress),
    .rst_n(rst_n),
    .port_allow(west_allow),
    .probe_valid(probe_valid),
    .probe_data(probe_data),
    .probe_keep(probe_keep),
    .probe_last(probe_last),
    .probe_tag(probe_tag),
    .probe_ready(probe_ready),
    .probe_ready_local(probe_ready_local),
    .probe_open(probe_open),
    .probe_idle(probe_idle),
    .key_wake(key_wake),
    .key_valid(key_valid),
    .key(key),
    .key_seq(key_seq),
    .key_credit(key_credit),
    .lane_idle(lane_idle),
    .alloc_valid(alloc_valid),
    .alloc_first(alloc_first),
    .alloc_count(alloc_count),
    .alloc_wait(alloc_wait),
    .batch_start_valid(batch_start_valid),
    .batch_start_tag(batch_start_tag),
    .batch_end_valid(batch_end_valid),
    .batch_end_pos(batch_end_pos),
    .retire_count(retire_count),
    .record_room(record_room),
    .output_held(output_held),
    .status_queued(status_queued),
    .batch_sent(batch_sent),
    .backlog(backlog)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cf_probe_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst(rst_lane[lane]),
      .scan_en(scan_en),
      .cfg_valid(cfg_valid),
      .cfg_addr(cfg_addr),
      .cfg_data(cfg_data),
      .configured(configured),
      .pass_all(pass_all),
      .key_wake(key_wake[lane]),
      .key_valid(key_valid[lane]),
      .key(key[lane]),
      .key_seq(key_seq[lane]),
      .key_credit(key_credit[lane]),
      .idle(lane_idle[lane]),
      .stash_valid(stash_valid),
      .stash_fp(stash_fp),
      .stash_index(stash_index),
      .stash_other(stash_other),
      .req_valid(lane_req_valid[lane]),
      .req_bank(lane_req_bank[lane]),
      .req_row(lane_req_row[lane]),
      .req_grant(lane_grant[lane]),
      .rd_valid(lane_rd_valid[lane]),
      .rd_data(lane_rd_data[lane]),
      .result_valid(result_valid[lane]),
      .result_seq(result_seq[lane]),
      .result_hit(result_hit[lane])
    );
  end

  cf_insert_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk(clk),
    .rst(rst_engine),
    .scan_en(scan_en),
    .clear(clear),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .kick_limit(kick_limit),
    .build_mode(build_mode),
    .item_valid(item_valid),
    .item_is_pair(item_is_pair),
    .item_key(item_key),
    .item_index(item_index),
    .item_fp(item_fp),
    .item_ready(item_ready),
    .idle(engine_idle),
    .grant({xbar_grant[1][LANES], xbar_grant[0][LANES]}),
    .rd_valid({xbar_rd_valid[1][LANES], xbar_rd_valid[0][LANES]}),
    .rd_data({xbar_rd_data[1][LANES], xbar_rd_data[0][LANES]}),
    .extra_grant(extra_grant),
    .extra_rd_valid(extra_rd_valid),
    .extra_rd_data(extra_rd_data),
    .req_valid(engine_req_valid),
    .req_bank(engine_req_bank),
    .req_row(engine_req_row),
    .write_valid(engine_write_valid),
    .write_data(engine_write_data),
    .extra_req_valid(extra_req_valid),
    .extra_req_bank(extra_req_bank),
    .extra_req_row(extra_req_row),
    .stash_valid(stash_valid),
    .stash_fp(stash_fp),
    .stash_index(stash_index),
    .stash_other(stash_other),
    .overflow(overflow),
    .stored_count(stored_count),
    .decision_valid(decision_valid),
    .decision_unique(decision_unique)
  );

  // Share each lane's requester port with the insert engine. The lanes are
  // idle whenever build_mode is high and the engine uses these ports only
  // then, so the two sides are merged by their own valid bits and build_mode
  // stays out of the grant path. The engine matches returning words with its
  // own delay line of lane port grants, so its read valid is not masked.
  always_comb begin
    for (int a = 0; a < ARMS; a++) begin
      for (int l = 0; l < LANES; l++) begin
        xbar_req_valid[a][l] = lane_req_valid[l][a] | extra_req_valid[a][l];
        xbar_req_bank[a][l] = (lane_req_bank[l][a] & {LBANK_W{lane_req_valid[l][a]}}) | (extra_req_bank[a][l] & {LBANK_W{extra_req_valid[a][l]}});
        xbar_req_row[a][l] = (lane_req_row[l][a] & {ROW_W{lane_req_valid[l][a]}}) | (extra_req_row[a][l] & {ROW_W{extra_req_valid[a][l]}});
        lane_grant[l][a] = xbar_grant[a][l] & lane_req_valid[l][a];
        lane_rd_valid[l][a] = xbar_rd_valid[a][l] & ~build_mode;
        lane_rd_data[l][a] = xbar_rd_data[a][l];
        extra_grant[a][l] = xbar_grant[a][l] & extra_req_valid[a][l];
        extra_rd_valid[a][l] = xbar_rd_valid[a][l];
        extra_rd_data[a][l] = xbar_rd_data[a][l];
      end
      xbar_req_valid[a][LANES] = engine_req_valid[a];
      xbar_req_bank[a][LANES] = engine_req_bank[a];
      xbar_req_row[a][LANES] = engine_req_row[a];
    end
  end

  // A lane and the insert engine never request through one port together
  always_ff @(posedge clk) begin
    if (!rst_xbar) begin
      for (int a = 0; a < ARMS; a++) begin
        for (int l = 0; l < LANES; l++) begin
          assert (!(lane_req_valid[l][a] && (extra_req_valid[a][l] || build_mode))) else $error("lane %0d requests arm %0d in build mode", l, a);
          assert (!(extra_req_valid[a][l] && !build_mode)) else $error("insert engine requests lane port %0d of arm %0d outside build mode", l, a);
        end
      end
    end
  end

  cf_crossbar #(
    .LANES(LANES)
  ) u_xbar (
    .clk(clk),
    .rst(rst_xbar),
    .scan_en(scan_en),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .req_valid(xbar_req_valid),
    .req_bank(xbar_req_bank),
    .req_row(xbar_req_row),
    .write_valid(engine_write_valid),
    .write_data(engine_write_data),
    .req_grant(xbar_grant),
    .rd_valid(xbar_rd_valid),
    .rd_data(xbar_rd_data)
  );

  cf_bitmap_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk(clk),
    .rst(rst_packer),
    .rst_n(rst_n),
    .port_allow(bitmap_allow),
    .result_valid(result_valid),
    .result_seq(result_seq),
    .result_hit(result_hit),
    .alloc_valid(alloc_valid),
    .alloc_first(alloc_first),
    .alloc_count(alloc_count),
    .alloc_wait(alloc_wait),
    .batch_start_valid(batch_start_valid),
    .batch_start_tag(batch_start_tag),
    .batch_end_valid(batch_end_valid),
    .batch_end_pos(batch_end_pos),
    .retire_count(retire_count),
    .record_room(record_room),
    .status_valid(status_valid),
    .status_data(status_data),
    .status_tag(status_tag),
    .status_ready(status_ready),
    .bitmap_ready(bitmap_ready),
    .bitmap_valid(bitmap_valid),
    .output_held(output_held),
    .status_queued(status_queued),
    .batch_sent(batch_sent),
    .backlog(backlog),
    .bitmap_data(bitmap_data),
    .bitmap_status(bitmap_status),
    .bitmap_last(bitmap_last),
    .bitmap_tag(bitmap_tag),
    .bitmap_count(bitmap_count)
  );

  // Scan chains are stitched after placement; until then the outputs are held low
  assign scan_out = '0;

endmodule
