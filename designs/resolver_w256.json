{
  "top": "resolver",
  "files": [
    "rtl/resolver_pkg.sv",
    "rtl/control_pkg.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/regfile_128x64.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_divider.sv",
    "rtl/command_ingress.sv",
    "rtl/overlap_table.sv",
    "rtl/lookup_pipeline.sv",
    "rtl/map_cache.sv",
    "rtl/map_port.sv",
    "rtl/action_resolver.sv",
    "rtl/issue_stage.sv",
    "rtl/completion_handler.sv",
    "rtl/write_ingress.sv",
    "rtl/staging_buffer.sv",
    "rtl/data_egress.sv",
    "rtl/descriptor_queue.sv",
    "rtl/config_registers.sv",
    "rtl/sensor_interface.sv",
    "rtl/resolver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "resolver_tb",
    "files": [
      "tb/sensor_stimulus_pkg.sv",
      "tb/resolver_ref_pkg.sv",
      "tb/resolver_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=same_extent +seed=2",
      "+test=miss_storm +seed=3",
      "+test=staging_full +seed=4",
      "+test=backpressure",
      "+test=completion_order +seed=7",
      "+test=config_sensor +seed=8",
      "+test=reset_alone +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_traffic +seed=10",
      "+test=reset_sensor +seed=11",
      "+test=invalidate_cases +seed=15",
      "+test=invalidate_random +seed=16"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "STAGING_W256"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/resolver_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "thermal_voltage_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commands_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "STAGING_W256"
  ]
}
