The kit's extra DRC rules
=========================

Sign-off runs the kit's main deck and its density rules on every run, and leaves the extra rules (the maximal deck)
out of a release of over 10,000 cells. Two earlier attempts had not finished the extra rules' front-end part after
100 minutes (runs signoff-first and signoff-make), so the configuration kept them off and they had never run on this
chip. We ran sign-off's drc check once with them on, on the chip GDS of run signoff-empty (commit 28b2129), from a
copy of signoff/einbeck.toml with ``extra_rules = true`` and nothing else changed, in its own output folder:

.. code-block:: none

   signoff run COPY/einbeck.toml --only drc -j 3 --out COPY/out

The machine ran two flow builds and a testbench at the same time, so the times below are longer than on an idle
machine.

Result
------

.. code-block:: none

   PASS  drc          3 of 3 items passed, 5664 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x16_c2_bm_bist,
             bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, ... (the kit's)
           note: not counted: 46 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2)
   SIGNOFF PARTIAL einbeck (not signed off): 1 passed; not run: lock, design, ...

The deck item reads "ran 863 KLayout rules, density". The extra rules ran in six parts, and each log ends with
"Number of DRC errors for maximum rule set: 0". The longest part took 5,252 s, the others 413 to 1,419 s.

.. list-table::
   :header-rows: 1

   * - deck
     - markers
     - time
   * - main rules (front end, back end, wells) and density
     - 0
     - about 50 min
   * - extra rules, six parts side by side
     - 0
     - 88 min for the longest part
   * - whole check
     - 0 (46 pad-exit markers noted, not counted)
     - 94 min

No rule is broken, so nothing needed a fix. The check fits within the sign-off command's time-outs at this design's
``patience = 4``. It is about an hour longer than the drc check without the extra rules (28 min in run
signoff-empty), and it runs beside the other checks, so it lengthens a ``make signoff`` by about that much.
