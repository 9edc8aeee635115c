import argparse
import json
import math
import pathlib

# PAD RING
# Pad cells are 80 um wide and 180 um deep. The bond pad (70 um) and the seal ring offset (70 um) lie outside them,
# and a 180 um corner cell closes each edge, so a pad row starts 140 + 180 = 320 um from the die edge.
PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
IO_OFFSET = 70.0 + 70.0
CORNER = 180.0
ROW_START = IO_OFFSET + CORNER

# The companion chip's ball order puts all 36 video pads and two I/O supply pairs on the south edge at an 85 um
# pitch, so the die is 2 x 320 + 40 x 85 = 4040 um wide.
SOUTH_PITCH = 85.0

SOUTH = (["vid_phase[1]", "vid_phase[0]"] + [f"vid_vec[{i}]" for i in range(7, -1, -1)] + ["vid_clk_i"]
         + [f"vid_prev[{i}]" for i in range(7, -1, -1)] + [f"vid_next[{i}]" for i in range(7, -1, -1)]
         + ["IOVDD", "IOVSS"] + [f"vid_out[{i}]" for i in range(7, 3, -1)] + ["vid_clk_o"]
         + [f"vid_out[{i}]" for i in range(3, -1, -1)] + ["IOVSS", "IOVDD"])
WEST = ["VSS", "VDD", "VSS", "VDD", "clk_core", "rst_n", "test_mode", "scan_en", "irq", "IOVSS", "IOVDD"]
EAST = ["VSS", "VDD", "VSS", "VDD", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "bist_done", "IOVSS", "IOVDD"]
NORTH = ["VDD", "VSS", "IOVDD", "IOVSS", "VDD", "VSS", "IOVSS", "IOVDD"]

# CORE
# The core ring (two 10 um rings 5 um apart, 4.5 um off the core) sits between the pads and the core, so the core
# starts 35 um inside the pad row: 355 um from the die edge, about 3330 um wide. Its edges snap to the
# site (0.48 um) and row (3.78 um) grid.
CORE_MARGIN = 35.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MANUFACTURING_GRID = 0.005

# MACROS
BANK = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
BANK_SIZE = (784.48, 336.46)
VECTOR = "RM_IHPSG13_1P_512x16_c2_bm_bist"
VECTOR_SIZE = (236.8, 191.34)
BANKS_PER_ROW = 4

# The south row leaves three 50 um channels for the video pad wires, which cross the row on Metal2 and Metal4
# because Metal1 to Metal4 are blocked over the macros. The north row keeps the same columns.
CHANNEL = 50.0

# Halos keep cells off the pin edge only. 20 um leaves room for the pin escapes, and the read-data registers
# still sit within 25 um of A_DOUT. Side edges have none, so that the rows abut the core edge.
PIN_HALO = 20.0

# DIE HEIGHT
# Utilization is counted over the core less macros and their halos. Given a cell area, the die grows in 10 um
# steps until 53% of that free area holds it: 0.65 mm2 of cells needs 1770 um. Until the real core has been
# synthesized, the first estimate of 1900 um (0.88 mm2 of cells) leaves room for scan and repair.
UTILIZATION = 0.53
FIRST_HEIGHT = 1900.0


def snap(value, grid, up=False):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 4)


def core_x(width):
    low = snap(ROW_START + CORE_MARGIN, SITE_WIDTH, up=True)
    return low, snap(width - low, SITE_WIDTH)


def core_y(height):
    low = snap(ROW_START + CORE_MARGIN, ROW_HEIGHT, up=True)
    rows = math.floor((height - 2 * low) / ROW_HEIGHT + 1e-9)
    return low, round(low + rows * ROW_HEIGHT, 4)


def macro_boxes(core):
    """Banks and the vector store, each as (role, master, column, x, y, orientation, keep-out box on the pin edge)."""
    left, bottom, right, top = core
    bank_width, bank_height = BANK_SIZE
    placed = []
    x = left
    for column in range(BANKS_PER_ROW):
        x = snap(x, SITE_WIDTH, up=True)
        north_y = round(top - bank_height, 4)
        placed.append((f"P{column}", BANK, column, x, north_y, "R0",
                       (x, north_y - PIN_HALO, x + bank_width, north_y)))
        placed.append((f"N{column}", BANK, column + BANKS_PER_ROW, x, bottom, "MX",
                       (x, bottom + bank_height, x + bank_width, bottom + bank_height + PIN_HALO)))
        x += bank_width + CHANNEL

    # The vector store sits at the west end of the logic band, half way up, with its pins facing south.
    vector_width, vector_height = VECTOR_SIZE
    band_bottom = bottom + bank_height + PIN_HALO
    band_top = top - bank_height - PIN_HALO
    vector_y = snap((band_bottom + band_top + PIN_HALO - vector_height) / 2, MANUFACTURING_GRID)
    placed.append(("V", VECTOR, None, left, vector_y, "R0",
                   (left, vector_y - PIN_HALO, left + vector_width, vector_y)))
    return placed


def free_area(core):
    """Core area less macros and their halos, in um2."""
    left, bottom, right, top = core
    taken = 0.0
    for _, master, _, _, _, _, halo in macro_boxes(core):
        width, height = BANK_SIZE if master == BANK else VECTOR_SIZE
        taken += width * height + (halo[2] - halo[0]) * (halo[3] - halo[1])
    return (right - left) * (top - bottom) - taken


def die_height(width, cell_area):
    if cell_area is None:
        return FIRST_HEIGHT
    height = 10.0 * math.ceil((2 * (ROW_START + CORE_MARGIN) + 2 * BANK_SIZE[1]) / 10.0)
    while True:
        left, right = core_x(width)
        bottom, top = core_y(height)
        if free_area((left, bottom, right, top)) * UTILIZATION >= cell_area:
            return height
        height += 10.0


def pad_slots(names, start, length, pitch=None):
    """Lower edge of each pad along its row, on a 1 um grid, spread evenly unless a pitch is given."""
    pitch = pitch or length / len(names)
    return [(name, math.floor(start + index * pitch + (pitch - PAD_WIDTH) / 2)) for index, name in enumerate(names)]


def plan(cell_area):
    width = 2 * ROW_START + len(SOUTH) * SOUTH_PITCH
    height = die_height(width, cell_area)
    left, right = core_x(width)
    bottom, top = core_y(height)
    core = (left, bottom, right, top)
    vertical = height - 2 * ROW_START
    horizontal = width - 2 * ROW_START

    macros = macro_boxes(core)
    blockages = []
    for row in ("P", "N"):
        banks = [macro for macro in macros if macro[0].startswith(row)]
        for west, east in zip(banks, banks[1:]):
            blockages.append((west[3] + BANK_SIZE[0], west[4], east[3], west[4] + BANK_SIZE[1]))

    cells = free_area(core)
    return {
        "die": [0.0, 0.0, width, height],
        "core": list(core),
        "pads": {
            "south": pad_slots(SOUTH, ROW_START, horizontal, SOUTH_PITCH),
            "west": pad_slots(WEST, ROW_START, vertical),
            "east": pad_slots(EAST, ROW_START, vertical),
            "north": pad_slots(NORTH, ROW_START, horizontal),
        },
        "macros": [{"role": role, "master": master, "column": column, "x": x, "y": y, "orientation": orient,
                    "halo": list(halo)} for role, master, column, x, y, orient, halo in macros],
        "channel_blockages": [list(box) for box in blockages],
        "free_area_um2": round(cells, 1),
        "utilization_target": UTILIZATION,
        "cell_area_um2": cell_area,
        "capacity_um2": round(cells * UTILIZATION, 1),
    }


def tcl_list(values):
    return "{" + " ".join(tcl_word(value) for value in values) + "}"


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return tcl_list(value)
    if value is None:
        return "{}"
    return "{" + str(value) + "}" if any(c in str(value) for c in "[] ") else str(value)


def write(result, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "floorplan.json").write_text(json.dumps(result, indent=1) + "\n")

    die = " ".join(f"{value:g}" for value in result["die"])
    core = " ".join(f"{value:g}" for value in result["core"])
    (folder / "floorplan.mk").write_text(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")

    lines = [f"set ::floorplan_die {tcl_list(result['die'])}", f"set ::floorplan_core {tcl_list(result['core'])}",
             f"set ::floorplan_io_offset {IO_OFFSET:g}"]
    for edge, slots in result["pads"].items():
        lines.append(f"set ::floorplan_pads_{edge} {tcl_list(slots)}")
    macros = [[m["role"], m["master"], m["column"], m["x"], m["y"], m["orientation"], m["halo"]] for m in result["macros"]]
    lines.append(f"set ::floorplan_macros {tcl_list(macros)}")
    lines.append(f"set ::floorplan_channels {tcl_list(result['channel_blockages'])}")
    (folder / "floorplan.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the einbeck floorplan: outline, pad ring, macro rows, "
                                     "halos and blockages.")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for floorplan.json, .mk and .tcl")
    parser.add_argument("--cell-area", type=float, help="synthesized standard-cell area in um2")
    args = parser.parse_args()
    result = plan(args.cell_area)
    write(result, args.out)
    die, core = result["die"], result["core"]
    print(f"die {die[2]:g} x {die[3]:g} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"{result['free_area_um2'] / 1e6:.3f} mm2 outside macros and halos, "
          f"room for {result['capacity_um2'] / 1e6:.3f} mm2 of cells at {UTILIZATION:.0%}")


if __name__ == "__main__":
    main()
