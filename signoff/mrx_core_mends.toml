include = ["signoff/mrx_core.limits.toml", "signoff/mrx_core_common.toml"]
name = "mrx_core_mends"
design = "eco/mends/design.json"
patience = 4

# LAYOUT
# Release 1.4 starts from the final database of release 1.3 and writes a variant of its own. Its reference
# netlist is the clean synthesis of the patched RTL, never the merged database.
[vars]
layout = "build/backend/results/ihp-sg13g2/mrx_core/mends"
final = "6_final"

[files]
synth = "build/mends/flow/results/ihp-sg13g2/mrx_core/base/1_2_yosys.v"
odb = "$layout/$final.odb"
gds = "$layout/$final.gds"

# FROZEN LAYOUT
# The register that holds advances while a reply waits is the only new sink of the clock tree. The removed
# cells are the old drivers of the nets that take new drivers and the gates behind them that then drive
# nothing, among them the upper bits of the drift subtractor; the ECO's log lists them. Filler cells taken out
# of the windows are refilled at their places.
[frozen]
start = "build/backend/results/ihp-sg13g2/mrx_core/overrange/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_packer.reply_waiting*", "u_packer._0558_", "u_packer._0995_", "u_packer._1000_",
          "u_packer._1024_", "u_packer._1025_", "u_packer._1028_", "u_packer._1055_", "u_packer._1056_",
          "u_sequencer._2976_", "u_sequencer._3555_", "u_sequencer.place14371", "u_tracker._06125_",
          "u_tracker._06239_", "u_tracker._06240_", "u_tracker._06241_", "u_tracker._06246_",
          "u_tracker._06247_", "u_tracker._06248_", "u_tracker._06249_", "u_tracker._06251_",
          "u_tracker._06252_", "u_tracker._06253_", "u_tracker._06255_", "u_tracker._06256_",
          "u_tracker._06257_", "u_tracker._06258_", "u_tracker._06259_", "u_tracker._06260_",
          "u_tracker._06261_", "u_tracker._06263_", "u_tracker._06264_", "u_tracker._06265_",
          "u_tracker._06266_", "u_tracker._06267_", "u_tracker._06268_", "u_tracker._06269_",
          "u_tracker._06270_", "u_tracker._06271_", "u_tracker._06272_", "u_tracker._06273_",
          "u_tracker._06274_", "u_tracker._06275_", "u_tracker._06276_", "u_tracker._06277_",
          "u_tracker._06278_", "u_tracker._06279_", "u_tracker._06280_", "u_tracker._06281_",
          "u_tracker._06282_", "u_tracker._06283_", "u_tracker._06330_", "u_tracker._06331_",
          "u_tracker._06332_", "u_tracker._06333_", "u_tracker._06334_", "u_tracker._06335_",
          "u_tracker._06336_", "u_tracker._06337_", "u_tracker._06338_", "u_tracker._06339_",
          "u_tracker._06340_", "u_tracker._06341_", "u_tracker._06342_", "u_tracker._06343_",
          "u_tracker._06344_", "u_tracker._06345_", "u_tracker._06346_", "u_tracker._06347_",
          "u_tracker._06348_", "u_tracker._06349_", "u_tracker._06350_", "u_tracker._06351_",
          "u_tracker._06352_", "u_tracker._06353_"]
reason = "The register that holds advances while a reply waits is the only new sink of the clock tree. The 74 gates and old drivers of the replaced logic drive nothing once the changed points take their new drivers, and are removed. Nothing else of the start may change."

# ECO SIZE
# The patch adds one register and about 30 gates, so 100 cells bound what the ECO adds, repair buffers included. No start cell moves
# or changes size, and only the 74 dead cells go.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 74
