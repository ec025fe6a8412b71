{
  "top": "alaotra_cf",
  "files": [
    "rtl/cf_pkg.sv",
    "rtl/cf_bitmap_packer.sv",
    "rtl/cf_arm_arbiter.sv",
    "rtl/cf_arm_read_chain.sv",
    "rtl/cf_clock_gate.sv",
    "rtl/cf_sram_bank.sv",
    "rtl/cf_bank_slice.sv",
    "rtl/cf_crossbar.sv",
    "rtl/cf_alt_hash.sv",
    "rtl/cf_key_hash.sv",
    "rtl/cf_stash.sv",
    "rtl/cf_insert_engine.sv",
    "rtl/cf_sat_counter.sv",
    "rtl/cf_packet_decoder.sv",
    "rtl/cf_probe_ingress.sv",
    "rtl/cf_arm_queue.sv",
    "rtl/cf_probe_lane.sv",
    "rtl/cf_reset_ctrl.sv",
    "rtl/cf_stream_arbiter.sv",
    "rtl/alaotra_cf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alaotra_cf_tb",
    "files": [
      "tb/cf_tb_pkg.sv",
      "tb/alaotra_cf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=fill +seed=2",
      "+test=latency +seed=3",
      "+test=reconfig +seed=4",
      "+test=reset +seed=5",
      "+test=overflow +seed=6",
      "+test=edges +seed=7",
      "+test=switch +seed=8",
      "+test=conflicts +seed=9",
      "+test=random +seed=10",
      "+test=random_latency +seed=31",
      "+test=errors +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
