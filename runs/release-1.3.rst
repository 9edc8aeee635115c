Release 1.3
===========

Release 1.3 is commit dd9a62e. It is the block's first functional ECO after release: the RTL of commit 1f488ba
(review findings RV-2, RV-6, RV-7, RV-8 and RV-12 closed, the BIST write data registered beside each macro, E-1, and
the BIST read-data registers kept through a soft reset, E-2), with the flow of release 1.2, one change to its sixth
ECO round (commit 6d94292) and one to the own check of IR drop with BIST (commit ad8bef4), both below.
dd9a62e adds to ad8bef4 only the ``runs/signoff.csv`` that the release build wrote.

The builds
----------

Both builds ran ``make signoff THREADS=14 FLOW_THREADS=14 METRICS_THREADS=3 SIGNOFF_THREADS=11`` in fresh clones
with a new, empty build folder. Fourteen threads is part of the build command, like seven for release 1.2: another
count gives another database.

**First build, commit 7ef8f8a (main after release 1.2), from 12:24 UTC: SIGNOFF FAIL on one check.** It reached the
GDS at 14:50. Sign-off's electrical check failed on maximum capacitance at the slow corner in every mode: two
``sg13g2_buf_1`` from the placement's repair, ``fanout23650`` (325.5 fF) and ``fanout23658`` (315.2 fF), against
their Liberty limit of 300 fF. Both drive long nets (one to a scan-out select 800 um away). Their loads had not
changed since the fourth round, whose repair holds loads under the limit on its own extraction with a margin of 10%;
the nets grew over it when the fourth and fifth rounds routed them again. Every other sign-off check passed (28, among
them slack, clocks, routing, power, LVS, IR drop, gate-level simulation, and drc with the kit's extra rules in 93
minutes): SIGNOFF FAIL, "failed: electrical". One own check failed too: IR drop with BIST could not find a window in
which BIST tests one macro alone (below).

**The fix, commit 6d94292.** The sixth round already times the routed database as sign-off does, with sign-off's
extraction, each mode's SDC and one corner's Liberty in each session (flow/eco_hold_timing.tcl). It now also lists
every pin loaded over 90% of its Liberty capacitance limit there, and flow/eco_hold.tcl sizes each such standard
cell to the next size of its family, or buffers it where there is none, before it reroutes the nets that changed.
A list that ends on a pin still over 90% stops the round, since it may have been cut short. In the build its first
pass printed:

.. code-block:: none

   Load at fanout23650/X: 109% of its limit, sg13g2_buf_1 to sg13g2_buf_2
   Load at fanout23658/X: 105% of its limit, sg13g2_buf_1 to sg13g2_buf_2
   Load at u_core.u_line_store.gen_column[0].u_column.rdata[24]$_DFF_PN0_/Q: 90% of its limit, sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   Load pass 1: 3 drivers sized up or buffered
   Hold pass 1: 0 chains, 0 delay cells
   Routing 12 nets again

and its second pass found nothing more.

**The own check, commit ad8bef4.** Since the functional ECO, the testbench run ``test=bist`` runs BIST three times,
the second and third time with the video clock stopped or ``CORE_RESET`` held (E-2). An input line then lasts a
whole BIST run, so the window that ``make metrics-ir-bist`` chose for the vector store's test held 91,171 core cycles
with every macro enabled, and the check failed, as it should on a window it cannot use. It now takes the schedule
and the windows from the first run alone, before ``bist_done`` first rises. On the first build's database it then
passed: 0.220% on VDD and 0.192% on VSS, worst while BIST tests bank column 5, each window with its macro enabled in
94.8% to 100% of the cycles and no other macro.

**Release build, commit 6d94292: SIGNOFF PASS, 29 checks, and every own check.** It continued the first build's folder: its build folder is a copy of
the first build's ``build/flow`` (``cp -a``, without sign-off's results) in a fresh clone of 6d94292, and ``make
signoff`` there, from 15:18 UTC, kept every stage through the fifth round, since the stamps hash the stages' input
files and 6d94292 changes only the sixth round's two scripts. It ran the sixth round, the chip GDS, sign-off and the
own checks again. The sixth round, the GDS and sign-off took from 15:18 to 17:12 UTC, 88 minutes of it the drc check
with the kit's extra rules (no marker). Sign-off's verdict line:

.. code-block:: none

   SIGNOFF PASS einbeck: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks beside it passed except IR drop with BIST, which ran with the script of 6d94292 and failed as on the
first build; ``make metrics-ir-bist`` at ad8bef4 on the same final database then passed (0.220% VDD, 0.192% VSS).
The other own checks: reset (no control output or register unknown), utilization 52.74% placed, clock gating
98.24%, ``core_clk`` latency spread 0.787 ns, idle 13.1%, pass-through 35.5% and 31.3%, macro enable 2.81%, scan
shift 10 of 10 chains, well rules without a marker.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - setup, slow corner (worst of func, shift and bist)
     - +0.347 ns, ``gen_column[4].busy`` to the clock gate of column 0
     - +0.220 ns, ``u_mbist.data_value`` to ``A_BIST_DIN``
   * - setup, typical and fast
     - +4.171 and +6.282 ns
     - +3.868 and +5.972 ns
   * - hold, slow, typical, fast (worst of the modes)
     - +0.145, +0.105, +0.063 ns
     - +0.158, +0.098, +0.050 ns
   * - worst ``A_BIST_DIN`` setup, bist mode, slow (sixth round's table)
     - +4.984 ns
     - +0.220 ns
   * - cells in the synthesized netlist (``synth_cells``)
     - 38,660
     - 38,569
   * - cell area
     - 915,172 um2
     - 909,864 um2
   * - utilization outside macros and halos, placed and final
     - 52.74% and 61.05%
     - 52.68% and 60.70%
   * - power, interpolated workload (sign-off)
     - 34.511 mW
     - 34.083 mW
   * - standard-cell power: full, pass-through, idle (``make metrics-power``)
     - 16.091, 5.713, 2.106 mW
     - 15.566, 5.229, 1.959 mW
   * - idle and pass-through standard-cell power, pass-through core power, of full load's
     - 13.1%, 35.5%, 31.3%
     - 12.6%, 33.6%, 29.8%
   * - ``core_clk`` latency spread, slow
     - 0.787 ns
     - 0.884 ns
   * - flops behind clock gates
     - 98.24%
     - 98.44%
   * - line-buffer macro enable in pass-through
     - 2.81%
     - 2.81%
   * - delay cells (``sg13g2_dlygate*``), global route and final
     - 1,717 and 2,515
     - 1,826 and 2,533

The BIST write data no longer binds: release 1.2's worst setup path ran from ``u_mbist.data_value`` through about 40
buffers to the 576 ``A_BIST_DIN`` pins, and in release 1.3 those pins have 4.98 ns to spare. The worst path is now a
clock gate enable.

Pass-through standard-cell power rose from 33.6% to 35.5% of full load's, within the 45% budget. The window that
the metric simulates (input lines 24 to 27) lies in active video, where RV-6 changes nothing: RV-6 stops the capture
request in an original field's blanking lines. Why the standard cells take 0.48 mW more there was not looked into.

Delay cells by where they sit
-----------------------------

By the input that each delays (``make report-delay-cells``, scripts/delay_cells.tcl):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3, global route
     - release 1.3, final
     - release 1.2, global route
     - release 1.2, final
   * - SRAM data (``A_DIN``, ``A_BM`` and their BIST twins)
     - 846
     - 954
     - 932
     - 977
   * - SRAM address
     - 32
     - 53
     - 30
     - 56
   * - SRAM control
     - 3
     - 5
     - 2
     - 2
   * - scan inputs (``SCD``, ``SCE``)
     - 507
     - 941
     - 528
     - 900
   * - video port registers
     - 74
     - 97
     - 70
     - 77
   * - output pads
     - 0
     - 22
     - 0
     - 21
   * - other
     - 255
     - 443
     - 264
     - 500
   * - total
     - 1,717
     - 2,515
     - 1,826
     - 2,533

ECO rounds: what each step changed
----------------------------------

Each round prints what each of its steps added (flow logs ``5_4_eco.log`` to ``5_9_eco_hold_2.log``). Every step
with a fixed cause still changed the design in this build. What added nothing was the last turn of a loop, which
ends the loop because it added nothing, and the sixth round's hold passes (below).

.. list-table::
   :header-rows: 1

   * - round, step
     - release 1.3
     - release 1.2
   * - 1, clock nets split
     - 4 nets
     - 3 nets
   * - 1, always-on clock buffers made smaller
     - 50 of 72
     - 51 of 70
   * - 1, hold at pins
     - 43 nets delayed
     - 30 nets delayed
   * - 1, video output hold
     - 3 delay cells a data pad (0.676 ns miss)
     - 3 delay cells a data pad (0.829 ns miss)
   * - 2, late pins delayed on extracted parasitics
     - 161 lines
     - 101 lines
   * - 3, delay chain ends at SRAM pins made buffers
     - 2
     - 0
   * - 3, sizing by load (passes 1 to 3)
     - 729, 3, 1 drivers
     - 708, 6, 1 drivers
   * - 3, clock leaves sized up
     - 73
     - 68
   * - 3, hold chains
     - 195 delay cells in three turns (the third added 2)
     - 154 in two turns (the second added none)
   * - 4, video port register clocks
     - 80 delay buffers, then none
     - 120 delay buffers, then none
   * - 4, drivers that can't grow
     - 62 buffers
     - 46 buffers
   * - 4, hold chains
     - 384 delay cells in three turns (the third added none)
     - 360 in three turns
   * - 5, scan chain end clocks
     - 5 buffers before ``u_out_fmt.u_buffer.rd_active``
     - 10 buffers before ``u_out_fmt.y_hold[3]``
   * - 5, ``core_clk`` latency
     - 38 buffers, spread 0.965 ns
     - 25 buffers, spread 0.926 ns
   * - 5, hold at pins
     - 50 pins
     - 53 pins
   * - 6, loads near their limit (new)
     - 3 drivers, then none
     - not in the flow
   * - 6, hold passes 1 and 2
     - 0 and 0 delay cells
     - 11 and 1 delay cells

The fourth round's step for the video port register clocks still adds buffers. RV-7 removed the register-level gate
ahead of the ``vid_next`` and ``vid_vec`` port registers, but they are still clocked about 1.2 ns before the
``vid_clk`` mean, because most of that clock's sinks, the output buffer's words, sit below three levels of clock
gates and the tree builder does not balance the ungated branch against them (runs/eco-layout-first.rst). Sign-off's
clocks check passes with the step; it was not shown passing without it, and the step stays. The fifth round's
scan-chain end step stays for the same reason (the video chain now ends on ``rd_active``, 0.72 ns early). The sixth
round's two hold passes added nothing in this build and stay: the round is where the flow meets sign-off's own
timing, and in release 1.2 it added twelve cells.

Hand-off and release run
------------------------

From the checkout at dd9a62e in ``/work/rel13b``, with no local changes, on the release build's folder, ``make
handoff THREADS=3`` and then ``signoff run signoff/einbeck.toml --release -j 12 --out build/signoff/release`` ran
from 17:13 UTC. ``make handoff`` wrote its 18 views into ``build/handoff/`` in 53 s from ``eco_hold/6_final.odb``,
each timing view in a session of its own: the timing model sessions report +0.347 and +0.145 ns at the slow corner,
+4.171 and +0.105 ns at typical, +6.282 and +0.063 ns at fast, sign-off's figures. The pin list is byte for byte
``doc/pin_list.rst``, and the chain file holds 10 chains with 7,829 scan flops.

The release run, which ended at 17:40 UTC after 26 minutes:

.. code-block:: none

   PASS  slack        63 of 63 items passed, 123 s
   PASS  clocks       27 of 27 items passed, 186 s
   PASS  lvs          25 of 25 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1458 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1553 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS einbeck: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 16 main figures with the ``runs/signoff.csv`` of dd9a62e and found all within
its bounds. The extra rules that the release run leaves out ran in the release build's ``make signoff`` on the same
GDS, without a marker.

What the release does not hold
------------------------------

- The build is not one ``make signoff`` from empty at 6d94292 in a single command: the stages through the fifth
  round ran at 7ef8f8a, whose inputs to those stages are the same files. A build from empty at 6d94292 in a fresh
  clone (``/work/rel13c``, 14 threads, at nice 19 beside the release build's sign-off) was started at 16:06 UTC to
  compare every stage. By 18:05 UTC it had passed the third ECO round, and each stage's result files were the same
as the first build's: 39 of 40 files of the base flow, 7 of 8 of the first round, 7 of 8 of the second and 8 of 9
of the third, the one left over in each being the SPEF, which differs only in its date line (``cmp``, ``diff``).
The later rounds had not run.
- Finding F-2 (a ``VIDEO_RESET`` held after it cut a field refuses BIST until a ``CORE_RESET`` pulse) stays open, as
  in release 1.2 (doc/design_review.rst).
- The strict antenna probe (runs/antenna-strict.rst) was not run on this GDS.

.. image:: release-1.3.png
