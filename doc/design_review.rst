einbeck design review
=====================

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it.
A second reading added the cases R-1 to R-4. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. Run names are those of the testbench
(doc/verification.rst); timing items are covered by the sign-off timing run in all three modes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The output sends 1440 bytes in 2667 core cycles but a line may take 2880. With stalls spread evenly the core is
       53 pixels short at EAV, so a small buffer runs dry in mid-line while the line count still looks met.
     - high
     - A 64-pixel output buffer, production from the end of input line y + 9, back-pressure when the buffer is full,
       and a bound on how stalls may cluster in a line. The buffer holds evenly stalled lines up to about 2870
       cycles and the testbench's stall pattern up to about 2890, and the fetch's conflict rules bound a line at about
       1550 cycles (specification, output buffer and stalls): two cycles a pixel and a third at each block's first pixel.
     - ``test=workload``, ``test=conflict`` and ``test=stalls``, which drives that longest line (1434 cycles
       at 100 MHz, 1550 with the core clock slowed so that the buffer never holds production back); the
       testbench fails on any underflow
   * - DR-2
     - With vy = 4 the zero-vector line and the shifted line share a bank in different slots. Freezing the read-data
       register loses a word, and withholding the enable repeats the conflict forever. ``A_MEN`` setup is positive at
       the slow corner.
     - high
     - A served mask in F1 issues one requester per bank per cycle and advances during the freeze. Read capture and
       the windows stay outside the freeze. The freeze-to-``A_MEN`` path is reported by name.
     - ``test=conflict`` against the model; the path in the placement timing report
   * - DR-3
     - A video soft reset sets one FIFO pointer to 0 while the other side keeps its count, so stale words are read.
       A core reset alone gives the reverse, and ``vid_in`` keeps pushing while the core is in reset.
     - high
     - Each FIFO is reset by both domains' resets, synchronized across. Nothing is accepted until both sides are out
       of reset. Input resumes at the next field's first SAV and the output sends blanking until a whole field is
       ready.
     - ``test=reset_core``, ``test=reset_video``, ``test=reset_spi``
   * - DR-4
     - An SPI reset synchronizer on SCLK drops the first two bits after power-up. A core reset alone clears the toggle
       receiver, so the last write replays, and a replayed soft reset keeps the core in reset.
     - high
     - The SPI slave is reset asynchronously by ``rst_n`` or ``spi_cs_n`` high and released while SCLK is low. The
       register file and the toggle receiver are reset by ``rst_n`` alone. The receiver takes the synchronized toggle
       on reset exit. Dropped writes set ``STATUS.WRITE_DROPPED``.
     - ``test=reset_spi`` (first write after power-up), ``test=reset_core`` (access right after a soft reset)
   * - DR-5
     - ``irq`` and ``bist_done`` are launched by ``core_clk``, and a 20 ns output budget against a 10 ns clock leaves
       -10.3 ns.
     - high
     - Both are asynchronous level outputs in ``func`` and ``bist``, bounded by ``set_max_delay`` and synchronized by
       the host. They take the 20 ns budget only in ``shift``, where they carry scan data.
     - sign-off timing in all three modes
   * - DR-6
     - With fetch and median gated off in pass-through there is no route from the banks to the output, and a direct
       route from ``vid_in`` would move the output by 9 lines at every change of field kind.
     - medium
     - A pass-through reader in ``line_store`` at the same 10-line latency serves every original field, and only the
       shown field is written.
     - ``test=passthrough`` with the macro enable duty measured, ``test=edges`` alternating field kinds
   * - DR-7
     - If block row k arrived with lines 4k to 4k+3, row b+3 would overwrite row b-1 while lines 4b+2 and 4b+3 still
       read it.
     - medium
     - The interface fixes vector arrival at lines 4k+2 to 4k+5 with the 10-line output latency.
     - an assertion in ``vector_unit`` in every run
   * - DR-8
     - On a pan with vy = 0 and \|vx\| of 8 or more, the centre and zero-vector samples share one line's bank up to 16
       words apart, and a two-word window per line misses on every pixel.
     - medium
     - Two tagged words for each candidate stream of each field.
     - ``test=pan`` with ``FIGURE line_cycles``
   * - DR-9
     - A mode 0 slave that shifts MISO on the falling edge has 40 - 20 - 20 - 1.0 = -1.0 ns.
     - medium
     - MISO changes after the rising edge, and the first bit follows the fall of ``spi_cs_n``.
     - every run's SPI master samples on the rising edge at 25 MHz; sign-off timing
   * - DR-10
     - The macro forbids access one cycle around an ``A_BIST_EN`` change, a March run takes several lines while input
       keeps arriving, and after BIST the banks hold test patterns.
     - medium
     - BIST runs only while video processing is stopped and is refused otherwise. ``A_MEN`` is low for two cycles
       around each change. Every shown field writes its own lines first.
     - ``test=bist``
   * - DR-11
     - The size ceiling of 62,000 cells reads as twice the plan, and the band height estimate was optimistic.
     - low
     - Not changed. The ceiling allows for synthesis settings, the planned size stays 31,000 and ``CANDIDATES`` is set
       to approach it. The die height is set from the trial synthesis at RTL freeze.
     - the cell count at first synthesis in runs/
   * - R-1
     - If raising ``spi_cs_n`` cleared the SPI side's write toggle and held data, a write completed 5 ns before the
       rise could be caught half-cleared by the core, and the toggle's return to 0 would look like a second write.
     - high
     - The SPI side's toggle, held address and held data are reset by ``rst_n`` alone. ``spi_cs_n`` resets only the
       bit counter and shift register.
     - ``test=reset_spi`` raises ``spi_cs_n`` 5 ns after the last SCLK fall and reads back two registers
   * - R-2
     - At-speed BIST of four 1024x64 banks together makes four accesses per cycle against about 0.6 in the interpolated
       workload, and static IR is judged only on the workload.
     - medium
     - BIST tests one macro at a time, so it makes one access per cycle. ``scripts/ir_bist.py`` solves the static
       drop in each macro's BIST window: 2.33 mV on VDD and 2.50 mV on VSS (0.19% and 0.21%) on the final
       database, with bank column 6 under test.
     - ``test=bist``; ``make metrics-ir-bist``
   * - R-3
     - In shift mode ``vid_prev`` feeds core-clock chains and ends at ``vid_out``, so timing those pins against the
       video clocks gives no valid check between asynchronous clocks.
     - high
     - In shift mode each scan input and output is constrained against the clock of its own chain with the same
       budget.
     - sign-off timing in ``shift``
   * - R-4
     - A stopped ``vid_clk`` leaves the video flops in their old state and part of a line in the output buffer, so the
       next field starts with old pixels.
     - high
     - A ``core_clk`` watchdog on a synchronized ``vid_clk`` toggle resets the video domain, the core pipeline and both
       FIFO directions, and releases them after the clock returns.
     - ``test=clock_stop``

Regional clock gates
--------------------

The regional gates (a pipeline and a control region on ``core_clk``, a capture region on ``vid_clk``) change the
clocking architecture, so they were read against the requirements twice. The first reading, of the change before it
was merged, gave three findings that had to be fixed first (C-1 to C-3). Its lesser notes were kept only on the
machine that was replaced and are not listed here. The second, independent reading (RV-1 to RV-13) read the merged
change while its first physical run started. It ran the testbench, single mutations and added scenarios on a copy of
the RTL, but no synthesis, timing or power, so its timing and power points are reasoned and the run answers them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - A ``CORE_RESET`` shorter than a line during vertical blanking, where the capture region is closed, left
       ``field_valid`` set behind the capture gate, so the output took pixels from an empty buffer and reported a
       false underflow.
     - high
     - ``field_valid`` is clocked by the root ``vid_clk``. It falls with ``running``, which either domain's reset
       clears at once.
     - ``test=reset_core`` pulses ``CORE_RESET`` within one blanking line; with ``field_valid`` behind the gate it
       fails with ``UNDERFLOW`` set
   * - C-2
     - The ``vid_next`` and ``vid_vec`` port registers behind the capture gate would be clocked later than the
       ``vid_prev`` ones, and ``vid_clk`` gets no balance step.
     - high
     - Every port register stays out of the capture region, on the root ``vid_clk``.
     - sign-off's clocks check on the port registers
   * - C-3
     - The specification and the plan's rule that gates never stand at the root did not say where the regional gates
       stand or what their delay costs.
     - medium
     - The specification's clock gating section gives the regions, their enables and the paths that see a regional
       gate as skew.
     - the specification
   * - RV-1
     - The new tree and the idle power that the change is for were not measured before the run.
     - must fix
     - Measured in run signoff-gates, the first with the gates: idle standard-cell power 12.0% of full load (20.6%
       before), core_clk latency spread 1.168 ns against the 1.0 ns aim, setup -0.244 ns on the BIST data fanout
       and hold -0.109 ns at the pipeline enable's scan input, both repaired by the fourth ECO round. The fifth
       round trims the latency spread to 0.852 ns on the routed wires.
     - ``make metrics`` (idle power, clock latency) and sign-off timing, runs signoff-gates, signoff-close and
       signoff-trim
   * - RV-2
     - The output buffer's write-side reset synchronizer is still clocked by the root ``core_clk``, so the always-on
       tree may have to reach the east end of the band for two flops.
     - should fix
     - The synchronizer runs on the pipeline clock. A line starts only from an input entry, which opens the region,
       and its first pixel reaches the buffer several cycles after the three edges that the write side needs to
       leave reset. On the root clock synthesis had merged it with the underflow receiver's reset synchronizer, which
       has the same inputs, so the move costs two flops.
     - ``test=reset_core``, ``test=reset_video`` and ``test=clock_stop``, each of which shows a whole field after the
       reset
   * - RV-3
     - The stop threshold of the output buffer is 9 free entries in the RTL, and the specification still gave 17 and
       the figures derived from it.
     - should fix
     - The specification now gives 9, a credit of 55 pixels and evenly stalled lines of about 2870 cycles. At most
       eight pixels are in flight at the stop.
     - ``test=stalls``; the ``buffer_overflow`` assertion
   * - RV-4
     - The change had no review record.
     - should fix
     - This table.
     - this document
   * - RV-5
     - No test checked that the pipeline region closes after video has run. A request that stays high after the first
       field passed every run.
     - should fix
     - See doc/verification.rst for the check added to the testbench.
     - the testbench
   * - RV-6
     - The capture request opens on vector lines of any valid field, regardless of field type, so ``test=reset_core``
       needs 288 lines to reach a blanking line with the region closed.
     - should fix
     - The request takes vector lines only in interpolated fields, whose vectors are used, so an original field's
       blanking lines leave the region closed outside the timing codes. In the testbench's pass-through case the
       capture clock runs in 139,410 of 249,913 video cycles, against 192,038 before.
     - ``test=reset_core`` at 16 lines pulses ``CORE_RESET`` in a blanking line of an original field; the
       ``capture_clock_running`` assertion in every run
   * - RV-7
     - ``next_delay`` and ``vec_delay`` load under their hold enables, so synthesis puts a register-level gate ahead of
       the ``vid_next`` and ``vid_vec`` port registers.
     - should fix
     - The port registers of ``vid_next`` and ``vid_vec`` now take every byte with no enable, and the hold enables act
       on the two stages behind them, so every video port register is clocked by the root ``vid_clk`` with no gate.
       Before this, in run signoff-gates, sign-off's clocks check failed on it: the vid_clk port registers were
       clocked 1.72 to 2.40 ns against the clock's mean of 2.99 ns, which allows 0.556 ns. The fourth ECO round
       (flow/eco_close.tcl) delays the early port registers' clocks to the mean, and the fifth (flow/eco_trim.tcl)
       the last flop of the video scan chain, a port register in ``shift``. Both rounds stay in the flow: in release
       1.3's build, with the gate gone, the fourth round still delayed the port registers' clocks with 80 buffers
       (120 in release 1.2), because most ``vid_clk`` sinks sit below three levels of clock gates and the port
       registers are still about 1.2 ns early (runs/release-1.3.rst). Sign-off's clocks check passes with the
       step (worst port register 0.152 ns from the mean); it was not shown passing without it.
     - the synthesized netlist (no gate on the port registers' clocks); every run compares ``vid_out`` with the
       model; sign-off's clocks check on the port registers
   * - RV-8
     - The core chains start at bank column flops near the ``vid_prev`` pads, which now sit behind the pipeline gate, so
       shift hold at the chain heads needs more delay.
     - should fix
     - Each chain now starts at the flop nearest its scan-in pad that no clock gate drives. In the placement of the
       current RTL the core chains start at ``clk_rst`` flops and at read-side pointer synchronizers of the input
       FIFO, 695 to 1432 um from their pads, where they started at read-data registers of column 5. The video chain
       starts at the output buffer's ``rd_active``, the SPI chain at the slave's ``miso`` register. A synchronizer
       that heads a chain is followed by its second stage, so no chain ends on a first stage.
     - ``make scan-check`` and ``make check-floorplan`` (chains and synchronizers); sign-off timing in ``shift``, not
       yet run on the new chains
   * - RV-9
     - The enable flops sit in ``clk_rst`` on the ungated branch, which the balance delays towards the latest sink,
       while the regional gates' clock pins lie near the root. The enable path therefore has the cycle less about 3
       to 4 ns, and its long wires are the request ORs.
     - note
     - Timed as ordinary paths in every mode.
     - sign-off timing
   * - RV-10
     - ``vid_clk`` has three gates in series on the input FIFO's words and no balance step, so hold repair grows there.
     - note
     - Repaired by the flow's hold steps.
     - sign-off timing
   * - RV-11
     - The ``code_start`` term of the capture request is not exercised by any run.
     - note
     - None. With four FIFO entries a stale pointer view never reaches full at a code, so the term is margin.
     - not covered
   * - RV-12
     - A ``VIDEO_RESET`` in the input's vertical blanking while the core still produces the field leaves
       ``rows_in_use`` set in the vector unit, so the next field's first vector write fires the ``row_slot_free``
       assertion. It predates the regional gates and only affects the assertion, since the cut field is dropped.
     - low
     - Every field start clears ``rows_in_use``. The interface note states what the output shows: the rest of the
       cut field is blanking, and the next field is shown whole if the release comes before its last blanking SAV.
     - ``test=reset_video`` resets the video domain in the blanking after field 2 and expects field 3 whole
   * - RV-13
     - A ``VIDEO_RESET`` released after the last blanking SAV ahead of a field skips that field, and the interface note
       did not say so.
     - low
     - The interface note states the rule.
     - doc/interface.rst

Functional ECO
--------------

Two more cases came up during the functional ECO that closed RV-2, RV-6, RV-7, RV-8 and RV-12, one from the
release's timing report and one from a simulation of BIST. The reading of the ECO below covered both.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - ``mbist`` drives all nine macros from the east end of the band in one cycle. Its data bit, one register driving
       the 528 ``A_BIST_DIN`` pins, was the worst setup path of the release, and the fourth ECO round had to repair it
       in run signoff-gates. Sign-off's worst setup slack in run signoff-empty was +0.253 ns at ``A_BIST_DIN``. Timed the
       same way on that database after the sixth ECO round, the slow corner in ``func`` and ``bist`` gave +0.257 ns
       at ``A_BIST_DIN``, +4.15 ns at ``A_BIST_ADDR``, +4.16 ns at ``A_BIST_MEN``, +4.81 ns at ``A_BIST_WEN`` and
       +5.13 ns at ``A_BIST_REN``.
     - should fix
     - Only the data bit is registered, in each bank column and in the vector unit beside their macro, and ``mbist``
       sends it a cycle ahead of its access. The address and strobes stay direct because their paths have over 4 ns to
       spare, and so do ``A_BIST_EN`` and the hold, which change only four cycles away from any access. The read check
       keeps its two cycles. ``A_MEN`` and ``A_BIST_MEN`` stay low for four cycles on either side of every change of
       ``A_BIST_EN`` at the pins, and a run still lasts 87,088 cycles. Registering the strobes and address as well
       cost 118 more flops and took placed utilization to 53.2%, over the 53% that the floorplan check allows. With
       the data registers alone it is 52.7%.
     - ``test=bist`` (``BIST_RESULT`` 0); ``make check-floorplan``; sign-off timing in ``bist``, not yet run
   * - E-2
     - BIST started while ``CORE_RESET`` is held, or while the video clock is stopped, reports every macro failed
       (``BIST_RESULT`` 0x1FF), although the specification says that BIST runs then. The read-data registers at the
       macro pins were reset by the core pipeline's reset, so no read returned.
     - medium
     - The read-data registers of the bank columns and the vector store, like the BIST data registers, are reset by
       ``rst_n`` alone. A simulation outside the testbench then gives ``BIST_RESULT`` 0 in both cases, and 0x1FF
       with the read-data registers back on the pipeline reset.
     - ``test=bist``, whose second and third BIST runs stop the video clock and hold ``CORE_RESET``; on the RTL
       before the fix both read ``BIST_RESULT`` 01ff

Reading of the functional ECO
-----------------------------

A reading of the merged ECO covered the changed RTL, the BIST stage and the interface note, and worked through resets,
BIST around changes of ``A_BIST_EN``, the capture request, the port registers and the output buffer's write-side
reset, but it ran no synthesis, timing or gate-level simulation and did not check the scan chain heads.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F-1
     - The verification note still described the RTL before the ECO as the current one: ten of twelve runs passing,
       ``test=reset_core`` not covering C-1, and no mutant or coverage check possible, while its coverage table was
       read on the ECO's RTL.
     - low
     - The note gives the merged RTL's results (all twelve runs pass, ``test=reset_core`` covers C-1, coverage and
       mutant figures) and keeps the earlier ones as those of the RTL before the ECO.
     - the verification note
   * - F-2
     - If ``line_store`` ended a field only at its last line or at the next field entry, a ``VIDEO_RESET`` that cuts a
       field with ``ENABLE`` cleared would keep ``FIELD_ACTIVE`` and ``PIPELINE_CLOCK`` at 1 while it is held, and
       after its release until another field starts. A BIST ``START`` would be refused (``STATUS`` ``0504``),
       although the specification says that BIST also runs while a soft reset is held. The integration note's BIST
       procedure would wait for ``FIELD_ACTIVE`` 0 forever, and the pipeline clock would run in the idle state.
     - low
     - Closed. A video-domain reset resets the input FIFO's read side in the core. ``line_store`` then starts no further
       line of the cut field and ends it once the output line in production, if any, has been produced, and a
       one-cycle cut signal clears the vector unit's row slot rule. The pipeline clock then stops, and BIST runs
       with ``VIDEO_RESET`` held or released and no ``CORE_RESET`` pulse. The read side leaves a short reset before
       the line in production ends, so ``line_store`` holds the cut until then.
     - ``test=reset_cut``: a ``VIDEO_RESET`` pulse cuts an interpolated field, ``ENABLE`` is cleared and blanking
       lines follow with no field start. ``FIELD_ACTIVE`` must fall and ``PIPELINE_CLOCK`` read 0, BIST must be
       accepted and pass, and the next field must be shown whole. ``test=reset_held`` does the same with
       ``VIDEO_RESET`` held, and BIST runs and passes under the held reset with no ``CORE_RESET`` pulse. The pulse
       of ``test=reset_cut`` (about 2 us) ends while output line 2 is in production.
