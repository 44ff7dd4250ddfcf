Clock trunks routed first and held through every route
======================================================

This is the fourth attempt at the trunk rule, and the first of release 1.1.
It builds on the third (``clock_trunks_attempt3.rst``), whose held trunks met the rule but left a layout that was not clean once they were released.

Why the third attempt's held trunks broke
-----------------------------------------

The released database of the third attempt was read shape by shape, every trunk shape on Metal2 to Metal5 against every other net's wire, via and patch, and against the special nets and obstructions.
976 pairs are closer than the rule allows:

::

   ('trunk', 'Metal2', 'spacing', 'patch', 'wire') 162
   ('trunk', 'Metal2', 'spacing', 'patch', 'via') 47
   ('trunk', 'Metal3', 'short', 'patch', 'wire') 55
   ('trunk', 'Metal4', 'spacing', 'via', 'wire') 428
   ('trunk', 'Metal4', 'spacing', 'patch', 'wire') 236

Three causes account for them and for the repair route that did not converge.

- The router closes each via stack at a Metal1 pin with minimum-area patches on Metal2 to Metal5. OpenDB's path iterator does not return these patches, so the third attempt copied the trunks to special wires without them (7,248 patches: 2,882 on Metal2, 2,882 on Metal3, 1,155 on Metal4, 329 on Metal5), and the signal route laid its wires over and beside them. That is every Metal2 spacing and every Metal3 short, and they do sit in the via stacks at the pins, as the record supposed.
- Special wires are spaced by the default rule only. Signal wires on Metal4 came to 0.275 um of the trunks' via pads, inside the rule's 0.42 um.
- The 620 violations that the repair route could not remove are not in the layout. The router reads every routed wire back from the database at the layer's default width, so on released trunks it finds spacing errors inside their own 0.40 um jogs and via stacks. A fresh detailed route of a released database of this attempt's kind reported 632 such markers in its first pass (Metal4 292, Metal5 340), 631 of them lying wholly inside the net's own metal, and the same run on the trunk route's output alone gave 619. It then ripped up 265 trunks to repair them (672 trunk report failures on 204 nets afterwards). The same database with the trunks held again gave no violation and changed none of its 66,711 routed nets.

So no detailed route may run on released trunks, and every route of the flow holds them.

The fix
-------

``flow/trunk_hold.py`` copies each trunk's segments, vias and the patches, read from the wire's own records, into special wires of shape type COREWIRE (the router lengthens a wire of type NONE by half its width at each end).
It covers every trunk shape on Metal4 and Metal5, patches and via pads included, with a routing obstruction 0.21 um larger on every side, the rule's spacing less the default, so that the signal route keeps the rule's spacing.
Pins are disconnected for the hold, since the router crashes writing access points on pins of special nets.
A port cannot be left without a net (the router crashes reading it in ``processBTermsAboveTopLayer``), so each clock port is joined during the hold to a net of its own that has no guides, which the router leaves alone.
The release removes the obstructions and the special wires and puts every wire, pin, port and guide back, each checked against the record of the hold.

Both clock ports now sit on Metal5, so the port nets are routed with the other trunks (the third attempt had to leave them to the signal route, which put 6 failures on ``clk_host``).

The route stage (``flow/backend_targets.mk``) runs the trunk route alone on Metal4 and Metal5 with its own antenna repair, the hold, the signal route with the flow's antenna rounds in a session of its own, and the release.
The ECO (``flow/eco.tcl``) marks every trunk net and every cell on one as untouchable, stops if a trunk net's pins change, writes its global route, and routes with the trunks held in the same way (``flow/route_signals.tcl``, ``flow/eco_finish.tcl``).

On the release 1.0 global route (656 trunks, clock ports still on Metal3), the released trunks were shape for shape the trunk route's output, with their pins and guides back and no obstruction left, and a geometric check of every trunk shape on Metal2 to Metal5 against every other wire, special wire, pin and obstruction, with the spacing table and 0.42 um on Metal4 and Metal5, found no violation (the nearest Metal4 via pad to a signal wire 0.495 um away).
That signal route took 30 minutes on four threads, about 5 of them in pin access.

Hand build
----------

The committed flow ran by hand from the release 1.0 placement (commit 43d3d8c's build) on eight threads, with the clock structure's third version (``clock_structure.rst``).

Trunk route, 418 nets:

::

   [INFO DRT-0199]   Number of violations = 1186.
   [INFO DRT-0199]   Number of violations = 19.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 6 antenna violations.
   [INFO GRT-0015] Inserted 9 diodes.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 0.
   Hold: 418 trunk nets, 5407 segments, 10099 vias and 5921 patches as special wires, obstructions Metal4 9433, Metal5 5797

Signal route and its antenna rounds:

::

   [INFO DRT-0199]   Number of violations = 11834.
   [INFO DRT-0199]   Number of violations = 2209.
   [INFO DRT-0199]   Number of violations = 1741.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 10 antenna violations.
   [INFO GRT-0015] Inserted 17 diodes.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   Release: 418 trunk nets, 15230 obstructions removed

The trunk report of the released database read 418 trunk nets and no failure, and so did the report after the first ECO round, which added 672 hold buffers, 311 SRAM output buffers and 24 weak-driver buffers and rerouted 1,368 nets with the trunks held.
The whole route stage took about 21 minutes, the trunk route about 5 and the signal route about 15.

The clean-checkout run of the flow and its sign-off are recorded in ``release_1_1.rst``: after both ECO rounds the trunk report read 418 trunk nets and no failure, and sign-off's routing, DRC and LVS checks passed.
