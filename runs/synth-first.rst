First synthesis and the choice of CANDIDATES
============================================

We synthesized the full RTL with the project's flow (``make synth``, Yosys with ABC in area mode, flat, register-level
clock gates from synthesis) for three values of ``CANDIDATES`` and counted the cells of ``1_2_yosys.v``. Logic cells
leave out buffers and tie cells, as the size check counts them. Pads (70) and macros (9) are included.

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - cells
     - buffers and ties
     - logic cells
     - flip-flops
     - clock gates
     - area incl. macros and pads (um2)
   * - 10
     - 38,641
     - 7,772
     - 30,869
     - 7,794
     - 266
     - 3,835,097
   * - 12
     - 41,794
     - 8,245
     - 33,549
     - 8,097
     - 267
     - 3,876,715
   * - 14
     - 47,267
     - 9,406
     - 37,861
     - 8,423
     - 274
     - 3,931,680

The planned size is 31,000 cells, so we set ``CANDIDATES`` to 10, which comes within 0.5% of it. Each step of two
candidates adds about 3,000 logic cells, most of them in the crossbar of ``fetch`` and the sort network of ``median``.
With 10 candidates each field gives the centre, line above, line below, zero-vector and left candidates.

The counts for 10 and 14 come from the RTL of commit b0426df with only the parameter set. The count for 12 was taken
from the RTL just before that commit, which differs from it in the parameter and in two small fixes (the BIST reset
and one register in ``spi_regs``). Standard-cell area at 10 is about 0.68 mm2 before scan insertion.
