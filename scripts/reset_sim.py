import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
           KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
MODELS = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
          KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
          KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
PADS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
BENCH = pathlib.Path(__file__).resolve().parent / "reset_sim.sv"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
              "$dffsre", "$dlatch", "$adlatch", "$dlatchsr"}

# The words of the clock-crossing FIFOs have no reset. A word is read only after the write pointer has passed it,
# so its value before the first write never reaches an output. The read-data register at each bank's pins takes
# A_DOUT in every cycle, with no logic in between, and the macro's output is unknown until its first read. Its
# contents are used only when the read-valid flag behind it is set.
STORAGE = [("rtl/cdc_fifo.sv", "word"), ("rtl/bank_column.sv", "rdata")]


def fail(message):
    print(f"FAIL reset simulation: {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")


def registers(root, files, macros, work):
    """Register bits of the flattened RTL, grouped by the variable that holds them."""
    commands = [f"read_liberty -lib {lib}" for lib in LIBERTY + macros]
    commands += ["read_slang " + " ".join(files) + " --top einbeck", "hierarchy -top einbeck", "proc", "flatten",
                 f"write_json {work / 'flat.json'}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "yosys.log", cwd=root)
    module = json.load(open(work / "flat.json"))["modules"]["einbeck"]

    owners = {}
    for name, net in module["netnames"].items():
        if name.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                owners.setdefault(bit, (name, index))

    found, skipped = {}, 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        source = cell["attributes"].get("src", "")
        for bit in cell["connections"]["Q"]:
            if not isinstance(bit, int):
                continue
            if bit not in owners:
                fail(f"register {cell_name} ({source}) drives no named variable")
            name, index = owners[bit]
            if any(source.startswith(file + ":") and name.split(".")[-1] == variable for file, variable in STORAGE):
                skipped += 1
                continue
            found.setdefault(name, set()).add(index)
    if not found:
        fail("yosys found no registers in the RTL")
    return found, module["netnames"], skipped


def write_checks(found, netnames, work):
    lines = ["task automatic check_registers();"]
    for name in sorted(found):
        net = netnames[name]
        path = "dut." + name
        width = len(net["bits"])
        if len(found[name]) == width:
            lines.append(f'  check_register("{name}", $isunknown({path}));')
            continue
        offset = net.get("offset", 0)
        for index in sorted(found[name]):
            position = offset + (width - 1 - index if net.get("upto") else index)
            lines.append(f'  check_register("{name}[{position}]", $isunknown({path}[{position}]));')
    lines.append("endtask")
    (work / "reset_registers.svh").write_text("\n".join(lines) + "\n")


def pad_models(work):
    """The kit's pad models, with the pad pin of each output pad declared as an output.

    The chip's output ports are variables (output logic), which Icarus does not let an inout port drive.
    """
    text = PADS.read_text()
    count = 0

    def output_pad(match):
        nonlocal count
        count += 1
        return match[0].replace("inout pad;", "output pad;")

    text = re.sub(r"^module sg13g2_IOPadOut\w+ \(.*?^endmodule", output_pad, text, flags=re.S | re.M)
    if count == 0 or "output pad;" not in text:
        fail(f"no output pad model found in {PADS}")
    copy = work / "sg13g2_io.v"
    copy.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the chip's reset in Icarus.")
    parser.add_argument("--work", required=True, help="folder for the register list, build and log")
    parser.add_argument("--root", default=".", help="folder in which design.json and the RTL files are found")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.load(open(root / "design.json"))
    files = [root / name for name in design["files"]]
    missing = [str(path) for path in files + MODELS + LIBERTY + [PADS] if not path.is_file()]
    macros = [KIT / "sg13g2_sram" / "lib" / f"{name}_typ_1p20V_25C.lib" for name in design["macros"]]
    macro_models = [KIT / "sg13g2_sram" / "verilog" / f"{name}.v" for name in design["macros"]]
    missing += [str(path) for path in macros + macro_models if not path.is_file()]
    if missing:
        fail(f"missing files: {', '.join(missing)}")

    pads = pad_models(work)
    found, netnames, skipped = registers(root, design["files"], macros, work)
    write_checks(found, netnames, work)
    bits = sum(len(indices) for indices in found.values())
    print(f"{len(found)} register variables ({bits} bits) from {root}, "
          f"{skipped} bits of FIFO storage and bank read data left out")

    # The kit's SRAM model drives its outputs through the delayed nets of its timing checks, which Icarus
    # leaves unconnected, so its functional branch is used.
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_sim_bench", "-I", str(work), "-o", str(work / "reset_sim"),
         str(BENCH), *map(str, MODELS + [pads] + macro_models + files)], work / "iverilog.log")
    run(["vvp", "-n", str(work / "reset_sim")], work / "simulation.log")

    output = (work / "simulation.log").read_text().splitlines()
    for line in output:
        if re.match(r"(X output|X register|outputs:|registers:|rst_n rises)", line):
            print(line)
    verdicts = [line for line in output if line in ("RESET SIM PASS", "RESET SIM FAIL")]
    if len(verdicts) != 1:
        fail(f"the simulation printed {len(verdicts)} verdicts, see {work / 'simulation.log'}")
    if verdicts[0] == "RESET SIM FAIL":
        fail("a control output or a register is unknown after reset")
    print("PASS reset simulation: no control output unknown from 16 core cycles after reset, "
          "no register unknown after 256")


if __name__ == "__main__":
    main()
