{
  "top": "eutin_es",
  "files": [
    "rtl/es_pkg.sv",
    "rtl/es_sync.sv",
    "rtl/es_clock_gate.sv",
    "rtl/es_clock_sel.sv",
    "rtl/es_clock_mux.sv",
    "rtl/es_power_on.sv",
    "rtl/es_reset_sync.sv",
    "rtl/es_sram_1p.sv",
    "rtl/es_sram_2p.sv",
    "rtl/es_cmd_cdc.sv",
    "rtl/es_apb_regs.sv",
    "rtl/es_ingress.sv",
    "rtl/es_trib_table.sv",
    "rtl/es_alarm_table.sv",
    "rtl/es_page_alloc.sv",
    "rtl/es_write_context.sv",
    "rtl/es_write_queue.sv",
    "rtl/es_bank_sched.sv",
    "rtl/es_read_context.sv",
    "rtl/es_egress.sv",
    "rtl/eutin_es.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_sys", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_otl", "period_ns": 1.431, "target_ns": 1.431},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "es_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "eutin_es_tb",
    "files": ["rtl/es_sync.sv", "rtl/es_clock_gate.sv", "rtl/es_clock_sel.sv", "rtl/es_clock_mux.sv", "tb/es_ref_model.sv", "tb/eutin_es_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=odu4",
      "+test=overflow",
      "+test=underflow_deprov",
      "+test=provision",
      "+test=restart",
      "+test=reset_es",
      "+test=reset_p",
      "+test=reset_both",
      "+test=clock_switch",
      "+test=neighbour_switch",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/es_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings/common.tcl", "sdc": ["constraints/func_a.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
