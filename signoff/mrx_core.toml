include = ["signoff/mrx_core.limits.toml", "signoff/mrx_core_common.toml"]
design = "design.json"
patience = 4

# LAYOUT
# Synthesis and placement run in build/flow, the back end from the clock tree on in build/backend. The final
# database is that of the ECO stage, which starts from the routed database of the back end.
[vars]
layout = "build/backend/results/ihp-sg13g2/mrx_core/eco"
final = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/mrx_core/base/1_2_yosys.v"
odb = "$layout/$final.odb"
gds = "$layout/$final.gds"
