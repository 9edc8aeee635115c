einbeck interface
=================

einbeck takes two fields and a vector stream from the companion chip on a 54 MHz forwarded clock, and sends one BT.656
stream back on a forwarded copy of that clock. A host configures it over SPI. This note gives everything that can be
seen at the pins, and is written to verify from.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     - own
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - async
     - chip reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - static
     - 1 selects scan test; 0 in use
   * - ``scan_en``
     - in
     - static
     - scan shift enable in test mode; 0 in use
   * - ``vid_clk_i``
     - in
     - own
     - video clock from the companion chip, 54 MHz
   * - ``vid_prev[7:0]``
     - in
     - ``vid_clk_i``
     - previous field, BT.656 byte stream
   * - ``vid_next[7:0]``
     - in
     - ``vid_clk_i``
     - next field, BT.656 byte stream, same timing as ``vid_prev``
   * - ``vid_vec[7:0]``
     - in
     - ``vid_clk_i``
     - block vectors, two bytes each
   * - ``vid_phase[1:0]``
     - in
     - ``vid_clk_i``
     - field-phase flags
   * - ``vid_out[7:0]``
     - out
     - ``vid_clk_o``
     - output field, BT.656 byte stream
   * - ``vid_clk_o``
     - out
     - own
     - forwarded ``vid_clk_i``
   * - ``spi_sclk``
     - in
     - own
     - SPI clock, mode 0, up to 25 MHz
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - SPI select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out
   * - ``irq``
     - out
     - async
     - interrupt, level, active high
   * - ``bist_done``
     - out
     - async
     - memory BIST finished, level, active high

``irq`` and ``bist_done`` are asynchronous level outputs. The host samples them through its own synchronizer.

Input and output budgets
------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - budget
   * - ``vid_prev``, ``vid_next``, ``vid_vec``, ``vid_phase``
     - rising edge of ``vid_clk_i``
     - 8.0 ns input delay
   * - ``vid_out``
     - rising edge of ``vid_clk_o``
     - 9.0 ns output delay, 0 ns hold
   * - ``spi_mosi``, ``spi_cs_n``
     - rising edge of ``spi_sclk``
     - 18 ns input delay
   * - ``spi_miso``
     - rising edge of ``spi_sclk``
     - 20 ns output delay
   * - every output
     - board
     - 10 pF load

``vid_out`` changes after a rising edge of ``vid_clk_o`` and is sampled by the companion chip at the next rising edge.

Video input
-----------

Both field streams follow BT.656 for 625 lines with the line period halved. A line holds 1728 bytes: the EAV code, 280
blanking bytes, the SAV code and 1440 active bytes. A timing code is ``FF 00 00 XY`` with ``XY = 1 F V H P3 P2 P1 P0``.
The companion chip sends ``vid_prev`` and ``vid_next`` with identical timing codes, and einbeck takes the timing from
``vid_prev`` alone. Protection bits are not checked. Active bytes are ``Cb Y Cr Y`` for each pixel pair, so pixel pair p
occupies bytes 4p to 4p+3 of the active line, and active values lie in 1 to 254.

A field starts at the first SAV with V = 0 that follows a SAV with V = 1. Its lines are numbered from 0 at that SAV, and
every later SAV, active or blanking, adds one. The active lines are 0 to ``FIELD_LINES`` - 1, and the companion chip
marks exactly these with V = 0. After the active lines a field has at least 12 blanking lines before the next field
starts. A field of the 625-line standard has 288 active lines in 312 or 313 lines.

After a reset of the video domain (``VIDEO_RESET``, clock loss or power-on) einbeck needs one SAV with V = 1 before it
can see a field start. A reset released after the last blanking SAV ahead of a field therefore skips that whole
field, which is then blanked at the output.

``vid_phase`` is sampled with the XY byte of the SAV of line 0 and holds for that field:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``interp``
     - 1: the output field is interpolated from both fields; 0: it is an original field
   * - 1
     - ``show_next``
     - in an original field, 1 shows ``vid_next`` and 0 shows ``vid_prev``; ignored when ``interp`` is 1

Vector stream
-------------

There is one vector for every block of 8 pixels by 4 lines, so a field of L active lines has L / 4 block rows of 90
blocks. ``FIELD_LINES`` must be a multiple of 4. A vector is 16 bits, sent high byte first:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 15:8
     - ``vx``, horizontal motion in pixels, two's complement
     - -64 to +64
   * - 7:0
     - ``vy``, vertical motion in field lines, two's complement
     - -8 to +8

A value outside the range is saturated to its nearest limit. The vectors are half-vectors: a sample at (x, y) of the
output field moves to (x - vx, y - vy) in the previous field and to (x + vx, y + vy) in the next field.

Block row k arrives in lines 4k+2 to 4k+5 of the same field, on the first 46 active byte positions after each SAV.
Line 4k+2+j carries the vectors of blocks 23j to 23j+22 of row k, with block 23j+i at bytes 2i and 2i+1. Line 4k+5
carries blocks 69 to 89 only, and its bytes 42 to 45 are ignored, as are all other bytes of ``vid_vec``. The last rows
arrive in blanking lines, which still carry a SAV. The vector timing is fixed because einbeck holds only four block rows
(see the specification, section Vector store).

Video output
------------

``vid_clk_o`` is ``vid_clk_i`` passed through, with the same frequency and nominal phase. ``vid_out`` repeats the timing
codes of the input delayed by exactly 10 lines. The EAV and SAV of input line n are sent at the same byte positions of
line n, delayed by a fixed number of ``vid_clk_i`` cycles, and carry the V and F bits that input line n - 10 carried.
Protection bits are computed as BT.656 defines them. Output line y of a field is therefore sent during input line
y + 10 of that field.

Active bytes of an output line with V = 0 carry output line y of the field in the same ``Cb Y Cr Y`` order. All other
bytes between timing codes are blanking, ``80 10`` repeated. An output field carries blanking in every active line when:

- ``CONTROL.ENABLE`` was 0 at the SAV of its line 0,
- the core or video domain was reset, or the video clock was lost, at any time after the SAV of its line 0.

While the video domain is held in reset, ``vid_out`` holds 0x10. A timing code that is being sent when the reset is
asserted is cut. After a video domain reset, ``vid_out`` carries blanking without timing codes until the first input
timing code. Lines of the 10-line history that precede the reset count as V = 1 and F = 0.

A video domain reset in the vertical blanking of the input, while the output still sends the last lines of the field
before it, drops the rest of that field. The output line in progress is cut, and the field's remaining output lines
are sent as blanking lines with V = 1. The next field is processed and shown whole, at its usual lines, if the reset
was released before the last blanking SAV ahead of it. Otherwise that field is skipped as well (see Video input), and
the output resumes with the field after it.

Original fields are sent byte for byte as the selected input field. Interpolated fields are computed as the
specification, section Interpolation, defines. The output buffer holds 64 pixels. If it is empty when an active pixel
is due, einbeck sends ``80 10`` for that pixel and sets ``STATUS.UNDERFLOW``. This never happens in use, and the
testbench fails on it.

SPI
---

The SPI slave works in mode 0. ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and ``spi_miso`` changes after
the rising edge. A transfer starts with the fall of ``spi_cs_n`` while ``spi_sclk`` is low and sends the most
significant bit first.

.. list-table::
   :header-rows: 1

   * - bits after ``spi_cs_n`` falls
     - write
     - read
   * - 1 to 8
     - command: bit 7 = 0, bits 6:0 address
     - command: bit 7 = 1, bits 6:0 address
   * - 9 to 24
     - data bits 15 to 0 on ``spi_mosi``
     - 16 turnaround bits, ``spi_miso`` = 0
   * - 25 to 40
     - ignored
     - data bits 15 to 0 on ``spi_miso``

``spi_miso`` is 0 while ``spi_cs_n`` is high and during the command and turnaround bits. It shows the first data bit
after the rising edge of bit 24, so the host samples data bit 15 at the 25th rising edge. A write takes effect in the
core within 8 ``clk_core`` cycles after the 24th rising edge. Raising ``spi_cs_n`` before the 24th rising edge aborts a
write, and raising it at any time ends a read. ``spi_cs_n`` must stay high for at least 80 ns between transfers, and
after the 24th rising edge of a write it may rise as soon as ``spi_sclk`` has fallen.

The SPI shift logic is held in reset while ``spi_cs_n`` is high or ``rst_n`` is low. A completed write is held, with its
address, in registers that only ``rst_n`` resets, so raising ``spi_cs_n`` never loses or repeats a write. The first
transfer may start 80 ns after ``rst_n`` rises.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes, and so do unused addresses.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``SCRATCH``
     - RW
     - 0x0000
     - free for the host
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0000
     - bit 0 ``ENABLE``, bit 1 ``CORE_RESET``, bit 2 ``VIDEO_RESET``, bit 3 ``IRQ_ENABLE``
   * - 0x02
     - ``STATUS``
     - R, W1C
     - 0x0000
     - bit 0 ``UNDERFLOW``, bit 1 ``WRITE_DROPPED``, bit 2 ``BIST_REFUSED``, bit 3 ``BIST_DONE``, bit 4 ``BIST_FAIL``,
       bit 5 ``VIDEO_LOST``; bit 8 ``FIELD_ACTIVE``, bit 9 ``BIST_RUNNING``, bit 10 ``PIPELINE_CLOCK`` and bit 11
       ``CONTROL_CLOCK`` are read only and not cleared. An event in the same cycle as a write of 1 to its bit leaves
       the bit set. ``VIDEO_LOST`` is set in every cycle while the watchdog holds the reset, so clearing it takes
       effect only after the watchdog has released.
   * - 0x03
     - ``FIELD_LINES``
     - RW
     - 288
     - bits 8:0, active lines per field, a multiple of 4 from 16 to 288
   * - 0x04
     - ``WEIGHT_SHIFT``
     - RW
     - 4
     - bits 2:0, right shift of the vector inconsistency before it selects a weight class
   * - 0x05
     - ``LINE_CYCLES``
     - R, W clears
     - 0
     - bits 11:0, the most core cycles that one interpolated line took since the last clear
   * - 0x06
     - ``BIST_CONTROL``
     - W
     - 0
     - bit 0 ``START``: writing 1 requests memory BIST. The register reads 0.
   * - 0x07
     - ``BIST_RESULT``
     - R
     - 0
     - bits 8:0, a failing macro: bits 0 to 3 banks P0 to P3, bits 4 to 7 banks N0 to N3, bit 8 the vector store
   * - 0x0F
     - ``ID``
     - R
     - 0xEB00 + C
     - C is the number of candidates
   * - 0x10 to 0x2F
     - ``WEIGHT``
     - RW
     - see below
     - weight class c = (address - 0x10) / 4 holds candidates 4j to 4j+3 in bits 4i+3:4i of register 0x10 + 4c + j,
       candidate 4j+i. Bits of candidates C and above read 0 and ignore writes.

``ENABLE`` lets einbeck process the fields that start while it is 1. Clearing it lets the current field finish.
``FIELD_ACTIVE`` is 1 from the start of a field that is processed until its last output line has been produced, which
is before that line has left the output. A field that ``VIDEO_RESET`` cuts short ends, and ``FIELD_ACTIVE`` falls, once
the output line in production, if any, has been produced. A field that is not processed leaves ``FIELD_ACTIVE`` at 0.
While memory BIST runs, ``ENABLE`` acts as 0, so no field starts during a run.

A BIST run starts when the ``START`` write takes effect and lasts 87,088 ``clk_core`` cycles, while ``BIST_RUNNING``
reads 1. ``BIST_DONE`` is set and ``bist_done`` rises in the next cycle, 87,089 cycles after the start. Both figures
were measured by a probe in a simulation of the testbench run ``test=bist``, where ``bist_done`` rose 870,933 ns
(87,093 cycles and 3.4 ns) after the 24th rising edge of ``spi_sclk`` of the ``START`` write.

``CORE_RESET`` and ``VIDEO_RESET`` hold the core or video domain in reset while they are 1. ``irq`` is high while
``IRQ_ENABLE`` is 1 and any bit 0 to 5 of ``STATUS`` is set, and follows one ``clk_core`` cycle after ``STATUS`` or
``IRQ_ENABLE`` changes. ``bist_done`` follows ``STATUS.BIST_DONE``.

``PIPELINE_CLOCK`` and ``CONTROL_CLOCK`` show whether the core's two regional clocks run (see the specification,
section Clock gating). ``PIPELINE_CLOCK`` reads 1 whenever ``FIELD_ACTIVE`` or ``BIST_RUNNING`` reads 1, and 0 while
no field has started since ``rst_n`` and no BIST runs. Once a field has started, the input sends a line entry at every
line until the next video domain reset, which runs the pipeline for a few cycles near the line's start. A read between
fields in the second half of an input line, once the last output line of the field has left, finds 0. After
``VIDEO_RESET`` has cut a field, ``PIPELINE_CLOCK`` falls a few cycles after ``FIELD_ACTIVE`` and stays 0 until a
field starts or BIST runs, whether the reset is still held or has been released. ``CONTROL_CLOCK`` is the state of
the register clock in the cycle before the read reached the core, since the read itself starts that
clock. It reads 1 while BIST runs. It reads 0 in a read that comes more than 1 us after the previous transfer while
no field is active, no BIST runs and no ``STATUS`` event is being set.

``LINE_CYCLES`` counts from the start of production of a line to the last pixel entering the sort network, leaving out
cycles in which the output buffer was too full to take more. ``FIELD_LINES`` and ``WEIGHT_SHIFT`` are taken at the start
of each field. The weight table is read for every block, so a write to it takes effect from the next block whose
weights are looked up. A block's weights are read no earlier than the cycle in which fetch takes the block before it,
and at most 77 pixels before the block's first pixel is sent.

Each weight is 4 bits. The table resets to the same weights for both fields, by candidate kind and class c:

.. list-table::
   :header-rows: 1

   * - candidate kind
     - reset weight
   * - centre
     - 8 - c
   * - line above, line below
     - 2
   * - zero vector
     - 1 + c
   * - left, right
     - 1
   * - zero vector left, zero vector right
     - c / 2, rounded down

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two candidate reads on one bank
     - one is served per cycle and the fetch pipeline waits; the output does not change
   * - a candidate read and a field write on one bank
     - the read goes first; a write waits in its bank column and is forced ahead of reads only when its buffer is full
   * - a read of a line slot that is being written
     - cannot happen in use, because line y + 10 is written while line y is produced and no candidate lies beyond
       y + 9; lines are written in a slot only after the line that it held last is no longer used
   * - the pass-through reader and fetch
     - never meet, because a field is either original or interpolated
   * - an SPI write to a register in use
     - ``FIELD_LINES`` and ``WEIGHT_SHIFT`` take effect at the next field, weights at the next block, ``CONTROL`` at once
   * - an SPI write while ``CORE_RESET`` is 1
     - writes to ``CONTROL``, ``STATUS``, ``SCRATCH`` and ``BIST_CONTROL`` are taken; others are dropped and set
       ``STATUS.WRITE_DROPPED``
   * - a BIST request while ``ENABLE`` is 1 or a field is active
     - refused, ``STATUS.BIST_REFUSED`` is set and nothing else changes
   * - a BIST request while BIST runs
     - refused, ``STATUS.BIST_REFUSED`` is set and the run goes on
   * - a BIST request after ``VIDEO_RESET`` has cut a field
     - runs once ``FIELD_ACTIVE`` reads 0 and ``ENABLE`` is 0, whether ``VIDEO_RESET`` is still held or has been
       released
   * - a field start while BIST runs
     - the field is not processed; its output lines are blanking
   * - input FIFO full
     - cannot happen in use, because the core drains one word a cycle; an assertion in ``vid_in`` checks it
   * - output buffer full
     - production waits; it is not a stall of the line's count
   * - output buffer empty at an active pixel
     - underflow, as under Video output
   * - any port while its logic is in reset
     - takes nothing: video input in reset drops its bytes, an SPI transfer during ``rst_n`` is lost, and a field that
       started before a reset is not shown
