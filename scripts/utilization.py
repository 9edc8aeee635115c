import argparse
import os
import sys

import odb

# Filler and decap cells only pad the rows, so they are not counted as placed logic.
PADDING_PREFIXES = ("sg13g2_fill", "sg13g2_decap")


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def clip(box, core):
    clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def touches(one, two):
    return one[0] <= two[2] and two[0] <= one[2] and one[1] <= two[3] and two[1] <= one[3]


def union_area(boxes):
    """Area covered by a set of rectangles, each counted once where they overlap."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="Standard-cell utilization of the core outside macros and halos.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--max-percent", type=float, default=53.0)
    parser.add_argument("--report-only", action="store_true",
                        help="give the figure without a verdict, for a database after the clock tree")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{args.odb} holds no block")
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    if core[2] <= core[0] or core[3] <= core[1]:
        fail(f"{args.odb} has no core area")

    # MACROS AND HALOS
    macros, halos, unplaced = [], [], []
    cell_area, cells, outside = 0.0, 0, []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            if not inst.isPlaced():
                unplaced.append(inst.getName())
                continue
            box = box_um(inst.getBBox(), dbu)
            macros.append(box)
            halo = inst.getHalo()
            if halo is not None:
                halos.append((box[0] - halo.xMin() / dbu, box[1] - halo.yMin() / dbu,
                              box[2] + halo.xMax() / dbu, box[3] + halo.yMax() / dbu))
            continue
        if not master.getType().startswith("CORE") or master.getName().startswith(PADDING_PREFIXES):
            continue

        # STANDARD CELLS
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        box = box_um(inst.getBBox(), dbu)
        if clip(box, core) != box:
            outside.append(inst.getName())
        cell_area += (box[2] - box[0]) * (box[3] - box[1])
        cells += 1

    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, the first {unplaced[0]}")
    if outside:
        fail(f"{len(outside)} standard cells lie outside the core, the first {outside[0]}")
    if not macros or cells == 0:
        fail(f"{len(macros)} macros and {cells} standard cells found")

    # Hard placement blockages that touch a macro are its halo, as the floorplan script creates them.
    others = 0
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = box_um(blockage.getBBox(), dbu)
        if any(touches(box, macro) for macro in macros):
            halos.append(box)
        else:
            others += 1
    bare = [macro for macro in macros if not any(touches(macro, halo) for halo in halos)]
    if bare:
        fail(f"{len(bare)} of {len(macros)} macros have no halo, so the free area is not defined")

    # FIGURE
    taken = union_area([box for box in (clip(box, core) for box in macros + halos) if box])
    free = (core[2] - core[0]) * (core[3] - core[1]) - taken
    if free <= 0:
        fail(f"macros and halos cover the whole core of {args.odb}")
    percent = 100.0 * cell_area / free
    print(f"database {os.path.abspath(args.odb)}")
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(macros)} macros and {len(halos)} halos "
          f"cover {taken / 1e6:.4f} mm2, {others} other hard blockages not counted")
    print(f"standard cells {cells}, {cell_area / 1e6:.4f} mm2 in {free / 1e6:.4f} mm2 outside macros and halos")
    print(f"FIGURE utilization_pct {percent:.2f}")
    if args.report_only:
        print(f"utilization not judged: the {args.max_percent:g}% target applies to the placed database")
        return
    verdict = "PASS" if percent <= args.max_percent else "FAIL"
    print(f"{verdict} utilization: {percent:.2f}% outside macros and halos, at most {args.max_percent:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
