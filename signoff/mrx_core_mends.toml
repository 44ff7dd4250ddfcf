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
# The clock tree keeps every sink, since the ECO adds and removes no register. The removed cells are the gates
# of the replaced cones that drive nothing once the changed registers take their new cones; the ECO's log lists
# them. Filler cells taken out of the windows are refilled at their places.
[frozen]
start = "build/backend/results/ihp-sg13g2/mrx_core/overrange/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "The dead gates of the replaced cones are removed. Nothing else of the start may change."

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
