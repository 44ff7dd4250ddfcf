include = ["signoff/mrx_core.limits.toml", "signoff/mrx_core_common.toml"]
name = "mrx_core_diodes"
design = "eco/replies/design.json"
patience = 4

# LAYOUT
# Release 1.6 starts from the final database of release 1.5 and writes a variant of its own. Its RTL is that of
# release 1.5, and its reference netlist the clean synthesis of that RTL.
[vars]
layout = "build/backend/results/ihp-sg13g2/mrx_core/diodes"
final = "6_final"

[files]
synth = "build/replies/flow/results/ihp-sg13g2/mrx_core/base/1_2_yosys.v"
odb = "$layout/$final.odb"
gds = "$layout/$final.gds"

# FROZEN LAYOUT
# The ECO adds antenna diodes and nothing else: every start cell keeps its place, size and connections, and
# the clock tree its cells and sinks.
[frozen]
start = "build/backend/results/ihp-sg13g2/mrx_core/replies/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO adds antenna diodes at the SRAMs' pins and at the gates that the SRAMs drive. Nothing else of the start may change."

# ECO SIZE
# Sign-off counts no antenna or filler cell among the cells added, so the diodes leave cells_added at none: the
# ECO adds no logic. The rule gives 475 driven SRAM inputs and 352 gates on SRAM outputs, 827 nets that gain a
# diode; with the neighbours that the detailed router moves, 1,000 nets bound the reroute. No start cell moves,
# changes size or goes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
