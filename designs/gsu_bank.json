{
  "top": "gsu_bank",
  "files": [
    "rtl/gsu_pkg.sv",
    "rtl/gsu_clock_gate.sv",
    "rtl/gsu_sram_128x64.sv",
    "rtl/gsu_bank_write_select.sv",
    "rtl/gsu_bank_scatter.sv",
    "rtl/gsu_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gsu_tb",
    "instance": "dut.u_bank0",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/gsu_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/gsu_bank/config.mk", "sdc": ["flow/gsu_bank/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
