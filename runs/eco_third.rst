Third ECO: new nets repaired on estimates, SRAM outputs buffered
================================================================

The second ECO (``eco_second.rst``) left 57 pins over the 0.9 ns slew limit and two SRAM outputs over 64 fF.
We read its log and the routed database before changing the script.

Cause
-----

The ECO repairs on the extraction of the final stage, read with ``read_spef``.
The resizer has no parasitics for a net that it makes itself, and said so:

::

   repair_design -verbose -cap_margin 20 -slew_margin 20 -match_cell_footprint
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

The platform has no wire-load model, so every new net was taken as wireless.
The fanout repair of the released ``scan_mode`` net then grouped loads without regard to distance: ``fanout22299``, a buf_1, drove the reset bypass multiplexers and three SRAM enable gates up to 1 mm apart, at 2.6 ns of slew.
The same holds for ``fanout22290``, ``wire22293`` and ``load_slew22294``, which the repair added on scan data and SRAM enable nets.

The SRAM outputs are a placement matter.
Each read word is captured a few hundred microns from the macro's pins: of the plan SRAM's outputs, ``A_DOUT[0]`` runs 347 um and ``A_DOUT[15]`` 258 um to its single load, a repair buffer that legalization had put beside the halo 230 um along the edge from the pin.
Every SRAM has outputs that reach 80 to 350 um.
The resizer did not mend them in the second ECO, although the extraction showed them over its 51 fF target.

Change
------

``flow/eco.tcl`` now repairs in two passes, with an SRAM step between them.

1. On the extraction, as before: electrical repair with the test pins released, then timing repair.
2. Every SRAM output whose farthest load lies more than 40 um from its pin gets a buf_4 just outside the halo in front of the pin.
3. Every net is estimated from placement (``estimate_parasitics -placement``), and the electrical repair runs again with the test pins released, so that it sees the nets that pass 1 and step 2 made.

Estimates and the extraction cannot be mixed in one session here.
A try that estimated first and then read the SPEF stopped in the resizer with ``[ERROR EST-0104] inconsistent parasitics state``.
A first version of pass 3 also repaired timing, and found 913 hold misses that the extraction does not have, because the estimate gives the clock tree the platform's clock wire model.
It was stopped, and pass 3 repairs slew and capacitance only.

Result
------

The script was run by hand on the final database of ``eco_second.rst`` in a variant of its own, six threads, with the stock final report and GDS after it, and then ``signoff run --only electrical,slack``.

::

   [INFO RSZ-0034] Found 63 slew violations.
   [INFO RSZ-0038] Inserted 36 buffers in 70 nets.
   [INFO RSZ-0032] Inserted 109 hold buffers.
   ECO SRAM output buffers: 300
   [INFO RSZ-0034] Found 20 slew violations.
   [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
   ECO cells kept in place: 67475 of 68059
   ECO cells added or changed: 500, nets rerouted: 2759

The route went from 4,721 violations to none in four passes, and one antenna round (6 nets) routed clean.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Second ECO
     - This run
   * - Pins over the slew limit, aged slow
     - 57 (worst 2.65 ns)
     - 33 (worst 1.34 ns, ``ANTENNA_43/A`` on the net of ``fanout22290``)
   * - Pins over the capacitance limit
     - 2 (worst 74.0 fF)
     - 0
   * - Setup, worst
     - +0.657 ns
     - +0.639 ns
   * - Hold, worst
     - +0.041 ns
     - -0.011 ns (``u_plan_ram/u_macro/A_DIN[6]``, fast, 1 endpoint)

The capacitance misses are gone and the ``scan_mode`` tree is mended.
Two misses are left.

- The estimate of pass 3 reads about half the extracted slew on long nets behind small buffers (``fanout22290/X``: 0.54 ns estimated, 1.19 ns extracted; ``place17241/A``: 0.53 and 1.01 ns), so its 20% margin did not reach them.
- One SRAM data input lost its hold margin, because its net was routed again beside the new output buffers after hold had been repaired with 0.05 ns in hand.

Lowering pass 3's limit to 0.45 ns would flag 3,299 pins on the estimate, so the next version uses a margin of 40% (1,121 pins flagged) and repairs hold with 0.1 ns in hand in pass 1.
That version is the one of ``make signoff`` from the clean checkout (``signoff_clean.rst``).

Second round
------------

The clean-checkout layout (``signoff_clean.rst``) came out of that version with 22 slew pins on five long nets and +0.004 ns of hold, which the second pass had taken from the 0.1 ns that the first pass left.
The script was then run a second time by hand on that ECO database and its extraction, four threads, in a folder of its own, followed by the stock final report and GDS and ``signoff run --only electrical,slack``.

::

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0032] Inserted 36 hold buffers.
   ECO SRAM output buffers: 39
   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 7 nets.
   ECO cells added or changed: 80, nets rerouted: 2232

The route went from 3,287 violations to none in three passes, with no antenna violation.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - One round (``signoff_clean.rst``)
     - Second round
   * - Pins over the slew limit, aged slow
     - 22 (worst 1.061 ns)
     - 11 (worst 1.061 ns)
   * - Setup, worst
     - +0.548 ns
     - +0.549 ns
   * - Hold, worst
     - +0.004 ns
     - +0.085 ns

The 11 pins left are on three nets, two of them driven directly by a register's Q (``u_parser/count_wr_data[16]``, 656 um to both ``u_corr_ram_0`` and ``u_corr_ram_3``, and ``u_tracker/capture_gain[5]``), which the repair neither resized nor buffered.
The 39 SRAM output buffers of this round sat in front of pins that the first round had buffered already, because the legalized first buffers stood more than 40 um from their pins. The script now skips an output whose only load is such a buffer.
``make flow-eco`` now runs the ECO twice in this way, the second round in the variant that sign-off reads. That two-round flow has not yet been run by ``make signoff`` from a clean checkout.

Not done
--------

- The full sign-off of the hand-run databases was not run, only electrical and slack.
- A buffer at the output of a register that drives a long net, as at the SRAM outputs, has not been tried.
