Clock trunks routed before the signal nets
==========================================

The first two attempts rerouted the trunks after the signal nets had their wires (``clock_trunks_attempt1.rst``, ``clock_trunks_attempt2.rst``).
This attempt routes them first, when Metal2 to Metal5 are still empty, and then routes the signal nets around them.
It ran by hand on a copy of the global route database of the clean-checkout build of 753d196, on six threads.

Trunk route
-----------

In one session the guides of every net but the 654 trunk nets are set aside (``clearGuides``), so that the detailed router routes the trunks alone, and the block's range is narrowed to Metal4 and Metal5.
The two clock port nets keep the signal range (see below).

::

   [INFO DRT-0199]   Number of violations = 909.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   trunk route took 333 s

The trunk report of that database passes: 656 trunk nets, no failure, every net on Metal4 and Metal5 at 0.40 um.

Two traps were found on a small test block before this run.
A second ``detailed_route`` in the same session keeps the first one's layer range although ``set_routing_layers`` has widened it again, so the signal route had no Metal2 or Metal3 and did not converge.
The signal route therefore runs in a session of its own.
And a port net routed in the narrowed range stopped the later route with ``[ERROR DRT-0206]`` (``clk 1 pin not visited``), because the port's access point changes with the range.
The port nets ``clk_smp`` and ``clk_host`` are left to the signal route.

Signal route
------------

The stock detailed route stage then ran on that database, with its antenna rounds:

::

   [INFO DRT-0199]   Number of violations = 15150.
   [INFO DRT-0199]   Number of violations = 2576.
   [INFO DRT-0199]   Number of violations = 1850.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 15 antenna violations.
   [INFO GRT-0015] Inserted 22 diodes.
   Elapsed time: 43:33.34

The route converges as in the stock order, but it does not keep the trunks.
Its search and repair rips up every net in a window with a violation, the trunks among them, and routes them again over the block's full range.

.. list-table::
   :header-rows: 1

   * - Trunk report figure
     - Stock order (route stage of the same build)
     - Trunks first
   * - Trunk nets with Metal2 or Metal3 beyond pin access
     - 360 of 656
     - 207 of 656
   * - Lower-layer pieces beyond pin access
     - 823
     - 691
   * - Their total length
     - 3,353 um
     - 7,386 um
   * - Longest piece
     - 36.5 um
     - 100.8 um

Fewer nets fail, but the ripped-up trunks come back with twice the lower-layer wire, so this order is not taken into the flow.

Trunks held during the signal route
-----------------------------------

The trunks were then held while the signal nets were routed.
On the same trunk route database each trunk net was made a special net whose shapes are special wires copied from its routed wire, so that the detailed router takes them as fixed metal.
Its routed wire was detached and its pins disconnected for the route, and both were put back afterwards.
With the pins left connected the router crashed while it wrote the access points back (``odb::dbITerm::setAccessPoint`` in ``drt::io::Writer::updateDbAccessPoints``), and without the detach it deleted the wires of the special nets.
The signal route on six threads:

::

   [INFO DRT-0199]   Number of violations = 12283.
   [INFO DRT-0199]   Number of violations = 2264.
   [INFO DRT-0199]   Number of violations = 1781.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.

It took 16 minutes against 27 for the same passes with the trunks free, and once the trunks were put back the trunk report read 6 failures, all on the port net ``clk_host``, which the signal route had laid (656 trunk nets, 650 on Metal4 and Metal5 alone).

The held shapes are not clean against the signal wires, however.
A detailed route of the released database in a new session found them in its first pass:

::

   [INFO DRT-0199]   Number of violations = 1212.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing      116      1    740    327
   Short                0     28      0      0

Most of them are spacing on the trunk layers, which suggests that the router spaced the signal wires from the special shapes by the default rule, while the trunk rule's 0.42 um spacing applies only once the nets are released. This was not confirmed, and the Metal2 spacing and Metal3 shorts are not explained.
The repair route did not remove them.
After five passes 620 were left, all spacing on Metal4 (294) and Metal5 (326), and it was stopped without writing a database:

::

   [INFO DRT-0199]   Number of violations = 644.
   [INFO DRT-0199]   Number of violations = 621.
   [INFO DRT-0199]   Number of violations = 620.
   [INFO DRT-0199]   Number of violations = 620.
   Viol/Layer      Metal4 Metal5
   Metal Spacing      294    326

So the hold gives trunks that meet the rule but a layout that is not clean, and it is not in the flow either.

Result
------

None of the three attempts gives a clean layout whose trunks all meet the rule.
The flow keeps the stock order, and the trunk report of the release layout stays listed in ``signoff/pending`` with its figure.

Next step
---------

Held shapes on Metal4 and Metal5 widened by the difference between the trunk rule's spacing and the default, so that the signal route keeps the rule's spacing, and the same hold around the ECO's route.
Neither has been tried.

Not checked
-----------

- Clock timing, antennas, DRC and LVS on these databases, since neither is taken into the flow.
- The ECO's effect on trunks routed this way.
