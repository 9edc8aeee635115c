Whole sign-off run on the signoff-make layout
=============================================

Run signoff-make stopped with one DRC deck unfinished, so it gave no verdict. Here the same routed database was
signed off again, whole, while the flow was rebuilt beside it for the next run. We streamed the chip GDS again from
that run's ECO stream with ``flow/chip_gds.py`` of commit 5474883 (fill boxes moved to the manufacturing grid
instead of shrunk), and ran the sign-off command with the configuration of commit 02465c9:

.. code-block:: none

   signoff run signoff/einbeck.toml -D results=<copy of the signoff-make results> -j 4 --out build/signoff/snap

The configuration leaves out the kit's extra rules (``[decks] extra_rules = false``). A release leaves them out
above 10,000 cells as well, and their front-end part had not finished after 100 minutes in runs signoff-first and
signoff-make. The command notes this on every run. The run took 88 minutes at 4 jobs beside the flow.

Verdict
-------

.. code-block:: none

   SIGNOFF FAIL einbeck (not signed off): 25 passed; failed: record; open: drc, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults

Every check ran to its end. The one failure that is not on the pending list is ``record``: the run was made
without ``--record``, and no runs/signoff.csv had been committed yet. The figures are those of signoff-make
(the same database), apart from DRC.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, crossings, placement, antenna, grid, coverage, bench, parasitics,
       corners, routing, exceptions, constrained, sdc, macros, lvs, power, ir, rtl, gatesim, mutants, goals
     - pass
   * - slack
     - open, 52 of 63 items: setup -0.858 ns in func and bist at the slow corner, hold -1.754 ns in func and bist
       and -3.004 ns in shift (slow corner)
   * - clocks
     - open, 24 of 27 items: clock-pin slew at typical 365.9 ps, 90 of 7,813 pins over 150 ps
   * - electrical
     - open, 19 of 28 items: slew on 21 pins (3.067 ns against 2.507 ns), capacitance on 10 pins (364.2 fF)
   * - drc
     - open, 3 of 7 items, 234 markers counted (below)
   * - record
     - fail: no runs/signoff.csv

DRC
---

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - place and cause
   * - ``NW.b1``
     - 68 counted (134 in the wells deck)
     - 1.66 um PWell strips between NWell columns inside the vector store, x 558 to 586 um and y 884 to 1030 um,
       which is the array part of the macro (its ``VDDARRAY!`` pins span y 45.5 to 191.3 um of the cell). The kit's
       nwell table finds none on the macro's own GDS (nor on the 1024x64 bank's), and the eight banks show none in
       the chip. The cause is not settled
   * - ``TV2.a``, ``TV2.b``
     - 80 and 85
     - pad strap via arrays on pdngen's TopVia2 arrays. The pad ring fix of commit 58bc081 came after this layout
   * - ``TM1.b``
     - 1
     - at (2639.4, 1502.6) um beside a north pad strap, not analysed
   * - ``Pad.fR_*``
     - 896, noted and not counted
     - the kit's bond pad against its I/O cell, which the command notes and does not count
   * - front-end, density, fill width and grid
     - none
     - the fill faults of signoff-make (205 fill bars 0.995 um wide) are gone
