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
     - +64 for even b + k, else -64
     - +8 for even (b / 2) + k, else -8
   * - zero
     - 5
     - 0
     - 0

Vectors are sent as bytes in two's complement, vx first. A field in the stream is L active lines followed by 12
blanking lines, with the F bit alternating from field to field. Before the first field the testbench sends 12 blanking
lines.

Case files
----------

``tests/cases/generate.py`` writes each case into ``tests/cases/NAME/`` with the model. The files are ``$readmemh``
text, one value a line:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``case.hex``
     - seed (8 digits), L, number of fields F, CANDIDATES, then for each field one byte: phase flags in bits 5:4 and the
       vector pattern in bits 3:0
   * - ``regs.hex``
     - the register writes made before video starts, address and data alternating, ended by FFFF
   * - ``inputs.hex``
     - CRC-32 of every active input line of every field, previous then next, and of every field's vector bytes
   * - ``expected.hex``
     - CRC-32 of the 1440 active bytes of every output line of every field, each field computed as if it is shown

The CRC is the common CRC-32 (reflected polynomial 0xEDB88320, initial value and final xor 0xFFFFFFFF). The
testbench first checks its own input lines against ``inputs.hex``, so a difference between its pattern generator and the
model's shows up as such. The testbench knows from its own scenario which fields are shown. A field that is not shown
must carry blanking in every active line that it sends.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - sustained interpolated fields with random vectors; prints ``FIGURE line_cycles N`` from ``LINE_CYCLES``; gives the
       full-load activity for power
   * - ``test=passthrough``
     - original fields only, alternating the shown stream; pass-through activity for power
   * - ``test=idle``
     - configured with ``ENABLE`` set and no video; idle activity for power
   * - ``test=conflict``
     - vy = 4 with vx changing every block, the worst bank-conflict case, compared with the model
   * - ``test=pan``
     - vy = 0 with vx = 8 and then 64; line cycles reported
   * - ``test=edges``
     - vectors at +-64 and +-8 at the picture edges, original and interpolated fields alternating, output timing checked
   * - ``test=reset_core``
     - ``CORE_RESET`` in mid-line, then the first access after it ends
   * - ``test=reset_video``
     - ``VIDEO_RESET`` in mid-line, then the first access after it ends
   * - ``test=reset_spi``
     - ``spi_cs_n`` raised in mid-transfer and right after a write, and the first SPI write after power-up
   * - ``test=bist``
     - BIST requested mid-field and refused, then run, then video resumed
   * - ``test=clock_stop``
     - ``vid_clk_i`` stopped in mid-line with pixels in the output buffer, then restarted

Every run fails on an output line that differs from the model, on a timing code that is not the input's delayed by 10
lines, on ``STATUS.UNDERFLOW``, and on a watchdog time-out. An assertion in the RTL fails a run if a vector row in use
is overwritten.
