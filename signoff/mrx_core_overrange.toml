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
# The new registers are the only new sinks of the clock tree. The removed cells are the gates and repair
# buffers of the packer's and parser's old cones that drive nothing once the changed registers take their new
# cones; the ECO's log lists them. Filler cells taken out of the windows are refilled at their places.
[frozen]
start = "build/backend/results/ihp-sg13g2/mrx_core/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_sequencer.overrange_seen*", "u_sequencer.closing_overrange*", "u_sequencer.ended_flags[8]*",
          "u_sequencer.ended_flags[9]*", "u_sequencer.ended_flags[10]*", "u_sequencer.ended_flags[11]*",
          "u_tracker.current_flags[8]*", "u_tracker.current_flags[9]*", "u_tracker.current_flags[10]*",
          "u_tracker.current_flags[11]*", "u_tracker.rec_flags[8]*", "u_tracker.rec_flags[9]*",
          "u_tracker.rec_flags[10]*", "u_tracker.rec_flags[11]*",
          "u_packer._0602_", "u_packer._0650_", "u_packer._0742_", "u_packer._0743_",
          "u_packer._0826_", "u_packer._0827_", "u_packer._0925_", "u_packer._0933_",
          "u_packer._0951_", "u_packer._0952_", "u_packer._0953_", "u_packer._0954_",
          "u_packer._0962_", "u_packer._0963_", "u_packer.place14294", "u_packer.place14428",
          "u_packer.place14430", "u_packer.place14432", "u_packer.wire23282", "u_packer.wire23283",
          "u_parser._542_", "u_parser._543_", "u_parser._544_", "u_parser._546_",
          ]
reason = "The 20 over-range registers join the clock tree on finals of their siblings' branches, and the 24 dead gates and buffers of the replaced cones are removed. Nothing else of the start may change."

# ECO SIZE
# Twice the specification's estimate of about 150 cells bounds what the ECO adds, repair buffers included.
# No start cell moves or changes size, and only the 24 dead cells go.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 24
