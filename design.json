{
  "top": "sebastopol_mshr",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/first_one.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/event_counters.sv",
    "rtl/cdc_handshake.sv",
    "rtl/apb_regs.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_1rw_128x64.sv",
    "rtl/tex_pipe.sv",
    "rtl/mshr_file.sv",
    "rtl/store_path.sv",
    "rtl/load_path.sv",
    "rtl/miss_request.sv",
    "rtl/fill_merge.sv",
    "rtl/park_table.sv",
    "rtl/writeback_align.sv",
    "rtl/l1_write_arb.sv",
    "rtl/sebastopol_mshr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 10, "target_ns": 10},
    {"port": "tck", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sebastopol_mshr_tb",
    "files": ["tb/sebastopol_mshr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/lane_cases.hex"],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=limits",
      "+test=bist",
      "+test=review",
      "+test=timing",
      "+test=hazards"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_store_sectors_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
