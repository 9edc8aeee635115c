einbeck verification
====================

The design is checked by one self-checking top-level testbench against a Python reference model. The testbench drives
the pins only, as the companion chip and the host would, and compares every output line with the model. Both are
written from the specification and the interface note.

Test pattern
------------

The testbench and the model build the same input fields from a short description, so the cases stay small. A case
gives a 32-bit seed S, the active lines L, and for each field its phase flags and a vector pattern.

Random numbers come from xorshift32: ``s ^= s << 13; s ^= s >> 17; s ^= s << 5``, all modulo 2^32, and each step
returns the new s. A stream is started from a 32-bit key k as s = (k * 2654435761) mod 2^32, with s = 1 if that is 0.
The fields of a case are numbered from 0 in the order they are sent.

.. list-table::
   :header-rows: 1

   * - item
     - key
     - value
   * - active byte b of line y of stream t (0 previous, 1 next) in field f
     - S xor (f << 24) xor (t << 20) xor (y << 8)
     - the (b + 1)-th step r gives 1 + (r mod 254)
   * - vector of block b in block row k of field f, random pattern
     - S xor (f << 24) xor 0x00F00000 xor (k << 8)
     - the (b + 1)-th step r gives vx = (r mod 151) - 75 and vy = ((r >> 8) mod 21) - 10

The random pattern reaches beyond the vector range, so saturation is exercised. The other patterns need no random
numbers:

.. list-table::
   :header-rows: 1

   * - pattern
     - code
     - vx
     - vy
   * - random
     - 0
     - as above
     - as above
   * - conflict
     - 1
     - ((37 b + 11 k) mod 129) - 64
     - 4
   * - pan 8
     - 2
     - 8
     - 0
   * - pan 64
     - 3
     - 64
     - 0
   * - extremes
     - 4
     - +64 when b + k is even, else -64
     - +8 when (b / 2) + k is even, with b / 2 rounded down, else -8
   * - zero
     - 5
     - 0
     - 0
   * - stall
     - 6
     - 4
     - +4 when b + k is even, else -4

The stall pattern gives the longest line that the fetch rules allow (specification, output buffer and stalls). Its
centre line lies four lines from the zero-vector line, in the same bank, and changes from block to block, so at the
first pixel of every block at least one field needs three reads of one bank: two centre words and the zero-vector word.
With vx = 4 that holds at the picture edges too, where one field's centre line or shifted pixel is clamped.
``tests/test_model.py`` checks it for every block of a 32-line field.

Vectors are sent as bytes in two's complement, vx first. A field in the stream is L active lines followed by 12
blanking lines, with the F bit alternating from field to field. Before the first field the testbench sends 12 blanking
lines. A field that the case marks as blanking is sent with V = 1 in all its L + 12 lines and carries no vectors, so
the input sees no field start there. It keeps its place in the case files, computed as an original field.

Case files
----------

``tests/cases/generate.py`` writes each case into ``tests/cases/NAME/`` with the model. The files are ``$readmemh``
text, one value a line:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``case.hex``
     - seed (8 digits), L, number of fields F, CANDIDATES, then for each field one byte: blanking in bit 6, phase
       flags in bits 5:4 (``show_next`` in bit 5, ``interp`` in bit 4) and the vector pattern in bits 3:0
   * - ``regs.hex``
     - the register writes made before video starts, address and data alternating, ended by FFFF
   * - ``inputs.hex``
     - for each field: the CRC-32 of each active line of the previous stream (line 0 first), then of each line of
       the next stream, then of the field's L / 4 x 180 vector bytes in the order they are sent (block row 0 first,
       blocks 0 to 89, vx before vy)
   * - ``expected.hex``
     - CRC-32 of the 1440 active bytes of every output line, field by field and line 0 first, each field computed as if
       it is shown

Each file starts with a ``//`` comment line. The CRC is the common CRC-32 (reflected polynomial 0xEDB88320, initial
value and final xor 0xFFFFFFFF). The testbench first checks its own input lines against ``inputs.hex``, so a difference
between its pattern generator and the model's shows up as such. The testbench knows from its own scenario which fields
are shown. A field that is not shown must carry blanking in every active line that it sends.

Runs
----

Every run starts alike. ``clk_core`` runs at the period that ``+period_ns`` gives (10 ns), ``vid_clk_i`` at 18.518 ns
and ``spi_sclk`` at 40 ns during transfers only, with phases that never line up. The video stream starts with
``rst_n`` low, and ``rst_n`` rises at 200.7 ns, in the first blanking line. ``test=idle`` resets in test mode instead
(below). The host then writes ``regs.hex`` and reads back every register that it wrote. Field f starts at input line
12 + f (L + 12). The last field's last output line leaves during input line L + 9 of that field, and a run ends with
the final read of ``STATUS`` in line L + 12 (below). Positions below are given as field f, input line y of that field.

The bench check allows twelve runs, so a run can hold several cases, named in ``+test`` with commas between them.
They run one after the other, and each later case starts as the first does, after the video stream has stopped and
``rst_n`` has been low for 1 us. ``test=reset_cut`` runs after ``test=reset_video`` (``+test=reset_video,reset_cut``),
and ``test=reset_held`` after ``test=bist`` (``+test=bist,reset_held``).

.. list-table::
   :header-rows: 1

   * - run
     - fields
     - what the host does
   * - ``test=workload``
     - 3 interpolated, random vectors, L = 32
     - reads ``STATUS`` in field 0, line 5 (``FIELD_ACTIVE`` and ``PIPELINE_CLOCK`` only), prints
       ``FIGURE line_cycles N`` from ``LINE_CYCLES`` at the end, then clears it. The run gives the full-load activity
       for power.
   * - ``test=passthrough``
     - 3 original, shown stream previous, next, previous, L = 32
     - reads ``STATUS`` in field 0, line 5, and ``LINE_CYCLES`` = 0 at the end. Pass-through activity for power.
   * - ``test=idle``
     - none, L = 16
     - starts with a reset in test mode while every clock stands still: ``test_mode`` high, ``rst_n`` low for 100 ns,
       the clocks started 50 ns after its release and ``test_mode`` low 500 ns later. It then reads every register at
       its reset value (weights, ``ID`` and four unused addresses included), sets ``ENABLE`` and sends blanking lines
       until input line 15. ``STATUS`` must read 0 at the start of that line, and ``PIPELINE_CLOCK`` and
       ``CONTROL_CLOCK`` must read 0 half a line later. No output line may have V = 0. Idle activity for power. After
       the common checks it enters scan shift (below).
   * - ``test=conflict``
     - 2 interpolated, vy = 4 with vx changing every block, L = 32
     - prints ``LINE_CYCLES`` and clears it. This is the bank conflict of the design review (DR-2).
   * - ``test=pan``
     - 2 interpolated, vy = 0 with vx = 8, then vx = 64, L = 32
     - prints ``FIGURE line_cycles N`` and clears ``LINE_CYCLES``
   * - ``test=edges``
     - 4, interpolated with vectors at +-64 and +-8 and original in turn, L = 16
     - nothing beyond the common checks, which include the output timing across field types
   * - ``test=reset_core``
     - interpolated, then original with the next field shown, L = 16
     - sets ``CORE_RESET`` in field 0, line 5. During the reset a write to ``FIELD_LINES`` must be dropped with
       ``WRITE_DROPPED`` and ``irq`` set, and ``STATUS`` can be cleared. ``CORE_RESET`` is cleared in line 7, and the
       next transfers read ``SCRATCH`` and write ``WEIGHT_SHIFT``, which must not be dropped. In field 1, line 20,
       byte 400, two writes set and clear ``CORE_RESET``, while output line 10 leaves, and ``STATUS`` must then read
       no event. The pulse must stay within that input line, and the line must be one where the capture region is
       closed (below). Field 0 is blanking, field 1 is shown up to line 9, line 10 is not compared, and the rest of
       field 1 is blanking.
   * - ``test=reset_video``
     - 4 interpolated, L = 16
     - sets ``VIDEO_RESET`` in field 1, line 5 and clears it in line 7, while the stream runs on, then reads ``SCRATCH``.
       It sets ``VIDEO_RESET`` again in field 2, line 17, byte 600, in vertical blanking while output line 7 leaves,
       and clears it in line 19. Field 1 is blanking, field 2 is shown up to line 6, line 7 is not compared, and the
       rest of field 2 leaves as lines with V = 1. Fields 0 and 3 are shown, and field 3 must be shown whole.
   * - ``test=reset_spi``
     - 2 interpolated, L = 16
     - writes ``SCRATCH`` 80 ns after ``rst_n`` rises. In field 0, line 4 it aborts a write after 12 bits and a read
       after 30 bits, then writes ``CONTROL`` and ``SCRATCH`` with ``spi_cs_n`` rising 5 ns after the last falling edge
       of ``spi_sclk``. Each write must take effect exactly once, and no other register may change. Both fields are
       shown.
   * - ``test=bist``
     - 6 interpolated, L = 16
     - writes ``BIST_CONTROL.START`` in field 0, line 5, which must be refused. It then makes three BIST runs (below),
       the first with ``ENABLE`` clear, the second with ``vid_clk_i`` stopped and the third with ``CORE_RESET`` held.
       Fields 1 and 4 start during a run and are blanking. Fields 2, 3 and 5, the first after each run, must be shown
       whole.
   * - ``test=clock_stop``
     - 4 interpolated, L = 16
     - stops ``vid_clk_i`` for 5 us in field 1, line 12, while output line 2 is leaving. ``VIDEO_LOST`` and ``irq`` must
       be set during the stop, and ``VIDEO_LOST`` is cleared after the restart. It then stops ``clk_core`` for 4 us in
       field 2, line 25, byte 900, while output line 15 leaves, so the output buffer runs empty. ``UNDERFLOW`` and
       ``irq`` must be set at the end of that line, and ``UNDERFLOW`` is cleared. Output lines 0 and 1 of field 1 are
       shown, line 2 is not compared, the rest of field 1 is blanking, fields 2 and 3 are shown, and line 15 of field
       2 is not compared.
   * - ``test=stalls``
     - 1 interpolated, stall pattern, L = 32
     - prints ``FIGURE line_cycles N`` and clears ``LINE_CYCLES``. Every line is the longest that the fetch rules allow,
       and the output buffer must not run empty.
   * - ``test=reset_cut``
     - interpolated, blanking, interpolated, L = 20
     - writes ``CONTROL`` = 000D (``VIDEO_RESET`` set) in field 0, line 12, byte 200, while output line 2 is produced,
       then 000C and 0008 at once, so ``ENABLE`` is clear and the pulse ends about 2 us later, before that line has
       been produced. No field starts in the next 52 input lines. ``STATUS`` is read every 5 us and ``FIELD_ACTIVE``
       must fall within two lines of the cut. At byte 900 of the next line ``STATUS`` must read 0, ``PIPELINE_CLOCK``
       included, and a BIST run follows at once (below). ``ENABLE`` is set after it. Field 0 is shown up to line 1 and
       field 2 must be shown whole.
   * - ``test=reset_held``
     - interpolated, blanking, interpolated, L = 20
     - cuts field 0 as ``test=reset_cut`` does but keeps ``VIDEO_RESET`` at 1 (``CONTROL`` = 000C). ``FIELD_ACTIVE``
       must fall within two lines, and the ``START`` write follows the read that finds it at 0. BIST must run and pass
       under the held reset, with no ``CORE_RESET`` write. After the run ``STATUS`` must read 0 at byte 900 of the
       next line. ``CONTROL`` = 0008 and then 0009 release the reset and set ``ENABLE``, about 22 lines before
       field 2 starts. Field 0 is shown up to line 1 and field 2 must be shown whole.

Every run checks the following:

- Before any video is sent, the testbench's own input lines and vectors must match ``inputs.hex``.
- Every timing code on ``vid_out`` must be ``FF 00 00 XY`` with correct protection bits, 284 or 1444 cycles after the
  previous code, and at a fixed delay from the input code at the same position. Its V and F bits must be those of the
  input code of the same kind (EAV or SAV) 10 lines earlier, where input codes sent before the release of a reset count
  as V = 1 and F = 0. The testbench sends the EAV and SAV of a line with the same V and F, as BT.656 does.
- Every output line with V = 0 must match ``expected.hex`` when its field is shown and be blanking otherwise. A field
  is shown when ``ENABLE`` was set at its first SAV, no BIST ran then, and no reset or clock loss came between that
  SAV and the line. A video reset or clock loss that ends after the SAV of the last blanking line ahead of a field
  blanks that field too, because the input needs a SAV with V = 1 before it sees a field start. A line that a reset
  cuts short is not compared.
- Horizontal blanking and lines with V = 1 must carry ``80 10`` repeated.
- ``spi_miso`` must be 0 while ``spi_cs_n`` is high and during the command and turnaround bits.
- After every read of ``STATUS``, ``irq`` and ``bist_done`` must agree with the value read.
- At the end ``STATUS`` must read 0, ``PIPELINE_CLOCK`` and ``CONTROL_CLOCK`` included. This means that
  ``UNDERFLOW`` was never set outside the clock stop of ``test=clock_stop``, and that both core clocks have stopped
  once video processing has ended (specification, clock gating). The read is made at byte 900 of input line L + 12
  of the last field, two lines after the last output line has left. Entries from the input (a line entry after each
  EAV, and vectors in the first active bytes) can still run the pipeline clock for a few cycles near the start of
  each line after the last field, so the read is kept in the second half of the line. ``test=idle`` has no field and
  reads at once.
- The low byte of ``ID`` must equal ``CANDIDATES`` of the case.
- Each field must give L output lines with V = 0, less those cut short, or at most L when a video reset or clock
  loss blanked part of its history.

A run fails at its tenth error, and its watchdog ends it 60 lines after the stream should have ended. The testbench
drives the pins only, so the input FIFO and the vector store are checked by assertions in the RTL.

Capture region at the short core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The short ``CORE_RESET`` of ``test=reset_core`` covers the design review's C-1 only if the capture region is closed
while the reset lands, because a flag behind the capture gate would then keep its stale value. No pin shows that
region, so the testbench applies the rule to the stream it sends: the region is closed in the active bytes of a line
with V = 1 unless that line carries vectors of an interpolated field. The run fails when the pulse starts or ends
outside such a line. The pulse falls in line 20 of an original field, which carries no words and no vectors that are
used.

The RTL takes the capture request on vector lines of interpolated fields only (the design review, RV-6), so the
region stays closed for the whole pulse and the run covers C-1. We checked this with a probe outside the testbench,
because the bench check rejects any reference inside the design. With ``field_valid`` put back behind the capture
gate (the C-1 fault), the run failed with ``UNDERFLOW`` set. On the RTL before the functional ECO the request opened
the region in the active bytes of lines 2 to 289 of every valid field, and the enable was high in 55 of the 110 video
cycles of the pulse. The same fault passed there, because the open region let the reset clear ``field_valid``.

BIST runs
~~~~~~~~~

Memory BIST is reset by ``rst_n`` alone, and the specification says that it also runs while the video clock is
stopped or a soft reset is held. Both conditions hold the core pipeline in reset, so ``test=bist`` runs BIST once in
each of them as well as in plain operation. Each run starts once ``ENABLE`` has been cleared in line 8 of a field and
``FIELD_ACTIVE`` reads 0, so the request is never one that must be refused.

.. list-table::
   :header-rows: 1

   * - run
     - condition at the ``START`` write
     - after the run
   * - 1, end of field 0
     - ``ENABLE`` clear
     - ``ENABLE`` is set at least two lines before field 2 starts
   * - 2, field 2, line L + 10, byte 600
     - ``vid_clk_i`` stopped 2 us before, and ``VIDEO_LOST`` read as set
     - the clock restarts, and ``ENABLE`` is set in the same line, ahead of the last blanking SAV before field 3
   * - 3, end of field 3
     - ``CORE_RESET`` set after the field has ended
     - one ``CONTROL`` write clears ``CORE_RESET`` and sets ``ENABLE`` in field 4, line L + 9

Right after the ``START`` write ``STATUS`` must read ``BIST_RUNNING``, ``PIPELINE_CLOCK`` and ``CONTROL_CLOCK``, with
``VIDEO_LOST`` in the second run. The run length, from the rising ``spi_sclk`` edge of the write's last bit to the
rise of ``bist_done``, is printed in ns and core cycles and must lie within 8 cycles (the write's latency) of
``BIST_CYCLES`` in the testbench. After ``bist_done`` rises, ``STATUS`` must read ``BIST_DONE`` alone (with
``VIDEO_LOST`` in the second run), so ``BIST_FAIL`` must be clear, and ``BIST_RESULT`` must read 0. Every event is then
cleared and ``STATUS`` must read 0, so a failed run leaves nothing behind for the next one.

The interface note takes a ``BIST_CONTROL`` write while ``CORE_RESET`` is 1, and refuses a request only while
``ENABLE`` is 1 or a field is active. The third run therefore sets ``CORE_RESET`` only after the field has ended.
Neither document says whether a field that ``CORE_RESET`` cut short still counts as active while the reset is held,
so no run requests BIST in that state. A field that ``VIDEO_RESET`` cuts short must end by itself, whether the
reset is released or held, and no field start may be needed for that (the design review, F-2). ``test=reset_cut`` and
``test=reset_held`` each make one more BIST run after such a cut, checked as above, with ``ENABLE`` clear and no
``CORE_RESET`` write. The following field is sent as blanking, so only the end of the cut field can let the request
through.

BIST failures
~~~~~~~~~~~~~

A design that passes shows ``BIST_FAIL`` and ``BIST_RESULT`` only at 0. No pin can make a macro fail, and a ``force``
on a macro's read data reaches inside the design, which the bench check rejects. The bits of ``BIST_RESULT`` that name
each macro (P0 to P3, N0 to N3, then the vector store) are therefore not tested, and neither is the alignment of the
compare with the read data.

A read strobe held high during BIST writes is not seen either. The kit's macro model writes the array in the same way
whether or not ``A_BIST_REN`` is high, and only copies the written word to ``A_DOUT``. The compare takes the word
that the read-data register at the pins captures at the edge after a read, and a write in that cycle changes
``A_DOUT`` only at that same edge, so the copy is never compared. The strobe then costs read power alone. We
checked this on a copy of the functional ECO's RTL at commit 9c4151e with the vector store's ``A_BIST_REN`` tied
high, where every run passed.

Scan shift
----------

The testbench sees the scan chains only through the output multiplexers in the chip top. At the end of
``test=idle`` the video stream stops, and ``test_mode`` and ``scan_en`` rise while ``rst_n`` and ``spi_cs_n`` stay
high. Every scan input (``vid_prev``, ``vid_vec``) is held at 0, and every clock runs at 40 ns as in the shift mode.
After 4096 cycles, more than any chain holds, ``vid_out``, ``irq`` and ``bist_done`` must read 0 for 256 further
cycles. The RTL ties its chain ends low, and a netlist passes the zeros along its stitched chains, so the check holds
for both. The longest stitched chain has 1,181 flops. The scan shift simulation of the placed netlist checks the
chains themselves with random data.

Results
-------

All fourteen cases pass on the current RTL (commit 9fa8318). ``signoff run signoff/einbeck.toml --only
design,bench`` reports:

.. code-block:: text

   PASS bench 17 of 17 items passed, 34 s

The twelve runs took 34 s there, and 45 s beside a layout run, against the bench check's hint of 40 s, above which
gate-level simulation and the mutants take longer.

On the RTL before the ECO ten of the twelve runs pass. ``test=reset_video`` stops at the vector unit's
``row_slot_free`` assertion at the first vector write of field 3, input line 2 (the design review, RV-12):

.. code-block:: text

   [3141376000] %Error: vector_unit.sv:330: Assertion failed in einbeck_tb.dut.u_core.u_vector_unit.row_slot_free: 'assert' failed.

``test=bist`` passes its first BIST run there and fails the runs with the video clock stopped and with
``CORE_RESET`` held, where every macro is reported failed (``BIST_RESULT`` 01ff):

.. code-block:: text

   3897068236 ERROR: BIST finished with the video clock stopped: register 02 reads 0038, expected 0028 (mask fbff)
   3898771936 ERROR: BIST finished with the video clock stopped: register 07 reads 01ff, expected 0000 (mask ffff)
   5659580258 ERROR: BIST finished with CORE_RESET held: register 02 reads 0018, expected 0008 (mask fbff)
   5661283958 ERROR: BIST finished with CORE_RESET held: register 07 reads 01ff, expected 0000 (mask ffff)
   BENCH FAIL: 4 errors in test bist

The read-data registers at the macro pins were reset there by the core pipeline's reset, which both the video clock
watchdog and ``CORE_RESET`` assert, so no BIST read returned its word (the design review, E-2). The ECO resets them
with ``rst_n`` alone. The mutant check simulates without assertions, so ``test=reset_video`` passed in it, but
``test=bist`` failed, and the mutant and coverage checks could not run on the RTL before the ECO.

``test=bist`` is the longest run, with 6.7 ms simulated against 4.9 ms with one BIST run. Each BIST run lasts
870,932 to 870,940 ns, or 87,093 to 87,094 core cycles from the START write to the rise of ``bist_done``, where
``BIST_CYCLES`` is 87,093. ``LINE_CYCLES`` reads as follows against the goal of 2880:

.. list-table::
   :header-rows: 1

   * - run
     - ``LINE_CYCLES``
   * - ``test=workload``
     - 1404
   * - ``test=conflict``
     - 1425
   * - ``test=pan``
     - 1355
   * - ``test=stalls``
     - 1434

Video reset cuts
~~~~~~~~~~~~~~~~

On the RTL before the line store ended a cut field (commit 5428d7d), both cases fail, because the cut field stays
active until the next field starts:

.. code-block:: text

   4831604122 ERROR: VIDEO_RESET pulse: FIELD_ACTIVE still reads 1 71.0 us after the cut with no field start, STATUS 0500
   4871172934 ERROR: second half of a line after a VIDEO_RESET pulse cut field 0: register 02 reads 0500, expected 0000 (mask ffff)
   4873940334 ERROR: BIST started after a VIDEO_RESET pulse cut field 0: register 02 reads 0504, expected 0e00 (mask ffff)
   BENCH FAIL: BIST did not start after a VIDEO_RESET pulse cut field 0
   7502195470 ERROR: VIDEO_RESET held: FIELD_ACTIVE still reads 1 69.9 us after the cut with no field start, STATUS 0500
   7504962870 ERROR: BIST started with VIDEO_RESET held after it cut field 0: register 02 reads 0504, expected 0e00 (mask ffff)
   BENCH FAIL: BIST did not start with VIDEO_RESET held after it cut field 0

On the first version of the fix (commit 1818ff2) ``test=reset_held`` passed and ``test=reset_cut`` failed with the
same four lines. The line store ended a cut field only if the input FIFO's read side was still in reset when the line
in production ended, and after the case's pulse of about 2 us the read side had left reset 41 us before that line
ended. The line store now holds the cut until the line ends, and both cases pass. The BIST runs after the cut last
870,939 ns (``test=reset_cut``) and 870,937 ns (``test=reset_held``), 87,094 core cycles each, and field 2 is shown
whole in both.

Longest line and buffer margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LINE_CYCLES`` leaves out the cycles in which the full output buffer holds production back. A pixel that F0 takes
after such a hold leaves F1 after one cycle instead of two, because the sort network has long finished the pixel
before it. At 100 MHz the buffer is full for most of a line, so ``LINE_CYCLES`` reads less than the line would take
unhindered: 1434 in ``test=stalls`` against about 1550 in the specification's bound.

To see the unhindered line and the buffer's real margin, we ran the stall case by hand with the core clock slowed, so
that each line lasts longer at the output. The command is the bench binary that the bench check builds
(``bench/obj/bench`` in its output folder, ``build/signoff/bench/bench/obj/bench`` after ``make bench``), run from the
repository's root with ``+test=stalls +period_ns=P``.

.. list-table::
   :header-rows: 1

   * - core period P
     - ``LINE_CYCLES``
     - ``LINE_CYCLES`` in 10 ns cycles
     - result
   * - 10.0 ns
     - 1434
     - 1434
     - pass
   * - 18.0 ns
     - 1550
     - 2790
     - pass
   * - 18.6 ns
     - 1550
     - 2883
     - pass
   * - 18.65 ns
     - 1550
     - 2891
     - pass
   * - 18.7 ns
     - not read
     - about 2899
     - fails: output line 0 and every later line differ from the model, because the buffer runs empty

These were read at commit e543948, with the output buffer's stop at 9 free entries. From 18 ns on the buffer no
longer holds production back, so 1550 is the unhindered longest line: 1440 cycles for the pixels, 90 for the blocks'
first pixels and 20 for the line start. The output buffer holds about 2890 cycles with this stall pattern, above the
2880 that the goal allows, and the design's longest line lasts 54% of that. With the stop at 17 free entries the
same measurement failed at 18.5 ns (about 2868 cycles).

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Coverage is part of the sign-off step in ``scripts/ci_test.sh``, so CI fails when lines or branches drop below 90%.
The figures below were read on the current RTL (commit 9fa8318) and the runs above.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - command
   * - lines
     - 99.7% (1077 of 1080)
     - ``signoff run signoff/einbeck.toml --only lock,design,bench,mutants,coverage -j 8``
   * - branches
     - 99.2% (490 of 494)
     - the same run
   * - mutants, all modules
     - 28 of 30 caught, 3 more proved equivalent
     - the same run
   * - mutants, control logic
     - 18 of 20 caught
     - the same run

The branches that no run reaches are the bank write buffer's second entry and the forced write behind it, which no
interpolated or original field needs (specification, output buffer and stalls). ``coverage/uncovered.txt`` in the
run's folder lists them. The reset of ``test=idle`` also takes the reset arms of the SPI slave's held command
registers. No other run takes them, because there ``rst_n`` is low from time zero, so it never falls, and
``spi_sclk`` does not run during the reset.

Mutant survivors
~~~~~~~~~~~~~~~~

The testbench sees the pins only, because the bench check counts any reference inside the design, and the mutant check
simulates the RTL without its assertions. A test can therefore catch a mutant only through the outputs. The table
gives the four survivors of the current draw and the mutants of the draw that only ``test=idle`` catches. The four
survivors change no output under any input that we know of. Since the regional clock gates, the draw no longer holds
two mutants of the earlier draw. We keep both in the table and checked each by hand on a copy of the RTL at commit
e543948 with the mutant in place: the underflow synchronizer's first stage without reset fails ``test=idle`` from a
start of all ones, and ``hold_next`` stuck at 0 passes every run. We also ran the read-count mutant's own mutated design
(``+signoff_mutant=2``) in three video runs. The other reasons are read from the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - result
   * - the top's scan-out select (``scan_shift``) stuck at 0
     - control
     - caught by ``test=idle``, scan shift. ``vid_out`` then carries the functional output in shift mode.
   * - output buffer, read count seen by the write side, bit 3 stuck at 1
     - all
     - caught by ``test=idle``. The write side counts eight more free entries than there are while bit 3 of the
       read count is 0, so the empty buffer shows 72 free entries from reset, ``out_fmt`` never lets the pipeline
       clock stop, and ``STATUS`` reads ``0400`` where the reset value is ``0000``. ``test=workload``,
       ``test=passthrough`` and ``test=stalls`` fail as well, at output line 0. With the stop at 9 free entries and up
       to eight pixels in flight behind ``out_space``, the overstated space lets pixels arrive at a full buffer, where
       they are lost. In the earlier draw, with the stop at 17 free entries, the mutant survived, because the buffer
       then peaked at 62 of 64 pixels with it.
   * - ``bist_hold`` stuck at 1 in the clock enable of bank column 0
     - all
     - survives. The column clock then runs whenever the pipeline clock runs. The macro sees no access without
       ``A_MEN``, and the read-data register is used only with ``rvalid``, so the change shows in power alone. A
       check of that enable would need a reference inside the design.
   * - the test enable of bank column 6's clock gate inverted
     - all
     - survives. The gate is open in use, as above. In shift mode it follows the enable instead, which the RTL's
       chains, tied low, do not show.
   * - ``recent`` of the previous field's zero-vector window never updated
     - control
     - survives. With 10 candidates that window needs one word at a time, and its words only advance along the
       line, so filling the same entry every time reads the same words in the same cycles.
   * - bit 3 of the previous field's shifted position set at line start, in ``fetch``
     - control
     - survives. The first block of the line loads the register before any pixel uses it, because a line's
       production ends well before the next line starts (at most about 1550 of 3200 cycles).
   * - the first stage of the underflow synchronizer without reset
     - all, earlier draw
     - caught by ``test=idle``, reset in test mode. With every clock stopped the stage keeps its value from power-up,
       and after the release it reports an underflow, so ``STATUS`` reads ``0001`` where the reset value is
       ``0000``. This shows from a start of all ones, as the mutant check starts, and not from a start of zeros,
       where the stage holds 0 anyway.
   * - ``vid_in`` shifting the unused field stream in original fields (``hold_next`` stuck at 0)
     - control, earlier draw
     - survives. That stream only feeds words that an original field never writes, so holding it saves power only.
