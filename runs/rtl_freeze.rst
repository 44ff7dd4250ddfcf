RTL freeze
==========

The RTL of ``mrx_core`` is frozen as it stands at commit ``2163dc7`` (``rtl/`` and ``design.json``, with ``ITERATIONS`` = 12).
No file under ``rtl/`` has changed since.
From here on an RTL change needs a reason from a report, a review finding or a failing test, and that reason is recorded here with the change.

Outline
-------

The outline is fixed from the synthesis of the frozen RTL (``synth_stat.txt`` of ``placement_iterations12.rst``): 0.808 mm2 of standard cells, ABC's buffers left out, and 0.910 mm2 of SRAMs give a 3.30 mm2 core at 52%.
``flow/flow.mk`` passes it to ``flow/floorplan.py`` as ``FLOORPLAN_ARGS = --core 2226.24 1481.76``, which gives a die of 2246.40 x 1504.44 um.
With the argument the script wrote the same ``floorplan.mk``, ``macros.tcl`` and ``pins.tcl`` as the derived run, byte for byte, and 52.1% utilization.
The layouts in this folder that predate the argument were made on the same outline.

Known deviations at freeze
--------------------------

The timing budget asks for every path over 6.5 ns at the aged slow corner to be split before layout.
On the placed database of ``placement_iterations12.rst`` (ideal clocks, placement parasitics, 5% OCV) 68 endpoints in these register groups still have data arriving later than 6.5 ns:

.. list-table::
   :header-rows: 1

   * - Registers
     - Latest arrival (ns)
     - Slack (ns)
   * - LO status samplers ``lock_sample``, ``ack_sample`` (port budget, not logic)
     - 7.65
     - +0.26
   * - mixer accumulators ``sum_i``, ``sum_q`` (channels 0 to 3)
     - 7.03
     - +0.89
   * - ratio divider ``point_quotient``, ``point_remainder``
     - 6.90
     - +0.99
   * - output NCO ``phase_out`` (the one-cycle loop)
     - 6.90
     - +1.00
   * - sequencer ``nco_f``, ``nco_m``, ``nco_q``, ``nco_r``, ``point_tune_in``, ``point_ratio_m``
     - 6.64
     - +1.26
   * - tracker ``calibrated_phase``
     - 6.62
     - +1.23
   * - mixer partial product ``sin_low`` (channel 1)
     - 6.54
     - +1.36

They were not split before the freeze.
Every one meets timing at placement, and the output NCO's loop cannot be pipelined by design.
They stay listed in the README as open until the routed sign-off shows whether any of them binds.
