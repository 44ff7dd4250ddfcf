include = ["signoff/mrx_core.limits.toml", "signoff/mrx_core_common.toml"]
name = "mrx_core_overrange"
design = "eco/overrange/design.json"
patience = 4

# LAYOUT
# The over-range ECO starts from the final database of release 1.2 and writes a variant of its own. Its
# reference netlist is the clean synthesis of the patched RTL, never the merged database.
[vars]
layout = "build/backend/results/ihp-sg13g2/mrx_core/overrange"
final = "6_final"

[files]
synth = "build/overrange/flow/results/ihp-sg13g2/mrx_core/base/1_2_yosys.v"
odb = "$layout/$final.odb"
gds = "$layout/$final.gds"

# FROZEN LAYOUT
# The cells that the ECO adds, removes or refills are listed in except, each with its reason, from the
# ECO's own run.
[frozen]
start = "build/backend/results/ihp-sg13g2/mrx_core/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0
