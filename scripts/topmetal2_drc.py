#!/usr/bin/env python3
"""Check the kit's wide-line spacing rule of TopMetal2, TM2.bR, on the chip GDS.

The rule (the kit's layout rules, section 5.25 TopMetal2): two TopMetal2 lines stand at least 5.0 um apart where
at least one of them is wider than 5.0 um and they run side by side for more than 50.0 um; it is not checked inside
inductor regions. The kit's KLayout deck writes the rule as a separation between TopMetal2 and its own wide part,
and that finds nothing whenever the wide line is itself on TopMetal2, so sign-off's drc, which runs the deck, does
not report it (runs/topmetal2-wide.rst). This check measures the rule directly: every space under
5.0 um between TopMetal2 edges that face each other over more than 50.0 um, kept where one of the two edges lies
on a part wider than 5.0 um. A case file adds boxes, to the chip GDS or to an empty cell, to show that the check
fails on a bad input.
"""
import argparse
import json
import os
import sys
import time

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="the chip GDS; without it the case's boxes stand alone")
    parser.add_argument("--case", help="JSON file: boxes to add, each a layer 'L/D' and a box in um")
    args = parser.parse_args()

    if args.gds and not os.path.isfile(args.gds):
        sys.exit(f"FAIL topmetal2: no GDS {args.gds}")
    if not args.gds and not args.case:
        sys.exit("FAIL topmetal2: neither a GDS nor a case to check")
    start = time.time()
    layout = db.Layout()
    if args.gds:
        layout.read(args.gds)
        top = layout.top_cell()
    else:
        layout.dbu = 0.001
        top = layout.create_cell("case")
    case = json.load(open(args.case)) if args.case else {}
    for shape in case.get("boxes", []):
        layer, datatype = map(int, shape["layer"].split("/"))
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*shape["box"]))

    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is None:
        sys.exit(f"FAIL topmetal2: no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {args.gds or args.case}")
    metal = db.Region(top.begin_shapes_rec(metal_index))
    metal.merge()
    inductor_index = layout.find_layer(*INDUCTOR)
    if inductor_index is not None:
        metal -= db.Region(top.begin_shapes_rec(inductor_index))
    if metal.is_empty():
        sys.exit("FAIL topmetal2: TopMetal2 holds no shape")

    def um(value):
        return int(round(value / layout.dbu))

    # A part wider than 5.0 um survives shrinking by half that width and growing back; its boundary, grown by a
    # database unit, holds the edges of the wide lines.
    wide = metal.sized(-um(WIDTH / 2)).sized(um(WIDTH / 2))
    wide_band = wide.edges().extended(1, 1, 1, 1, True)
    pairs = metal.space_check(um(SPACE), False, db.Metrics.Projection, None, um(RUN) + 1, None)
    markers = []
    for pair in pairs.each():
        first = db.Edges([pair.first]).inside_part(wide_band)
        second = db.Edges([pair.second]).inside_part(wide_band)
        if first.length() > 0 or second.length() > 0:
            box = pair.bbox()
            centre = box.center()
            markers.append((centre.x * layout.dbu, centre.y * layout.dbu, pair.distance() * layout.dbu,
                            max(pair.first.length(), pair.second.length()) * layout.dbu))
    seconds = time.time() - start
    name = os.path.basename(args.gds or args.case)
    print(f"topmetal2: {name} top {top.name}, {metal.count()} TopMetal2 polygons, {len(pairs)} facing spaces under "
          f"{SPACE} um over {RUN} um, {seconds:.0f} s")
    for x, y, space, run in sorted(markers):
        print(f"  TM2.bR at ({x:.2f}, {y:.2f}): space {space:.2f} um over {run:.2f} um")
    if markers:
        print(f"FAIL topmetal2: {len(markers)} markers of TM2.bR")
        return 1
    print("PASS topmetal2: no marker of TM2.bR")
    return 0


if __name__ == "__main__":
    sys.exit(main())
