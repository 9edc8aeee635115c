import argparse
import json
import os
import pathlib
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
LEFS = [PLATFORM / "sg13g2_tech.lef", PLATFORM / "sg13g2_stdcell.lef", PLATFORM / "sg13g2_io.lef",
        PLATFORM / "bondpad_70x70.lef", SRAM / "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
        SRAM / "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"]

# One colour for each chain, drawn over the cell outlines
COLOURS = [0xe6194b, 0x3cb44b, 0x4363d8, 0xf58231, 0x911eb4, 0x42d4f4, 0xf032e6, 0x9a6324, 0x000075, 0x808000]
PATH_WIDTH_UM = 4.0


def main():
    parser = argparse.ArgumentParser(description="Draws the placed einbeck with its scan chains as a PNG.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True, help="chain report written by flow/scan_stitch.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        def_file = pathlib.Path(folder) / "placed.def"
        script = pathlib.Path(folder) / "write_def.tcl"
        script.write_text(f"read_db {pathlib.Path(args.odb).resolve()}\nwrite_def {def_file}\n")
        subprocess.run(["openroad", "-no_splash", "-exit", str(script)], check=True, stdout=subprocess.DEVNULL)

        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = [str(lef) for lef in LEFS]
        options.lefdef_config.macro_resolution_mode = 1
        options.lefdef_config.produce_special_routing = False
        options.lefdef_config.produce_inst_names = True
        view = lay.LayoutView()
        view.load_layout(str(def_file), options, True)

    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    layout = view.active_cellview().layout()
    top = view.active_cellview().cell
    dbu = layout.dbu

    # Chains are drawn from flop to flop in the order of the report. The reader keeps each instance's name, with
    # its escapes removed, as the instance's one property.
    locations = {}
    for inst in top.each_inst():
        names = list(inst.properties().values())
        if names:
            locations[names[0]] = inst.bbox().center()
    chains = json.load(open(args.chains))["chains"]
    for index, chain in enumerate(chains):
        layer = layout.layer(db.LayerInfo(1000 + index, 0, f"chain {chain['name']}"))
        names = [name.replace("\\", "") for name in chain["flops"]]
        points = [locations[name] for name in names if name in locations]
        if len(points) < 2:
            raise SystemExit(f"chain {chain['name']}: {len(points)} of its flops found in the layout")
        top.shapes(layer).insert(db.Path(points, round(PATH_WIDTH_UM / dbu)))

    view.add_missing_layers()
    for properties in view.each_layer():
        layer_number = properties.source_layer
        if 1000 <= layer_number < 1000 + len(chains):
            colour = COLOURS[(layer_number - 1000) % len(COLOURS)]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
        else:
            properties.fill_color = 0xd0d0d0
            properties.frame_color = 0xa0a0a0
            properties.dither_pattern = 1
    box = top.dbbox()
    view.zoom_box(box)
    view.save_image(args.png, args.width, round(args.width * box.height() / box.width()))


if __name__ == "__main__":
    main()
