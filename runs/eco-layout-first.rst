First layout of the functional ECO
==================================

The RTL of the functional ECO for release 1.3 (commit 1f488ba, frozen since) had been taken only through placement.
This run takes it on through the flow, to judge which ECO steps still have a cause. It is a development run, not a
release build: ``make gds THREADS=4 FLOW_THREADS=4`` in the main checkout, started at 06:39 UTC at nice 19 beside
the two release 1.2 builds (runs/rebuild-twice.rst), so it ran on the cycles that those left. Its flow inputs are
those of commit c82c83f: the fifth round's script changed before the run reached that round (commit 9ac9b4a), and
the stamps hash contents. The release 1.2 figures beside it come from the build at ``/work/rel-a`` (commit 494e4e5,
the RTL before the ECO, seven threads), so thread counts differ and small differences in placement are expected.

Through global route
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - functional ECO (this run)
     - release 1.2 build
   * - cells in the synthesis report (``synth_stat.txt``)
     - 38,693
     - 38,602
   * - utilization outside macros and halos, placed (``scripts/utilization.py``)
     - 52.74%
     - 52.68%
   * - setup WNS and TNS at global route, flow constraints (``5_global_route.rpt``)
     - -0.42 and -1.33 ns
     - -1.03 and -23.04 ns
   * - delay cells at global route (``make report-delay-cells``)
     - 1,717
     - 1,826

Delay cells at global route by the input that each delays (scripts/delay_cells.tcl):

.. list-table::
   :header-rows: 1

   * - class
     - functional ECO
     - release 1.2 build
   * - SRAM data (``A_DIN``, ``A_BM`` and their BIST twins)
     - 846
     - 932
   * - SRAM address
     - 32
     - 30
   * - SRAM control
     - 3
     - 2
   * - scan inputs (``SCD``, ``SCE``)
     - 507
     - 528
   * - video port registers
     - 74
     - 70
   * - output pads
     - 0
     - 0
   * - other
     - 255
     - 264

The setup figure at global route is better by 0.6 ns. The BIST write data, registered beside each column
(finding E-1), no longer crosses the die: the worst path of release 1.1 ran from ``u_mbist.data_value`` to the
``A_BIST_DIN`` pins.

Video port register clocks
--------------------------

RV-7 made the ``vid_next`` and ``vid_vec`` port registers plain registers on the root ``vid_clk``, so that the
fourth round's step that delays port register clocks to the mean (flow/eco_close.tcl, video port registers) and the
fifth round's step for the scan chain ends (flow/eco_trim.tcl) could go. We timed both global-route databases in a
scratch OpenROAD session at the slow corner, with placement parasitics and propagated clocks, using the fourth
round's own procedures to find the port registers and every ``vid_clk`` sink:

.. list-table::
   :header-rows: 1

   * - figure
     - functional ECO
     - release 1.2 build
   * - ``vid_clk`` sinks, their mean arrival
     - 1,183, 3.700 ns
     - 1,183, 3.677 ns
   * - port registers, their arrivals
     - 35, 2.164 to 4.451 ns (mean 2.524)
     - 35, 2.089 to 4.007 ns (mean 2.420)
   * - port registers behind a register-level gate
     - none
     - 16 (``next_delay`` and ``vec_delay``, 2.27 to 2.65 ns)
   * - port registers clocked more than 0.3 ns before the mean
     - 34
     - 34

The register-level gate is gone, and the port registers are still 1.1 to 1.5 ns early. Their clock runs through ten
buffers from the pad; most ``vid_clk`` sinks, the output buffer's words, sit below three levels of clock gates and
take about 2 ns more. The tree builder does not balance the ungated branch against the gated ones, and sign-off
holds port registers within 0.56 ns of the mean over all sinks. So the cause of both steps is the tree, not the
register-level gate that RV-7 removed, and both steps stay: on this RTL the fourth round would still add its chains
to 34 registers. A balance step for ``vid_clk`` at the tree, like the one for ``core_clk`` (flow/clock_balance.tcl),
might remove that cause; it was not tried.

The run reached the fourth round at 11:27 UTC, when this record was written, and was left running. There, on the
third round's routed database, the step printed:

.. code-block:: none

   vid_clk: 1183 sinks from 1.869 to 3.626 ns, mean 3.202 ns
   Video port registers: 35, clocked from 2.258 to 3.969 ns
   Video port registers, round 1: 80 delay buffers, clocked from 3.002 to 3.969 ns

against 120 delay buffers, from 1.803 ns, in the release 1.2 builds. The step still changes the design, and stays.
Whether the fifth round's chain-end step still adds cells on this RTL is not known yet.
