{
  "top": "ost",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/tap_controller.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/md_pass.sv",
    "rtl/link_skid.sv",
    "rtl/client_index.sv",
    "rtl/exchange_index.sv",
    "rtl/record_store.sv",
    "rtl/stage_queue.sv",
    "rtl/client_pipe.sv",
    "rtl/exchange_pipe.sv",
    "rtl/report_formatter.sv",
    "rtl/ost.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ost_tb",
    "files": ["tb/ost_tb.sv"],
    "inc": ["tb/"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_rec2_ram:17:5:1",
      "+test=resets",
      "+test=backpressure",
      "+test=errors",
      "+test=directed_index",
      "+test=directed_records",
      "+test=races",
      "+test=ring",
      "+test=powerup"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ost_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_events_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
