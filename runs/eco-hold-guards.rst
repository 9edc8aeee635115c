Guards of the sixth ECO round on bad inputs
===========================================

The sixth ECO round (``make eco-hold``) stops on four guards that had only ever seen good inputs. Two are in
``flow/eco_hold_timing.tcl``, which lists the pins loaded over 90% of their Liberty capacitance limit, and two are in
``flow/eco_hold.tcl``, which reads those lists. We ran each guard once on a bad input made for it, and each stopped
with its own error. The same runs on the good input passed.

The database was the fifth round's result of a full build of commit 3d79c84 (``eco_trim/6_final.odb``, sha256
``042d6f72...eeb40b9b``, and ``eco_trim/6_final.sdc``), copied into a build folder of our own under the same relative
paths. ``flow/`` and ``constraints/`` are the same at 3d79c84 and at 09ddedd, where the runs were made. Every session
ran niced with one or two threads beside the build. Nothing of the runs is committed but this record: the Liberty
copies, tables and logs stayed in a scratch folder outside the checkout.

What ran
--------

The timing script ran from the checkout's root as the ``hold_timing`` macro of ``flow/flow.mk`` calls it, after
``flow/eco_hold_extract.tcl`` had written the three corners' SPEF:

.. code-block:: none

   LIBS="<slow Liberty of the standard cells, pads and both SRAMs>" ODB=<eco_trim>/6_final.odb \
     SPEF=<tables>/slow.spef MODE=func CORNER=slow OUT=<folder>/func_slow.tsv \
     openroad -threads 1 -exit -no_splash -no_init flow/eco_hold_timing.tcl

``flow/eco_hold.tcl`` ran through the flow's ``run`` target, as the ``eco-hold`` target calls it, with absolute
paths and a folder of tables in ``HOLD_TIMING``:

.. code-block:: none

   ECO_ODB=<eco_trim>/6_final.odb ECO_SDC=<eco_trim>/6_final.sdc HOLD_TIMING=<tables> HOLD_PASS=1 \
     make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow/orfs FLOW_BUILD=build/flow \
     DESIGN_JSON=design.json NUM_CORES=2 FLOW_VARIANT=eco_hold RUN_SCRIPT=flow/eco_hold.tcl \
     RUN_LOG_NAME_STEM=5_9_eco_hold_<case> run

Good input
----------

We made the good tables with the extraction and all nine mode and corner sessions of the ``hold_timing`` macro, two
sessions at a time (2 min 10 s). Every session passed both capacitance guards and ended on its worst paths, for
example:

.. code-block:: none

   func slow hold: 0.121 ns at u_core.u_out_fmt.vid_out[4]$_DFF_PN1_/SCD
   func slow setup: 0.499 ns at u_core.u_line_store.gen_column[7].u_column.u_gate.u_cell/GATE
   30779 pins timed

The nine ``.tsv`` tables, the nine ``.load`` tables and ``worst.txt`` were byte for byte the same as those of the
build's own first pass (``build/flow/hold/pass_1``). With the kit's Liberty the slow report in mode func lists 42,580
pins, 524 of them over 90%, and its 3000th line is ``place21351/X`` at 53.6 fF against 300 fF.

``flow/eco_hold.tcl`` on these tables passed both of its guards and, with nothing to repair, wrote a
``6_1_fill.odb`` identical to its input, as the build's own first pass did:

.. code-block:: none

   Load pass 1: 0 drivers sized up or buffered
   Hold pass 1: 0 chains, 0 delay cells

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - guard
     - bad input
     - error line
   * - ``flow/eco_hold_timing.tcl``, nothing reported
     - slow Liberty copies of the standard cells, pads and both SRAMs with every line holding ``max_capacitance``
       deleted (``default_max_capacitance`` included); the report lists no pin
     - ``no capacitance check was reported in mode func at slow``
   * - ``flow/eco_hold_timing.tcl``, list cut short
     - the same copies with every ``max_capacitance`` value divided by 100 (3 fF on most outputs); 41,337 of
       42,580 pins over 90%
     - ``the capacitance report of mode func at slow ends on a pin over 90% of its limit``
   * - ``flow/eco_hold.tcl``, table count
     - the good tables without ``bist_fast.load`` (nine ``.tsv``, eight ``.load``)
     - ``expected 9 load tables (3 modes, 3 corners) in <tables>, found 8``
   * - ``flow/eco_hold.tcl``, clock driver
     - the good tables with one line added to ``func_slow.load``: ``clkbuf_leaf_0__27949_/X``, limit 1.2 pF, load
       1.14 pF
     - ``clock driver clkbuf_leaf_0__27949_/X is loaded to 95% of its limit``

In the second case the ``.load`` file held its 3000 lines, the last one ``u_core.u_line_store.gen_column[6].u_column.
busy$_DFF_PN0_/Q`` at 62.7 fF against 3 fF. In the fourth, ``clkbuf_leaf_0__27949_`` is an ``sg13g2_buf_4`` of the
clock tree driving ``clknet_leaf_0__27949_``, a net of type CLOCK, and its real load is 35.0 fF. Both runs of
``flow/eco_hold.tcl`` stopped about 7 s after they started, before the incremental global route, with no router
message and no database written.

Notes
-----

- The two timing guards were shown in mode func at the slow corner only. The other eight sessions run the same
  lines.
- Of the 524 pins over 90% on the good input, 12 are output pads (the 10 pF board load against 2.0953 pF) and 512
  are the ``A_DOUT`` pins of the eight 1024x64 banks. The platform's Liberty of that macro gives ``max_capacitance``
  as the quoted value ``"6.4e-14"``, which the report shows as a limit of 0.0000 pF. ``flow/eco_hold.tcl`` leaves pad
  and macro pins to the sign-off configuration, so these lines reach every ``.load`` table and change nothing.
- These runs were made by hand. Neither CI nor ``make`` repeats them, because they need a routed database.

Slew guards
-----------

Commit d06ec7f added a check of slow edges to the same round. ``flow/eco_hold_timing.tcl`` now also writes every pin whose
transition is over 90% of its Liberty limit to a ``.slew`` file beside its ``.tsv``, and ``flow/eco_hold.tcl`` sizes
up or buffers the driver of each such pin. That brings two more guards to the timing script and four to the repair
script. We ran them at d06ec7f on the same database and with the same commands as above. Between 3d79c84 and
d06ec7f only these two scripts changed under ``flow/`` and ``constraints/``. ``flow/eco_hold_extract.tcl`` is
unchanged, so the sessions read the SPEF of the first good input and did not extract it again.

The nine good sessions took 2 min 1 s, two at a time. Their ``.tsv`` and ``.load`` tables were byte for byte those
of the first good input. Every ``.slew`` table holds the 12 output pads, whose 10 pF board load gives them 3.75 ns at
slow, 2.45 ns at typ and 1.73 ns at fast against the pad's 1.2 ns. The three slow tables also hold two address pins
of the bank in column 1:

.. list-table::
   :header-rows: 1

   * - pin
     - limit (ns)
     - slew (ns)
   * - ``u_core.u_line_store.gen_column[1].u_column.u_bank.u_macro/A_ADDR[8]``
     - 0.5952
     - 0.6073
   * - ``u_core.u_line_store.gen_column[1].u_column.u_bank.u_macro/A_ADDR[0]``
     - 0.5952
     - 0.5754

A separate report without the 3000-line cut lists 160,217 pins in mode func at slow, 14 of them over 90%. Its 3000th
line is the ``A_DLY`` pin of the bank in column 6 at 0.0009 ns against 1.0 ns, so the list is far from cut short.

``flow/eco_hold.tcl`` on these tables passed its four slew guards, skipped the pads and chose the two bank drivers:

.. code-block:: none

   Slew at u_core.u_line_store.gen_column[1].u_column.u_bank.u_macro/A_ADDR[0]: 97% of its limit, _35954_ sg13g2_o21ai_1 to an sg13g2_buf_4 beside it
   Slew at u_core.u_line_store.gen_column[1].u_column.u_bank.u_macro/A_ADDR[8]: 102% of its limit, place16971 sg13g2_buf_1 to sg13g2_buf_2
   Load pass 1: 2 drivers sized up or buffered
   Hold pass 1: 0 chains, 0 delay cells
   Routing 6 nets again

Note that ``A_ADDR[0]`` is driven by a gate, not a buffer. The kit has no larger ``sg13g2_o21ai``, so that net gets a
new ``sg13g2_buf_4``. Detailed placement moved both cells, by at most 15 um. We stopped the run after 16 min, in the
detailed router's first iteration, so no database was written.

.. list-table::
   :header-rows: 1

   * - guard
     - bad input
     - error line
   * - ``flow/eco_hold_timing.tcl``, nothing reported
     - slow Liberty copies of the standard cells, pads and both SRAMs with every line holding ``max_transition``
       deleted (253 lines, ``default_max_transition`` included). The report lists no pin.
     - ``no slew check was reported in mode func at slow``
   * - ``flow/eco_hold_timing.tcl``, list cut short
     - the kit's slow Liberty with every ``max_transition`` value divided by 100 (0.025 ns on standard cells).
       154,045 of 160,217 pins are over 90%.
     - ``the slew report of mode func at slow ends on a pin over 90% of its limit``
   * - ``flow/eco_hold.tcl``, table count
     - the good tables without ``bist_fast.slew`` (nine ``.tsv``, nine ``.load``, eight ``.slew``)
     - ``expected 9 slew tables (3 modes, 3 corners) in <tables>, found 8``
   * - ``flow/eco_hold.tcl``, clock net
     - one line added to ``func_slow.slew`` for the clock pin of a fetch window flop (below)
     - ``slow edge at u_core.u_fetch.gen_window[0].u_window.window[268]$_DFFE_PN0P_/CLK is on a clock net``
   * - ``flow/eco_hold.tcl``, driver that can't be sized (SRAM)
     - one line added for the D pin of a flop that an SRAM output drives
     - ``slow edge at u_core.u_line_store.gen_column[0].u_column.rdata[0]$_DFF_PN0_/D is driven by
       u_core.u_line_store.gen_column\[0\].u_column.u_bank.u_macro/A_DOUT[0], which can't be sized``
   * - ``flow/eco_hold.tcl``, driver that can't be sized (pad)
     - one line added for ``place22621/A``, an ``sg13g2_buf_1`` on ``core_rst_n``, which the ``rst_n`` input pad
       drives
     - ``slow edge at place22621/A is driven by u_rst_n/p2c, which can't be sized``
   * - ``flow/eco_hold.tcl``, no cell driver
     - a copy of the database with ``place16971/X`` disconnected from ``net16970``, and the good tables
     - ``slow edge at u_core.u_line_store.gen_column[1].u_column.u_bank.u_macro/A_ADDR[8] has no cell driver``

In both Liberty cases the capacitance guards passed first, with a ``.load`` table equal to the good one. In the
second the ``.slew`` file held its 3000 lines. The last one is the Q pin of a read-data flop in column 4
(``rdata[62]$_DFF_PN0_``) at 0.8002 ns against 0.0251 ns. Each added line gives the standard cells' 2.5074 ns limit and
a slew of 2.3800 ns (95%). The window flop's clock net ``clknet_4_14_0__28040_`` is driven by the clock tree's
``clkbuf_4_14_0__28040_`` (``sg13g2_buf_8``). The SRAM error names the macro with the database's escaped brackets.

No pin of the build's database fits the last guard. A query over every net found no input pin, pads aside, on a net
without an output or inout pin. We therefore cut the driver of ``A_ADDR[8]`` in a copy of the database, and the run
printed the ``A_ADDR[0]`` line above before it stopped. Every bad run of ``flow/eco_hold.tcl`` stopped about 7 s after
it started, before the incremental global route, with no database written.

- The two new timing guards were shown in mode func at the slow corner only.
- The last guard was shown only on that altered copy, never on a database that a build wrote.
- The good run of ``flow/eco_hold.tcl`` was not routed to the end. Whether ``sg13g2_buf_2`` brings ``A_ADDR[8]``
  under 0.5952 ns was not checked here.
