Whole sign-off run with the second ECO round
=============================================

This run rebuilt the design from the floorplan with the pad ring fixes (commit 58bc081), the leaf split after the
clock tree and the second ECO round in the chain to the chip GDS (commit 02465c9), and signed it off whole.
Synthesis was kept, since its inputs had not changed. The flow ran as ``make place FLOW_THREADS=8`` and then
``make signoff THREADS=9 FLOW_THREADS=8``, which went on through the clock tree, routing, both ECO rounds and the
chip GDS, ran ``signoff run signoff/einbeck.toml -j 9 --record``, the own checks and the scan shift. The own checks
were also started by hand beside the sign-off command (``make metrics METRICS_BUILD=build/metrics-s7``) so that
their figures were ready sooner.

.. image:: signoff-eco2.png

What changed against run signoff-make:

- ``flow/clock_span.tcl`` after the tree: leaf nets whose registers lie far from their leaf buffer get a
  ``sg13g2_buf_4`` for each group of registers within 150 um (117 buffers on 88 nets).
- ``sta::network_changed_non_sdc`` after edits made through the database in ``flow/post_cts.tcl``,
  ``flow/eco.tcl`` and ``flow/hold_at_pins.tcl``. Without it the timing graph kept the old slews of pins moved to
  new buffers in the same session.
- The second ECO round (``flow/eco_extracted.tcl``) runs after the first, and the chip GDS is made from it.
- The sign-off configuration leaves out the kit's extra DRC rules (see run signoff-rerun).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time at 8 threads
     - result
   * - floorplan, placement
     - 15 min
     - 52.56% of the area outside macros and halos
   * - clock tree
     - 6 min
     - 117 leaf buffers; hold at the SRAM inputs mended in 6 rounds (580 nets in the first)
   * - global route
     - 10 min
     - 0 overflow
   * - detailed route
     - 80 min
     - 0 violations; 20 antenna violations, 44 diodes and a second router run
   * - first ECO round
     - 60 min
     - 41 buffers on 19 nets, 3 delay cells on each video data pad, 548 nets routed again, three router runs
   * - second ECO round
     - 63 min
     - 10 buffers on 10 nets, setup on 6 endpoints, 203 delay cells for 186 late pins, 1,129 nets routed again,
       three router runs, 0 antenna violations
   * - chip GDS
     - 8 min
     - seal ring and fill

Sign-off
--------

.. code-block:: none

   SIGNOFF FAIL einbeck (not signed off): 25 passed; failed: electrical; open: drc, slack, clocks;
   not applicable: frozen, rebuilt, levels, faults, record

Every check ran to its end in 56 minutes. ``electrical`` failed rather than stayed open because two of its items
were new: slew at the typical corner on the BIST address pins of two SRAMs. They were added to signoff/pending after
the run, and ``signoff run --only electrical`` on the same database then judged every electrical item open
(SIGNOFF PARTIAL, open: electrical).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, bench, antenna, grid, equiv, macros, crossings, coverage,
       parasitics, corners, exceptions, constrained, sdc, routing, power, ir, gatesim, rtl, lvs, mutants, goals
     - pass; 16 bench items, 22 of 22 gate-level runs, LVS 25 of 25 items
   * - slack
     - open, 57 of 63 items (below)
   * - clocks
     - open, 24 of 27 items: clock-pin slew at typical, 1 of 7,813 pins over 150 ps (151.0 ps)
   * - electrical
     - fail, 19 of 28 items: slew on 9 pins at the slow corner (0.837 ns against 0.595 ns) and 2 at typical
       (0.490 ns against 0.476 ns), all at SRAM BIST address pins; capacitance on 10 pins (326.9 fF)
   * - drc
     - open, 3 of 5 items: 69 markers counted (below)
   * - record
     - N/A on this run, which wrote runs/signoff.csv

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
   * - func and bist, slow
     - -1.224
     - -0.013
   * - func and bist, typical
     - 3.337
     - 0.049
   * - func and bist, fast
     - 5.744
     - 0.010
   * - shift, slow
     - 9.228
     - -0.117
   * - shift, typical
     - 13.142
     - -0.032
   * - shift, fast
     - 15.142
     - 0.010

The worst setup path runs from column 3's ``busy`` register, clocked at 5.17 ns through the column's gate, its
five-level register tree and a leaf split buffer, to the address pin ``A_ADDR[4]`` of column 7's SRAM, clocked at
13.98 ns. Its data arrive at 15.54 ns. Two stages take 3.3 ns of that: ``fanout24324``, an ``sg13g2_buf_1`` that
the second round's design repair added, drives 327 fF with a 2.06 ns slew, and the ``sg13g2_o21ai_1`` after it
takes 1.73 ns. The path also holds a delay cell from the tree's hold repair (0.90 ns) and one from the SRAM inputs'
(0.72 ns).

.. code-block:: none

      8  326.8788    2.0640    1.5944   11.8019 ^ fanout24324/X (sg13g2_buf_1)
      1  110.6922    1.2999    1.7334   13.5352 v _36818_/Y (sg13g2_o21ai_1)
                                       -1.2239   slack (VIOLATED)

Hold is nearly closed. In func the one miss is an output buffer word to the scan input of column 3's
``rdata[51]`` (-0.013 ns). In shift the misses are ``vid_prev[6]`` to the first scan input of a core chain, whose
five delay cells give 0.55 to 0.69 ns each at the slow corner, where the second round sized them at 0.8 ns.

DRC
---

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - place and cause
   * - ``NW.b1``
     - 68 counted (134 in the wells deck)
     - the same strips inside the vector store's array as in run signoff-rerun, cause not settled
   * - ``TM1.b``
     - 1
     - a 1.2 um TopMetal1 gap at (2639.4, 1502.6) um beside a north pad strap, not analysed
   * - ``Pad.fR_M2``
     - 46, noted and not counted
     - pad cell Metal2 beside the bond pad, down from 896 with the bond pads 3 um further in
   * - ``TV2.a``, ``TV2.b``
     - none
     - 165 in run signoff-rerun; the pad strap arrays now replace pdngen's arrays under them
   * - front-end, density
     - none
     -

IR drop and power
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - activity
   * - chip power, sign-off
     - 29.0 mW (pads 17.2 mW, clock 4.46 mW, macros 0.23 mW)
     - ``test=workload``, the whole run
   * - static IR drop, sign-off
     - 1.21 mV on VDD (0.10%), 1.44 mV on VSS (0.12%), worst at the clock buffers near (2228, 810) um
     - that power, fed at the six pad points of each rail
   * - full load, own script
     - 15.796 mW standard cells, 16.208 mW core
     - ``test=workload``
   * - pass-through
     - 5.603 mW cells (35.5%), 5.674 mW core (35.0%)
     - ``test=passthrough``
   * - idle
     - 3.261 mW cells (20.6%, miss), 3.267 mW core
     - ``test=idle``
   * - static IR drop with BIST, own script
     - 2.33 mV on VDD (0.194%), 2.41 mV on VSS (0.201%)
     - BIST on bank columns 5 and 6

The own checks (``make metrics METRICS_BUILD=build/metrics-s7``, started by hand beside the sign-off command on the
same final database) passed reset, utilization (52.56% placed, 60.57% final), clock gating (97.80%), pass-through
power, macro enable duty (2.81%) and IR drop with BIST, and missed idle power. ``make signoff`` ran them again
after the sign-off command, with the same figures, and then ``make scan-check`` on the final database, which
shifted 256 bits through each of the ten chains and passed all of them. ``make signoff`` exits with an error, as
it should while the command's verdict is not a pass and idle power misses.

Against run signoff-make
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-make
     - signoff-eco2
   * - setup WNS, func slow
     - -0.858 ns, 15 endpoints
     - -1.224 ns, 15 endpoints
   * - hold WNS, func slow
     - -1.754 ns, 69 endpoints
     - -0.013 ns, 1 endpoint
   * - hold WNS, shift slow
     - -3.004 ns, 71 endpoints
     - -0.117 ns, 2 endpoints
   * - clock-pin slew at typical
     - 365.9 ps, 90 pins
     - 151.0 ps, 1 pin
   * - slew and capacitance pins
     - 21 and 10 at the slow corner
     - 9 and 10 at the slow corner, 2 slew at typical
   * - DRC markers counted
     - 1,401 in the decks that finished
     - 69
   * - idle power
     - 20.2%
     - 20.6%
   * - wire, vias
     - 3,717,883 um, 359,146
     - 3,733,962 um, 362,853
