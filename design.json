{
  "top": "kourou_rsd",
  "files": [
    "rtl/rsd_pkg.sv",
    "rtl/buffer_manager.sv",
    "rtl/chien_coefficient.sv",
    "rtl/chien_forney.sv",
    "rtl/chien_lane.sv",
    "rtl/clock_gate.sv",
    "rtl/config_receiver.sv",
    "rtl/counter_bank.sv",
    "rtl/decode_control.sv",
    "rtl/erasure_scan.sv",
    "rtl/error_map.sv",
    "rtl/input_writer.sv",
    "rtl/key_equation_solver.sv",
    "rtl/kourou_rsd.sv",
    "rtl/output_reader.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/retry_controller.sv",
    "rtl/ribm_element.sv",
    "rtl/solver_feeder.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_bit.sv",
    "rtl/syndrome_store.sv",
    "rtl/syndrome_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "tb/kourou_rsd_tb.sv"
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
      "+test=registers +seed=6",
      "+test=resets_core +seed=7",
      "+test=resets_register +seed=8",
      "+test=resets_both +seed=9",
      "+test=resets_transfer +seed=10",
      "+test=resets_read +seed=11",
      "+test=stress +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kourou_model/decoder.py",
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
