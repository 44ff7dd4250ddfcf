Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` built from a clean checkout of commit 19c04be, in an empty build folder on eight threads, with the locked limits beside the clone so that ``lock`` compared them.
It is the first whole run with the scripted clock structure (``clock_structure.rst``) and the trunks routed first and held through every route (``clock_trunks_held.rst``).
Its flow inputs are those of commit ce09f7b; the commits after it change only records, documents, the location of the metal density targets and ``runs/signoff.csv``.

How the run was made
--------------------

- First pass: ``make signoff`` from 11:23 to 13:47, synthesis through both ECO rounds. It was stopped on purpose as it reached ``signoff run``, since ``runs/signoff.csv`` still held release 1.0's figures (power 58.07 mW) and ``record`` would have failed on them.
- The measuring checks were then run on that layout with ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions`` into a folder of their own (13:48 to 13:54), and the file they wrote was committed as 2e7b8f3.
- Second pass: the clone was brought to 2e7b8f3 and ``make signoff`` run again in the same build folder (14:15 to 15:52). Every flow stage was up to date, so it ran the whole ``signoff run`` and the own checks only. ``make`` ended with status 0.
- ``make flow-views`` and ``make picture`` ran in the same build folder beside the sign-off run. ``make views-check`` was not run on these views.

Runs of release 1.1 that did not give a result
----------------------------------------------

- A hand build of the first scripted tree (commit e0f8a16) through both ECO rounds and a whole sign-off: every check passed but ``slack``, where the recovery check of the clk_smp domain reset missed by 0.048 ns (``u_smp_reset/sync_chain[7]`` to ``u_count_ram/din_q[24]``), and ``record`` (release 1.0's figures). The trunk report read 418 nets and no failure, DRC and LVS were clean, power 42.33 mW.
- Two clean-checkout runs (commits bcde1e9 and 8ada821) stopped at global route, where the clock report read 0.726 and 0.622 ns of skew (``clock_structure.rst``).
- A clean-checkout run of ce09f7b was ended during the first ECO round when its machine was shut down. Its global route gave the figures of this release.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis to placement
     - 11:35
     - floorplan and scan check: 0 failures
   * - clock tree and global route
     - 11:46
     - clock report at global route: insertion 1.645 ns, skew 0.588 ns, LO registers 0.149 to 0.228 ns before the mean
   * - trunk route, hold
     - 12:08
     - 418 trunk nets on Metal4 and Metal5
   * - signal route, release, final report
     - 12:50
     - 0 violations
   * - ECO, first and second round
     - 13:28, 13:47
     - both routes with the trunks held, 0 violations
   * - whole sign-off run and own checks
     - 15:52
     - below

Sign-off
--------

::

   PASS  lvs          11 of 11 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 5279 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mrx_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

All 30 checks passed, ``lock`` included, with ``signoff/pending`` holding the trunk report's row of release 1.0 (now removed, see below).

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, aged slow
     - +0.135 (recovery, ``u_smp_reset/sync_chain[7]`` to ``u_count_ram/din_q[27]``); setup +0.841
     - +0.252
   * - func, typical
     - +1.261
     - +0.145
   * - func, fast
     - +1.122
     - +0.076 (``adc_a1[1]`` to ``u_mixers/sample_pipe[1]``); removal +0.212
   * - shift, aged slow
     - +1.280
     - +0.252
   * - shift, typical
     - +2.510
     - +0.140
   * - shift, fast
     - +3.058
     - +0.061 (``lo_lock`` to ``u_sequencer/lock_sample``)

Before and after
----------------

Release 1.0 figures are from ``release_1_0.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Trunk nets (trunk report)
     - 656
     - 418
   * - Trunk nets failing the rule
     - 376, and 5 without upper-layer wire
     - 0
   * - Metal2 and Metal3 beyond pin access
     - 3,423 um in 865 pieces
     - 0
   * - Longest such piece
     - 33.1 um
     - none
   * - Insertion delay, own clock report (ns)
     - 2.314
     - 1.670
   * - Skew, own clock report (ns)
     - 0.547
     - 0.561
   * - Skew and latency, sign-off ``clocks`` (ns)
     - 0.56, 2.13
     - 0.580, 1.528
   * - Worst clock slew at the register clock pins, sign-off ``clocks``
     - 114 ps
     - 66 ps
   * - Clock power on the workload (mW)
     - 24.9
     - 9.12
   * - Total power on the workload (mW)
     - 58.07
     - 42.35
   * - Worst setup, aged slow (ns)
     - +0.572
     - +0.135
   * - Worst hold, fast (ns)
     - +0.092
     - +0.061
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - Router violations
     - 0
     - 0
   * - Wire (m)
     - 3.22
     - 3.12
   * - Cell area (um2), placed cells
     - 1,140,695, 68,821
     - 1,068,018, 67,615
   * - Run time of make signoff
     - 2 h 14 min
     - 2 h 24 min to the ECO's end, then 1 h 37 min for the sign-off run and own checks

Release 1.1 keeps less setup margin: the worst path is now the recovery of the clk_smp reset tree, whose launcher is clocked early (``clock_structure.rst``).
The sign-off skew (0.580 ns) is close to the 0.6 ns limit.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: insertion 1.670 ns, skew 0.561 ns, LO registers 0.142 to 0.221 ns before the mean, SRAM clock pins 0.040 to 0.102 ns before it, 52.09% at the floorplan
   * - clock trunks
     - pass: 418 clock trunk nets, 0 failures
   * - metal density
     - measured (no pass mark): die Metal1 27.71%, Metal2 15.77%, Metal3 19.29%, Metal4 15.76%, Metal5 9.37%, all below the kit's 35% minimum, as the block carries no fill
   * - four-state, scan shift, SRAM reset check
     - pass
   * - bad-input cases, metal density bad input
     - pass: each check failed on its planted fault

Pending rows
------------

``signoff/pending`` of the run held only the trunk report's row. The report passes on this layout, so the row was removed after the run and the file is empty.

Not run
-------

- ``make views-check`` on the views of this layout; the read-back figures in ``doc/integration.rst`` are from release 1.0.
- The kit's stricter antenna deck and the density rules, which sign-off's DRC leaves out.
