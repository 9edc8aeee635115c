Fifth ECO round and sign-off
============================

This run continued run signoff-close. ``flow/eco_trim.tcl`` runs as the flow's stage ``make eco-trim`` (variant
``eco_trim``) on the fourth round's final database at 12 threads, then the chip GDS. The stage ran three times,
and the last of them, at commit eb55e68, gives the final database. ``make signoff THREADS=11 FLOW_THREADS=12`` from
the checkout at that commit, with no local changes, kept every flow stage and ran the sign-off command whole with
``--record``, the own checks, the scan shift and the well rules.

.. image:: signoff-trim.png

Cause
-----

Run signoff-close left three items, all from timing that its round did not see:

- hold at ``vid_next[1]`` and ``[2]`` (-0.075 ns at typical). The first four rounds repair at the slow and fast
  corners only, and this miss was worst at typical.
- the clocks check in ``shift``: the last flop of the video scan chain (``u_out_fmt.y_hold[3]``) is a port register
  only in that mode, clocked 1.263 ns before the ``vid_clk`` mean against 1.2 ns.
- the own ``core_clk`` latency spread, 1.164 ns against 1.0 ns. The pins spread in two groups. The early ones lie
  under a few pipeline leaves, the first line store columns and ``fetch`` (1,108 pins at 3.4 ns), and the late ones
  are the configuration registers and BIST (4.3 to 4.55 ns).

Fix
---

The round extracts the routed database at all three corners with sign-off's capacitance spread. Its first report
read exactly sign-off's hold figures (-0.050, -0.075 and -0.069 ns) and setup (+0.122 ns on the BIST data fanout).

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - scan chain ends on ``vid_clk``
     - ``y_hold[3]`` at 1.859 ns against a mean of 3.185 ns over all 1,183 sinks (flow); ten ``sg13g2_buf_1`` at
       0.116 ns each, the median of the fourth round's routed port clock buffers, bring it to 2.777 ns
   * - core_clk latency
     - 1.218 ns on the round's slow extraction (3.544 to 4.762 ns); 26 buffers at 12 tree cells, 1 to 4 each,
       give 0.927 ns
   * - hold, 0.08 ns at every corner
     - 47 delay cells in 46 chains: 17 at the median's held weights, 15 at line store scan inputs (11 of them in
       column 6), 6 at the ``vid_next`` port registers, 2 at ``y_hold[3]`` (two cells at its scan input) and 6
       others
   * - routing
     - 141 nets routed again; the router stopped once with DRT-1010 on 53 nets that the earlier rounds had left
       (hold chains at SRAM pins and a few others), which lost their wires; 0 violations after the second run
   * - antennas
     - 11 nets with diodes routed afresh, 0 left

A first version without the latency step (10 clock buffers and 12 delay cells) ran the same way, and sign-off's
slack, clocks and electrical checks passed on it alone (setup +0.084 ns, hold +0.079 ns). Its stage failed at the
very end, because the script was edited while it ran and OpenROAD reads a script as it goes. Three dry runs of the
latency step, which stop before routing, fixed its rules: a tree cell that is a gate takes the buffer on its output,
and the chains stop within 0.02 ns of their aim.

The second version's database was the first to go through the whole sign-off run, and the routing check failed
on it:

.. code-block:: none

   FAIL  routing      4 of 8 items passed, 1503 s
           fail rules/Min_Area/Metal2: 7505 in .../routing/violations.txt: _00013_ at 1079.040 837.480 um, ...
           fail rules/Min_Area/Metal3: 1652 ...
           fail rules/Min_Area/Metal4: 677 ...
           fail rules/Metal_Spacing/Metal2: 3 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The round had extracted the routed result for a closing report and written the database after it. That report had
also read setup at the slow corner about 0.44 ns worse than sign-off in both versions (-0.361 and -0.151 ns against
+0.084 and +0.290 ns), while its hold figures agreed. The third version writes the database straight after the fill
and has no closing report, and the run was stopped and started again on it. Every other check of the stopped run
that had finished by then passed, among them slack (63 of 63), clocks (27 of 27), electrical, crossings and power.

Sign-off
--------

The slack, clocks and electrical checks ran alone on the new database first (``signoff run --only
slack,clocks,electrical``):

.. code-block:: none

   PASS  electrical   28 of 28 items passed, 268 s
   FAIL  slack        63 of 66 items passed, 269 s
           fail pending/hold/func/*: nothing fails under the pending row einbeck:slack:hold/func/*: remove the row
   FAIL  clocks       27 of 28 items passed, 583 s
           fail pending/port_skew/shift/slow_1p08V_125C/vid_clk: nothing fails under the pending row ...
   figures: period_ns=10 setup_slack_ns=0.29007 hold_slack_ns=0.026683

The only misses were the pending rows, which were then removed.

.. list-table::
   :header-rows: 1

   * - item
     - run signoff-close
     - run signoff-trim
   * - setup, func and bist, slow
     - +0.122 ns
     - +0.290 ns
   * - hold, every mode
     - -0.075 ns (typical), 2 endpoints
     - +0.027 ns
   * - vid_clk port registers, shift
     - 1.263 ns at ``u_out_fmt.y_hold[3]``
     - within 1.2 ns
   * - core_clk latency spread
     - 1.164 ns
     - 0.852 ns (3.706 to 4.558 ns)

The whole run (``make signoff``) on the third version's database:

.. code-block:: none

   PASS  slack        63 of 63 items passed, 273 s
   PASS  clocks       27 of 27 items passed, 417 s
   PASS  routing      5 of 5 items passed, 943 s
   PASS  lvs          25 of 25 items passed, 2661 s
   PASS  drc          3 of 3 items passed, 3645 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   figures: ... power_mw=34.102 period_ns=10 setup_slack_ns=0.29007 hold_slack_ns=0.026683 ...
   SIGNOFF PASS einbeck: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The fifth round gave the same cells, buffers and router passes in the second and third versions, and the slack
figures of the whole run equal those of the check on the second version's database. The sign-off command took 61
minutes at 12 threads.

Own checks of ``make signoff`` on the final database (``make metrics``: 7 passed, 0 failed): four-state reset
passes, utilization 52.68% placed and 60.68% final, 98.44% of flops gated, core_clk latency spread 0.852 ns (3.706
to 4.558 ns), idle standard-cell power 12.7% of full load (1.975 of 15.585 mW), pass-through 33.6% (cells) and 29.9%
(core), busiest bank enabled in 2.81% of cycles, IR drop with BIST 0.220% on VDD and 0.195% on VSS. The scan shift
passed 256 bits through each of the ten chains of the final netlist. The metrics copy of the database records
"with local changes": ``--record`` had rewritten ``runs/signoff.csv`` before it.

The kit's well rules on the chip GDS with the real SRAM layout (``make drc-wells``) found no marker in 1,361 s.
``make signoff`` ended with status 0 after 124 minutes.
