Release 1.4
===========

Release 1.4 is commit c7310fd. It carries the fix of finding F-2 in the RTL: a video-domain reset ends the field
that it cuts, once the output line in production has been produced, so ``FIELD_ACTIVE`` and the pipeline clock fall
and BIST runs with ``VIDEO_RESET`` held or released (design review, F-2; commits 1818ff2 and 9fa8318). The testbench
gained ``test=reset_cut`` and ``test=reset_held``, which failed on release 1.3's RTL and pass on this one
(verification note, Video reset cuts). The flow is release 1.3's with one change to the sixth ECO round and one to
the sign-off configuration's crossing list, both below (commit d06ec7f). c7310fd adds to d06ec7f only the
``runs/signoff.csv`` that the release build wrote.

The builds
----------

Both builds ran ``make signoff THREADS=14 FLOW_THREADS=14 METRICS_THREADS=3 SIGNOFF_THREADS=11`` in fresh clones.

**First build, commit 3d79c84, from an empty build folder at 02:09 UTC: SIGNOFF FAIL on two checks.** It reached the
chip GDS at 04:40. Sign-off failed electrical on one pin at the slow corner in every mode, and crossings on one
entry of the configuration:

.. code-block:: none

   FAIL  crossings    11 of 12 items passed
         fail synchroniser/u_core.u_out_fmt.u_buffer.rd_gray: u_core.u_vid_in.u_vector_fifo.wr_count[3]: matches no crossing that an earlier entry has not taken
   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_line_store.gen_column[1].u_column.u_bank.u_macro/A_ADDR[8] 0.6073 ns (at most 0.5952)

Fourteen other checks had passed, among them slack, bench, equivalence and antenna, when the run was stopped at
04:49 to start the fix. Drc, lvs, routing, power, ir, gate-level simulation and the mutants had not ended, and the
own checks were stopped with them.

- **Slew.** ``A_ADDR[8]`` of bank column 1 is driven by a ``sg13g2_buf_1`` (``place16971``, from the placement's
  repair) through 125 um of wire, 71 fF in all. The buffer's own output edge was 0.455 ns, and the wire took the edge
  at the macro pin to 0.607 ns. The fourth round sizes drivers by load, and the sixth by load on sign-off's own
  extraction, but neither looked at transition at the load pin.
- **Crossings.** The configuration named ``wr_count[3]`` of the vector FIFO, because release 1.3's synthesis had
  merged the equal top bits of its Gray and binary write counts under the count's name. This netlist keeps the Gray
  name for the merged flop, which the ``wr_gray`` entry already covers, so the extra entry matched nothing.

**The fix, commit d06ec7f.** flow/eco_hold_timing.tcl now also lists every pin over 90% of its Liberty transition
limit, in each of the nine mode and corner sessions, and flow/eco_hold.tcl sizes the driver of that pin's net to the
next size of its family, or buffers it with a ``sg13g2_buf_4`` where there is none. Board-facing pads are skipped, as
for load. A list that ends on a pin still over 90%, a clock net, or a driver that is a macro or pad pin stops the
round. The crossing entry went. Each new guard was seen to stop on a bad input (runs/eco-hold-guards.rst).

**Release build, commit d06ec7f: SIGNOFF PASS, 29 checks, and every own check.** It continued the first build's folder: a copy of the first build's
``build/flow`` (``cp -a``, without sign-off's results) in a fresh clone of d06ec7f. ``make signoff`` there, from
04:50 UTC, kept every stage through the fifth ECO round, because the stamps hash the stages' input files and
d06ec7f changes only the sixth round's two scripts and the sign-off configuration. It ran the sixth round, the chip
GDS, sign-off and the own checks. The sixth round's first pass printed:

.. code-block:: none

   Slew at u_core.u_line_store.gen_column[1].u_column.u_bank.u_macro/A_ADDR[0]: 97% of its limit, _35954_ sg13g2_o21ai_1 to an sg13g2_buf_4 beside it
   Slew at u_core.u_line_store.gen_column[1].u_column.u_bank.u_macro/A_ADDR[8]: 102% of its limit, place16971 sg13g2_buf_1 to sg13g2_buf_2
   Load pass 1: 2 drivers sized up or buffered
   Hold pass 1: 0 chains, 0 delay cells

and its second pass found nothing. On the final database no pin but the twelve board-facing pads is over 90% of its
transition limit in any mode or corner (the round's final tables). Sign-off's verdict line:

.. code-block:: none

   SIGNOFF PASS einbeck: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks beside it all passed: reset (no control output or register unknown), utilization 52.82% placed and
61.11% final, clock gating 98.24%, ``core_clk`` latency spread 0.887 ns, idle 13.4%, pass-through 35.1% and 31.0%,
macro enable 2.81%, IR drop with BIST 0.221% on VDD and 0.202% on VSS (while BIST tests bank column 5), scan shift
10 of 10 chains, well rules without a marker.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - setup, slow corner (worst of func, shift and bist)
     - +0.492 ns, ``gen_column[7]`` clock gate enable
     - +0.347 ns, ``gen_column[4].busy`` to the clock gate of column 0
   * - setup, typical and fast
     - +4.325 and +6.385 ns
     - +4.171 and +6.282 ns
   * - hold, slow, typical, fast (worst of the modes)
     - +0.124, +0.097, +0.060 ns
     - +0.145, +0.105, +0.063 ns
   * - cells in the synthesized netlist (``synth_cells``)
     - 38,662
     - 38,660
   * - cell area
     - 916,056 um2
     - 915,172 um2
   * - utilization outside macros and halos, placed and final
     - 52.82% and 61.11%
     - 52.74% and 61.05%
   * - power, interpolated workload (sign-off)
     - 34.348 mW
     - 34.511 mW
   * - standard-cell power: full, pass-through, idle (``make metrics-power``)
     - 15.872, 5.568, 2.130 mW
     - 16.091, 5.713, 2.106 mW
   * - idle and pass-through standard-cell power, pass-through core power, of full load's
     - 13.4%, 35.1%, 31.0%
     - 13.1%, 35.5%, 31.3%
   * - ``core_clk`` latency spread, slow
     - 0.887 ns
     - 0.787 ns
   * - flops behind clock gates
     - 98.24%
     - 98.24%
   * - line-buffer macro enable in pass-through
     - 2.81%
     - 2.81%
   * - IR drop with BIST, VDD and VSS
     - 0.221% and 0.202%
     - 0.220% and 0.192%

The typical and fast setup and every hold figure are those of the sixth round's final timing, which times the
final database as sign-off does, one corner in each session (flow/eco_hold_timing.tcl).

ECO rounds: what each step changed
----------------------------------

.. list-table::
   :header-rows: 1

   * - round, step
     - release 1.4
     - release 1.3
   * - 1, clock nets split
     - 3 nets
     - 4 nets
   * - 1, always-on clock buffers made smaller
     - 51 of 74
     - 50 of 72
   * - 1, hold at pins
     - 56 nets delayed
     - 43 nets delayed
   * - 1, video output hold
     - 3 delay cells a data pad (0.581 ns miss)
     - 3 delay cells a data pad (0.676 ns miss)
   * - 2, late pins delayed on extracted parasitics
     - 157 pins on 141 nets, 183 delay cells
     - 161 lines
   * - 3, delay chain ends at SRAM pins made buffers
     - 0
     - 2
   * - 3, sizing by load (passes 1 to 3)
     - 664, 2, 0 drivers
     - 729, 3, 1 drivers
   * - 3, clock leaves sized up
     - 55
     - 73
   * - 3, hold chains
     - 237 delay cells in three turns (the third added 7)
     - 195 delay cells in three turns
   * - 4, video port register clocks
     - 86 delay buffers, then none
     - 80 delay buffers, then none
   * - 4, drivers that can't grow
     - 58 buffers
     - 62 buffers
   * - 4, hold chains
     - 414 delay cells in three turns (the third added none)
     - 384 delay cells in three turns
   * - 5, scan chain end clocks
     - 6 buffers before ``u_vid_in.active``
     - 5 buffers before ``u_out_fmt.u_buffer.rd_active``
   * - 5, ``core_clk`` latency
     - 4 buffers, spread 0.937 ns
     - 38 buffers, spread 0.965 ns
   * - 5, hold at pins
     - 12 pins
     - 50 pins
   * - 6, slow edges (new)
     - 2 drivers, then none
     - not in the flow
   * - 6, loads near their limit
     - none
     - 3 drivers, then none
   * - 6, hold passes 1 and 2
     - 0 and 0 delay cells
     - 0 and 0 delay cells

The fourth round's port clock step still adds buffers (86), for the cause given in runs/release-1.3.rst.

Hand-off and release run
------------------------

From the checkout at c7310fd, with no local changes, on the release build's folder, ``make handoff THREADS=3`` and
then ``signoff run signoff/einbeck.toml --release -j 14 --out build/signoff/release`` ran from 06:54 UTC. ``make
handoff`` wrote its 18 views into ``build/handoff/`` in 56 s from ``eco_hold/6_final.odb``. The pin list is byte for
byte ``doc/pin_list.rst``, and the chain file holds 10 chains with all 7,833 scan flops. The timing model sessions,
one corner each, read +0.492 and +0.124 ns (setup and hold) at the slow corner, +4.325 and +0.097 ns at typical, and
+6.385 and +0.060 ns at fast. The release run gave:

.. code-block:: none

   SIGNOFF PASS einbeck: 30 passed; not applicable: frozen, rebuilt, levels, faults

in 31 min 2 s, with record 16 of 16 against ``runs/signoff.csv`` and drc without the kit's extra rules (30 min).

Build from empty at the release commit
--------------------------------------

``make signoff THREADS=14 FLOW_THREADS=14 METRICS_THREADS=3 SIGNOFF_THREADS=11`` ran twice in a fresh clone of
c7310fd, with no local changes, into an empty build folder, as one ``make``. The second build's folder was later
taken to a verdict by the same command (below).

The first, from 07:39 UTC, reached the chip GDS at 10:14 (2 h 35 min). Its sixth ECO round printed the same two slow
edges as the release build's and then nothing, and every result file through the chip GDS was the same as the
release build's by checksum (each SPEF without its date line; the GDS files differ only in the dates that their
records carry, and KLayout's layout comparison found the chip GDS of both the same in cells, layers and shapes).
Sign-off had passed 27 checks, with drc still running, when the machine was shut down; its results and logs went with
it, and it gave no verdict.

The second, on another machine of the same kind, ran from 12:29 UTC. It reached the chip GDS at 17:49 (5 h 20 min;
the same stages took 2 h 35 min in the first), 146,551,866 bytes as the release build's. Its ECO rounds gave the
counts of the table above (round 3: 664 and 2 drivers sized by load, 55 clock leaves, 237 hold delay cells in three
turns), and its sixth round printed the same two slow edges as the release build's, then nothing in its second pass.
Sign-off began at 17:49, beside the own checks. By 18:01 it had passed 20 checks (lock, design, size, structure,
placement, antenna, bench, grid, parasitics, electrical, macros, corners, slack, equiv, crossings, coverage,
exceptions, clocks, constrained and sdc), with rtl, mutants, gate-level simulation, routing, lvs, drc with
the kit's extra rules, power and ir still running. By 20:09 every check but drc had passed (27: the 20 above and routing, power, rtl, ir,
gatesim, mutants and lvs), and every own check had passed with the figures of the table above; drc with the kit's
extra rules was still running (its first extra rule deck for 112 min) when a stop of the machine's runs ended the
``make``, with no verdict.

The build folder stayed on the machine. From 21:37 UTC the same command ran again in a fresh clone of c7310fd, with
no local changes, on that folder. Every stage from synthesis to the chip GDS printed ``inputs unchanged`` and was
kept, since the stamps hash each stage's input files, the thread count and the stage before, so the layout that it
judged is the one that the build from empty made from 12:29 to 17:49. Sign-off, which empties its own folder first,
and the own checks ran whole. The ``make`` ended at 00:20 UTC the next day (2 h 43 min; drc was the last check,
9788 s, most of it in the first of the six extra rule decks):

.. code-block:: none

   SIGNOFF PASS einbeck: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc's decks found no marker but the 46 where a bond pad meets its I/O cell (Pad.fR_M2), which the check notes and
does not count, as on the release build. Every own check passed, with the figures of the table above: reset 0
unknown outputs and registers, utilization 52.82%, clock gating 98.24%, ``core_clk`` latency spread 0.887 ns, idle
13.4%, pass-through 35.1% and 31.0%, macro enable 2.81%, IR drop with BIST 0.221% on VDD and 0.202% on VSS, scan
shift 10 of 10 chains, well rules without a marker (1429 s). The ``runs/signoff.csv`` that it recorded is the
same file as the one that c7310fd holds. The hand-off views and the release run above were made on the release
build's database and were not repeated on this one.

What the release does not hold
------------------------------

- The release build is a continued one. Its stages through the fifth ECO round come from the first build, which
  ran from an empty build folder at 3d79c84, whose inputs to those stages are the same files as d06ec7f's (the
  stamps kept them).
- The build from empty at c7310fd that gave SIGNOFF PASS is one build folder made by two runs of the same ``make
  signoff``: the first, from empty, made every stage to the chip GDS and was ended during drc; the second kept
  every stage by its stamps and ran sign-off and the own checks whole. No uninterrupted ``make signoff`` from an
  empty build folder at c7310fd has ended with a verdict. On this machine one takes about 8 h: 5 h 20 min to the
  chip GDS and 2 h 43 min of sign-off, whose drc with the kit's extra rules is the longest check.
- The hand-off views and the release run were made on the release build only. Sign-off and the own checks ran on
  the release build and on the second build from empty; the first build's were stopped.
