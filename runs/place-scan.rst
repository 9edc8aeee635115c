Placement with scan
===================

This run takes the RTL of commit 20164e5 through synthesis, floorplan and placement with scan inserted. Every
``sg13g2_dfrbpq`` flop is swapped for its scan twin ``sg13g2_sdfrbpq`` at the end of the floorplan step, ahead of
the power grid, and the ten chains are stitched by location after global placement (``flow/scan_replace.tcl`` and
``flow/scan_stitch.tcl``). We ran ``make place FLOW_THREADS=4`` into its own build folder. Synthesis took 1.6
minutes, the floorplan 1 minute and placement 7 minutes.

.. image:: place-scan.png

The picture shows each chain as a line from flop to flop, drawn by ``scripts/scan_picture.py`` from the placed
database and the chain report. The eight core chains fill strips of the logic band from west to east. The video
chain (dark blue) follows the video registers along the band's south side.

Size
----

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells (logic, buffers, ties)
     - 39,733 (30,644, 6,179, 2,910)
   * - flops, all scan flops
     - 7,813
   * - clock gates
     - 267
   * - flops behind a clock gate
     - 7,641 (97.8%)
   * - utilization outside macros and halos
     - 47.5% of 1.664 mm2 (0.790 mm2 of cells)
   * - design area before and after scan replacement
     - 2,785,065 and 2,897,166 um2 (+4.0%)
   * - design area after placement
     - 2,947,320 um2

Scan replacement added 112,101 um2, about 14.3 um2 for each flop. The 180 tie cells that held the clock gates' test
enables low were removed, because every ``sg13g2_slgcp_1`` now takes ``scan_en``.

Chains
------

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - scan in
     - scan out
     - flops
   * - core_0 to core_7
     - ``core_clk``
     - ``vid_prev[i]``
     - ``vid_out[i]``
     - 822 to 823
   * - video
     - ``vid_clk``
     - ``vid_vec[0]``
     - ``irq``
     - 1,181
   * - spi
     - ``spi_clk``
     - ``vid_vec[1]``
     - ``bist_done``
     - 49

Each flop's clock is traced back through buffers and clock gates to its pad, so no chain mixes clocks. Each chain
starts at the flop nearest its scan-in pad. The remaining flops of a clock are cut into equal strips, and each strip
is walked in 20 um columns. A synchronizer's first stage is always followed by the stage it feeds, so no chain ends
on a first stage and no first stage drives a second scan input. The flop-to-flop wiring adds up to 158 mm of
Manhattan length at placement, 20 um a hop on average. The video chain sets the shift time, at 1,181 cycles.

The top's scan-out select folds into the functional output gate in synthesis, because the core's ``scan_out`` is
tied low in the RTL. The stitch adds one ``sg13g2_a21o_1`` in front of each of the ten output pads, which ORs the
chain end into the output while ``test_mode`` and ``scan_en`` are both 1, with an ``sg13g2_and2_1`` beside it that
forms that select.

``make check-floorplan`` passed on the placed database with 69 items, among them every chain traced flop by flop in
the database against the chain report, and ``make check-floorplan-fails`` failed on its bad settings as it should.
With a copy of the report in which two flops of core_3 were swapped and a first stage of core_7 was moved to its
end, the same check failed on exactly those three items. The placed-design checks of ``scripts/flow_checks.tcl``
(unconstrained endpoints, legal placement, connected supplies) passed in the func, shift and bist modes, and
``signoff run --early`` on the placed database passed its sdc, constrained and exceptions checks.

Timing at placement
-------------------

We timed the placed database in OpenROAD with ``constraints/func.sdc``, the slow Liberty of the cells, pads and
SRAMs (1.08 V, 125 C), the SDC's 5% derate and uncertainties, ideal clocks and ``estimate_parasitics -placement``.

.. list-table::
   :header-rows: 1

   * - group
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - ``core_clk``
     - +0.535
     - 0
     - -0.658
   * - ``vid_clk``
     - +7.426
     - 0
     - +0.460
   * - ``spi_clk``
     - +11.035
     - 0
     - +0.476
   * - ``vid_out_clk``
     - +2.415
     - 0
     - +4.843
   * - crossings and status outputs (``set_max_delay``)
     - -0.019
     - -0.019
     - not checked
   * - recovery and removal
     - +3.71
     - 0
     - +0.50

At placement we aim for a ``core_clk`` WNS no worse than -0.5 ns with the other two clocks met, which leaves room
for the clock tree, and all three hold. The ten worst setup paths are:

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ns)
   * - ``gen_column[5].u_column.rdata[57]/SCD``, from ``vid_prev[0]``
     - -0.019
   * - ``gen_column[5].u_column.rdata[49]/SCD``, from ``vid_prev[1]``
     - +0.017
   * - ``gen_column[5].u_column.rdata[31]/SCD``, from ``vid_prev[4]``
     - +0.026
   * - ``gen_column[5].u_column.rdata[42]/SCD``, from ``vid_prev[2]``
     - +0.035
   * - ``gen_column[5].u_column.rdata[34]/SCD``, from ``vid_prev[3]``
     - +0.059
   * - ``gen_column[5].u_column.rdata[24]/SCD``, from ``vid_prev[5]``
     - +0.064
   * - ``gen_column[5].u_column.rdata[8]/SCD``, from ``vid_prev[7]``
     - +0.088
   * - ``gen_column[5].u_column.rdata[16]/SCD``, from ``vid_prev[6]``
     - +0.102
   * - ``gen_column[0].u_column.head_data[8]/D`` (``core_clk``)
     - +0.54
   * - ``gen_column[0].u_column.head_data[4]/D`` (``core_clk``)
     - +0.54

The eight worst are the first flops of the core chains, reached from their scan-in pads. The kit's Liberty gives
the SCD checks of ``sg13g2_sdfrbpq`` no condition on SCE, so ``scan_en`` held at 0 leaves them timed in the
functional mode. ``vid_prev`` is timed against ``vid_clk`` there, and the crossing bound of one core period leaves
2 ns for the pad and the SCD setup::

    8.000    8.000 v input external delay
    1.449    9.449 v gen_vid_in[0].u_prev/p2c (sg13g2_IOPadIn)
    0.095    9.544 v u_core.u_line_store.gen_column[5].u_column.rdata[57]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
   10.000   10.000   max_delay
   -0.474    9.526   library setup time
                    -0.019   slack (VIOLATED)

The path has no function outside shift mode, where it is timed against ``core_clk`` at 40 ns. The pad's own delay
into its functional load takes 1.45 ns of the 2 ns, so placement cannot close it.

The ``core_clk`` hold misses are the SRAMs' data inputs (``A_DIN``, 0.98 ns of hold at the slow corner) against
ideal clocks. They are left to the hold repair after the clock tree.

The two paths that the specification names have room:

- The SRAM read path, from ``A_DOUT`` to the read-data register of a bank column, has +1.687 ns in column 0 and
  +1.687 to +1.698 ns in all eight columns. The macro's clock-to-output is 7.676 ns with the derate, and the wire
  to the register adds 0.002 ns.
- The conflict freeze, from the F1 registers of ``fetch`` (``f1_served``) to ``A_MEN``, has +4.781 ns in column 0.
  That column lies at the west end, farthest from the centre of ``fetch`` (x = 2128 um). Column 3 at the east end
  has +5.046 ns, and ``A_WEN`` of column 0 is the tightest enable pin reached from ``fetch``, at +4.266 ns. The
  tightest enable path of all starts in ``out_fmt`` (``out_space``) and has +2.649 ns at ``A_WEN`` of column 0.

Scan shift
----------

``make scan-check`` writes the netlist from the placed database and shifts 256 random bits through every chain in
Verilator, with cells from the kit's Liberty and a model of the clock gate of its own, each clock toggled from its
own pad at 40 ns, ``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1. On this RTL two chains failed::

    FAIL scan chain core_7: 128 of 256 bits wrong at vid_out[7], the first after 823 cycles, and flops wrong from 323 on
      the pattern first differs at flop 323 of 823, u_core.u_clk_rst.u_core_reset.stage1$_DFF_PN0_
    FAIL scan chain video: 123 of 256 bits wrong at irq, the first after 1183 cycles, and flops wrong from 506 on
      the pattern first differs at flop 506 of 1181, u_core.u_clk_rst.u_vid_reset.stage1$_DFF_PN0_
    8 passed, 2 failed

Both broken flops are first stages of reset synchronizers in ``clk_rst``. ``reset_sync`` resets its two stages
from ``async_rst_n`` in every mode, and there that input is ``core_hold_n`` or ``vid_hold_n``, which are scan
flops. The shifted data then clears the stages. The same run on commit b0426df also broke core_1 and core_4 in
``out_fmt``, whose ``test_mode`` input was still unconnected there.

We repeated the run with ``reset_sync`` changed to reset its stages from ``test_rst_n`` while ``test_mode`` is 1,
and all ten chains then shifted::

    PASS scan chain core_0: 823 flops from vid_prev[0] to vid_out[0], 256 bits compared
    ...
    PASS scan chain video: 1181 flops from vid_vec[0] to irq, 256 bits compared
    PASS scan chain spi: 49 flops from vid_vec[1] to bist_done, 256 bits compared
    10 passed, 0 failed

On that database ``make scan-check-fails`` cut core_3 at flop 412 in a copy of the netlist, and the shift failed on
that chain alone, with 9 passed and 1 failed. Each simulation took 8 minutes, most of it in Verilator's build.

Open items
----------

- Two chains fail on the RTL of this commit until ``reset_sync`` takes the pad reset in test mode.
- The first flops of the core chains miss the functional crossing bound by up to 0.019 ns. The path is false in
  the functional and BIST modes, but no exception covers it yet.
- Hold was not repaired at this stage, and nothing was timed at the fast corner, in shift mode or with a clock
  tree.
- The shift simulation gives every flop a clock-to-output of 0.1 ns and the clock gates none, so it does not check
  hold along the chains. That is left to the timing of the shift mode.
