import argparse
import json
import re
import sys

import odb

# PAD RING
def expand(*groups):
    names = []
    for group in groups:
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", group)
        if bus:
            first, last = int(bus[2]), int(bus[3])
            step = -1 if first > last else 1
            names += [f"{bus[1]}[{i}]" for i in range(first, last + step, step)]
        else:
            names.append(group)
    return names


PAD_ORDER = {
    "south": expand("vid_phase[1:0]", "vid_vec[7:0]", "vid_clk_i", "vid_prev[7:0]", "vid_next[7:0]", "IOVDD", "IOVSS",
                    "vid_out[7:4]", "vid_clk_o", "vid_out[3:0]", "IOVSS", "IOVDD"),
    "west": expand("VSS", "VDD", "VSS", "VDD", "clk_core", "rst_n", "test_mode", "scan_en", "irq", "IOVSS", "IOVDD"),
    "east": expand("VSS", "VDD", "VSS", "VDD", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "bist_done", "IOVSS",
                   "IOVDD"),
    "north": expand("VDD", "VSS", "IOVDD", "IOVSS", "VDD", "VSS", "IOVSS", "IOVDD"),
}
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
               "sg13g2_IOPadIOVss": "IOVSS"}
SOUTH_PITCH_UM = 85.0

# MACROS
BANK = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
VECTOR = "RM_IHPSG13_1P_512x16_c2_bm_bist"
NORTH_COLUMNS = range(0, 4)
SOUTH_COLUMNS = range(4, 8)
CHANNEL_UM = 50.0
PIN_HALO_UM = 20.0

# CORE
UTILIZATION_PCT = 53.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_INPUTS = expand("vid_prev[7:0]", "vid_vec[0]", "vid_vec[1]")
# A synchronizer's two stages stay together in a chain, so chains of one clock may differ by two flops.
CHAIN_SPREAD = 2

TOLERANCE_UM = 0.01


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}")


def read_settings(path):
    """Plain assignments of a make file (VAR = value, export, ?= and :=); any other line is left alone."""
    settings = {}
    for line in open(path):
        match = re.fullmatch(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*", line.split("#")[0])
        if match:
            settings[match[1]] = match[2]
    return settings


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(one, other):
    return min(one[2], other[2]) - max(one[0], other[0]) > TOLERANCE_UM and \
        min(one[3], other[3]) - max(one[1], other[1]) > TOLERANCE_UM


def plain(name):
    return name.replace("\\", "")


def check_layers(report, settings, block):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        report.item("routing layers", False, f"MIN_ROUTING_LAYER {low} and MAX_ROUTING_LAYER {high} must lie in "
                    f"{SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    else:
        report.item("routing layers", True, f"signals on {low} to {high}")

    above = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                    above.append(f"{plain(net.getName())} wire on {layer.getName()}")
                    break
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer().getName() not in SIGNAL_LAYERS:
                        above.append(f"port {plain(port.getName())} on {box.getTechLayer().getName()}")
    report.item("signal layers in the database", not above,
                "none above Metal5" if not above else f"{len(above)} above Metal5: {', '.join(above[:5])}")


def pad_edge(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"south": centre_y - die[1], "north": die[3] - centre_y, "west": centre_x - die[0],
                 "east": die[2] - centre_x}
    return min(distances, key=distances.get)


def check_pads(report, block, die, dbu):
    edges = {edge: [] for edge in PAD_ORDER}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        if master in SUPPLY_PADS:
            name = SUPPLY_PADS[master]
        else:
            pad = inst.findITerm("pad")
            ports = [port.getName() for port in pad.getNet().getBTerms()] if pad and pad.getNet() else []
            name = ports[0] if len(ports) == 1 else f"{plain(inst.getName())} (no single port)"
        box = box_um(inst.getBBox(), dbu)
        edge = pad_edge(box, die)
        along = box[0] if edge in ("south", "north") else box[1]
        edges[edge].append((along, name, inst.getPlacementStatus()))

    count = sum(len(pads) for pads in edges.values())
    wanted = sum(len(order) for order in PAD_ORDER.values())
    report.item("pad count", count == wanted, f"{count} pads, {wanted} wanted")
    for edge, order in PAD_ORDER.items():
        found = [name for _, name, _ in sorted(edges[edge])]
        if found == order:
            report.item(f"pad order {edge}", True, f"{len(found)} pads in order")
        else:
            wrong = next((i for i, (one, other) in enumerate(zip(found, order)) if one != other), min(len(found), len(order)))
            got = found[wrong] if wrong < len(found) else "nothing"
            want = order[wrong] if wrong < len(order) else "nothing"
            report.item(f"pad order {edge}", False, f"position {wrong} holds {got} where {want} belongs "
                        f"({len(found)} pads, {len(order)} wanted)")
    south = sorted(edges["south"])
    pitches = {round(two[0] - one[0], 3) for one, two in zip(south, south[1:])}
    report.item("south pad pitch", pitches == {SOUTH_PITCH_UM}, f"pitches {sorted(pitches)} um, {SOUTH_PITCH_UM:g} wanted")
    unplaced = [name for pads in edges.values() for _, name, status in pads if status not in ("FIRM", "LOCKED", "COVER")]
    report.item("pads fixed", not unplaced, "all fixed" if not unplaced else f"not fixed: {', '.join(unplaced[:5])}")


def pin_side(inst, box, dbu):
    """The edge of the macro that its signal pins lie on."""
    ys, xs = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = box_um(iterm.getBBox(), dbu)
        xs.append((pin[0] + pin[2]) / 2)
        ys.append((pin[1] + pin[3]) / 2)
    if not ys:
        return None
    distances = {"south": min(ys) - box[1], "north": box[3] - max(ys), "west": min(xs) - box[0],
                 "east": box[2] - max(xs)}
    spreads = {"south": max(ys) - min(ys), "north": max(ys) - min(ys), "west": max(xs) - min(xs),
               "east": max(xs) - min(xs)}
    side = min(distances, key=distances.get)
    return side if spreads[side] < 1.0 else "several"


def keepout(box, side):
    if side == "south":
        return (box[0], box[1] - PIN_HALO_UM, box[2], box[1])
    if side == "north":
        return (box[0], box[3], box[2], box[3] + PIN_HALO_UM)
    if side == "west":
        return (box[0] - PIN_HALO_UM, box[1], box[0], box[3])
    return (box[2], box[1], box[2] + PIN_HALO_UM, box[3])


def check_macros(report, block, core, dbu):
    banks, vectors, strangers = {}, [], []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = plain(inst.getName())
        master = inst.getMaster().getName()
        column = re.search(r"u_line_store\.gen_column\[(\d+)\]\.u_column\..*u_bank\.u_macro$", name)
        if master == BANK and column:
            banks[int(column[1])] = inst
        elif master == VECTOR and re.search(r"u_vector_unit\..*u_store\.u_macro$", name):
            vectors.append(inst)
        else:
            strangers.append(name)
    report.item("macros", sorted(banks) == list(range(8)) and len(vectors) == 1 and not strangers,
                f"banks in columns {sorted(banks)}, {len(vectors)} vector store, others: {strangers or 'none'}")

    boxes, keepouts = [], []
    for column, inst in sorted(banks.items()):
        box = box_um(inst.getBBox(), dbu)
        side = pin_side(inst, box, dbu)
        north = column in NORTH_COLUMNS
        wanted = ("R0", "south") if north else ("MX", "north")
        found = (inst.getOrient(), side)
        report.item(f"bank {column} orientation", found == wanted,
                    f"{found[0]} with pins facing {found[1]}, {wanted[0]} facing {wanted[1]} wanted")
        edge = abs(box[3] - core[3]) if north else abs(box[1] - core[1])
        report.item(f"bank {column} row", edge < TOLERANCE_UM,
                    f"{edge:.2f} um from the core's {'north' if north else 'south'} edge")
        report.item(f"bank {column} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"), inst.getPlacementStatus())
        boxes.append(box)
        if side in ("south", "north", "west", "east"):
            keepouts.append(keepout(box, side))

    for column in NORTH_COLUMNS:
        below = column + len(NORTH_COLUMNS)
        if column in banks and below in banks:
            top, bottom = box_um(banks[column].getBBox(), dbu), box_um(banks[below].getBBox(), dbu)
            shift = abs(top[0] - bottom[0])
            report.item(f"column {column} stacked", shift < TOLERANCE_UM and top[1] > bottom[3],
                        f"north bank {shift:.2f} um off its south bank")

    south = sorted(box_um(banks[c].getBBox(), dbu) for c in SOUTH_COLUMNS if c in banks)
    channels = [round(two[0] - one[2], 2) for one, two in zip(south, south[1:])]
    report.item("south row channels", len(channels) == 3 and min(channels) >= CHANNEL_UM - TOLERANCE_UM,
                f"{channels} um, at least {CHANNEL_UM:g} wanted")

    for inst in vectors:
        box = box_um(inst.getBBox(), dbu)
        side = pin_side(inst, box, dbu)
        rows = [box_um(banks[c].getBBox(), dbu) for c in banks]
        between = all(box[1] >= row[3] or box[3] <= row[1] for row in rows)
        report.item("vector store", abs(box[0] - core[0]) < TOLERANCE_UM and between,
                    f"{box[0] - core[0]:.2f} um from the core's west edge, between the rows: {between}")
        report.item("vector store fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED"), inst.getPlacementStatus())
        boxes.append(box)
        if side in ("south", "north", "west", "east"):
            keepouts.append(keepout(box, side))
        else:
            report.item("vector store pins", False, f"pins on {side} sides")
    return boxes, keepouts


def check_cells(report, block, core, boxes, keepouts, dbu):
    area, inside, unplaced = 0.0, [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") \
                or "fill" in master.getName() or "decap" in master.getName():
            continue
        if master.getType().startswith("PAD") or master.getType().startswith("COVER"):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        box = box_um(inst.getBBox(), dbu)
        area += (box[2] - box[0]) * (box[3] - box[1])
        if any(overlap(box, other) for other in boxes + keepouts):
            inside.append(plain(inst.getName()))
    report.item("cells placed", unplaced == 0, f"{unplaced} unplaced")
    report.item("keep-outs", not inside, f"no cell over a macro or its {PIN_HALO_UM:g} um pin-edge halo" if not inside
                else f"{len(inside)} cells inside: {', '.join(inside[:5])}")

    free = (core[2] - core[0]) * (core[3] - core[1])
    free -= sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes + keepouts)
    percent = 100.0 * area / free
    report.item("utilization", percent <= UTILIZATION_PCT,
                f"{percent:.1f}% of {free / 1e6:.3f} mm2 outside macros and halos ({area / 1e6:.3f} mm2 of cells), "
                f"at most {UTILIZATION_PCT:g}%")


def check_plan(report, plan):
    for macro in plan["macros"]:
        if macro["column"] is None:
            continue
        wanted = "R0" if macro["column"] in NORTH_COLUMNS else "MX"
        if macro["orientation"] != wanted:
            report.item("plan orientation", False, f"{macro['role']} is planned {macro['orientation']}, {wanted} wanted")
            return
    report.item("plan orientation", True, "north row R0, south row MX")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net, hops=16):
    """The output that drives a net through buffers and delay cells, or the port behind an input pad."""
    while net and hops > 0:
        output = driver(net)
        if output is None:
            ports = [port.getName() for port in net.getBTerms()]
            return ports[0] if ports else None
        owner = output.getInst()
        if owner.getMaster().isPad():
            pad = owner.findITerm("pad").getNet()
            ports = [port.getName() for port in pad.getBTerms()] if pad else []
            return ports[0] if ports else plain(owner.getName())
        inputs = [iterm for iterm in owner.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1 or owner.findITerm("SCD"):
            return output
        net = inputs[0].getNet()
        hops -= 1
    return None


def clock_port(net, hops=64):
    """The pad port of a flop's clock, traced back through buffers and clock gates."""
    while net and hops > 0:
        found = source(net)
        if found is None or isinstance(found, str):
            return found
        owner = found.getInst()
        if owner.findITerm("GCLK") and found.getMTerm().getName() == "GCLK":
            net = owner.findITerm("CLK").getNet()
            hops -= 1
            continue
        return plain(owner.getName())
    return None


def reaches_port(net, port, hops=16):
    """Whether a net drives the pad of an output port through buffers and at most one select gate."""
    frontier = [(net, hops, 0)]
    while frontier:
        net, left, gates = frontier.pop()
        if net is None or left == 0:
            continue
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            owner = iterm.getInst()
            if owner.getMaster().isPad():
                pad = owner.findITerm("pad").getNet()
                if pad and port in [bterm.getName() for bterm in pad.getBTerms()]:
                    return True
                continue
            if owner.findITerm("SCD"):
                continue
            inputs = [other for other in owner.getITerms() if other.isInputSignal()]
            through = gates + (len(inputs) > 1)
            if through > 1:
                continue
            outputs = [out for out in owner.getITerms() if out.isOutputSignal()]
            frontier += [(out.getNet(), left - 1, through) for out in outputs]
    return False


def check_scan(report, settings, block, chains_path):
    target = settings.get("SCAN_CHAIN_COUNT")
    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") and inst.findITerm("SCE")]
    if target is None:
        report.note("scan chains", f"not yet checked: the settings give no SCAN_CHAIN_COUNT "
                    f"({len(scan_flops)} scan flops in the database)")
        return
    if not target.isdigit():
        report.item("scan chains", False, f"SCAN_CHAIN_COUNT {target} is no number")
        return

    # Chains as the database holds them, whatever the report says.
    starts = []
    for inst in scan_flops:
        found = source(inst.findITerm("SCD").getNet())
        if found is None:
            starts.append("an undriven net")
        elif isinstance(found, str):
            starts.append(found)
        elif not found.getInst().findITerm("SCD"):
            starts.append(plain(found.getInst().getName()))
    wrong = sorted(set(starts) - set(SCAN_INPUTS))
    good = len(starts) == int(target) and not wrong
    report.item("scan chains", good, f"{len(starts)} chains from {len(scan_flops)} scan flops, {target} wanted"
                + (f", starting at {', '.join(wrong[:5])}" if wrong else ""))

    # CHAIN REPORT
    try:
        chains = json.load(open(chains_path))["chains"]
    except (OSError, ValueError, KeyError) as error:
        report.item("scan chain report", False, f"{chains_path} can't be read: {error}")
        return
    report.item("scan chain report", len(chains) == int(target), f"{len(chains)} chains in {chains_path}")

    listed = {}
    for chain in chains:
        flops = [block.findInst(name) for name in chain["flops"]]
        missing = [name for name, inst in zip(chain["flops"], flops) if inst is None]
        if missing or not flops:
            report.item(f"scan chain {chain['name']}", False, f"{len(missing)} of its flops are not in the database, "
                        f"such as {plain(missing[0]) if missing else 'any'}")
            continue
        for inst in flops:
            listed[inst.getName()] = listed.get(inst.getName(), 0) + 1

        breaks = []
        if source(flops[0].findITerm("SCD").getNet()) != chain["scan_in"]:
            breaks.append(f"flop 1 does not take {chain['scan_in']}")
        for position, (before, inst) in enumerate(zip(flops, flops[1:]), 2):
            found = source(inst.findITerm("SCD").getNet())
            if isinstance(found, str) or found is None or found.getInst().getName() != before.getName():
                breaks.append(f"flop {position} does not take flop {position - 1}")
        if not reaches_port(flops[-1].findITerm("Q").getNet(), chain["scan_out"]):
            breaks.append(f"the last flop does not reach {chain['scan_out']}")
        clocks = {clock_port(inst.findITerm("CLK").getNet()) for inst in flops}
        if clocks != {chain["clock_port"]}:
            breaks.append(f"clocks {sorted(str(clock) for clock in clocks)}, {chain['clock_port']} wanted")
        report.item(f"scan chain {chain['name']}", not breaks, f"{len(flops)} flops on {chain['clock_port']} from "
                    f"{chain['scan_in']} to {chain['scan_out']}" if not breaks else "; ".join(breaks[:3]))

        # A synchronizer's first stage must feed the next flop of the chain and no scan input beyond it.
        stages = [position for position, inst in enumerate(flops) if "stage1" in inst.getName()]
        ends = [position for position in stages if position == len(flops) - 1]
        apart = [position for position in stages if position + 1 < len(flops) and not any(
            iterm.getInst().getName() == flops[position + 1].getName() and iterm.getMTerm().getName() == "D"
            for iterm in flops[position].findITerm("Q").getNet().getITerms())]
        report.item(f"scan chain {chain['name']} synchronizers", not ends and not apart,
                    f"first stages followed by the stage they feed: {len(stages)}" if not ends and not apart
                    else f"first stages at the chain end: {len(ends)}, followed by another flop: {len(apart)}")

    doubled = [plain(name) for name, count in listed.items() if count > 1]
    unlisted = [plain(inst.getName()) for inst in scan_flops if inst.getName() not in listed]
    report.item("scan flops in chains", not doubled and not unlisted,
                f"{len(listed)} of {len(scan_flops)} scan flops, each in one chain" if not doubled and not unlisted
                else f"{len(unlisted)} in no chain, {len(doubled)} in several, such as {(unlisted + doubled)[0]}")

    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock_port"], []).append(len(chain["flops"]))
    for clock, lengths in sorted(by_clock.items()):
        if len(lengths) > 1:
            report.item(f"scan chain balance {clock}", max(lengths) - min(lengths) <= CHAIN_SPREAD,
                        f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
                        f"at most {CHAIN_SPREAD} apart")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed einbeck database and the flow's settings to the "
                                     "floorplan and scan targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json written by flow/floorplan.py")
    parser.add_argument("--settings", required=True, help="the flow's config.mk, or a file of the same form")
    parser.add_argument("--chains", required=True, help="chain report written by flow/scan_stitch.tcl")
    args = parser.parse_args()

    report = Report()
    settings = read_settings(args.settings)
    plan = json.load(open(args.plan))
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    check_layers(report, settings, block)
    check_plan(report, plan)
    check_pads(report, block, die, dbu)
    boxes, keepouts = check_macros(report, block, core, dbu)
    check_cells(report, block, core, boxes, keepouts, dbu)
    check_scan(report, settings, block, args.chains)

    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
