{
  "top": "monywa_cluster",
  "files": [
    "rtl/monywa_pkg.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/tmr_register.sv",
    "rtl/clock_gate.sv",
    "rtl/stage_register.sv",
    "rtl/rollback_control.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_64x64.sv",
    "rtl/regfile.sv",
    "rtl/multiplier.sv",
    "rtl/divider.sv",
    "rtl/core_csr.sv",
    "rtl/icache.sv",
    "rtl/dcache.sv",
    "rtl/core_link.sv",
    "rtl/core_fetch.sv",
    "rtl/core_decode.sv",
    "rtl/core_execute.sv",
    "rtl/core_memory.sv",
    "rtl/core_writeback.sv",
    "rtl/core.sv",
    "rtl/reset_control.sv",
    "rtl/link_port.sv",
    "rtl/cluster_link.sv",
    "rtl/fabric_pipe.sv",
    "rtl/monywa_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_shadow", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_fabric", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "monywa_tb",
    "files": [
      "tb/macro_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "tb/macro_models/RM_IHPSG13_1P_512x16_c2_bm_bist.v",
      "tb/macro_models/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
      "tb/link_pkg.sv",
      "tb/rv32_encode_pkg.sv",
      "tb/program_builder_pkg.sv",
      "tb/injection_pkg.sv",
      "tb/bench_memory_pkg.sv",
      "tb/core_model_pkg.sv",
      "tb/shared_unit_model_pkg.sv",
      "tb/test_programs_pkg.sv",
      "tb/memory_controller.sv",
      "tb/monywa_tb.sv"
    ],
    "inc": ["tb", "tests/cases"],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=isa",
      "+test=caches",
      "+test=interrupts",
      "+test=link",
      "+test=reset",
      "+test=rollback",
      "+test=rollback_events",
      "+test=refill_upsets",
      "+test=secded",
      "+test=triplicated",
      "+test=late_upsets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/core_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/monywa_cluster_func.sdc"]},
  "goal": {"figure": "bench_ipc_peak", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Organic Computing at the System on Chip Level (Bouajila et al.), sections III and IV"]}
}
