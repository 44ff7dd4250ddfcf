First ECO on the routed database
================================

``flow/eco.tcl`` ran on the final database of ``route_landed.rst`` (``make flow-eco``, eight threads) to repair the slew, capacitance and hold misses that sign-off found there.
It read the final SPEF for both corners, repaired slew and capacitance 20% inside their limits and hold with the flow's 0.05 ns margin, legalized only the new and resized cells, removed the wires of the nets they touched and routed again incrementally.

::

   [INFO RSZ-0034] Found 63 slew violations.
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0039] Resized 37 instances.
   [INFO RSZ-0038] Inserted 36 buffers in 70 nets.
   [INFO RSZ-0032] Inserted 109 hold buffers.
   ECO cells kept in place: 67480 of 67746
   ECO cells added or changed: 182, nets rerouted: 214

The incremental route went from 1,540 violations to none in seven passes, and one round of antenna repair (4 nets) routed clean in five more.
The flow's final report then read setup +0.857 ns and hold -0.011 ns (TNS -0.039 ns), and a static drop of 1.46% on VDD and 1.42% on VSS.

Sign-off on this database
-------------------------

The whole ``signoff run`` on the ECO database failed routing and parasitics on clock nets that the ECO had not touched:

::

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C_aged: 153 of 67498 loaded nets have no or partial parasitics (unrouted or open?): clk_smp, clknet_leaf_1_clk_smp, ...
   FAIL  routing      4 of 8 items passed
           fail opens: 153 of 67530 signal nets open: clk_smp (clkbuf_0_clk_smp/A on Metal1 at 1404.290 826.135 um does not reach port clk_smp), ...
           fail rules/Min_Area/Metal4: 117
           fail rules/Min_Area/Metal5: 180

The same check on the final database before the ECO passed (parasitics 3 of 3), and a diagnostic run of the ECO's first half listed no clock net among those whose wires it removed.
The ECO session had not read ``flow/global_route_setup.tcl``, so its incremental global route ran with the platform's layer adjustments and without the clock layer range of the main flow.
With the set-up read, the first pass of the route was the same as here (1,540 violations), so it is unlikely to be the cause. That run was stopped after its first pass.
All the damaged nets are clock nets whose wires the router had kept, and the cause inside the router is not known.
``eco_second.rst`` removes the wires of every clock net as well and routes them again from their guides.

The DRC and LVS checks of that run found no GDS, because a rerun of the ECO had removed the folder's results while sign-off was reading them. Those two checks were not judged on this database.
