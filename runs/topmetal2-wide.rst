TopMetal2 wide-line space
=========================

The kit's layout rules (section 5.25 TopMetal2) hold rule TM2.bR: two TopMetal2 lines stand at least 5.0 um apart
where at least one of them is wider than 5.0 um and they run side by side for more than 50.0 um, except inside
inductor regions. The core ring of releases 1.0 to 1.4 is two 10 um rings 2 um apart, on TopMetal1 at the west and
east sides and on TopMetal2 at the north and south sides, where the two rings run side by side for 3358.28 um. Release
1.4's layout therefore breaks TM2.bR twice, at (2019.84, 339.82) and (2019.84, 1508.60), the middles of the south and
north ring pairs. Sign-off passed that layout: its drc runs the kit's KLayout deck, and the deck does not find the
rule's markers.

Why the deck finds nothing
--------------------------

The deck's table ``topmetal2`` (with the kit's recommended rules on, which is the deck's default) forms the wide part
of TopMetal2 by shrinking and growing by 2.5 um, and then takes the separation between TopMetal2 and that wide part,
with a projection of more than 50 um. A wide line is on both layers, and KLayout's separation check between two
layers that overlap there reports no pair. In KLayout 0.30.8, with two 100 x 10 um boxes 2 um apart:

.. code-block:: none

   separation_check(TopMetal2, its wide part, 5 um)   0 edge pairs
   separation_check(one box, the other box, 5 um)       1 edge pair
   space_check(TopMetal2, 5 um, projection > 50 um)     1 edge pair

The deck itself, run with ``tables=topmetal2``, ``no_feol=true`` and ``no_beol=true`` as in
``scripts/wells_drc.py``, reported no TM2.bR marker on the floorplan below with the rings 2 um apart, in deep mode and
in tiled mode.

The own check
-------------

``scripts/topmetal2_drc.py`` measures the rule directly: the spaces under 5.0 um between TopMetal2 edges that face
each other over more than 50.0 um, kept where one of the two edges lies on a part wider than 5.0 um. ``make
drc-topmetal2`` runs it on the chip GDS, and ``make signoff`` runs it with the other own checks. ``make
drc-topmetal2-cases``, a CI step, shows it failing with two markers on ``tests/cases/topmetal2_bad.json`` and passing
``tests/cases/topmetal2_good.json``.

On the floorplan of commit 2a6512f (``2_3_floorplan_tapcell.odb``, with the power grid of flow/pdn.tcl and the
straps of flow/pad_straps.tcl inserted and the design written as DEF, then read by KLayout with the pads' and SRAMs'
GDS), once with the rings 2 um apart and once with them 5 um apart:

.. code-block:: none

   rings 2 um apart
   topmetal2: old.gds top einbeck, 130 TopMetal2 polygons, 2 facing spaces under 5.0 um over 50.0 um, 0 s
     TM2.bR at (2019.84, 339.82): space 2.00 um over 3358.28 um
     TM2.bR at (2019.84, 1508.60): space 2.00 um over 3358.28 um
   FAIL topmetal2: 2 markers of TM2.bR

   rings 5 um apart (commit 2a6512f)
   topmetal2: floorplan.gds top einbeck, 130 TopMetal2 polygons, 0 facing spaces under 5.0 um over 50.0 um, 0 s
   PASS topmetal2: no marker of TM2.bR

The two markers are the two that release 1.4's layout carries. The fix, commit 2a6512f, sets the rings 5 um apart
on both layers; the outer ring moves 3 um out, and the 35 um between the core and the pad rows still holds the
29.5 um of offset and rings.
