include = ["signoff/mrx_core.limits.toml", "signoff/mrx_core_common.toml"]
name = "mrx_core_replies"
design = "eco/replies/design.json"
patience = 4

# LAYOUT
# Release 1.5 starts from the final database of release 1.4 and writes a variant of its own. Its reference
# netlist is the clean synthesis of the patched RTL, never the merged database.
[vars]
layout = "build/backend/results/ihp-sg13g2/mrx_core/replies"
final = "6_final"

[files]
synth = "build/replies/flow/results/ihp-sg13g2/mrx_core/base/1_2_yosys.v"
odb = "$layout/$final.odb"
gds = "$layout/$final.gds"

# FROZEN LAYOUT
# The register that counts advances past a waiting reply is the only new sink of the clock tree. The removed
# cells are the gates of release 1.4 at the hold register's input and two wire buffers behind them, which drive
# nothing once the input takes its new gates; the ECO's log lists them.
[frozen]
start = "build/backend/results/ihp-sg13g2/mrx_core/mends/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_packer.reply_passed*", "eco_mends_cell_24", "eco_mends_cell_25", "eco_mends_cell_26", "eco_mends_cell_27",
          "eco_mends_cell_28", "eco_mends_cell_29", "eco_mends_cell_30", "wire23454", "wire23455"]
reason = "The register that counts advances past a waiting reply is the only new sink of the clock tree. The nine gates and buffers of the old hold input drive nothing once it takes its new gates, and are removed. Nothing else of the start may change."

# ECO SIZE
# The patch adds one register and six gates, and its reset leaf and the repair add a dozen buffers, so 30 cells
# bound what the ECO adds. No start cell moves or changes size, and only the nine dead cells go.
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 9
