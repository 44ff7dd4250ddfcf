Second ECO on the routed database
=================================

After ``eco_first.rst`` the ECO stage reads the flow's global-route set-up and removes the wires of every clock net as well as those of the nets that the repair touched, so that the router builds the clock nets again from their guides under the trunk rule, as in the main route.
A first try with only the set-up added gave the same first pass (1,540 violations) as ``eco_first.rst`` and was stopped there.
The run below is ``make flow-eco`` at commit 1c175fc on eight threads, from the same final database.

::

   [INFO RSZ-0034] Found 63 slew violations.
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0039] Resized 37 instances.
   [INFO RSZ-0038] Inserted 36 buffers in 70 nets.
   [INFO RSZ-0032] Inserted 109 hold buffers.
   ECO cells kept in place: 67480 of 67746
   ECO cells added or changed: 182, nets rerouted: 2448

The route went from 4,183 violations to none in four passes, and one antenna round (4 nets) routed clean in three more.
The ECO script took 40 minutes on a loaded machine, and the stock final report and GDS five more.
The flow's final report then read setup +0.953 ns and hold +0.035 ns, and a static drop of 1.46% on VDD and 1.42% on VSS.

The figures before the ECO are from the whole sign-off run on the final database of the back end (``signoff_whole.rst``), and those after it from the timing and electrical run on the ECO database.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before the ECO
     - After the ECO
   * - Setup, worst over modes and corners
     - +0.637 ns
     - +0.657 ns
   * - Hold, worst over modes and corners
     - -0.006 ns (1 endpoint, SRAM data input, fast)
     - +0.041 ns
   * - Pins over the slew limit, aged slow
     - 118 (worst 1.72 ns)
     - 57 (worst 2.65 ns)
   * - Pins over the capacitance limit, aged slow
     - 15 (worst 82.4 fF)
     - 2 (worst 74.0 fF)
   * - Parasitics and routing
     - pass
     - pass

Slew got worse at its worst pins.
The repair released the test-mode nets, as after the tree, and rebuffered the ``scan_mode`` tree: ``fanout22299``, a buf_1 that the repair added, drives the reset bypass multiplexers and three SRAM enable gates up to 1 mm apart.
Once the case analysis was set again, those nets were constant to the repair, so it did not see the slew that it had made.
Sign-off reports them in both modes.

Not done
--------

- A second repair of the test-mode trees with their case analysis released after legalization, which the slew misses call for.
- The two SRAM outputs over 64 fF were left by a repair that worked 20% inside that limit. Why has not been analysed.
