Release 1.2
===========

Release 1.2 is commit 77b32d6. It has the RTL of release 1.1 and the flow that builds the same result twice: the
fourth ECO round sorts the video port registers by name, the ECO rounds read the router's messages from the logger,
the stamps hash contents alone, and a sixth ECO round repairs hold on sign-off's own timing of the routed database
to 0.05 ns at every corner (specification, timing margins). 77b32d6 adds to 494e4e5 only the ``runs/signoff.csv``
that the builds wrote.

The builds
----------

``make signoff THREADS=7 FLOW_THREADS=7 METRICS_THREADS=2 SIGNOFF_THREADS=5`` ran from an empty build folder in two
fresh clones of 494e4e5 at two paths, side by side, from 06:38 UTC; each took 4 h 47 min. Both gave SIGNOFF PASS
with every own check passing, every stage's result was the same in both, and their ``runs/signoff.csv`` match byte
for byte (runs/rebuild-twice.rst, release 1.2 builds from empty).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.1 (run signoff-empty)
   * - setup, slow corner (func and bist)
     - +0.220 ns
     - +0.253 ns
   * - setup, typical and fast
     - +3.868 and +5.972 ns
     - not recorded here
   * - hold, slow, typical, fast (worst of the modes)
     - +0.158, +0.098, +0.050 ns
     - +0.069, +0.044, +0.033 ns
   * - cells in the synthesized netlist (``synth_cells``)
     - 38,569
     - 38,569
   * - placed cells, cell area
     - 47,539, 909,864 um2
     - 909,795 um2
   * - utilization outside macros and halos, placed and final
     - 52.68% and 60.70%
     - 52.68% and 60.69%
   * - power, interpolated workload
     - 34.083 mW
     - 34.097 mW
   * - idle and pass-through standard-cell power, pass-through core power
     - 12.6%, 33.6%, 29.8%
     - 12.7%, 33.6%, 29.9%
   * - ``core_clk`` latency spread, slow
     - 0.884 ns
     - 0.848 ns
   * - delay cells (``sg13g2_dlygate*``, ``make report-delay-cells``)
     - 2,533
     - not counted by this report; 2,379 in runs/clock-branches.rst

Delay cells of the final database by the input that each delays: SRAM data 977, SRAM address 56, SRAM control 2,
scan inputs 900, video port registers 77, output pads 21, other 500.

Hand-off and release run
------------------------

From the checkout at 77b32d6 in ``/work/rel-a``, with no local changes, on that build folder, ``make handoff THREADS=3``
and ``signoff run signoff/einbeck.toml --release -j 12 --out build/signoff/release`` started together at 11:31 UTC.
``make handoff`` wrote its 18 views into ``build/handoff/`` in 45 s, from ``eco_hold/6_final.odb`` at commit 77b32d6,
each timing view in a session of its own (doc/integration.rst).

The release run, which ended at 12:00 UTC after 29 minutes:

.. code-block:: none

   PASS  slack        63 of 63 items passed, 102 s
   PASS  clocks       27 of 27 items passed, 130 s
   PASS  lvs          25 of 25 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1355 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  gatesim      24 of 24 items passed, 1745 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS einbeck: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 16 main figures with the ``runs/signoff.csv`` of 77b32d6 and found all within
its bounds.

What the release does not hold:

- The kit's extra DRC rules, which sign-off leaves out of a release over 10,000 cells. They ran once on the chip
  GDS of run signoff-empty, without a marker (runs/drc-extra.rst), and not on this release's GDS.
- The functional ECO on main (review findings RV-2, RV-6, RV-7, RV-8, RV-12, E-1, E-2), which is release 1.3's.

.. image:: release-1.2.png
