einbeck integration notes
=========================

einbeck is handed off as a whole chip, a 4040 x 1850 um die in a ring of 70 pads with seal ring and fill, on IHP
SG13G2. It takes two BT.656 fields and a vector stream from the companion chip on the 54 MHz ``vid_clk_i``, sends one
field back on the forwarded ``vid_clk_o``, runs its core on a 100 MHz ``clk_core`` from its own pad, and is configured
by a host over SPI. The ports, budgets and registers are specified in the interface note, and the function in the
specification. These notes add what is needed to put the chip on a board and into a test program.

The views below come from release 1.5 (flow inputs of commit 2a6512f), whose ``make signoff`` gave SIGNOFF PASS,
29 checks, with every own check passing (runs/release-1.5.rst). Release 1.5 is release 1.4 with the core rings 5 um apart. Release 1.4
(commit c7310fd) was signed off, but its layout breaks the kit's TopMetal2 wide-line space twice
(TM2.bR; README, Known issues), as does every earlier layout. Release 1.3 (commit dd9a62e) does not carry the fix of
finding F-2. Release 1.2 (commit 77b32d6) rebuilds from an empty build folder (runs/rebuild-twice.rst). Releases 1.0
(commit 8dba90c) and 1.1 (commit a098e28) did not rebuild from a clean clone. What is still open is listed at the
end of these notes.

Changes since release 1.4
-------------------------

- Power grid: the two 10 um core rings stand 5 um apart on TopMetal1 and TopMetal2 (2 um before), as the kit's
  rule TM2.bR asks beside a TopMetal2 line wider than 5 um over a run of more than 50 um. The outer ring lies 3 um
  further out, still inside the pad rows. Pins, pads, timing at the pins and registers are unchanged.
- A chip-level check of TM2.bR, ``make drc-topmetal2``, runs with the other own checks, since sign-off's drc does not
  report the rule (runs/topmetal2-wide.rst).

Changes since release 1.3
-------------------------

- Resets (F-2): a field that ``VIDEO_RESET`` cuts ends once the output line in production has been produced.
  ``FIELD_ACTIVE`` and ``PIPELINE_CLOCK`` then fall, whether the reset is still held or has been released, and a
  BIST request runs with no ``CORE_RESET`` pulse (section Memory BIST).
- Timing: setup +0.492 ns and hold +0.060 ns at sign-off (+0.347 and +0.063 ns in release 1.3). The chains hold
  7,833 scan flops, against 7,829: three new flops in the line store, and the input FIFO's read-side flag, which
  synthesis removed before because nothing read it.

Changes since release 1.2
-------------------------

Release 1.3 is a functional ECO. What integration sees:

- Resets (RV-12): every field start clears the vector unit's row state. A ``VIDEO_RESET`` in the input's vertical
  blanking while the core still produces a field no longer lets the next field's first vector write free a row
  slot; the interface note says what the outputs show in that case.
- Capture (RV-6): the capture request opens only on the vector lines of interpolated fields, so the capture clock
  stops in an original field's blanking lines.
- Video input (RV-7): the ``vid_next`` and ``vid_vec`` port registers are plain registers on the root ``vid_clk``,
  with their hold enables on the stages behind them.
- Output buffer and scan (RV-2, RV-8): the output buffer's write-side reset synchronizer runs on the pipeline clock,
  and each scan chain starts at the flop nearest its scan-in pad that no clock gate drives. The chain file of the
  hand-off gives the new order; the chains hold 7,829 scan flops, against 7,818.
- Memory BIST (E-1, E-2): the write data is registered beside each bank column and the vector store, a cycle ahead
  of the macro; a run still lasts 87,088 core cycles (section Memory BIST). BIST's read-data registers take
  ``rst_n`` alone, so BIST also runs with ``CORE_RESET`` held or ``vid_clk_i`` stopped.
- Timing: setup +0.347 ns and hold +0.063 ns at sign-off (+0.220 and +0.050 ns in release 1.2); the BIST write data
  no longer binds.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final routed database, the one that
``FLOW_FINAL_RESULTS`` names in ``flow/flow.mk``. It first copies that database to ``build/handoff/source/`` and
records where it came from, so that all views come from one database even while the flow runs again. It ends with a
SHA-256 list of the files in ``manifest.sha256``. Nothing in ``build/handoff/`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``einbeck.gds``
     - the chip with seal ring and fill, a copy of the flow's chip GDS
     - ``flow/chip_gds.py`` (``make gds``)
   * - ``einbeck.lef``
     - abstract of the chip, with its 50 pins on the bond pads (signals on Metal5, supplies on TopMetal2)
     - ``write_abstract_lef``
   * - ``einbeck.v``
     - final netlist without supply pins, the same text as the flow's ``6_final.v``
     - ``write_verilog``
   * - ``einbeck_pg.v``
     - final netlist with the supply pins of every cell and the 1,537 antenna diodes, for comparison with the layout
     - ``write_verilog -include_pwr_gnd``
   * - ``einbeck_CORNER.spef``
     - parasitics of one corner (below)
     - OpenRCX with the flow's IHP rules
   * - ``einbeck_CORNER.lib``
     - timing model of the chip in the functional mode, one per corner
     - ``write_timing_model``, one session per corner
   * - ``constraints/MODE.sdc``
     - the SDC of each mode (``func``, ``shift``, ``bist``) as sign-off reads it, with the files it sources taken in
     - ``scripts/handoff_sdc.tcl``
   * - ``sdc/MODE.sdc``
     - the same constraints as OpenSTA writes them on the final netlist, plain SDC without Tcl
     - ``write_sdc``
   * - ``einbeck_pins.csv``
     - the pin list (section Pads)
     - ``scripts/pin_list.py``
   * - ``einbeck_chains.json``
     - the scan chains (section Scan test)
     - ``scripts/chain_file.py``

The corners are those of sign-off. Each Liberty model is written in an OpenROAD session of its own with only that
corner's Liberty loaded, because a session with several corners gives the fast model the slow delays.

.. list-table::
   :header-rows: 1

   * - corner
     - cells and SRAMs
     - pads (core, I/O)
     - parasitics
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 3.0 V
     - max, 1.12 times the nominal capacitance
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.2 V, 3.3 V
     - nominal
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C (SRAMs -55 C)
     - 1.32 V, 3.6 V
     - min, 0.88 times the nominal capacitance

The flow's extraction rules for IHP (``IHP_rcx_patterns.rules`` in the ORFS platform) are nominal only. The kit's own
max and min rule sets place capacitance 11 to 12% above and below nominal, so ``scripts/handoff.mk`` scales ground and
coupling capacitance by 1.12 and 0.88 after extraction, as sign-off does (``signoff help timing``). Resistance stays
nominal at every corner.

The views were checked after ``make handoff`` on the database of run signoff-eco2, and again in part on those of
runs signoff-close and signoff-trim:

- signoff-eco2: the LEF reads back as a 4040 x 1850 um block with 50 pins, and each Liberty model as one cell with
  46 signal pins, 4 supply pins and 5 buses. ``einbeck.v`` is byte for byte the flow's ``6_final.v``, and the
  typical SPEF differs from the flow's ``6_final.spef`` only in its date line. ``sdc/MODE.sdc`` written from the
  copy in ``constraints/`` is identical, for every mode, to what ``write_sdc`` gives after reading
  ``constraints/MODE.sdc`` from the project root. ``make handoff-scan`` shifted 256 bits through each of the ten
  chains of ``einbeck.v``, and all ten passed.
- signoff-close: ``make handoff`` wrote all 18 files in 90 s at three threads, the pin list matched
  ``doc/pin_list.rst`` and the chain file held 10 chains with all 7,818 scan flops. The timing model sessions report
  the worst functional setup and hold slack on their own corner: +0.122 and -0.050 ns at the slow corner, +3.820
  and -0.075 ns at typical, +5.935 and -0.069 ns at fast. The hold figures are sign-off's on the same database, so
  the SPEF and Liberty of each corner time the chip as sign-off does. The read-back of the LEF, netlist, SPEF and
  SDC was not repeated on this database.
- signoff-trim: ``make handoff`` wrote all 18 files in 112 s at three threads from the final database at commit
  8dba90c, the pin list matched ``doc/pin_list.rst`` and the chain file held 10 chains with all 7,818 scan flops.
  The timing model sessions report +0.290 and +0.058 ns at the slow corner, +3.908 and +0.040 ns at typical, and
  +5.996 and +0.027 ns at fast, which are sign-off's setup and hold figures on the same database. The read-back of
  the LEF, netlist, SPEF and SDC was not repeated.
- signoff-empty: ``make handoff`` wrote all 18 files in 58 s at three threads from the final database at commit
  a098e28, the pin list is byte for byte ``doc/pin_list.rst``, and the chain file held 10 chains with all 7,818 scan flops. The timing model sessions report +0.253 and +0.069
  ns at the slow corner, +3.884 and +0.044 ns at typical, and +5.979 and +0.033 ns at fast, which are sign-off's
  setup and hold figures on the same database. The read-back of the LEF, netlist, SPEF and SDC was not repeated.
- release 1.5: ``make handoff THREADS=3`` wrote all 18 files in 69 s from the final database of the release build,
  in a clean checkout of 2a6512f, whose flow and hand-off inputs the release keeps. The pin list is byte for byte
  ``doc/pin_list.rst``, and the chain file holds 10 chains with all 7,833 scan flops. The timing model sessions'
  figures were not read, and the read-back of the LEF, netlist, SPEF and SDC was not repeated on this database.
- release 1.4: ``make handoff`` wrote all 18 files in 56 s at three threads from the final database at commit
  c7310fd, the pin list is byte for byte ``doc/pin_list.rst``, and the chain file held 10 chains with all 7,833 scan
  flops. The timing model sessions, one corner each, report +0.492 and +0.124 ns at the slow corner, +4.325 and
  +0.097 ns at typical, and +6.385 and +0.060 ns at fast, which are sign-off's setup and hold figures on the same
  database. The read-back of the LEF, netlist, SPEF and SDC was not repeated on this database.
- release 1.3: ``make handoff`` wrote all 18 files in 53 s at three threads from the final database at commit
  dd9a62e, the pin list is byte for byte ``doc/pin_list.rst``, and the chain file held 10 chains with all 7,829 scan
  flops. The timing model sessions, one corner each, report +0.347 and +0.145 ns at the slow corner, +4.171 and
  +0.105 ns at typical, and +6.282 and +0.063 ns at fast, which are sign-off's setup and hold figures on the same
  database. The read-back of the LEF, netlist, SPEF and SDC was not repeated on this database.
- release 1.2: ``make handoff`` wrote all 18 files in 45 s at three threads from the final database at commit
  77b32d6, the pin list is byte for byte ``doc/pin_list.rst``, and the chain file held 10 chains with all 7,818 scan
  flops. The timing model sessions, one corner each, report +0.220 and +0.158 ns at the slow corner, +3.868 and
  +0.098 ns at typical, and +5.972 and +0.050 ns at fast, which are sign-off's setup and hold figures on the same
  database. The read-back of the LEF, netlist, SPEF and SDC was not repeated.

Pads
----

The table below is generated by ``scripts/pin_list.py`` from the final database (``make handoff-pin-doc`` writes it
to ``doc/pin_list.rst``). The script holds every signal pad to the port table of the interface note, by name and
direction, and to the pad cell of its direction. It also counts 70 pads, 46 of them signal pads and six of each
supply. It fails on any mismatch and then writes nothing, and ``make handoff-pins-fails`` shows it failing on a
database whose ``spi_miso`` was made an input (``tests/cases/pin_list_bad.tcl``). ``make handoff`` fails when
``doc/pin_list.rst`` is no longer the table of the database handed off.

Pad 1 is the westmost pad of the south edge, and the numbers run counter-clockwise seen from above. They go along the
south edge from west to east, up the east edge, back along the north edge and down the west edge. The coordinates are
the centre of each 70 x 70 um bond pad, in um from the lower left corner of the die. Every signal pad is an I/O cell on
the I/O supply ring (IOVDD, IOVSS), with its core side on VDD and VSS. The supply pads feed either the core (VDD, VSS)
or the I/O ring (IOVDD, IOVSS), as the last column shows.

.. include:: pin_list.rst

Power-up and reset
------------------

The chip has no power-on reset of its own. The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V (the
sign-off corners span 1.08 to 1.32 V and 3.0 to 3.6 V). The design sets no order between the two supplies, and we
have not checked whether the kit's I/O cells need one. The board must bring the chip up as follows:

#. Hold ``rst_n`` low, ``test_mode`` and ``scan_en`` low and ``spi_sclk`` low while both supplies ramp.
   ``test_mode`` and ``scan_en`` stay low for as long as the chip is in use.
#. Start ``clk_core``, and ``vid_clk_i`` if the companion chip is ready.
#. Release ``rst_n``. It is asserted asynchronously and released in each domain by a two-flop synchronizer, so
   the configuration registers leave reset two ``clk_core`` edges after ``rst_n`` rises and the core pipeline
   three edges later.
#. Keep ``spi_sclk`` low for 80 ns after ``rst_n`` rises. The SPI side has no clock of its own while idle, so its
   registers leave reset cleanly only when no ``spi_sclk`` edge comes near the rise of ``rst_n``.
#. Configure the chip over SPI (below) and set ``CONTROL.ENABLE``. Processing starts at the first field that begins
   after that.

If ``vid_clk_i`` does not run when the core leaves reset, the video clock watchdog sets ``STATUS.VIDEO_LOST`` after
64 core cycles and holds the video domain and the core pipeline in reset until it has seen 16 edges. The host then
clears ``VIDEO_LOST`` by writing 1 to it. The same happens whenever ``vid_clk_i`` stops in use, and the output
resumes at the next field.

``CONTROL.CORE_RESET`` and ``CONTROL.VIDEO_RESET`` hold one domain in reset while they are 1, and keep the
registers. While ``CORE_RESET`` is 1, writes to ``CONTROL``, ``STATUS``, ``SCRATCH`` and ``BIST_CONTROL`` are taken
and any other write is dropped with ``STATUS.WRITE_DROPPED``. The specification, section Resets, gives what each
reset clears.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - period
     - setup uncertainty
     - jitter allowed
   * - ``core_clk``
     - ``clk_core`` (66)
     - 100 MHz
     - 10.0 ns
     - 0.3 ns
     - 0.3 ns, 3.0% of the period
   * - ``vid_clk``
     - ``vid_clk_i`` (11)
     - 54 MHz
     - 18.518 ns
     - 0.5 ns
     - 0.5 ns, 2.7%
   * - ``vid_out_clk``
     - ``vid_clk_o`` (34)
     - 54 MHz, ``vid_clk_i`` forwarded
     - 18.518 ns
     - 0.5 ns
     - follows ``vid_clk_i``
   * - ``spi_clk``
     - ``spi_sclk`` (45)
     - up to 25 MHz
     - 40.0 ns
     - 1.0 ns
     - 1.0 ns, 2.5%

The three pad clocks are asynchronous to each other. The constraints (``constraints/einbeck.sdc``) propagate the clocks
on the routed design, so the setup uncertainty is all that is left for the jitter of each source. The peak period jitter
of a source must stay within it. Hold uncertainty is 50 ps on every clock. Every clock is constrained with a 50% duty
cycle. In scan shift every clock runs at 40 ns (25 MHz) from its own pad, with the same uncertainties.

Pads and board load
-------------------

Every output is a ``sg13g2_IOPadOut16mA`` (16 mA), and every input a ``sg13g2_IOPadIn``. The constraints put the
10 pF board load on every output and a 1.0 ns transition on every input. The pad Liberty limits its load to 2.1 pF,
but its delay tables reach 15 pF, so sign-off holds the 10 pF load to that range and the SDC sets 15 pF as the
output limit. A board load above 15 pF is outside the pad's characterized range.

The output pad alone, from its core pin to the bond pad, at 10 pF (``report_dcalc`` in the timing model sessions of
``make handoff``, on ``u_spi_miso``):

.. list-table::
   :header-rows: 1

   * - corner
     - rise delay
     - rise transition
     - fall delay
     - fall transition
   * - slow
     - 4.60 ns
     - 3.75 ns
     - 4.09 ns
     - 3.55 ns
   * - typical
     - 2.79 ns
     - 2.45 ns
     - 2.29 ns
     - 2.27 ns
   * - fast
     - 1.93 ns
     - 1.73 ns
     - 1.51 ns
     - 1.61 ns

The input and output budgets against each clock are in the interface note, section Input and output budgets. The
timing models give the whole path from each clock pad to each output, with the load as their index.

Configuration over SPI
----------------------

The host talks to einbeck in SPI mode 0, most significant bit first, at up to 25 MHz. A write takes 24 clocks, the
command byte (bit 7 = 0, bits 6:0 the address) followed by 16 data bits. A read takes 40 clocks, the command byte with
bit 7 = 1, 16 turnaround bits while ``spi_miso`` stays 0, and 16 data bits, of which the host samples bit 15 at the 25th
rising edge. ``spi_cs_n`` stays high for at least 80 ns between transfers. A write takes effect in the core within 8
``clk_core`` cycles after its 24th rising edge. The interface note, sections SPI and Registers, gives the frames and
every register.

A host brings the chip into use with this sequence:

#. Read ``ID`` (0x0F). It returns 0xEB00 plus the number of candidates, 0xEB0A for this netlist.
#. Write ``FIELD_LINES`` (0x03), a multiple of 4 from 16 to 288, if the fields are not the default 288 lines.
#. Write ``WEIGHT_SHIFT`` (0x04) and the weight table (0x10 to 0x2F) where the reset values do not suit.
#. Write 0x0009 to ``CONTROL`` (0x01), which sets ``ENABLE`` and ``IRQ_ENABLE``.
#. On ``irq``, read ``STATUS`` (0x02) and clear the events it shows by writing 1 to them.

``FIELD_LINES`` and ``WEIGHT_SHIFT`` are taken at the next field, the weights at the next block and ``CONTROL`` at
once. Clearing ``ENABLE`` lets the current field finish.

Memory BIST
-----------

Memory BIST runs a March C- test over the nine SRAMs at speed on ``clk_core``, the vector store first and then the
banks one at a time. It needs ``clk_core`` only, so it also runs while ``vid_clk_i`` is stopped. It runs only while
video processing is stopped:

#. Write ``CONTROL`` with ``ENABLE`` 0.
#. Read ``STATUS`` until ``FIELD_ACTIVE`` (bit 8) is 0. ``VIDEO_RESET`` may stay held meanwhile and through the run.
#. Write 0x0001 to ``BIST_CONTROL`` (0x06). ``STATUS.BIST_RUNNING`` (bit 9) reads 1 while the test runs.
#. Wait for ``bist_done`` to rise, or for ``STATUS.BIST_DONE`` (bit 3).
#. Read ``STATUS`` and ``BIST_RESULT`` (0x07), then clear ``BIST_DONE`` and ``BIST_FAIL`` by writing 1 to them.
#. Set ``ENABLE`` again. Video resumes at the next field. The test patterns left in the SRAMs are never read, because
   every shown field writes its own lines first.

A request while ``ENABLE`` is 1 or a field is active is refused with ``STATUS.BIST_REFUSED`` (bit 2), and nothing else
changes. The March C- sequence takes 10 cycles for each word, 87,040 cycles over the nine macros, and 48 more for the
waits around them. A run lasts 87,088 ``clk_core`` cycles (0.871 ms at 100 MHz), measured by a probe on
``BIST_RUNNING`` in a simulation of the testbench run ``test=bist``, and ``bist_done`` rises one cycle after it ends.
The testbench waits up to 3 ms for it.

.. list-table::
   :header-rows: 1

   * - result
     - meaning
   * - ``STATUS.BIST_DONE`` (bit 3), pad ``bist_done``
     - the test has finished, and ``bist_done`` stays high until this bit is cleared
   * - ``STATUS.BIST_FAIL`` (bit 4)
     - at least one macro failed
   * - ``BIST_RESULT`` bits 0 to 3
     - banks P0 to P3 failed (previous field, north row, ``u_core.u_line_store.gen_column[0]`` to ``[3]``)
   * - ``BIST_RESULT`` bits 4 to 7
     - banks N0 to N3 failed (next field, south row, ``u_core.u_line_store.gen_column[4]`` to ``[7]``)
   * - ``BIST_RESULT`` bit 8
     - the vector store failed

Scan test
---------

Scan is full muxed-D scan with one group of chains per clock, so no chain crosses clocks. In test mode the reset
synchronizers are bypassed and ``rst_n`` reaches every flop, the clock gates pass the clock while ``scan_en`` is 1,
the video clock watchdog is off, and ``spi_cs_n`` no longer resets the SPI logic. The chain ends are multiplexed onto
the output pads in the chip top while ``test_mode`` and ``scan_en`` are both 1, so in capture (``scan_en`` 0) the
outputs show their functional values.

The order is:

#. With ``rst_n`` high, raise ``test_mode`` and then ``scan_en``.
#. Shift with all three clocks at 25 MHz. Each chain takes its scan input on its own clock's rising edge and
   changes its scan output after it.
#. For capture, lower ``scan_en`` and keep ``test_mode`` high.
#. To leave test, lower ``scan_en`` and then ``test_mode``, and reset the chip with ``rst_n`` before use, because
   every flop holds scan data.

The chains below are taken from ``build/handoff/einbeck_chains.json``, which ``scripts/chain_file.py`` writes from
the final database. The script walks each chain back from its scan-out pad through buffers and hold delay cells,
checks the flop order, the length and each flop's clock against the chain report of the flow
(``build/flow/scan/chains.json``), and checks that the scan-in, scan-out and clock ports are pads of the right
direction in the pin list. ``make handoff-chains-fails`` shows it failing on a database in which the first flop of
the SPI chain has lost its scan input (``tests/cases/chain_file_bad.tcl``). The file lists every chain's flops from
scan-in to scan-out, in the chain report's format, so ``scripts/scan_shift.py`` reads it too.

.. list-table::
   :header-rows: 1

   * - chain
     - clock (pad)
     - scan-in (pad)
     - scan-out (pad)
     - flops
   * - ``core_0`` to ``core_7``
     - ``clk_core`` (66)
     - ``vid_prev[0]`` to ``vid_prev[7]`` (19 to 12)
     - ``vid_out[0]`` to ``vid_out[7]`` (38 to 35, 33 to 30)
     - 823 each, 822 in ``core_3``
   * - ``video``
     - ``vid_clk_i`` (11)
     - ``vid_vec[0]`` (10)
     - ``irq`` (62)
     - 1,181
   * - ``spi``
     - ``spi_sclk`` (45)
     - ``vid_vec[1]`` (9)
     - ``bist_done`` (49)
     - 49

The ten chains hold 7,813 flops, every scan flop of the design. The longest chain, ``video``, takes 1,181 shifts,
47.2 us at 25 MHz. In shift mode every scan input has 8.0 ns of input delay against its chain's clock. The scan
outputs have 9.0 ns of output delay (``vid_out``) or 20 ns (``irq``, ``bist_done``), and every input and output
holds from 0 ns. The other inputs should be held steady during shift, as the scan shift simulation does (at 0, with
``spi_cs_n`` at 1).

Power and IR drop
-----------------

Power
~~~~~

.. note::

   The power figures of the three workloads (interpolated fields, original-field pass-through and idle), with the
   activity behind each, are given in the power note (``doc/power.rst``), which is written apart from these
   notes. They are not repeated here.

IR drop
~~~~~~~

The static drop is judged with each rail fed only at its six pads. The budget is 1.6% of the supply per core rail at
the interpolated workload's power, which is 2% at 1.25 times that power.

.. list-table::
   :header-rows: 1

   * - workload
     - VDD
     - VSS
     - made by
   * - interpolated fields (``test=workload``)
     - 1.12 mV (0.094%), the worse of the two rails
     -
     - sign-off with the counted SRAM power, run signoff-gates
   * - memory BIST, bank column 5
     - 2.63 mV (0.219%)
     - 2.33 mV (0.194%)
     - ``make metrics-ir-bist``, run signoff-gates

Known limits
------------

- The timing models cover the functional mode only. Scan shift and BIST must be timed with the netlist, the SPEF and
  the SDC of their mode.
- In the timing models, ``vid_clk_o`` has a rising-edge arc from ``vid_clk_i``, which gives the forwarded clock's
  delay, and a falling-edge arc whose rise values are negative and have no meaning. ``scripts/handoff_timing_model.tcl``
  drops the generated clock ``vid_out_clk`` before writing the model, because with it the model relates
  ``vid_clk_o`` to itself, which no reader accepts.
- The supply ports appear in the timing models as plain input pins without ``pg_pin`` groups.
- Every SPEF leaves 429 drivers without parasitics: 383 clock tree dummy loads whose outputs drive nothing, and the 46
  nets from a port to its pad cell, which have no wire because the port's pin lies on the bond pad over the pad
  cell's pin tab.
- The max and min parasitics scale capacitance only. The kit's max and min rule sets also move resistance by about
  17%, which neither these views nor sign-off take.
- The kit has no -40 C view of the SRAMs, so the fast corner uses their -55 C one.
- ``constraints/MODE.sdc`` is Tcl for OpenSTA (``get_full_name`` in the BIST enable lookup). Tools without it should
  read ``sdc/MODE.sdc``.
- Capture with ``test_mode`` 1 and ``scan_en`` 0 is not a timed mode. Only shift, functional and BIST modes are
  signed off.
- BIST reports which macro failed but not where.
- The output buffer holds evenly stalled lines up to about 2,870 core cycles, and the testbench's stall pattern up to
  about 2,890, against the 2,880-cycle throughput goal (specification, section Output buffer and stalls). In use the
  slowest line takes 1,434 cycles (run signoff-gates).

Open items
----------

``signoff/pending`` is empty, and release 1.5 gives SIGNOFF PASS. These items stay
open outside sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - one ``make signoff`` from an empty build folder
     - closed by release 1.2 (two builds from empty at two paths, the same result at every stage,
       runs/rebuild-twice.rst). Closed for release 1.4: a build folder that ``make signoff`` filled from empty at
       c7310fd gave SIGNOFF PASS with every own check, in two runs of the ``make``, the second keeping every stage by its
       stamps; no uninterrupted one has ended (runs/release-1.4.rst, Build from empty at the release commit)
   * - the kit's extra DRC rules
     - no marker on release 1.4's chip GDS, in ``make signoff`` (97 minutes); a release run over 10,000 cells leaves them out
   * - release 1.5's release run
     - ``signoff run --release`` was not run on release 1.5, and its uninterrupted build from empty had no verdict
       (runs/release-1.5.rst)
   * - TM2.bR, the kit's TopMetal2 wide-line space
     - broken twice on release 1.4's layout and on every earlier one (core rings 2 um apart); sign-off's drc does not
       report it. No marker on release 1.5's chip GDS (``make drc-topmetal2``; runs/topmetal2-wide.rst)
   * - review findings RV-2, RV-6, RV-7, RV-8 and RV-12
     - closed in release 1.3 (doc/design_review.rst). RV-7 did not remove the cause of the fourth ECO round's port
       clock step, which stays in the flow (runs/release-1.4.rst)
   * - finding F-2
     - closed in release 1.4, covered by ``test=reset_cut`` and ``test=reset_held`` (design review, F-2). Release
       1.3's layout does not carry the fix, so on that layout a held ``VIDEO_RESET`` needs a ``CORE_RESET`` pulse
       before ``START``
