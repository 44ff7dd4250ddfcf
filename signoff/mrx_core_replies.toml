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
# The register that counts advances past a waiting reply is the only new sink of the clock tree.
[frozen]
start = "build/backend/results/ihp-sg13g2/mrx_core/mends/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_packer.reply_passed*"]
reason = "The register that counts advances past a waiting reply is the only new sink of the clock tree. Nothing else of the start may change."

# ECO SIZE
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
