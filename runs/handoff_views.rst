Hand-off views and their read-back
==================================

The hand-off views were written from the final database of the ECO stage, the database of ``eco_second.rst`` that the whole sign-off run read (``signoff_whole.rst``), and read back by the project's own checks.
The recipes of ``make flow-views``, ``make views-check`` and ``make views-check-bad-input`` were printed by ``make -n`` in a copy of the repository, with the ECO results, the kit folder and the sign-off timing reports of that run given on the command line and every output in a scratch folder, and each recipe line was then run by bash.
The database was the one whose hash sign-off recorded among its inputs.

What the stock views got wrong
------------------------------

The earlier ``flow-views`` ran the flow's ``do-generate_abstract`` once for each corner.
Read against the final database, its views had five faults.

- Its timing models were written from the flow's final SDC, which keeps ``set_driving_cell``. ``write_timing_model`` adds the driver's delay into the arcs, and the clock port's into every clock-to-output and check arc, so a chip that times its own driver counts it twice. At the aged slow corner the ``clk_smp`` clock tree path read 1.826 ns with the driver and 1.637 ns without it.
- Those models gave ``VDD`` and ``VSS`` as signal inputs and the cell area instead of the outline.
- ``write_timing_model`` sets the derates aside while it works, so every model is nominal, and it gives the late clock-to-output delay for hold as well. This cannot be fixed in the views and is stated in the integration notes.
- The abstract obstructed all seven layers over the block and gave the supplies their TopMetal2 straps but only 1.64 um stubs of their TopMetal1 stripes.
- The GDS had no metal fill, as the flow runs without ``USE_FILL``.

The new recipe writes the models from the functional SDC without its driving cells, at the pin slews that those cells gave (``flow/views_sdc.tcl``, ``flow/views.tcl``), turns the supplies into ``pg_pin`` groups, and rewrites the abstract's supply pins and obstruction (``flow/views_abstract.tcl``).
A first version also added the platform's density fill on Metal1 to Metal5 outside the SRAMs, as below. That fill had not been through sign-off, so it was dropped again: the delivered GDS is the signed-off GDS of the ECO stage, with its filler cells and no metal fill, and the chip's fill covers the block.
The flow's final netlist also leaves out the 111 antenna diodes, whose pins the SPEF names, and OpenSTA warned at each of them. Both delivered netlists keep the diodes.

::

   fill kept outside the SRAMs: Metal1 508 Metal2 23690 Metal3 22690 Metal4 51661 Metal5 51073

``flow-views`` took 9 minutes on four threads, most of it in the two SDC sessions, which load all three corners.

Read-back
---------

``views-check`` ran in 4.5 minutes and passed.
OpenSTA read the netlist, the corner's SPEF and the mode's SDC and reproduced the sign-off run's worst slack everywhere.
The tolerance is 0.010 ns.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, read back (ns)
     - Setup, sign-off (ns)
     - Hold, read back (ns)
     - Hold, sign-off (ns)
   * - func, slow aged
     - 0.6567
     - 0.6567
     - 0.2000
     - 0.2000
   * - func, typical
     - 1.2201
     - 1.2201
     - 0.0779
     - 0.0779
   * - func, fast
     - 1.0928
     - 1.0928
     - 0.0405
     - 0.0405
   * - shift, slow aged
     - 1.2630
     - 1.2630
     - 0.2000
     - 0.2000
   * - shift, typical
     - 2.5166
     - 2.5166
     - 0.1060
     - 0.1060
   * - shift, fast
     - 3.0663
     - 3.0663
     - 0.0405
     - 0.0405

OpenROAD read the technology LEF, the standard cell LEF, the block's LEF and each model into a test top with one instance of the block, built a floorplan with a 50 um margin and placed the block at (50, 50) with ``place_macro``.
It found every LEF signal pin in the model with the same direction and no other port, and timed each port group against the block's budgets restated at the test top.
The models carry no OCV, so they are compared with the netlist's nominal slack (the SDC's derates set to 1.0).
Every group met its budget at every corner. At the aged slow corner:

::

   group          check    model     flat difference flat OCV
   adc_in         setup    3.004    3.009     -0.005    2.753
   adc_in         hold     0.452    0.445     +0.007    0.225
   lo_in          setup    1.745    1.693     +0.052    1.550
   lo_in          hold     0.781    0.833     -0.052    0.693
   lo_out         setup    1.900    1.952     -0.052    1.813
   lo_out         hold     2.610    2.558     +0.052    2.428
   host_in        setup    6.665    6.666     -0.001    6.327
   host_out       hold     0.424    0.425     -0.001    0.401

The ADC, host and scan groups agree within 0.008 ns at all corners.
The LO groups, which count from the clock edge at the pin, differ by 0.052, 0.042 and 0.034 ns at the slow, typical and fast corners.
The cause is the ``clk_smp`` root net.
Its wire counts twice at the test top, once in the driver's delay into the model's lumped pin capacitance and once inside the model, where the session drives it from an ideal ramp.
In the flat netlist the first clock buffer switches 0.484 ns after the clock edge, driver and wire included.
At the test top the driver takes 0.24 ns into the pin capacitance and the model adds 0.294 ns up to the same buffer, 0.05 ns more.
The mean-referenced groups cancel it.
The check's tolerance is 0.060 ns for that reason.
The last column shows what the nominal models leave out: against the flat timing with OCV they are up to 0.34 ns optimistic (host inputs, setup, aged slow).

KLayout read the GDS and the LEF:

::

   READBACK GDS PASS: mrx_core 2246.4 x 1504.44 um, 223 signal pins on their edges and labelled in the GDS,
   VDD and VSS on TopMetal1 and TopMetal2 over drawn metal, no metal fill

This is the check as committed, run by hand on the ECO stage's GDS and the delivered LEF. On the GDS with the first version's fill it fails (``22690 fill shapes on Metal3, which is left to the chip``, and the same on Metal1, Metal2, Metal4 and Metal5).

Driving cells in the models, before and after
---------------------------------------------

A model written as before, from the SDC with its driving cells, was put through the same test top at the aged slow corner.
It failed all 18 comparisons, most at the LO ports, where the clock driver's delay counts twice.

.. list-table::
   :header-rows: 1

   * - Group and check
     - Model with driving cells minus flat (ns)
     - Delivered model minus flat (ns)
   * - ``lo_in`` setup
     - +0.235
     - +0.052
   * - ``lo_out`` setup
     - -0.241
     - -0.052
   * - ``adc_in`` hold
     - -0.170
     - +0.007
   * - ``host_out`` hold
     - +0.077
     - -0.001

Fill and density
----------------

The kit's density deck (``run_drc.py --density_only``, 24 minutes on three threads) ran once on the GDS with the first version's fill and failed.
The figures before the fill were measured with KLayout on the ECO stage's GDS, as the merged drawn and fill area over the outline, the way that reproduces the deck's figures after the fill to 0.01%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Density before fill
     - Density with fill
     - Kit's global limits
     - 800 um windows under 25%
   * - Metal1
     - 28.39%
     - 28.54%
     - 35% to 60%
     - 1
   * - Metal2
     - 15.78%
     - 22.79%
     - 35% to 60%
     - 14
   * - Metal3
     - 19.39%
     - 26.10%
     - 35% to 60%
     - 10
   * - Metal4
     - 15.85%
     - 31.14%
     - 35% to 60%
     - 2
   * - Metal5
     - 9.67%
     - 24.79%
     - 35% to 60%
     - 9

::

   Activ      Density % = 32.70%  [Min = 35.00%,  Max = 55.00%]
   TopMetal1  Density % =  5.83%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  5.70%  [Min = 25.00%,  Max = 70.00%]

The platform's fill rules (2 by 5 um rectangles, 1.2 um apart and 1.0 um from other metal) cannot reach the kit's 35%.
Metal1 gains almost nothing because the cell rows leave no room, and Activ and the top metals get no fill by design.
The delivered GDS therefore carries no metal fill, and the block's densities are those before fill. The chip must fill the block's area with the kit's own filler to reach the density limits. Sign-off's DRC does not run the density rules on the block.

Bad inputs
----------

``views-check-bad-input`` passed, with each check failing on its planted fault:

::

   READBACK STA FAIL func slow_1p08V_125C_aged: worst slack differs from the sign-off run by more than 0.01 ns
   READBACK MACRO FAIL typ_1p20V_25C: LEF pin lo_strobe is not in the Liberty model
   READBACK MACRO FAIL typ_1p20V_25C: Liberty port lo_strobe_late is not a LEF pin
   READBACK GDS FAIL: lo_strobe: LEF pin at (0.0, 700.0) is not on the north edge that the floorplan gives it
   READBACK GDS FAIL: lo_strobe: no GDS label on Metal2 inside the LEF pin (0.0, 700.0, 0.2, 700.72)

The STA case timed the slow corner with the fast corner's SPEF and read 1.2286 ns of setup slack for sign-off's 0.6567 ns.

Not checked
-----------

- The density rules were run only on the first version's fill (above), not on the delivered GDS without fill.
- LVS of ``mrx_core_pg.v`` against the GDS was not run.
- No router used the LEF at the test top, and no clock tree was built there from the models' clock tree paths.
- The models were read only by OpenROAD and OpenSTA, and only the worst slack of each port group was compared, not each pin.
- The corner SPEFs were judged only through timing, not against sign-off's own extraction net by net.
- The targets were run from their ``make -n`` transcript in a copy, not by ``make`` in the repository.

Views of the clean-checkout layout
----------------------------------

``make flow-views``, ``make views-check`` and ``make views-check-bad-input`` were then run by ``make`` in the clean checkout of ``signoff_clean.rst``, on the ECO database that its sign-off read, and all three passed.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, views (ns)
     - Hold, views (ns)
   * - func, aged slow
     - +0.5483
     - +0.1882
   * - func, typical
     - +1.2187
     - +0.0405
   * - func, fast
     - +1.0914
     - +0.0040
   * - shift, aged slow
     - +1.2924
     - +0.2970
   * - shift, typical
     - +2.5279
     - +0.1589
   * - shift, fast
     - +3.0832
     - +0.0806

Each equals sign-off's figure within 0.0003 ns.
The models passed the test top at all three corners, and the GDS check read ``223 signal pins on their edges and labelled in the GDS, VDD and VSS on TopMetal1 and TopMetal2 over drawn metal, no metal fill``.
