Clock branches and hold delay cells
===================================

A rebuild of release 1.1 missed hold by 0.017 ns at the slow corner on a scan path from ``u_spi_regs.status[0]``,
under the control gate, to ``u_clk_rst.underflow_event``, on the ungated branch. The two branches part at the pad,
and each carries about 3 ns of ``sg13g2_buf_1`` delay chains that the balance step put in (flow/clock_balance.tcl).
A path between them pays the 5% derate on both sides, about 0.35 ns at the slow corner. We counted how much of the
hold repair such paths cause, and tried one change to the tree that shortens every chain.

Counts on the signoff-empty database
------------------------------------

We read the fifth round's database (commit 28b2129, run signoff-empty) in a scratch OpenROAD session at the slow
corner with sign-off's extraction, labelled each ``core_clk`` sink by the highest clock gate above it, and followed
each ``sg13g2_dlygate4sd3_1`` to the register or SRAM input that it delays. The worst hold path to that input gave
the launching register.

.. list-table::
   :header-rows: 1

   * - top-level branch of ``core_clk``
     - sinks
     - delay between the pad and the branch's own tree (slow)
   * - pipeline gate
     - 6,100
     - none above its main tree, which takes about 2 ns itself; 1.8 ns of chain on its register subtree
   * - control gate
     - 448
     - 2.3 ns of chain below the gate
   * - ungated
     - 36
     - 14 stages, 3.5 ns
   * - three register-level gates
     - 11
     - about 2.9 ns each

.. list-table::
   :header-rows: 1

   * - hold paths with delay cells
     - endpoints
     - delay cells
   * - launch and capture under the same top-level branch
     - 1,206
     - 1,644
   * - launch and capture under different top-level branches
     - 120
     - 132
   * - other (``vid_clk``, ``spi_clk``, ports)
     - 415
     - 603

Paths between top-level branches hold 132 of the 2,379 delay cells (5.5%). Of their 120 endpoints, 89 lie between
the control and the pipeline regions.

Delay on the common trunk
-------------------------

Delay above the gates would be common to both sides of a path and free of derate. The pipeline branch, however, has
no chain above its main tree: its own insertion (about 2 ns for 6,100 sinks) sets the latest sink, and the other
branches are delayed to meet it. Delay on the trunk would move that latest sink by the same amount, so the chains
below could not shrink. The trunk can only serve the ungated, control and register-level branches, whose paths to
each other hold 15 of the 120 endpoints. We did not build that variant.

Fewer, stronger stages do not help on their own: the derate scales the delay of a chain, not its stage count.

Trial: a faster pipeline tree
-----------------------------

What shortens every chain is a faster tree below the pipeline gate. Since the regional gates were added, that tree
stops while the design idles, so the reason for the weak tree buffers (idle power, runs/cts-power.rst) no longer
holds there. We ran the clock tree and global route again from the placement of run signoff-empty, with the tree
builder's distance raised to 300 um and ``sg13g2_buf_16`` as root and trunk buffer (``CTS_ARGS`` given on the command
line, in a scratch copy of the build folder at 12 threads).

.. list-table::
   :header-rows: 1

   * - at global route
     - released tree
     - trial
   * - latest ``core_clk`` sink after the balance (slow)
     - 4.91 ns
     - 4.51 ns
   * - balance delay buffers
     - 174
     - 155
   * - gate drivers added
     - 15
     - 19
   * - hold buffers of the repair after the tree
     - 88 (1,374 endpoints)
     - 77 (1,395 endpoints)
   * - setup WNS
     - -1.030 ns
     - -1.492 ns
   * - hold WNS (before the ECO rounds)
     - -3.402 ns
     - -2.854 ns
   * - antenna diodes
     - 113
     - 145

The trial takes 0.4 ns off every chain, which would cut the derate on a path between branches by about 0.04 ns at
the slow corner, and saves 19 balance buffers. It costs 0.46 ns of setup at global route, and the root buffer of
``core_clk``, which runs while the design idles, becomes an ``sg13g2_buf_16``. Most delay cells come from the ECO
rounds, which the trial did not reach, so its effect on them is not measured.

Decision
--------

Release 1.2 keeps the tree as it is. The gain on the paths between branches is about 0.04 ns, the setup loss at
global route is ten times that, and the release's hold margin comes from the sixth ECO round, which times the routed
database as sign-off does (specification, timing margins). A faster pipeline tree stays a candidate for a later
release, measured through the ECO rounds with idle power.
