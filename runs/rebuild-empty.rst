Rebuild from an empty build folder
==================================

Two attempts at the one ``make signoff`` from an empty build folder that the closure still lacks. Neither reached
the sign-off command: the first was ended by a restart of the machine, the second by the end of its session's time.
Both ran ``make signoff THREADS=12 FLOW_THREADS=12 METRICS_THREADS=4``. Nothing of them is committed but this record.

First attempt, commit 63dcb7d
-----------------------------

In a fresh clone with a plain build folder of its own, started 06:21:32 UTC, beside the kept build folder of run
signoff-trim and, for part of the time, a CI run at two threads and a DRC run at three. Every stage database that it
wrote was compared by sha256 with the kept build folder's, and each was byte-identical: ``1_2_yosys.v``,
``1_synth.odb``, the floorplan's ``2_*.odb``, the placement's ``3_*.odb``, ``4_cts.odb``, ``5_1_grt.odb``,
``6_1_fill.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v``. The base flow (synthesis to the final report
before the ECO rounds) took 77 minutes. The machine was restarted during the first ECO round, which ended the run;
the kept build folder was lost with the machine.

Second attempt, commit 63a5c62
------------------------------

In the project checkout with ``build/`` a link to an empty folder, started 11:22 UTC, alone on the machine. The
first four ECO rounds no longer merge a GDS that nothing reads (commit 63a5c62; the run started on ed0d15b with that
change in the working tree, the same content). There was no earlier build folder left to compare with, so no
stage was compared byte for byte.

.. list-table:: stage end times (UTC) and durations
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis
     - 11:24
     - 2
   * - floorplan
     - 11:25
     - 1
   * - placement
     - 11:32
     - 7
   * - clock tree
     - 11:36
     - 4
   * - global route
     - 11:42
     - 6
   * - detailed route, fill, final report
     - 12:21
     - 39
   * - ECO round 1 (``eco``)
     - 12:54
     - 33
   * - ECO round 2 (``eco_extracted``)
     - 13:19
     - 25
   * - ECO round 3 (``eco_final``, with its antenna pass)
     - 14:08
     - 49
   * - ECO round 4 (``eco_close``, with its antenna pass)
     - 15:07
     - 59
   * - ECO round 5 (``eco_trim``)
     - not ended
     - stopped at the end of the session, after 16:02

Synthesis to the end of the third ECO round took 2 h 46 min; the same stages took about 3 h 36 min in the first
attempt, which shared the cores.

Where the ECO rounds spend their time
-------------------------------------

Each round destroys the wires of the nets whose cells or pins changed and runs ``detailed_route`` on the whole
database. The router's lines (logs ``5_4_eco.log``, ``5_5_eco_extracted.log``, ``5_6_eco_final.log``):

.. list-table::
   :header-rows: 1

   * - round
     - nets routed again
     - violations after iterations 0, 1, 2, 3
     - router elapsed time
   * - 1
     - 349
     - 4,850; 3,875; 3,837; 67
     - 6 min 08 s (last call)
   * - 2
     - 667
     - 3,317; 2,051; 2,032; 36
     - 6 min 00 s (last call)
   * - 3
     - 2,179
     - 15,459; 3,373; 3,158; 79
     - 18 min 16 s
   * - 4
     - 3,285
     - not read
     - not read

Each of the first three iterations walks the whole die at about 3.5 minutes an iteration at 12 threads, however few
nets were opened, and the repair of antennas calls the router again. A few hundred opened nets give thousands of
violations in iteration 0, so the router re-checks far more than the opened nets' own wires; the cause was not
found. This is where most of each round's time goes.

What follows
------------

Counting the remaining stages at the first attempt's times for the fourth and fifth rounds, less the shared cores,
one ``make signoff`` from an empty build folder takes about 6 h 45 min at 12 threads: about 4 h 30 min to the chip
GDS, about 60 minutes of ``signoff run`` and about 60 minutes of the project's own checks after it, which run one
after another. A session's time allows a run that ends within about 6 hours, so the run does not yet fit in one
session. Running the project's own checks beside ``signoff run``, or a router pass that keeps to the opened nets,
would bring it within that; neither was tried.

Third attempt
-------------

The third attempt, at commit 28b2129 with the own checks beside ``signoff run``, ran to its end in 3 h 02 min with
SIGNOFF PASS and every own check passing: run signoff-empty (signoff-empty.rst). Its ECO rounds took about half the
time that they took in the second attempt, with the same router violation counts, so the estimate above was wrong
for the machine that ran it.

