make signoff from an empty build folder
=======================================

The one ``make signoff`` from an empty build folder that the closure lacked, on commit 28b2129. The checkout was the
project checkout with no local changes and ``build/`` a link to a new, empty folder. The command was

.. code-block:: none

   make signoff THREADS=12 FLOW_THREADS=12 METRICS_THREADS=4 SIGNOFF_THREADS=10

It started at 16:40:16 UTC and ended at 19:42 UTC with status 0 (no ``make`` error line in its log). Nothing else
ran on the machine apart from a picture of the layout, drawn after the end. Commit 28b2129 differs from commit
63a5c62 of run rebuild-empty only in the ``signoff`` target of the Makefile: the sign-off command and the own checks
now run side by side, since both only read the final database. Each flow stage, and each of their inputs, is the
same as in that run.

.. image:: signoff-empty.png

Verdict
-------

.. code-block:: none

   signoff 1.6d: einbeck (block, ihp-sg13g2); logs in /var/cache/einbeck/build/signoff/final
   PASS  slack        63 of 63 items passed, 171 s
   PASS  clocks       27 of 27 items passed, 271 s
   PASS  routing      5 of 5 items passed, 802 s
   PASS  power        5 of 5 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1354 s
   PASS  lvs          25 of 25 items passed, 1531 s
   PASS  drc          3 of 3 items passed, 1667 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2233 s
   PASS  gatesim      24 of 24 items passed, 2314 s
   figures: bench_line_cycles=1404 synth_cells=38569 die_area_um2=7.474e+06 core_area_um2=3.788e+06
     cell_area_um2=9.0979e+05 wire_length_um=3.6192e+06 power_mw=34.097 period_ns=10 setup_slack_ns=0.25301
     hold_slack_ns=0.033027 ...
   SIGNOFF PASS einbeck: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv``, which is committed with this record. The own checks, from the log that
the ``signoff`` target prints at its end:

.. code-block:: none

   PASS reset simulation: no control output unknown from 16 core cycles after reset, no register unknown after 256
   PASS utilization: 52.68% outside macros and halos, at most 53%
   PASS clock gating: 98.44% of flops behind a clock gate, at least 90%
   PASS clock latency: spread 0.848 ns, at most 1.000
   PASS power idle cells: standard-cell power is 12.7% of full load's, at most 15%
   PASS power passthrough cells: standard-cell power is 33.6% of full load's, at most 45%
   PASS power passthrough core: core power is 29.9% of full load's, at most 45%
   PASS macro enable: the busiest line-buffer macro is enabled in 2.81% of core cycles, under 5% wanted
   PASS ir bist VDD: worst static drop 2.64 mV, 0.220% of 1.2 V, at most 1.6%, ...
   PASS ir bist VSS: worst static drop 2.35 mV, 0.196% of 1.2 V, at most 1.6%, ...
   metrics: 7 passed, 0 failed
   PASS scan chain core_0: 823 flops from vid_prev[0] to vid_out[0], 256 bits compared
   ... (core_1 to core_7 the same, 823 or 824 flops)
   PASS scan chain video: 1183 flops from vid_vec[0] to irq, 256 bits compared
   PASS scan chain spi: 49 flops from vid_vec[1] to bist_done, 256 bits compared
   10 passed, 0 failed
   wells: einbeck.gds top einbeck, 646 s, markers: none
   PASS wells: no marker of the kit's well rules

Times
-----

A stage's stamp file is written when the stage starts, so the table gives start times (UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - minutes
   * - synthesis
     - 16:40
     - 1
   * - floorplan
     - 16:41
     - 1
   * - placement
     - 16:42
     - 4
   * - clock tree
     - 16:46
     - 2
   * - global route
     - 16:48
     - 4
   * - detailed route
     - 16:52
     - 19
   * - fill and final report
     - 17:11
     - 2
   * - ECO round 1 (``eco``)
     - 17:13
     - 17
   * - ECO round 2 (``eco_extracted``)
     - 17:31
     - 14
   * - ECO round 3 (``eco_final``)
     - 17:44
     - 25
   * - ECO round 4 (``eco_close``)
     - 18:09
     - 25
   * - ECO round 5 (``eco_trim``)
     - 18:34
     - 24
   * - chip GDS
     - 18:58
     - 5
   * - ``signoff run`` at 10 threads, beside the own checks
     - 19:03
     - 39

Synthesis to the chip GDS took 2 h 23 min, and the whole target 3 h 02 min. The router's first iteration of the
first three ECO rounds found 4,850, 3,317 and 15,459 violations, the same counts as in run rebuild-empty, but each
round took about half the time that it took there (17 against 33 minutes for the first). The cause of that
difference was not looked for; the estimate of about 6 h 45 min in that record was wrong for this machine.

Compared with run signoff-trim
------------------------------

The database of run signoff-trim, behind release 1.0, came from three runs (synthesis to the third ECO round from
empty, the fourth round started by hand with ``make``'s commands, the fifth by ``make eco-trim``). This run made
every stage in one ``make``, and its database differs a little from that one:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-trim (eb55e68)
     - signoff-empty (28b2129)
   * - setup, slow corner
     - +0.290 ns
     - +0.253 ns, ``u_mbist.data_value`` to ``A_BIST_DIN[59]`` of column 3
   * - hold, slow / typical / fast
     - +0.058 / +0.040 / +0.027 ns
     - +0.069 / +0.044 / +0.033 ns, at the scan input of ``u_median.u_sort`` weight
       register ``g_level[5].weight[25]``
   * - clock-pin slew, typical
     - 103.3 ps
     - 104.2 ps
   * - worst port register from its clock's mean
     - 0.377 ns
     - 0.376 ns (``core_clk`` in ``shift``)
   * - cell area
     - 909,642 um2
     - 909,795 um2
   * - power, workload
     - 34.10 mW
     - 34.10 mW (17.17 mW pads, 5.82 mW SRAMs)
   * - static IR drop, workload
     - 0.093%
     - 0.094% (1.12 mV)
   * - core_clk latency spread
     - 0.852 ns
     - 0.848 ns (3.689 to 4.537 ns)
   * - utilization, final database
     - 60.68%
     - 60.69%

Which stage first differs was not looked for: the build folder of run signoff-trim was lost with the machine. Run
rebuild-empty's first attempt found the databases byte-identical up to the final report before the ECO rounds, so
the difference lies in the fourth or fifth round, the two that did not run under one ``make`` before.

Notes
-----

- The metrics copy of the database records "at commit 28b2129 with local changes". Before the run, a ``make -n
  signoff`` at 16:36 executed the target's recipe, because its one shell line holds ``$(MAKE)``: the sign-off
  command in it stopped at once for want of a database and made ``build/signoff/final``, and no flow stage ran
  (``build/flow`` was made at 16:40:16 by the run). Which tracked file differed when the copy was made was not
  established; at the end of the run the only one was ``runs/signoff.csv``, which ``--record`` writes.
- The router's passes in ECO round 5 stopped once with DRT-1010 on 53 nets, as in run signoff-trim, and the round
  routed them again to 0 violations.
- The sign-off command's mutant check passed with the four survivors listed in the verification document.
