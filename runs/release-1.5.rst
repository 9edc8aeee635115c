Release 1.5
===========

Release 1.5 is commit f8a98ae, built from the flow inputs of commit 2a6512f, and is signed off. It is release 1.4 (commit c7310fd) with the two 10 um core rings 5 um apart
instead of 2 um (commit 2a6512f, flow/pdn.tcl). On TopMetal2, at the north and south sides, the rings ran side by
side for 3358.28 um, and the kit asks for 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um
(rule TM2.bR, the kit's layout rules, section 5.25 TopMetal2). Release 1.4's layout broke the rule twice, at
(2019.84, 339.82) and (2019.84, 1508.60), and sign-off's drc did not report it (runs/topmetal2-wide.rst). The RTL,
the constraints and every other flow input are release 1.4's. Commit 2a6512f also adds the own check ``make
drc-topmetal2`` to ``make signoff`` and its cases to CI. The release commit adds to 2a6512f the
``runs/signoff.csv`` that the release build wrote, and documents.

.. image:: release-1.5.png
   :alt: chip layout of release 1.5's build, fill left out (scripts/layout_picture.py on the chip GDS)

The release build
-----------------

One build folder, empty at the start, on a machine of the same kind as before (15 cores), in one checkout whose flow
inputs were those of 2a6512f, filled by three ``make`` runs with ``THREADS=14 FLOW_THREADS=14 METRICS_THREADS=3
SIGNOFF_THREADS=11``:

- ``make floorplan`` from 00:31 UTC: the plan, synthesis (1 min 20 s) and the floorplan with the power grid (40 s).
  The power grid file already held the new spacing when the floorplan stage began.
- ``make gds`` from 00:35 UTC: synthesis and floorplan kept by their stamps, then placement, clock tree, routing,
  the six ECO rounds and the chip GDS at 03:49 (3 h 14 min).
- ``make signoff`` from 03:50 UTC: every stage to the chip GDS kept by its stamps (14 ``inputs unchanged`` lines),
  then sign-off over every check with ``--record`` and, beside it, the own checks.

The stamps hash each stage's input files, the thread count and the stage before, so the layout that sign-off judged
is the one that these runs made from empty. A second build, an uninterrupted ``make signoff`` from an empty build
folder in a fresh clone of 2a6512f from 02:08 UTC, ran beside it (below).

Verdict
-------

Sign-off ended at 06:07 UTC:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 8223 s
         note: not counted: 46 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2)
   SIGNOFF PASS einbeck: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

drc ran the main deck (with the TopMetal2 table, TM2.bR included, which reported nothing), the density rules and
the six extra rule decks. ``runs/signoff.csv`` as recorded, against release 1.4's: setup slack +0.749 ns (+0.492),
hold slack +0.057 ns (+0.060), cell area 916,223 um2 (916,056), power 34.339 mW (34.348), wire length 3,689,190 um
(3,686,650), timed endpoints 69,674 (69,671).

Own checks
----------

Every own check passed (``build/signoff/own-checks.log``):

.. code-block:: none

   PASS reset simulation: no control output unknown from 16 core cycles after reset, no register unknown after 256
   PASS utilization: 52.82% outside macros and halos, at most 53%
   PASS clock gating: 98.24% of flops behind a clock gate, at least 90%
   PASS clock latency: spread 0.859 ns, at most 1.000
   PASS power idle cells: standard-cell power is 13.4% of full load's, at most 15%
   PASS power passthrough cells: standard-cell power is 35.1% of full load's, at most 45%
   PASS power passthrough core: core power is 31.0% of full load's, at most 45%
   PASS macro enable: the busiest line-buffer macro is enabled in 2.81% of core cycles, under 5% wanted
   PASS ir bist VDD: worst static drop 2.65 mV, 0.221% of 1.2 V, at most 1.6%, while BIST tests ...gen_column[5]...
   PASS ir bist VSS: worst static drop 2.47 mV, 0.205% of 1.2 V, at most 1.6%, while BIST tests ...gen_column[5]...
   PASS scan chain core_0 ... spi: 10 of 10 chains, 256 bits compared in each
   PASS wells: no marker of the kit's well rules (1000 s)
   PASS topmetal2: no marker of TM2.bR (131 TopMetal2 polygons, 0 facing spaces under 5.0 um over 50.0 um)

Standard-cell power in the three workloads (``make metrics-power``): full 15.868 mW, pass-through 5.563 mW, idle
2.120 mW (release 1.4: 15.872, 5.568, 2.130 mW).

ECO rounds
----------

The placement, clock tree and global route are the same as in the second build by checksum (below). The ECO rounds
printed, among others: round 1, 52 of 74 always-on clock buffers made smaller, 56 late nets delayed at pins, 3 delay
cells on each video data pad for a 0.570 ns hold miss; round 3, 226 hold delay cells in three turns; round 4, 84
delay buffers at the video port registers, then none, 62 buffers on drivers that can't grow, 455 hold delay cells
in three turns; round 5, 6 buffers before ``u_vid_in.active`` and 3 buffers for the ``core_clk`` latency (spread
0.911 ns at that step), 10 hold delay cells; round 6, 3 drivers sized up or buffered (the ``A_ADDR[0]`` and
``A_ADDR[8]`` edges of bank column 1 among them) in its first pass and nothing in its second. These differ a little
from release 1.4's (runs/release-1.4.rst), although the ring lies above every signal layer; the cause was not looked
into. The fourth round's port clock step still adds buffers (84).

Hand-off
--------

In a clean checkout of 2a6512f on the release build's folder, ``make handoff THREADS=3`` wrote its 18 views into
``build/handoff/`` in 69 s. The pin list is byte for byte ``doc/pin_list.rst``, and the chain file holds 10 chains
with all 7,833 scan flops. The timing model sessions' figures were not read. ``signoff run --release`` was not run
on this release.

Build from empty, uninterrupted
-------------------------------

``make signoff`` with the same settings ran from 02:08 UTC in a fresh clone of 2a6512f with no local changes, into
an empty build folder, beside the release build. Its synthesis, floorplan, placement, clock tree and global route
databases are the release build's by checksum (``1_synth.odb`` to ``5_1_grt.odb``). At 05:57 UTC it had ended its
fifth ECO round and was in the sixth. It wrote the chip GDS at 06:13 UTC, began sign-off, and was stopped during
sign-off at about 06:32 UTC: 20 checks had passed, routing, power, ir, lvs, rtl, mutants, gatesim and drc
were still running, and it has no verdict.

Its final database, ``eco_hold/6_final.odb``, is the release build's by checksum (sha256 ``248a9e79...``). The two
chip GDS files have the same size (146,580,678 bytes) but differ byte for byte. Read record by record, outside the
flow (nothing of that reading is committed): both hold the same 306 cells; every cell but the top cell is the same
record for record, the cells' dates left out; and the top cell holds the same 1,627,912 elements in both, as a
multiset, written in another order from element 956,386 on. The build's layout is therefore the release build's,
but the GDS writer's order of the top cell's elements is not repeatable, and the two files do not match by
checksum.

What the release does not hold
------------------------------

- The release build is one build folder filled from empty by three ``make`` runs, not one.
- ``signoff run --release`` was not run, so the record check against ``runs/signoff.csv`` has not been seen on this
  release.
- Release 1.4's own chip GDS was not checked again for TM2.bR on this machine; its two markers were found on a
  floorplan built with the old spacing (runs/topmetal2-wide.rst), at the places reported for it.
