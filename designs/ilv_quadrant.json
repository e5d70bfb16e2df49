{
  "top": "ilv_quadrant",
  "files": [
    "rtl/ilv_pkg.sv",
    "rtl/ilv_bank.sv",
    "rtl/ilv_bank_recursion.sv",
    "rtl/ilv_clock_gate.sv",
    "rtl/ilv_delay_line.sv",
    "rtl/ilv_lane_port.sv",
    "rtl/ilv_lane_recursion.sv",
    "rtl/ilv_qnetwork.sv",
    "rtl/ilv_qsplit_add.sv",
    "rtl/ilv_quad_control.sv",
    "rtl/ilv_quad_replay.sv",
    "rtl/ilv_quadrant.sv",
    "rtl/ilv_qwrap_add.sv",
    "rtl/ilv_sram_128x64.sv",
    "rtl/ilv_sram_32x46.sv",
    "rtl/ilv_switch_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/plan.rst",
  "model": "model/ilv_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "halfiter_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design And Implementation of a Configurable Interleaver/Deinterleaver for Turbo Codes in 3GPP Standard",
      "Interleaver Address Generator for Multimode WLAN"
    ]
  },
  "bench": {
    "top": "jerboa_ilv_tb",
    "files": [
      "rtl/ilv_command_unit.sv",
      "rtl/ilv_event_counter.sv",
      "rtl/ilv_gated_register.sv",
      "rtl/ilv_middle_network.sv",
      "rtl/ilv_middle_subnetwork.sv",
      "rtl/ilv_register_bridge.sv",
      "rtl/ilv_register_file.sv",
      "rtl/ilv_register_port.sv",
      "rtl/ilv_reset_sync.sv",
      "rtl/ilv_route_stage.sv",
      "rtl/ilv_softbit_station.sv",
      "rtl/ilv_sram_256x32.sv",
      "rtl/ilv_switch_setting.sv",
      "rtl/ilv_sync.sv",
      "rtl/jerboa_ilv.sv",
      "model/ilv_model_pkg.sv",
      "tb/jerboa_ilv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_quad_nw",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=latency",
      "+test=collide",
      "+test=main_reset,main_reset_traffic",
      "+test=reg_reset,reg_reset_traffic",
      "+test=registers",
      "+test=softbit",
      "+test=small",
      "+test=reset_edges",
      "+test=hazards",
      "+test=windows"
    ]
  },
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ilv_quadrant_func.sdc"
    ]
  }
}
