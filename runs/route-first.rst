First clock tree and global route
=================================

This run takes the placed design with scan of commit 72cfd16 on through clock tree synthesis and global routing, with
the clock tree, routing and finish settings of this commit's ``flow/config.mk`` (``make gds`` at 8 threads in its own
build folder). It is the first run past placement, and it took five clock tree and global route attempts to get here. It ended
after detailed routing and fill cells; the finish stage, the GDS and sign-off had not run when this record was
written.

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

Detailed routing reached 0 violations in its first run. The antenna check then found 8 violations, repair left 2,
and the routing passes that followed ended with 0 router violations, 3,553,307 um of signal wire (Metal2 655,926,
Metal3 1,202,352, Metal4 431,665, Metal5 1,263,362) and 356,309 vias. The 2 antenna violations left were not
repaired further. Detailed routing and its antenna passes took 73 minutes at 8 threads. 69,546 fill cells were then
placed.

Not run
-------

- The finish stage (final report), the GDS with seal ring and fill, and every check of ``signoff`` that
  needs the routed database: timing with extracted parasitics in the three modes, power, IR, DRC, LVS, gate-level
  simulation, equivalence and crossings.
- Hold was repaired by the flow with a 0.05 ns margin, but no hold figure was read from this run.
