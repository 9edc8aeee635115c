Runs
====

One row for each run that decided something. Slack is the worst of ``core_clk``, ``vid_clk`` and ``spi_clk`` at the
slow corner (setup) and, for hold, at the corner named. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - `synth-first <synth-first.rst>`_
     - b0426df
     - synthesis, CANDIDATES 10, 12 and 14
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 3,835,097 incl. macros and pads (10)
   * - `place-scan <place-scan.rst>`_
     - b0426df
     - placement with scan, ideal clocks
     - +0.549 (``core_clk``); -0.026 on a scan-in crossing bound
     - -0.026
     - -0.667 (slow, before hold repair)
     - not routed
     - not run
     - 2,945,692 design area
   * - `route-first <route-first.rst>`_
     - 72cfd16
     - detailed route and fill cells; 0 router violations, 2 antenna violations left
     - -0.77 at global route (flow constraints, both corners)
     - -18.74
     - not read
     - 0
     - not run
     - 3,130,255 design area
   * - `cts-power <cts-power.rst>`_
     - 5268e11, 9f5740f
     - clock tree trials on one placement each, power at the tree
     - -0.06 to +0.02 at the tree (flow constraints)
     - not recorded
     - -2.92 to -5.04 before hold repair (slow)
     - not routed
     - not run
     - not recorded
   * - `signoff-first <signoff-first.rst>`_
     - c488e77 layout, fc06ed1 sign-off
     - chip GDS with seal ring and fill; whole sign-off run
     - -0.858 (func and bist)
     - -3.795
     - -1.754 (slow, func); -3.004 (slow, shift)
     - 0
     - not finished
     - 3,060,700 design area
   * - `signoff-make <signoff-make.rst>`_
     - f05f5c7
     - ``make`` from an empty build folder to the chip GDS; whole sign-off run with ``--record``
     - -0.858 (func and bist)
     - -3.795
     - -1.754 (slow, func); -3.004 (slow, shift)
     - 0
     - 1,401 in the finished decks
     - 3,060,700 design area
   * - eco-extracted trial (in `signoff-make <signoff-make.rst>`_)
     - 52c3e58
     - second ECO round on the finish database, flow's own extraction
     - -0.222 (func)
     - -2.875
     - -0.012 (fast, registers and SRAMs); -0.011 (slow, shift)
     - 0
     - not run
     - 3,063,315 design area
   * - `signoff-rerun <signoff-rerun.rst>`_
     - f05f5c7 layout, 5474883 fill, 02465c9 sign-off
     - the signoff-make database, chip GDS streamed again; whole sign-off run without the kit's extra rules
     - -0.858 (func and bist)
     - -3.795
     - -1.754 (slow, func); -3.004 (slow, shift)
     - 0
     - 234 counted (``NW.b1`` 68, ``TV2`` 165, ``TM1.b`` 1)
     - 3,060,700 design area
   * - `signoff-eco2 <signoff-eco2.rst>`_
     - 02465c9
     - ``make`` from the floorplan to the chip GDS with both ECO rounds; whole sign-off run with ``--record``
     - -1.224 (func and bist)
     - -4.471
     - -0.013 (slow, func); -0.117 (slow, shift)
     - 0
     - 69 counted (``NW.b1`` 68, ``TM1.b`` 1)
     - 3,065,873 design area
   * - `clock-balance <clock-balance.rst>`_
     - 2a81e6b
     - clock tree trials on the signoff-eco2 placement (variants clk_a to clk_f)
     - +0.023 at the tree (flow constraints)
     - not recorded
     - -4.07 (slow, scan heads) after the tree's repair, 1,943 delay cells
     - not routed
     - not run
     - not recorded
   * - `eco-final-trials <eco-final-trials.rst>`_
     - 02998b2, 40bf26e
     - third ECO round on the signoff-eco2 database (variants eco_final, eco_final_b, eco_final_c); stalled twice in
       the router after the antenna diodes, the third cut off with the machine
     - +0.16 after sizing (flow's nominal extraction)
     - not recorded
     - +0.05 (flow, before routing)
     - 0
     - not run
     - not recorded
   * - `signoff-gates <signoff-gates.rst>`_
     - f66d8fc flow, eda5e2a sign-off
     - ``make signoff`` from an empty build folder with the regional clock gates, to the chip GDS with three ECO
       rounds; whole sign-off run with ``--record``
     - -0.244 (func and bist)
     - -3.196
     - -0.109 (slow, func, bist and shift)
     - 0
     - 0 counted; ``NW.b1`` and ``TM1.b`` gone
     - 900,806 cell area
   * - `signoff-close <signoff-close.rst>`_
     - bc7051c flow
     - fourth ECO round on the signoff-gates database (``make eco-close``), chip GDS; whole sign-off run with
       ``--record``: SIGNOFF OPEN, open slack (hold) and clocks (one shift-mode port register)
     - +0.122
     - 0
     - -0.075 (typical, 2 video inputs)
     - 0
     - 0
     - 908,430 cell area
   * - `signoff-trim <signoff-trim.rst>`_
     - eb55e68
     - fifth ECO round on the signoff-close database (``make eco-trim``), chip GDS; ``make signoff`` with every
       flow stage kept: SIGNOFF PASS, 29 checks
     - +0.290
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - 909,642 cell area
   * - `release-1.0 <release-1.0.rst>`_
     - 8dba90c
     - ``make handoff`` and ``signoff run --release`` on the signoff-trim database: SIGNOFF PASS, 30 checks
     - +0.290
     - 0
     - +0.027 (fast)
     - 0
     - 0
     - 909,642 cell area
   * - `antenna-strict <antenna-strict.rst>`_
     - 63dcb7d build folder
     - probe: strict copy of the kit's antenna deck on the chip GDS of run signoff-trim, by hand outside the flow
     - not timed
     - not timed
     - not timed
     - not routed again
     - 10 antenna markers on one net (ratio 202.45 against 200; 220 allowed by the sign-off help); not a sign-off
       check
     - not recorded
   * - `rebuild-empty <rebuild-empty.rst>`_
     - 63dcb7d; 63a5c62
     - ``make signoff`` from an empty build folder, twice: ended by a machine restart in the first ECO round (stage
       databases to the final report byte-identical to run signoff-trim's), then by the end of the session in the
       fifth ECO round; sign-off not reached
     - not read
     - not read
     - not read
     - not read
     - not run
     - not recorded
   * - `signoff-empty <signoff-empty.rst>`_
     - 28b2129
     - ``make signoff`` from an empty build folder, every stage in one ``make`` (3 h 02 min): SIGNOFF PASS, 29
       checks; every own check passes
     - +0.253
     - 0
     - +0.033 (fast)
     - 0
     - 0
     - 909,795 cell area
   * - `release-1.1 <release-1.1.rst>`_
     - a098e28
     - ``make handoff`` and ``signoff run --release`` on the signoff-empty database: SIGNOFF PASS, 30 checks,
       record 16 of 16
     - +0.253
     - 0
     - +0.033 (fast)
     - 0
     - 0
     - 909,795 cell area
   * - `drc-extra <drc-extra.rst>`_
     - 28b2129 build folder
     - sign-off's drc check with the kit's extra rules on the chip GDS of run signoff-empty
     - not timed
     - not timed
     - not timed
     - not routed again
     - 0 markers, 863 rules, 94 min
     - 909,795 cell area
   * - `clock-branches <clock-branches.rst>`_
     - 28b2129 build folder
     - count of hold delay cells by clock branch; trial of a faster pipeline tree from placement to global route,
       not taken
     - -1.492 at global route (-1.030 released)
     - not read
     - -2.854 at global route, before the ECO rounds (-3.402 released)
     - not read
     - not run
     - not recorded
   * - `rebuild-twice <rebuild-twice.rst>`_
     - 494e4e5, two clones
     - ``make signoff`` from empty at two paths, side by side at seven threads: SIGNOFF PASS in both, every stage's
       result the same, ``runs/signoff.csv`` byte for byte
     - +0.220
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 909,864 cell area
   * - `release-1.2 <release-1.2.rst>`_
     - 77b32d6
     - ``make handoff`` and ``signoff run --release`` on the build at ``/work/rel-a``: SIGNOFF PASS, 30 checks,
       record 16 of 16
     - +0.220
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 909,864 cell area
   * - `eco-layout-first <eco-layout-first.rst>`_
     - c82c83f
     - the functional ECO's RTL at four threads, niced, to global route (development run, not finished)
     - -0.42 at global route (flow constraints)
     - -1.33 at global route
     - not read
     - not read
     - not run
     - not recorded
   * - `release-1.3 <release-1.3.rst>`_, first build
     - 7ef8f8a
     - ``make signoff`` at 14 threads from an empty build folder: SIGNOFF FAIL on electrical (two buffers over
       300 fF), 28 checks passed; the own check of IR drop with BIST failed on its window
     - +0.346
     - 0
     - +0.065 (fast)
     - 0
     - 0
     - 915,156 cell area
   * - `release-1.3 <release-1.3.rst>`_
     - 6d94292, dd9a62e
     - the first build's folder continued from the sixth ECO round at 6d94292: SIGNOFF PASS, 29 checks, every own
       check (IR with BIST at ad8bef4); ``make handoff`` and ``signoff run --release`` at dd9a62e: SIGNOFF PASS, 30 checks,
       record 16 of 16
     - +0.347
     - 0
     - +0.063 (fast)
     - 0
     - 0
     - 915,172 cell area
   * - `eco-hold-guards <eco-hold-guards.rst>`_
     - 09ddedd, d06ec7f; 3d79c84 build folder
     - guards of the sixth ECO round on bad inputs, on the fifth round's database: each of the four load guards and
       six slew guards stopped with its own error (the missing driver only on an altered copy). The good input
       passed every guard, and its run with slew tables was stopped in routing
     - not timed
     - not timed
     - not timed
     - not routed to the end
     - not run
     - not recorded
   * - `release-1.4 <release-1.4.rst>`_, first build
     - 3d79c84
     - ``make signoff`` at 14 threads from an empty build folder: SIGNOFF FAIL on electrical (an SRAM address pin's
       transition 0.607 ns against 0.595) and crossings (a stale entry); stopped with 14 other checks passed
     - +0.499
     - 0
     - +0.059 (fast)
     - 0
     - not run
     - not recorded
   * - `release-1.4 <release-1.4.rst>`_
     - d06ec7f, c7310fd
     - the first build's folder continued from the sixth ECO round at d06ec7f: SIGNOFF PASS, 29 checks, every own check; ``make handoff``
       and ``signoff run --release`` at c7310fd: SIGNOFF PASS, 30 checks, record 16 of 16
     - +0.492
     - 0
     - +0.060 (fast)
     - 0
     - 0
     - 916,056 cell area
   * - `release-1.4 <release-1.4.rst>`_, from empty
     - c7310fd
     - ``make signoff`` at 14 threads from an empty build folder, twice: the first matched the release build file for
       file through the chip GDS and stopped with its machine during drc (27 checks passed); the second reached the
       chip GDS in 5 h 20 min, was ended during drc, and the same ``make`` on its folder kept every stage and ran
       sign-off whole: SIGNOFF PASS, 29 checks, every own check
     - +0.492
     - 0
     - +0.060 (fast)
     - 0
     - 0
     - 916,056 cell area
   * - `topmetal2-wide <topmetal2-wide.rst>`_
     - 2a6512f
     - the kit's TM2.bR on the floorplan with the core rings 2 um apart (2 markers, at the places reported on release
       1.4) and 5 um apart (none); the kit's deck finds none in either
     - not timed
     - not timed
     - not timed
     - not routed
     - TM2.bR only
     - not recorded
   * - `release-1.5 <release-1.5.rst>`_
     - 2a6512f
     - one build folder filled from empty by ``make floorplan``, ``make gds`` and ``make signoff`` at 14 threads:
       SIGNOFF PASS, 29 checks, drc with the kit's extra rules 8223 s, every own check (TM2.bR none)
     - +0.749
     - not read
     - +0.057
     - not read
     - 0
     - 916,223 cell area
