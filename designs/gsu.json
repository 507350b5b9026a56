{
  "top": "gsu",
  "files": [
    "rtl/gsu_pkg.sv",
    "rtl/gsu_sync.sv",
    "rtl/gsu_reset_sync.sv",
    "rtl/gsu_clock_gate.sv",
    "rtl/gsu_sram_64x64.sv",
    "rtl/gsu_sram_128x64.sv",
    "rtl/gsu_bank_write_select.sv",
    "rtl/gsu_bank_scatter.sv",
    "rtl/gsu_bank.sv",
    "rtl/gsu_req_in.sv",
    "rtl/gsu_queue.sv",
    "rtl/gsu_key.sv",
    "rtl/gsu_compare_exchange.sv",
    "rtl/gsu_sort.sv",
    "rtl/gsu_rank.sv",
    "rtl/gsu_issue.sv",
    "rtl/gsu_store_buf.sv",
    "rtl/gsu_result.sv",
    "rtl/gsu_core_regs.sv",
    "rtl/gsu_ahb.sv",
    "rtl/gsu_regs.sv",
    "rtl/gsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "gsu_tb",
    "files": ["tb/gsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=stream",
      "+test=gather",
      "+test=store_data",
      "+test=queue_full",
      "+test=lanes",
      "+test=bound",
      "+test=registers",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=workload",
      "+test=abandoned_bound"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gsu_model.py",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "gsu_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/gsu/config.mk", "sdc": ["flow/gsu/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
