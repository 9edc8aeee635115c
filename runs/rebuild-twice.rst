Two builds from clean clones
============================

Release 1.1 did not rebuild. A ``make signoff`` of its inputs (commit c485389) from a fresh clone at another path, in
a new empty build folder, gave SIGNOFF FAIL on hold at the slow corner, -0.017 ns on the scan path from
``u_spi_regs.status[0]`` to ``u_clk_rst.underflow_event``, where run signoff-empty had read +0.069 ns at that corner.
Setup read +0.268 against +0.253 ns and the cell area 909,506 against 909,795 um2, so the two databases differed
while the synthesized netlist (38,569 cells) was the same. This record looks for the stage where builds part, and
gives the two builds of release 1.2.

Where builds part
-----------------

We cloned c485389 to a second path (``/work/rebuild-b``), linked its ``build/`` to a new empty folder and ran ``make
gds THREADS=12 FLOW_THREADS=12``, the thread count of run signoff-empty, whose build folder was still on the machine.
After each stage we compared the stage's databases byte for byte with those of run signoff-empty (``cmp``).

.. list-table::
   :header-rows: 1

   * - stage
     - databases compared
     - result
   * - synthesis (netlist, ``1_synth.odb``, SDC)
     - 4
     - identical
   * - floorplan, placement (``2_*`` and ``3_*``), scan chain file
     - 13
     - identical
   * - clock tree, global route, detailed route, fill, final report
     - 9
     - identical; ``6_final.spef`` differs only in its date line
   * - first to fifth ECO rounds
     - 12
     - identical; the fifth round's GDS differs in its time stamps, and KLayout's layout comparison finds the same
       cells and shapes

On this machine, at this thread count, the second clone gave the same database as run signoff-empty at every stage.
The failing build's own databases were not at hand to compare. The two release 1.2 builds below found the cause: the
order of one list in the fourth ECO round came from memory addresses. Before that was found, we also removed one step
that depended on timing (below).

The checkout's path reaches no result. It did reach the stamps: the floorplan stage hashed the plan file by its
absolute name, so a checkout at another path ran every stage again even with nothing changed. The stamps now hold
the inputs' hashes alone (flow/flow.mk).

One input of the fourth and fifth rounds depended on timing. When the detailed router stops with DRT-1010 (a
non-orthogonal wire read back at an SRAM pin), the round read the nets to clear from its own log file. That file is
written by ``tee`` behind the OpenROAD session, so a net whose message had not reached the file yet kept its wire,
and the next attempt stopped on it again with a different set cleared. In run signoff-empty the fifth round cleared
53 nets in one attempt, and on a loaded machine the set could differ. The rounds now take the messages from the
logger itself (``utl::teeStringBegin``), and the new sixth round does the same.

Margin
------

The release's hold margin of +0.033 ns (fast) was smaller than what a rebuild could change. The sixth ECO round
(flow/eco_hold.tcl, specification, timing margins) now times the routed database as sign-off does and mends every
input under 0.05 ns at any corner, then times the result again and mends what its own routing took back. On the
database of run signoff-empty it added 11 delay cells in the first pass and one in the second, and the worst hold
went from +0.069/+0.044/+0.033 ns to +0.166/+0.099/+0.056 ns (slow, typical, fast), with setup at +0.257 ns.

Release 1.2 builds
------------------

Two clean clones of commit 0724c70, at ``/work/rel-a`` and ``/work/release/second/einbeck``, each with ``build/``
linked to a new empty folder, started at 01:48 UTC side by side:

.. code-block:: none

   make signoff THREADS=12 FLOW_THREADS=12 METRICS_THREADS=3 SIGNOFF_THREADS=6

Synthesis to the third ECO round gave databases byte-identical to each other and to run signoff-empty. In the
fourth round the two builds parted: the build at ``/work/release/second/einbeck`` stayed byte-identical to run
signoff-empty, and the one at ``/work/rel-a`` did not. Their logs print the same figures up to the legalization
after the repairs, which reads a different total displacement (8082.2 against 8061.5 um) from a different starting
HPWL. The DEF of each build holds the same 120 port clock buffers with the same connections, numbered differently.

The cause is one line of flow/eco_close.tcl. The video port registers were collected as database handles and put in
order by ``lsort -unique``, which sorts the handles' text, and that text is a memory address. Addresses differ from one
process to the next with the heap's history, which the checkout's path and environment change, so the port
registers came in another order, their clock chains were numbered and created in another order, and the legalizer, given the
same cells in another order, gave other places. From there every later stage differs. Commit ede56a5
sorts the registers by name; no other script of the flow sorts handles (the hand-off abstract did, for its list of
masters, and now sorts names too).

Both builds went on to the sixth round, which repairs each database on its own sign-off timing, so the margin holds
for each build whatever the order gave. Its own timing of the final databases (``build/flow/hold/final/worst.txt``),
worst over the three modes:

.. list-table::
   :header-rows: 1

   * - figure
     - ``/work/rel-a``
     - ``/work/release/second/einbeck``
   * - delay cells, first and second pass
     - 25 and 2
     - 11 and 1
   * - hold before the round, fast corner
     - +0.022 ns
     - +0.033 ns
   * - hold after it, slow, typical, fast
     - +0.115, +0.073, +0.051 ns
     - +0.166, +0.099, +0.056 ns
   * - setup after it, slow
     - +0.312 ns
     - +0.257 ns

Sign-off of the first attempt
-----------------------------

Both builds reached ``signoff run`` at 05:55 UTC. Its parasitics check failed in each:

.. code-block:: none

   FAIL  parasitics   0 of 3 items passed, 217 s
     fail slow_1p08V_125C: 4 of 46071 loaded nets have no or partial parasitics (unrouted or open?):
       eco_hold6_1_net_0, eco_hold6_1_net_3, eco_hold6_1_net_5, eco_hold6_1_net_9

The four nets join a delay cell of the sixth round's first pass to its register, and they had no wire at all. The
round created its cells before it started the incremental global route, so the global router did not see those nets
made. Seven of the eleven were routed anyway, because legalization moved their cells after the start; the four
whose cells kept their place got no guide, and the detailed router left them. The same four nets were unrouted in the
trial of the round on the signoff-empty database, which we had not taken through sign-off. We stopped both sign-off
runs. Commit 6d7ccfc starts the incremental route first and makes the round fail if any net that it routed again has
no wire. Both clones were moved to 6d7ccfc, which changes only flow/eco_hold.tcl, and ``make signoff`` started again
at 06:09 UTC with the same command; every stage up to the fifth ECO round was kept by its stamp, and the sixth round
ran again.

The machine was restarted at about 06:37 UTC, during that sixth round, which ended both runs and emptied the build
folders.

Release 1.2 builds from empty
-----------------------------

Release 1.2 is commit 77b32d6: commit 6d7ccfc with the name sort of ede56a5 (as 494e4e5) and the ``runs/signoff.csv``
that its builds wrote. Its flow inputs are those of 494e4e5. Two fresh clones of 494e4e5, at ``/work/rel-a`` and
``/work/release/second/einbeck``, each with ``build/`` linked to a new empty folder, started at 06:38 UTC side by
side, at seven threads each so that the two fill 14 of the machine's 15 cores:

.. code-block:: none

   make signoff THREADS=7 FLOW_THREADS=7 METRICS_THREADS=2 SIGNOFF_THREADS=5

A development run of main's RTL ran beside them at nice 19 (runs/eco-layout-first.rst), and so did one CI run.
After each stage we compared every result file of the two build folders (databases, netlists, SDC, DEF, JSON, text,
SPEF without its date line) byte for byte, and the two chip GDS files with KLayout's layout comparison, since their
headers hold the time they were written.

.. list-table::
   :header-rows: 1

   * - stage
     - result files compared
     - result
   * - synthesis to the first ECO round
     - 26 to 91
     - identical; the SPEF files differ only in their date lines
   * - second to sixth ECO round
     - 92 to 130
     - identical
   * - chip GDS
     - 1
     - the same 307 cells and shapes (KLayout ``LayoutDiff``); the files differ in their time stamps
   * - ``runs/signoff.csv`` written by ``--record``
     - 1
     - identical, byte for byte

Both runs ended with exit status 0: ``/work/rel-a`` at 11:25 and the other at 11:27 UTC, 4 h 47 min and 4 h 48 min.
Their sign-off verdicts:

.. code-block:: none

   /work/rel-a:                 SIGNOFF PASS einbeck: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   /work/release/second/einbeck: SIGNOFF PASS einbeck: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The one difference is the lock check, which compares the project's locked limits with the specification's copy
beside the checkout where there is one. Beside ``/work/rel-a`` there is one, and the check passed; beside the second
path there is none, and the check had nothing to judge. It does not reach the design or a figure. Every own check
passed in both, with the same figures: reset, utilization 52.68% placed and 60.70% final, clock gating 98.44%,
``core_clk`` latency spread 0.884 ns, idle 12.6%, pass-through 33.6% and 29.8%, macro enable 2.81%, IR drop with
BIST 0.220% and 0.195%, scan shift 10 of 10 chains, well rules without a marker.

The sixth round added 11 delay cells in its first pass and one in its second, in both builds. Sign-off's figures,
worst over the three modes:

.. list-table::
   :header-rows: 1

   * - figure
     - both release 1.2 builds
     - run signoff-empty (release 1.1)
   * - setup, slow corner
     - +0.220 ns
     - +0.253 ns
   * - hold, slow, typical, fast
     - +0.158, +0.098, +0.050 ns
     - +0.069, +0.044, +0.033 ns
   * - cell area
     - 909,864 um2
     - 909,795 um2
   * - power, interpolated workload
     - 34.083 mW
     - 34.097 mW

The worst hold sits at the round's margin of 0.05 ns at the fast corner, as the round intends; setup lost 0.033 ns
to the delay cells. On this machine, at a pinned thread count, two clean clones at two paths now give the same
result at every stage. The thread count is part of the build command: these builds ran at seven threads and run
signoff-empty at twelve. Their databases were not compared, since that run's build folder is gone; the figures
above differ a little, as the sixth round and the thread count would make them.
