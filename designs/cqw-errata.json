{
  "top": "cqw_top",
  "files": [
    "build/cqw-errata/src/rtl/cqw_clock_gate.sv",
    "build/cqw-errata/src/rtl/cqw_control.sv",
    "build/cqw-errata/src/rtl/cqw_counters.sv",
    "build/cqw-errata/src/rtl/cqw_cstore.sv",
    "build/cqw-errata/src/rtl/cqw_host_port.sv",
    "build/cqw-errata/src/rtl/cqw_order.sv",
    "build/cqw-errata/src/rtl/cqw_payload.sv",
    "build/cqw-errata/src/rtl/cqw_ram_context.sv",
    "build/cqw-errata/src/rtl/cqw_ram_cstore.sv",
    "build/cqw-errata/src/rtl/cqw_ram_msgstate.sv",
    "build/cqw-errata/src/rtl/cqw_ram_qlist.sv",
    "build/cqw-errata/src/rtl/cqw_ram_staging.sv",
    "build/cqw-errata/src/rtl/cqw_regs.sv",
    "build/cqw-errata/src/rtl/cqw_release.sv",
    "build/cqw-errata/src/rtl/cqw_reset_stage.sv",
    "build/cqw-errata/src/rtl/cqw_reset_sync.sv",
    "build/cqw-errata/src/rtl/cqw_rf_count.sv",
    "build/cqw-errata/src/rtl/cqw_secded16_dec.sv",
    "build/cqw-errata/src/rtl/cqw_secded16_enc.sv",
    "build/cqw-errata/src/rtl/cqw_secded72_dec.sv",
    "build/cqw-errata/src/rtl/cqw_secded72_enc.sv",
    "build/cqw-errata/src/rtl/cqw_sensor_if.sv",
    "build/cqw-errata/src/rtl/cqw_sync.sv",
    "build/cqw-errata/src/rtl/cqw_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "sns_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sns_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqw_tb",
    "files": [
      "sim/models/cqw_sensor_pkg.sv",
      "build/cqw-errata/src/tb/cqw_tb_pkg.sv",
      "build/cqw-errata/src/tb/cqw_tb_tests.sv",
      "build/cqw-errata/src/tb/cqw_tb_bridge.sv",
      "build/cqw-errata/src/tb/cqw_tb_control.sv",
      "build/cqw-errata/src/tb/cqw_tb_transport.sv",
      "build/cqw-errata/src/tb/cqw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_queue",
      "+test=even_slots",
      "+test=latency",
      "+test=reorder",
      "+test=errors",
      "+test=core_reset",
      "+test=sensor +hysteresis",
      "+test=stress +seed=1",
      "+test=cases",
      "+test=cut_access",
      "+test=command_wait +command_bound=26"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cqw_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "thermal_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_kmsg_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
