# AGED SLOW CORNER
[[corner]]
name = "slow_1p08V_125C_aged"
lib = ["build/kit/sg13g2_stdcell_slow_1p08V_125C_aged.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "build/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C_aged.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "build/kit/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mrx_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrx_core_shift.sdc"]

# PORTS
# Scan ports keep 20% of their clock's period in the functional SDC as well.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# CROSSINGS
# Synthesis merges the top bit of each Gray pointer with the equal top bit of its binary count, so that bit
# crosses from the binary register.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.wr_binary[4]", "u_rx_fifo.rd_gray", "u_rx_fifo.rd_binary[4]",
        "u_tx_fifo.wr_gray", "u_tx_fifo.wr_binary[5]", "u_tx_fifo.rd_gray", "u_tx_fifo.rd_binary[5]"]
reason = "Gray-coded write and read pointers of both host FIFOs. Each bit enters the other clock through its own two-flop sync_cell, and only one bit changes per write or read."

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_word[*].word_q", "u_tx_fifo.g_word[*].word_q"]
to = ["u_rx_fifo.rd_data", "u_tx_fifo.rd_data"]
reason = "FIFO storage words, written in the write clock and loaded into the read register only when the synchronized write pointer shows the word filled. A word is not written again until the synchronized read pointer has passed it, so it is stable while it is read."

[[crossing]]
scheme = "synchroniser"
from = ["u_smp_reset.sync_chain[7]", "u_host_reset_in_smp.sync_chain[1]"]
to = ["u_smp_fifo_state_sync.sync_q1"]
reason = "Reset state of the clk_smp FIFO half, the AND of the two clk_smp reset synchronizer outputs, carried into clk_host by a two-flop sync_cell that keeps the clk_host half in reset until the clk_smp half has left it. Either input falls only after the same reset has already put this synchronizer in reset from the clk_host side, so a glitch of the AND is never taken."

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_smp_reset.sync_chain", "u_smp_reset_in_host.sync_chain"]
modes = ["func"]
reason = "rst_smp_n is asynchronous to both clocks. It is asserted and released at a clock edge through an eight-flop chain in clk_smp and a two-flop chain in clk_host."

[[crossing]]
scheme = "reset"
from = ["rst_host_n"]
to = ["u_host_reset.sync_chain", "u_host_reset_in_smp.sync_chain"]
modes = ["func"]
reason = "rst_host_n is asynchronous to both clocks. It resets clk_host at once and is released through a two-flop chain, and it reaches clk_smp through a two-flop chain that asserts and releases at a clock edge."

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_host_n"]
modes = ["shift"]
reason = "In shift mode scan_mode bypasses every reset synchronizer, so rst_smp_n and rst_host_n reach the flops of both clocks directly. The shift constraints time each as a test input of its own clock."
