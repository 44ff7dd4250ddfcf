{
  "top": "mrx_core",
  "files": [
    "build/mends/src/rtl/clock_gate.sv",
    "build/mends/src/rtl/sync_cell.sv",
    "build/mends/src/rtl/reset_sync.sv",
    "build/mends/src/rtl/sram_512x64.sv",
    "build/mends/src/rtl/sram_512x32.sv",
    "build/mends/src/rtl/header_check.sv",
    "build/mends/src/rtl/async_fifo.sv",
    "build/mends/src/rtl/rx_port.sv",
    "build/mends/src/rtl/tx_framer.sv",
    "build/mends/src/rtl/packet_parser.sv",
    "build/mends/src/rtl/result_packer.sv",
    "build/mends/src/rtl/sweep_sequencer.sv",
    "build/mends/src/rtl/sincos_table.sv",
    "build/mends/src/rtl/nco_pair.sv",
    "build/mends/src/rtl/channel_mixer.sv",
    "build/mends/src/rtl/mixer_bank.sv",
    "build/mends/src/rtl/cordic_vector.sv",
    "build/mends/src/rtl/phase_tracker.sv",
    "build/mends/src/rtl/mrx_core.sv"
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
    "files": ["build/mends/src/tb/mrx_core_tb.sv"],
    "inc": [],
    "data": ["build/mends/src/tests/cases"],
    "timescale": "1ns/1ps",
    "defines": ["CASE_FOLDER=\"build/mends/src/tests/cases/\""],
    "plusargs": ["+test=workload", "+test=tables", "+test=resets", "+test=backpressure", "+test=lo_status", "+test=packets", "+test=collisions", "+test=history", "+test=cordic",
                 "+test=aborts", "+test=starts", "+test=scan_mode"]
  },
  "spec": "doc/plan.rst",
  "model": "build/mends/src/model/mrx_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mrx_core_func.sdc"]},
  "goal": {"figure": "bench_point_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
