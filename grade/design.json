{
  "top": "kourou_rsd",
  "files": [
    "build/eco/src/rtl/rsd_pkg.sv",
    "build/eco/src/rtl/buffer_manager.sv",
    "build/eco/src/rtl/chien_coefficient.sv",
    "build/eco/src/rtl/chien_forney.sv",
    "build/eco/src/rtl/chien_lane.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/config_receiver.sv",
    "build/eco/src/rtl/counter_bank.sv",
    "build/eco/src/rtl/decode_control.sv",
    "build/eco/src/rtl/erasure_scan.sv",
    "build/eco/src/rtl/error_map.sv",
    "build/eco/src/rtl/input_writer.sv",
    "build/eco/src/rtl/key_equation_solver.sv",
    "build/eco/src/rtl/kourou_rsd.sv",
    "build/eco/src/rtl/output_reader.sv",
    "build/eco/src/rtl/register_port.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/retry_controller.sv",
    "build/eco/src/rtl/ribm_element.sv",
    "build/eco/src/rtl/solver_feeder.sv",
    "build/eco/src/rtl/sram_256x16.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/syndrome_store.sv",
    "build/eco/src/rtl/syndrome_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kourou_rsd_tb",
    "files": [
      "build/eco/src/tb/kourou_rsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=depths +seed=3",
      "+test=lengths +seed=4",
      "+test=review +seed=5",
      "+test=registers +seed=6 +period_ns=7.70",
      "+test=resets_core +seed=7",
      "+test=resets_register +seed=8",
      "+test=resets_both +seed=9",
      "+test=resets_transfer +seed=10",
      "+test=resets_read +seed=11",
      "+test=stress +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/kourou_model/decoder.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_codeblock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
