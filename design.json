{
  "top": "chinook",
  "files": [
    "rtl/chinook_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/group_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_reset.sv",
    "rtl/rx_frontend.sv",
    "rtl/async_fifo.sv",
    "rtl/packet_parser.sv",
    "rtl/config_regs.sv",
    "rtl/encoder.sv",
    "rtl/align_ctrl.sv",
    "rtl/map_reader.sv",
    "rtl/comp_lane.sv",
    "rtl/resolver.sv",
    "rtl/cap_decide.sv",
    "rtl/phase_cap.sv",
    "rtl/resid_ctrl.sv",
    "rtl/line_engine.sv",
    "rtl/fire_serializer.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/chinook_core.sv",
    "rtl/chinook.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sys_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "rx_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "chinook_tb",
    "files": ["tb/chinook_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=map_reload",
      "+test=phase_cap",
      "+test=missing_runs",
      "+test=stagger",
      "+test=offsets",
      "+test=first_lines",
      "+test=fault",
      "+test=resets",
      "+test=errors",
      "+test=mbist",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/chinook_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/chinook_func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
