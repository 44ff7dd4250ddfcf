{
  "top": "mrx_core",
  "files": [
    "build/replies/src/rtl/clock_gate.sv",
    "build/replies/src/rtl/sync_cell.sv",
    "build/replies/src/rtl/reset_sync.sv",
    "build/replies/src/rtl/sram_512x64.sv",
    "build/replies/src/rtl/sram_512x32.sv",
    "build/replies/src/rtl/header_check.sv",
    "build/replies/src/rtl/async_fifo.sv",
    "build/replies/src/rtl/rx_port.sv",
    "build/replies/src/rtl/tx_framer.sv",
    "build/replies/src/rtl/packet_parser.sv",
    "build/replies/src/rtl/result_packer.sv",
    "build/replies/src/rtl/sweep_sequencer.sv",
    "build/replies/src/rtl/sincos_table.sv",
    "build/replies/src/rtl/nco_pair.sv",
    "build/replies/src/rtl/channel_mixer.sv",
    "build/replies/src/rtl/mixer_bank.sv",
    "build/replies/src/rtl/cordic_vector.sv",
    "build/replies/src/rtl/phase_tracker.sv",
    "build/replies/src/rtl/mrx_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "clk_host", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_host_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mrx_core_tb",
    "files": ["build/replies/src/tb/mrx_core_tb.sv"],
    "inc": [],
    "data": ["build/replies/src/tests/cases"],
    "timescale": "1ns/1ps",
    "defines": ["CASE_FOLDER=\"build/replies/src/tests/cases/\""],
    "plusargs": ["+test=workload", "+test=tables", "+test=resets", "+test=backpressure", "+test=lo_status", "+test=packets", "+test=collisions", "+test=history", "+test=cordic",
                 "+test=aborts", "+test=starts", "+test=scan_mode"]
  },
  "spec": "doc/plan.rst",
  "model": "build/replies/src/model/mrx_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mrx_core_func.sdc"]},
  "goal": {"figure": "bench_point_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
