einbeck specification
=====================

einbeck is a 100 Hz up-converter for 625-line standard-definition video. It sits beside a companion chip that holds the
field memory and estimates motion. For every output field the companion chip sends the previous and the next input
field, one motion vector for every block of 8 pixels by 4 lines, and two field-phase flags. einbeck passes original
fields through and builds interpolated fields from a weighted median of motion-compensated candidates. It is built on
IHP SG13G2 with a full pad ring and is signed off as one flat level, ``einbeck``. The ports, timing at the pins and the
registers are in the interface note.

Rates and sizes
---------------

At 100 Hz a field line lasts 32 us, which is 1728 cycles of the 54 MHz video clock and 3200 cycles of the 100 MHz core
clock. An active line holds 720 pixels of 4:2:2 video, 1440 bytes, or 180 words of 64 bits.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - derivation
   * - line store per field
     - 20 lines
     - four banks of 1024 x 64, five line slots each
   * - words used per bank
     - 900 of 1024
     - 5 slots x 180 words
   * - vector store
     - 360 of 512 entries
     - 4 block rows x 90 blocks, at 128 entries a row
   * - throughput goal
     - 2880 cycles per line
     - 4 core cycles per output pixel, stalls included
   * - nominal issue rate
     - 1 pixel per 2 cycles
     - luma and chroma take alternate cycles in the sort network
   * - candidates
     - 10 (8 to 16, even)
     - the parameter ``CANDIDATES``, half from each field, set from the first synthesis to come nearest to the planned
       31,000 cells
   * - output buffer
     - 64 pixels of 16 bits
     - covers the 53-pixel deficit of a 2880-cycle line against a 2667-cycle active output
   * - output latency
     - 10 field lines
     - the deepest candidate line, y + 9, must be written before line y is produced

The output sends 1440 active bytes in 2667 core cycles. Production of output line y therefore starts at the EAV that
ends the active part of input line y + 9, which is 533 core cycles before the SAV of line y + 10 at which the line
starts to leave. That EAV is the first code of line y + 10. The core stops while the output buffer is full.

Interpolation
-------------

An interpolated output field is computed from the previous field P, the next field N and the block vectors of the same
field. Let L be ``FIELD_LINES``, and clamp(v, a, b) the nearest value to v in a to b.

For output pixel x (0 to 719) of output line y (0 to L - 1) we take the vector (vx, vy) of block (x / 8, y / 4), with
the division rounded down. The previous field uses the sign s = -1 and the next field s = +1.

Weight class
~~~~~~~~~~~~

The inconsistency D of a block is the sum, over its eight neighbours, of \|vx - vx'\| + \|vy - vy'\|, where (vx', vy') is
the neighbour's vector. A neighbour outside the picture counts as the block itself and adds 0. The weight class is
c = min(7, D >> ``WEIGHT_SHIFT``), and candidate i gets the 4-bit weight ``WEIGHT[c][i]``.

Candidates
~~~~~~~~~~

Each field gives K = ``CANDIDATES`` / 2 candidates, K from 4 to 8. Candidates 0 to K - 1 come from P, and K to 2K - 1 from
N in the same order. In field f with sign s, the centre line is yc = clamp(y + s vy, 0, L - 1), the line above
ya = clamp(y + s vy - 1, 0, L - 1), and the line below yb = clamp(y + s vy + 1, 0, L - 1). The shifted pixel is
xs = clamp(x + s vx, 0, 719).

.. list-table::
   :header-rows: 1

   * - k
     - kind
     - line
     - luma pixel
     - chroma pair
   * - 0
     - centre
     - yc
     - xs
     - xs / 2
   * - 1
     - line above
     - ya
     - xs
     - xs / 2
   * - 2
     - line below
     - yb
     - xs
     - xs / 2
   * - 3
     - zero vector
     - y
     - x
     - x / 2
   * - 4
     - left
     - yc
     - clamp(xs - 1, 0, 719)
     - clamp(xs / 2 - 1, 0, 359)
   * - 5
     - right
     - yc
     - clamp(xs + 1, 0, 719)
     - clamp(xs / 2 + 1, 0, 359)
   * - 6
     - zero vector left
     - y
     - clamp(x - 1, 0, 719)
     - clamp(x / 2 - 1, 0, 359)
   * - 7
     - zero vector right
     - y
     - clamp(x + 1, 0, 719)
     - clamp(x / 2 + 1, 0, 359)

The luma candidate is the Y sample of the luma pixel. The chroma candidate is the chroma sample of the chroma pair with
the parity of x: Cb for even x and Cr for odd x, which are bytes 4p and 4p + 2 of pair p. Every candidate of a stream
lies within one sample of its base position, so two adjacent words of a line always hold it.

Weighted median
~~~~~~~~~~~~~~~

Luma and chroma are computed alike, with the same weights. The candidates are sorted by value. With W the sum of all
weights, the result is the smallest sorted value v(j) whose weights up to and including j sum to at least W / 2, that
is 2 S(j) >= W. Equal values give the same result in either order. When every weight is 0, the result is the smallest
value.

Output pixel x carries the luma result as Y and the chroma result as Cb (even x) or Cr (odd x), so the output line has
the same byte layout as the input. Every result is one of the input samples, so it stays in 1 to 254.

Original fields
~~~~~~~~~~~~~~~

Output line y of an original field is line y of the shown field, byte for byte.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``vid_in``
     - video
     - finds timing codes, counts lines, packs active bytes into words and vector bytes into vectors, samples the phase
       flags, and writes the input and vector FIFOs
   * - ``line_store``
     - core
     - eight bank columns with write buffers, the line sequence, and the pass-through reader
   * - ``vector_unit``
     - core
     - keeps four block rows in the vector store, measures each block's inconsistency and looks up its weights
   * - ``fetch``
     - core
     - computes the bank, slot and word of every candidate, issues reads with conflict freeze, and selects candidate
       bytes through the crossbar
   * - ``median``
     - core
     - compare-exchange sort network carrying a weight with each value, and the weighted-median select
   * - ``out_fmt``
     - core and video
     - output buffer across the domains, timing codes delayed by 10 lines, BT.656 output
   * - ``spi_regs``
     - SPI and core
     - SPI slave, register file, write crossing, status and interrupt
   * - ``mbist``
     - core
     - March C- test of the nine macros through their BIST ports
   * - ``clk_rst``
     - all
     - reset synchronizers, soft resets, video clock watchdog, synchronizers of the SPI commands and of the underflow
       report, the pipeline and control gates with their enables, forwarded clock

Line sequence
~~~~~~~~~~~~~

``vid_in`` sends the core a field entry at the SAV of line 0, with its phase flags and whether it is valid, and a line
entry for line n at the EAV that ends the active part of line n. A field is valid when ``CONTROL.ENABLE`` is 1 and
both FIFOs have both sides out of reset at its first SAV. Words of active lines follow in the same FIFO, in order.

For a valid field, ``line_store`` takes ``FIELD_LINES`` and the phase, and at the line entry of input line n, for n
from 9 to L + 8, starts output line y = n - 9. An interpolated line goes to ``vector_unit`` and ``fetch``, an original
line to the pass-through reader. Only the shown field is written in an original field. Both are written in an
interpolated field.

Fetch pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - F0
     - accept a pixel with its block vector and weights, compute lines, slots and word addresses
   * - F1
     - bank one-hots are registered; a read is needed for every word that its stream's window lacks; a conflict is
       detected here and freezes F0 and F1 in this cycle; one requester per bank is served, chosen from a served mask
       that advances while F1 is frozen; addresses and enables drive the macro pins
   * - F2
     - macro access, read data captured in the register at the macro pins
   * - F3
     - the crossbar picks candidate bytes from the stream windows into the candidate register
   * - M1 to Mk
     - compare-exchange stages, about three comparator levels each
   * - W
     - prefix sum of the weights in sorted order and the select

Each candidate stream of each field (centre line, line above, line below, zero-vector line) keeps a window of two
tagged words. Read capture and the windows sit outside the freeze, so every word that a bank returns lands in its
window while F0 and F1 hold. Candidates reach the sort network four conflict-free cycles after the vector is accepted,
or five in a steady stream, because F1 holds a pixel for a second cycle while the sort network takes the chroma of
the one before. That second cycle also serves a second read of a bank at no cost. The weights travel with the
candidates.

Output buffer and stalls
~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer drains one pixel every 3.70 core cycles during the active part of a line, 2667 cycles in all, and
production starts 533 cycles earlier. Producers stop while fewer than 9 entries are free. At most eight pixels are
still in flight then: one in F1, two from F2 to the candidate register and four in the sort network, which each take a
pixel at most every second cycle, and one taken in the cycle of the stop. The buffer therefore never overflows, and a
line starts the active period about 55 pixels ahead. We bound how stalls may cluster: over any run of pixels of a line,
the production time, without the cycles in which the buffer was too full, must not exceed the drain time of those pixels
by more than 200 cycles. With stalls spread evenly that allows lines of about 2870 cycles: after the 55 pixels of credit
the other 665 must be made in the 2663 cycles before the last one leaves, less about 11 cycles from fetch to the buffer.
The stall case of the testbench, whose stalls fall on the blocks' first pixels, holds lines of about 2890 cycles
(verification note), and the fetch rules keep every line far shorter.

A pixel stays in F1 for at least two cycles, and until each of its reads is issued, one per bank and cycle. For the
10 candidates of the design this bounds the line:

- The line above, the centre line and the line below of a field lie in three different banks, or are one clamped line
  whose words are shared. Only the zero-vector line can share a bank with one of them.
- Within a block each stream needs at most one new word per pixel. The zero-vector stream needs one only where x mod 4
  is 0, and the lines above and below need the word of the shifted pixel, which the centre stream reads as well.
- Only the first pixel of a block, where the vector changes, can need two new centre words: the word of the left
  neighbour's chroma pair and the word of the shifted pixel. With the zero-vector word in the same bank that makes
  three reads, and the pixel takes a third cycle.
- Writes of input line y + 10 go to bank (y + 2) mod 4, which never holds the zero-vector line, and a write buffer
  empties in any cycle in which its bank is not read. A forced write would need reads of that bank in all 15 cycles
  between two input words, while the one stream that can use the bank reads two words at a block's first pixel and
  one more every four pixels. A write therefore never takes a cycle from a read in an interpolated field.
- The vector unit needs three store reads and three cycles of latency for a block, against the 16 or more cycles that
  a block takes in F1, so fetch waits for a block record only at the start of a line.

.. list-table::
   :header-rows: 1

   * - part of the longest line
     - core cycles
   * - 720 pixels at two cycles
     - 1440
   * - a third cycle at the first pixel of each of the 90 blocks
     - 90
   * - line start: the vector unit's first window and the way from F1 to the sort network
     - about 20
   * - longest line
     - about 1550

The line start is measured, with the rest, by the stall case of the testbench (verification note). Every pixel takes at
most three cycles against the 3.70 in which one drains, so once a line has started the buffer never loses ground, and
the stall bound holds for any vectors. The longest line needs about 54% of the 2870 cycles that the buffer allows.

Memories and line interleave
----------------------------

Each field is written into four single-port ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` banks. Input line n goes to bank
n mod 4, slot s = (n / 4) mod 5, at address 180 s + w for word w. A sample and its vertical neighbours always sit in
three different banks. Word w holds active bytes 8w to 8w + 7, byte 8w + b in bits 8b + 7 to 8b.

While output line y is produced, lines y - 9 to y + 9 may be read and line y + 10 is written. Line y + 10 replaces
line y - 10, so 20 line slots are exactly enough.

The macros' clock-to-output at the slow corner is 7.27 ns for the 1024x64 and 6.25 ns for the 512x16. With the 5%
derate and 0.3 ns of uncertainty that leaves under 2 ns of a 10 ns cycle, so ``A_DOUT`` drives a register placed at the
pin edge with no logic in between. ``A_MEN``, ``A_REN`` and ``A_WEN`` need 0.3 to 1.0 ns of setup, and the path from
conflict detection to those pins in the farthest column is named in the timing reports. ``A_DLY`` is tied high and the
byte masks are all ones.

Vector store
~~~~~~~~~~~~

The vectors go into one ``RM_IHPSG13_1P_512x16_c2_bm_bist``. Block row k is stored in row slot k mod 4 at address
128 (k mod 4) + b for block b. While output block row r is produced, rows r - 1, r and r + 1 are read and row r + 2
arrives. Row k arrives in input lines 4k + 2 to 4k + 5, and output line y is produced from the end of input line y + 9,
so row r + 2 starts to arrive only after the last line of row r - 2 is done, and row r + 1 is complete before the first
line of row r starts. An assertion in ``vector_unit`` fails if a row in use is overwritten. The rows stay in use until
the field ends, which is when its last line is done. A video-domain reset also resets the input FIFO's read side in
the core and so cuts the field short. ``line_store`` then starts no further line of it, and the field ends, with its
rows released, once the output line in production, if any, is done. Vector rows of L / 4 and above are dropped.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup uncertainty
   * - ``core_clk``
     - ``clk_core``
     - 10.0 ns
     - 0.3 ns
   * - ``vid_clk``
     - ``vid_clk_i``
     - 18.518 ns
     - 0.5 ns
   * - ``vid_out_clk``
     - ``vid_clk_o``, generated from ``vid_clk``
     - 18.518 ns
     - 0.5 ns
   * - ``spi_clk``
     - ``spi_sclk``
     - 40.0 ns
     - 1.0 ns

The three primary clocks are mutually asynchronous, and hold uncertainty is 50 ps on each. Crossings use wrappers:

- input words and vectors cross from video to core through Gray-pointer FIFOs of 4 and 8 entries,
- output pixels cross back through the 64-pixel output buffer, a Gray-pointer FIFO,
- register writes cross from SPI to core as held data qualified by a synchronized toggle,
- register reads return as held data that the SPI side takes after a synchronized acknowledge,
- ``CONTROL.ENABLE`` crosses to the video domain as a synchronized level, and the underflow flag comes back as a toggle.

Every crossing gets a ``set_max_delay`` bound in the constraints and an entry in the sign-off configuration. The
bound is the shorter of the two clocks' periods. A Gray pointer can change on every edge of the clock that writes
it, so its bits must all arrive within that clock's period, or the reader can sample a value that the pointer never
held. The output buffer's write pointer, which changes on ``core_clk``, therefore gets 10 ns and not the 18.518 ns
of ``vid_clk``.

Clock gating
~~~~~~~~~~~~

Most registers of ``core_clk`` and ``vid_clk`` sit behind a regional gate, which stops a whole area of the tree
while the area has no work. The unit gates hang below the regional gates: a bank column's gate clocks the macro and
its pin registers together, and fetch, the vector unit and the sort network have one each. Register-level gates come
from synthesis on register enables. At least 90% of flops sit behind a gate.

.. list-table::
   :header-rows: 1

   * - region
     - clock
     - contains
     - runs while
   * - pipeline
     - ``core_clk``
     - line store with its columns and reader, vector unit, fetch, sort network, core side of the three FIFOs
     - an entry waits in the input or vector FIFO, BIST holds the macros, a field is active, or a unit is busy
   * - control
     - ``core_clk``
     - registers and memory BIST
     - an SPI command waits, ``STATUS``, ``irq`` or the copy of ``ENABLE`` is about to change, BIST starts, runs
       or reports, an interpolated line ends, or an underflow report arrives
   * - capture
     - ``vid_clk``
     - line count, field type, word and vector capture, write side of the input and vector FIFOs
     - every timing code, from its first byte, and the active bytes of lines that carry words of a valid field or
       vectors of a valid interpolated field

The registers that run in idle sit outside the regions. On ``core_clk`` they are the reset synchronizers, the soft reset
registers, the video clock watchdog, the synchronizers of the SPI commands and of the underflow report, and the region
enables, all in ``clk_rst``, together with the read-side pointer synchronizers and side resets of the input and vector
FIFOs. The output buffer's write side leaves reset on the pipeline clock, because nothing is pushed into it before that
region has run for several cycles. On ``vid_clk`` they are the timing path, because the output carries timing codes in
every line: the code decoder, the active-byte count and the capture enable in ``vid_in``, the code history, pixel select
and encoder of ``out_fmt``, the output buffer's read side, and the video resets and watchdog toggle. The input port
registers of all four streams stay on the root as well (see below), and so does the field valid flag. That flag falls as
soon as either domain is reset, and the output must see it fall in a blanking line too, where the capture region is
closed.

A region's enable is a register beside its gate. The gate's latch thus sees a clean level, and the request, which is
an OR over units across the core, has a whole cycle to arrive. A region runs one cycle after its request, so it takes
a waiting FIFO entry or SPI command one cycle late. Single-cycle pulses into a region are requested a cycle ahead:
the end of an interpolated line by fetch, an underflow report by its receiver. The capture request starts at the
first byte of a timing code, which leaves two edges for the write-side pointer synchronizers before a push. The
core's regional gates are open during the power-on reset and the capture gate during any reset of the video domain,
so the registers behind them see clock edges while their reset is low.

The ``core_clk`` tree is designed at the clock-tree stage (``flow/clock_balance.tcl``). The tree builder places each
gate at the middle of its loads and builds one tree for each gated net. A gate whose own delay is above 0.3 ns at the
slow corner then drives its tree through an ``sg13g2_buf_8``. Last, every branch below a gate, and the branch of the
ungated registers, gets a chain of ``sg13g2_buf_1`` until its clock pins lie within 0.7 ns of the latest ``core_clk``
pin. A chain stands at a gate's output or at the head of a branch without a gate, and never between the root and a
gate, so in idle only the trunk to the gates and the ungated branch toggle. The macro clock pins hang on their
column's register tree and are balanced like registers. The latency of ``core_clk`` over all register and macro clock
pins must lie within 1.0 ns at the slow corner in ``func``. Because the gates are clocked about 2.5 ns ahead of their
registers, the gate enables, the bank column's freeze in particular, are the paths that this balance makes tighter.

The regional gates are placed like every other gate, at the middle of their direct loads, because no flow step fixes
them. In the tree of commit f66d8fc the pipeline gate stands at x = 2080 um, among the columns, ``fetch`` and the
sort network, and the control gate at x = 1185 um, between the registers and BIST. Their enables are registers in
``clk_rst`` on the ungated branch, which the balance delays towards the latest sink, while the regional gates' clock
pins lie near the root. An enable path therefore has the cycle less that lead, about 3 to 4 ns, and is timed like
any other path.

We keep the rule that gates never stand as a bank at the root, but its reason holds only between regions. It was the
insertion delay that a gate adds to the macro read paths. Inside a region that delay is common: a macro and its
read-data register share the column gate and the regional gate above it, and ``fetch`` and a column's ``A_MEN``
share the regional gate, so common path removal takes it out. It still counts on every path that leaves one tree
for another:

- ``mbist`` in the control region to the macros' BIST pins and the BIST data registers beside them in the pipeline
  region, in ``bist``,
- configuration registers into the pipeline,
- the always-on registers to either region and back,
- the first scan flops of each chain in ``shift``.

These paths see each gate in series as skew, and a register behind a regional, a unit and a register-level gate
passes three gate cells. The balance below the gates must absorb it. ``vid_clk`` gets no balance step after the
tree. The video port registers therefore stay out of the capture region, on the root as they were before the
regional gates. They take every byte and have no enable, so that synthesis puts no register-level gate ahead of
them either. The hold enables that keep the unused ``vid_next`` and ``vid_vec`` streams still act on the two stages
behind their port registers. The port registers must still lie within 3% of
the period (0.556 ns) of the clock's mean arrival over all its sinks, and the capture region and the FIFO words lie
deeper in the tree than they do. The fourth ECO round (flow/eco_close.tcl) therefore delays each port register
clocked more than 0.3 ns before that mean with a chain of buffers on its clock pin, and the input data by as much for
hold. In ``shift`` the first and last flops of each scan chain are port registers too, with 3% of the 40 ns period,
and the fifth round (flow/eco_trim.tcl) delays the video chain's last flop (``u_out_fmt.y_hold[3]``) the same way.

The routing and the ECO rounds widen the ``core_clk`` spread that the balance left (0.93 ns on placement parasitics,
1.164 ns on the routed database of the fourth round). The fifth round trims it on the routed wires. Every highest
tree cell below a gate whose clock pins all arrive early enough gets a chain of ``sg13g2_buf_1`` ahead of its input,
until its earliest pin lies 0.9 ns before the latest ``core_clk`` pin. A gate on that list gets an ``sg13g2_buf_4``
on its output, which then drives its loads, so that no chain stands above a gate. In run signoff-trim the early
branches were three leaves of the pipeline tree (2,650 pins), the gates of the first four line store columns, two
``fetch`` branches, the vector unit's gate and two register-level gates.
``STATUS.PIPELINE_CLOCK`` and ``STATUS.CONTROL_CLOCK`` let the host and the testbench see the state of the two core
regions.

Timing margins
~~~~~~~~~~~~~~

Sign-off allows no negative slack at any corner in any mode, and the layout must give the same result from every
clean checkout. The routed database passes through six ECO rounds. The first five repair on the flow's own timing,
which reads the routed wires but gives new cells no wire until the router has run. In run signoff-empty the fifth
round's hold estimate after repair was 0.134 ns at the slow corner, and sign-off read 0.069 ns. A rebuild of the same
commit from another clean clone read -0.017 ns on a scan path from the control region to an always-on register, which
the round had left alone.

The sixth round (flow/eco_hold.tcl) therefore judges hold as sign-off does, after every other change:

- parasitics come from sign-off's extraction (the kit's cut resistances and the platform's rules), with capacitance
  scaled by 1.12 at the slow corner and 0.88 at the fast one,
- each mode's SDC is read with one corner's Liberty in a session of its own, since a session with several corners
  mixes them on generated clocks,
- every register and SRAM input under 0.05 ns of hold at any corner gets delay cells beside it, and only their nets
  are routed again, so no clock net changes,
- a second pass times the result again and mends what the first pass's routing took back.

The hold margin of 0.05 ns covers what the round's own routing changes. On the signoff-empty database the first
pass's routing moved no pin with less than 0.3 ns of hold by more than 11 ps, and the second pass had one pin to
mend, 0.1 ps under the margin. The round repairs each build on its own timing, so the margin holds for any database
that the earlier rounds give. Two builds of release 1.2 from clean clones parted in the fourth round, where a list was
sorted by memory address (runs/rebuild-twice.rst), and each was repaired to the margin. Setup keeps its own margin: a chain stops where the pin's worst setup
slack over all modes and corners could not pay 0.75 ns a delay cell and still keep 0.2 ns.

Resets
------

Every domain has a reset synchronizer on ``rst_n`` with asynchronous assertion. In test mode the synchronizers are
bypassed, so ``rst_n`` reaches every flop.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it keeps
   * - ``rst_n``
     - everything, registers to their reset values
     - nothing
   * - ``CONTROL.CORE_RESET``
     - the core pipeline: line store sequence, vector unit, fetch, sort network, output buffer, and both FIFO
       directions
     - registers, the SPI write crossing, memory BIST, the video domain
   * - ``CONTROL.VIDEO_RESET``
     - ``vid_in``, the video side of ``out_fmt``, and both FIFO directions
     - registers, the core pipeline apart from the FIFOs
   * - video clock lost
     - as both soft resets together, until the clock has run again for 16 toggles
     - registers, memory BIST
   * - ``spi_cs_n`` high
     - the SPI bit counter and shift register
     - the held write, its toggle, and all registers

Each FIFO between clock domains is reset by both domains' resets, each synchronized into the other side, and its write
side accepts nothing until both sides are out of reset. After any reset, video input resumes at the next field's first
SAV, and the output carries blanking until a field that started after the reset is shown.

The register file and the receiving end of the SPI write crossing are reset by ``rst_n`` alone, so a soft reset never
clears its own request. On leaving reset the receiver takes the synchronized toggle as its previous value, so no write
is replayed. The SPI side's toggle, held address and held data are also reset by ``rst_n`` alone, so raising
``spi_cs_n`` right after a write neither loses it nor makes a second edge.

The video clock can stop without warning. A toggle flop on ``vid_clk`` is synchronized into ``core_clk``, and a
watchdog that sees no edge for 64 core cycles holds the video domain and the core pipeline in reset and sets
``STATUS.VIDEO_LOST``. This clears the output buffer and any part of a line left in it. The watchdog releases after 16
edges, and the output then resumes at the next field as after any reset. ``VIDEO_LOST`` is set in every cycle while
the watchdog holds the reset, so clearing it takes effect only after the watchdog has released. The watchdog is off in
test mode.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - held by case analysis
     - clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 0
     - as above
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, BIST enable 1
     - as above
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - every clock at 40 ns from its own pad

Scan is full muxed-D scan with one chain group per clock domain, so no chain mixes clocks. Eight core chains run from
``vid_prev[7:0]`` to ``vid_out[7:0]``, the video chain from ``vid_vec[0]`` to ``irq``, and the SPI chain from
``vid_vec[1]`` to ``bist_done``. Each chain starts at the flop nearest its scan-in pad that no clock gate drives, so its
scan input's hold is checked against the ungated branch of the tree. In shift mode each scan input and output is timed
against the clock of its own chain, with the budget of its pad. The output multiplexers for scan sit in the chip top.
Clock gates pass the clock while ``scan_en`` is 1.

Memory BIST
~~~~~~~~~~~

A write of ``BIST_CONTROL.START`` runs a March C- test over all nine macros at speed on ``core_clk``, one macro at a
time, with the vector store first. BIST runs only while video processing is stopped (``ENABLE`` 0 and no field active).
A request at any other time is refused and sets ``STATUS.BIST_REFUSED``. Every ``A_MEN`` is held low for two cycles
around each change of ``A_BIST_EN``, as the macro datasheet requires. At the end ``STATUS.BIST_DONE`` is set, and
``STATUS.BIST_FAIL`` with ``BIST_RESULT`` if a macro failed. After BIST the line slots and vector rows hold test
patterns, which no later field reads because every shown field writes its own lines first.

Memory BIST is reset by ``rst_n`` alone, so it also runs while the video clock is stopped or a soft reset is held. So
are the BIST data registers beside each macro and the read-data registers at the macro pins, which return BIST reads
as well as functional ones. A bank column's clock gate stays open while BIST holds the macros.

``mbist`` sits at the east end of the band and drives all nine macros. The hold, ``A_BIST_EN``, the strobes and the
address reach the macro pins directly. The strobes and the address have more than 4 ns to spare at the slow corner,
and the hold and ``A_BIST_EN`` change only four cycles away from any access. The data bit of the March pattern drives
every ``A_BIST_DIN`` pin, 528 in all, and was the worst setup path of the release. Each bank column and the vector
unit therefore register it beside their macro, on the column clock that the macro shares, and each register drives
only the 64 or 16 pins of its own macro. ``mbist`` sends the bit a cycle ahead of its access, so that it reaches the
pins in the same cycle as the address and ``A_BIST_WEN``. The read data returns to ``mbist`` two cycles after the
read, where it is compared with the bit sent for that read three cycles earlier.

At the pins ``A_MEN`` and ``A_BIST_MEN`` are low for four cycles before ``A_BIST_EN`` rises and four after, and for
four cycles before it falls and four after. A run lasts 87,088 core cycles: 10 for each of the 8,704 words of the nine
macros, and 48 for twelve waits of four cycles (before ``A_BIST_EN`` rises, before each macro, after the last macro
and after ``A_BIST_EN`` falls).

Testing one macro at a time keeps the array current to one access per cycle, against about 0.6 accesses per cycle over
eight banks in the interpolated workload.

Floorplan
---------

The die is a rectangle whose width is set by the south pad row. Pad cells are 80 um wide and 180 um deep, with the
70 um bond pad and the 70 um seal ring offset outside them, so a pad row starts 320 um from the die edge. The 40 south
pads at an 85 um pitch make the die 2 x 320 + 40 x 85 = 4040 um wide. The core starts 35 um inside the pad rows,
which leaves room for the core ring, and is 3329.28 um wide.

The die height follows from 53% utilization outside macros and halos. The first estimate was 1900 um, which gave a
core of 3329.28 x 1186.92 um and 1.664 mm2 outside macros and halos. Placement with scan filled 47.5% of it with
0.791 mm2 of cells. The RTL froze at commit 9f5740f, and the outline was then set from that placed cell area
(``flow/floorplan.py`` computes it in 10 um steps). A later RTL change needs a reason from a report, a review or a
failing test.

.. list-table::
   :header-rows: 1

   * - item
     - value at RTL freeze
   * - die
     - 4040 x 1850 um (``die_area_um2`` 7,474,000)
   * - core
     - 3329.28 x 1137.78 um at (355.2, 355.32)
   * - area outside macros and halos
     - 1.501 mm2, 52.7% filled by 0.791 mm2 of placed cells

.. list-table::
   :header-rows: 1

   * - edge
     - pads, in order
   * - south, west to east
     - ``vid_phase[1:0]``, ``vid_vec[7:0]``, ``vid_clk_i``, ``vid_prev[7:0]``, ``vid_next[7:0]``, IOVDD, IOVSS,
       ``vid_out[7:4]``, ``vid_clk_o``, ``vid_out[3:0]``, IOVSS, IOVDD
   * - west, south to north
     - VSS, VDD, VSS, VDD, ``clk_core``, ``rst_n``, ``test_mode``, ``scan_en``, ``irq``, IOVSS, IOVDD
   * - east, south to north
     - VSS, VDD, VSS, VDD, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``bist_done``, IOVSS, IOVDD
   * - north, west to east
     - VDD, VSS, IOVDD, IOVSS, VDD, VSS, IOVSS, IOVDD

The south edge carries the 36 video pads in the companion chip's ball order with two I/O supply pairs among the
outputs, and no core supply. The core supply pads of the west and east edges sit nearest the south corners, because
the south macro row is farthest from any other core pad.

The macros form two rows of four 784.48 x 336.46 um banks. P0 to P3 lie along the core's north edge in R0 with their
pins facing south, and N0 to N3 along the south edge in MX with their pins facing north, so column j holds P_j above
N_j. The south row leaves three 50 um channels between its macros for the video pad wires, which cross it on Metal2
and Metal4. The north row keeps the same columns. Each pin edge has a 20 um halo, and the read-data registers sit
within 25 um of ``A_DOUT``. The logic band between the rows holds the bank columns under each macro's pin edge, fetch
and the sort network at the centre, the vector store (236.8 x 191.34 um) at the west end and the SPI, register and BIST
logic towards the east end.

Power grid
----------

Signals use Metal1 to Metal5. The core ring (two 10 um rings on TopMetal1 and TopMetal2, 5 um apart, since the kit
asks for 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um: rule TM2.bR, the kit's layout
rules, section 5.25 TopMetal2) is fed only at the core supply pads. TopMetal1 and TopMetal2 straps of 4 um at a 75.6
um pitch cover the core, and the Metal1 rails of the rows join TopMetal1. The TopMetal2 straps over the south macro
row run the full core width from the west ring to the east ring. Metal5 straps of 2 um at a 40 um pitch cross each
SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join TopMetal1 above.

The static IR budget is 2% of the supply on each core rail at 1.25 times the interpolated workload's power, which is
1.6% at the workload's own power. The drop is judged with the supply fed only at the pads. The largest drop is expected
at the south macro row, because the south edge has no core pads.

Power scenarios
---------------

Three workloads of the testbench give the activity on the final netlist: interpolated fields (``test=workload``, full
load), original-field pass-through (``test=passthrough``) and idle (``test=idle``: configured, ``ENABLE`` set, no
field starting). The budgets are set against full load:

.. list-table::
   :header-rows: 1

   * - scenario
     - budget
   * - idle
     - standard-cell power at most 15% of full load's
   * - pass-through
     - standard-cell power and total core power each at most 45% of full load's
   * - pass-through, each line-buffer macro
     - ``A_MEN`` high on under 5% of core cycles

In pass-through ``fetch``, ``vector_unit`` and ``median`` are gated off and only the banks of the shown field are
enabled, each for 180 writes and 180 reads per four lines (2.8% of its cycles). In an original field the capture
region runs only through the timing codes and the active bytes of the field's active lines. In idle the pipeline and
control regions are closed, and the capture region runs only for the four video cycles that follow the first byte of
each timing code.
