Antenna rules on the chip GDS, strict copy of the kit's deck
============================================================

A probe on the signed-off chip GDS of run signoff-trim (``build/flow/orfs/results/ihp-sg13g2/einbeck/eco_trim/
einbeck.gds``, sha256 ``5757375e...ddddd1b``), run by hand outside the flow; nothing of it is committed but this
record.

Why
---

Sign-off's ``antenna`` check runs ``check_antennas`` on the routed database. The sign-off command's help (``signoff
help closing``, section ihp-sg13g2) warns that nets which cross the edge of a hardened block can break the antenna
rule in the GDS while ``check_antennas`` passes, that sign-off does not see them, and that the kit's own
``antenna.drc`` passes most of them, since it takes any driver that a higher metal joins as a diode. It gives a
stricter copy of the deck, in which a net counts as protected only by a diode of over 0.16 um2 on that net, and
states that a ratio up to 220 against the limit of 200 may stand. The SRAMs are such blocks here. The flow puts a
diode at every SRAM input that logic drives (``flow/pre_global_route.tcl``) and leaves the gates that the SRAM
outputs drive to ``repair_antennas``.

What ran
--------

The copy was made with the help's three ``sed`` edits of ``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/
rule_decks/antenna.drc`` (the diode presence forced to 0, the diode area joined to each ratio, ``script_dir`` set to
the kit's deck folder), written to a scratch folder, then::

   klayout -b -r strict.drc -rd input=einbeck.gds -rd topcell=einbeck -rd report=antenna.lyrdb -rd threads=3

on commit 63dcb7d's build folder, beside other runs. It took 27 min 15 s (27 min of CPU).

Result
------

10 markers, all on one net: two gate polygons (x 1001.90 to 1002.03 um, y 1131.0 to 1133.4 um), each reported for
Ant.b on Metal3, Metal4, Metal5, TopMetal1 and TopMetal2, since the rule is cumulative.

.. list-table::
   :header-rows: 1

   * - net
     - gates
     - ratio
   * - ``u_core.u_line_store.gen_column[0].u_column.head_data[51]``
     - input A of ``sram_hold_68`` (``sg13g2_dlygate4sd3_1``, one of the hold delay cells that ``flow/post_cts.tcl``
       puts ahead of late SRAM inputs); the net also reaches the SCD pin of ``tail_data[51]``'s scan flop. Its
       driver is ``head_data[51]``'s flop.
     - 202.45 against 200 (Metal3 alone 195.7, Metal1 and Metal2 6.7)

No other net is over 200, and no Ant.a, Ant.c, Ant.d to Ant.i marker was written. The one net lies within the 220
that the help allows; it is left as it is, and listed here as a weakness. The net lies one cell ahead of an SRAM
input: its long Metal3 run ends on the delay cell's small input gate, and the flow's diodes sit on the nets at the
SRAM pins (``macro_diode_76`` on this one's output net).

The kit's unmodified ``antenna.drc`` was not run on its own in this probe.

Again on the chip GDS of run signoff-empty
------------------------------------------

The same strict copy, made again with the help's three edits, on the chip GDS of run signoff-empty (release 1.1,
sha256 ``f6d21a37...e7ce036e``) at three threads, alone with a CI run on the machine: 12 min 39 s. 10 markers, at
the same two gate polygons (x 1001.90 to 1002.03 um, y 1131.025 to 1131.445 and 1132.99 to 1133.41 um), Ant.b on
Metal3 to TopMetal2, no diode on the net, cumulative ratio 202.22 (Metal3 alone 197.02). The net was not named again
from the database; the place is the one found above. It stays a weakness within the 220 that the help lets stand.


On the chip GDS of release 1.4
------------------------------

The same strict copy, made again with the help's three edits, on the chip GDS of the release 1.4 build (commit
d06ec7f, sha256 ``357fb540...94cd92da``), at one thread beside the build's sign-off: 15 min 43 s. 18
markers on two nets, none on the earlier place, all Ant.b with no diode on the net:

.. list-table::
   :header-rows: 1

   * - gate polygons (um)
     - layers reported
     - cumulative ratio
   * - x 1071.53 to 1071.92, y 1104.35 to 1106.82 (two gates)
     - Metal3 to TopMetal2
     - 200.5 (Metal3 165.8, Metal2 33.8)
   * - x 2866.90 to 2867.92, y 798.30 to 800.77 (two gates)
     - Metal4 to TopMetal2
     - 200.2 (Metal3 192.5)

The nets were not named from the database. Both stay a weakness within the 220 that the help lets stand.
