{
  "top": "mrx_core",
  "files": [
    "build/overrange/src/rtl/clock_gate.sv",
    "build/overrange/src/rtl/sync_cell.sv",
    "build/overrange/src/rtl/reset_sync.sv",
    "build/overrange/src/rtl/sram_512x64.sv",
    "build/overrange/src/rtl/sram_512x32.sv",
    "build/overrange/src/rtl/header_check.sv",
    "build/overrange/src/rtl/async_fifo.sv",
    "build/overrange/src/rtl/rx_port.sv",
    "build/overrange/src/rtl/tx_framer.sv",
    "build/overrange/src/rtl/packet_parser.sv",
    "build/overrange/src/rtl/result_packer.sv",
    "build/overrange/src/rtl/sweep_sequencer.sv",
    "build/overrange/src/rtl/sincos_table.sv",
    "build/overrange/src/rtl/nco_pair.sv",
    "build/overrange/src/rtl/channel_mixer.sv",
    "build/overrange/src/rtl/mixer_bank.sv",
    "build/overrange/src/rtl/cordic_vector.sv",
    "build/overrange/src/rtl/phase_tracker.sv",
    "build/overrange/src/rtl/mrx_core.sv"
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
    "files": ["build/overrange/src/tb/mrx_core_tb.sv"],
    "inc": [],
    "data": ["build/overrange/src/tests/cases"],
    "timescale": "1ns/1ps",
    "defines": ["CASE_FOLDER=\"build/overrange/src/tests/cases/\""],
    "plusargs": ["+test=workload", "+test=tables", "+test=resets", "+test=backpressure", "+test=lo_status", "+test=packets", "+test=collisions", "+test=history", "+test=cordic",
                 "+test=aborts", "+test=starts", "+test=scan_mode"]
  },
  "spec": "doc/plan.rst",
  "model": "build/overrange/src/model/mrx_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mrx_core_func.sdc"]},
  "goal": {"figure": "bench_point_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
