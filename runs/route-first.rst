First clock tree and global route
=================================

This run takes the placed design with scan of commit 72cfd16 on through clock tree synthesis and global routing, with
the clock tree, routing and finish settings of this commit's ``flow/config.mk`` (``make gds`` at 8 threads in its own
build folder). It is the first run past placement, and it took five clock tree and global route attempts to get here.
Detailed routing was still running when this record was written, so routing, DRC and LVS figures are not in it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree
     - after global route
   * - design area (um2), ORFS utilization over the core
     - 3,083,349 (78%)
     - 3,130,255 (79%)
   * - setup WNS / TNS, flow constraints, slow and fast corners loaded (ns)
     - not recorded
     - -0.77 / -18.74
   * - ``core_clk`` minimum period (ns)
     -
     - 10.77
   * - global route overflow
     -
     - 0 on every layer
   * - routed nets, wire length
     -
     - 45,591 nets, 4,538,678 um
   * - layer usage Metal2 / Metal3 / Metal4 / Metal5
     -
     - 29.3% / 32.4% / 8.6% / 19.7%

The worst setup paths at global route are the scan data inputs of the core chains' first flops, reached from the
``vid_prev`` pads (-0.16 ns in the flow's own constraints, which lack the looser bound that ``func.sdc`` gives them),
and the class-to-weight lookup in ``vector_unit`` (``held_pair_sum`` to ``block_weights``). The clock tree puts up to
5.2 ns of insertion delay on the bank columns' registers, behind their clock gates.

Detailed routing reached 0 violations in its first run and then repaired 8 antenna violations, which started
another routing pass. Nothing after that had finished when the session ended.

Not run
-------

- The finish stage (fill cells, final report), the GDS with seal ring and fill, and every check of ``signoff`` that
  needs the routed database: timing with extracted parasitics in the three modes, power, IR, DRC, LVS, gate-level
  simulation, equivalence and crossings.
- Hold was repaired by the flow with a 0.05 ns margin, but no hold figure was read from this run.
