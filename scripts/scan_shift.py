import argparse
import fcntl
import hashlib
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
                KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
MACRO_LIBERTY = sorted((KIT / "sg13g2_sram" / "lib").glob("RM_IHPSG13_1P_*_typ_1p20V_25C.lib"))

# Liberty gives no function for the clock gate, so its model is written here. The enable is latched while the
# clock is low, and SCE opens the gate like GATE.
GATE_MODELS = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# Shift conditions: every flop takes its scan input and no reset is asserted.
HELD_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "spi_cs_n": 1}
HALF_PERIOD_NS = 20
CLOCK_TO_Q_NS = 0.1
# Every flop is also compared with the pattern in the last cycles, to find where a broken chain breaks.
PROBE_CYCLES = 32
# Each clock has its own phase, so that no two domains share an edge.
PHASE_NS = [0, 7, 13, 29]


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-3000:])
        sys.exit(f"FAIL scan shift: {command[0]} stopped with exit code {result.returncode}, see {log}")


def plain(name):
    return name.replace("\\", "")


def write_netlist(odb, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    # Fill, tap, corner and bond pad cells carry no logic and have no model.
    script.write_text(f"""read_db {odb}
set physical {{}}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {{[$inst getMaster] getName}}]] {{
  if {{[regexp {{^(sg13g2_(fill|decap|Filler|Corner|antennanp|tap)|bondpad)}} $master]}} {{
    lappend physical $master
  }}
}}
write_verilog -remove_cells $physical {netlist}
""")
    run(["openroad", "-no_splash", "-exit", str(script)], work / "write_netlist.log")
    return netlist


def write_models(work):
    models = work / "cells.v"
    commands = [f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}" for lib in CELL_LIBERTY]
    commands += [f"read_liberty -lib {lib}" for lib in MACRO_LIBERTY]
    # The macros' outputs are left undriven, since no chain passes through a macro.
    macros = work / "macros.v"
    commands += [f"write_verilog -noattr {models}", f"write_verilog -noattr -blackboxes {macros}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "models.log")

    # Flop outputs get a small delay, so that in a simulation without delays a flop behind one clock gate never
    # takes the new value of a flop behind another.
    text = models.read_text()
    flops = 0
    for module in re.findall(r"^module .*?^endmodule", text, re.S | re.M):
        if "always @(posedge" not in module:
            continue
        delayed = module
        for output in re.findall(r"^\s*output (\w+);", module, re.M):
            delayed = re.sub(rf"^(\s*)assign {output} = ", rf"\g<1>assign #{CLOCK_TO_Q_NS} {output} = ", delayed,
                             flags=re.M)
        text = text.replace(module, delayed)
        flops += 1
    if flops == 0:
        sys.exit(f"FAIL scan shift: no flop models in {models}")
    models.write_text(text)
    (work / "gate_models.v").write_text(GATE_MODELS)
    return [models, macros, work / "gate_models.v"]


def top_ports(netlist, top):
    text = netlist.read_text()
    header = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        sys.exit(f"FAIL scan shift: no module {top} in {netlist}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", header[2], re.M):
        bits = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    return ports


def victim(chain):
    """The middle flop of a chain, whose scan input is tied to 0 when the chain is cut."""
    position = len(chain["flops"]) // 2 + 1
    return position, plain(chain["flops"][position - 1])


def port_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def write_bench(chains, ports, top, bits, work):
    clocks = sorted({chain["clock_port"] for chain in chains})
    cycles = max(chain["length"] for chain in chains) + bits
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", ""]

    # Every input bit is a clock, a scan input or held.
    sources = {}
    for index, chain in enumerate(chains):
        sources[port_bit(chain["scan_in"])] = f"scan_in_{index}"
    for index, clock in enumerate(clocks):
        sources[(clock, None)] = f"clock_{index}"
    for name, (direction, width) in ports.items():
        if direction == "input":
            if width == 1:
                value = sources.get((name, None), f"1'b{HELD_INPUTS.get(name, 0)}")
            else:
                value = "{" + ", ".join(sources.get((name, bit), "1'b0") for bit in range(width - 1, -1, -1)) + "}"
            lines.append(f"  wire [{width - 1}:0] {name} = {value};")
        else:
            lines.append(f"  wire [{width - 1}:0] {name};")
    for index in range(len(chains)):
        lines.append(f"  logic scan_in_{index} = 1'b0;")
    for index in range(len(clocks)):
        lines.append(f"  logic clock_{index} = 1'b0;")
    lines.append(f"  int finished = 0;")
    lines += ["", f"  {top} dut (" + ", ".join(f".{name}({name})" for name in ports) + ");", ""]

    # CLOCKS
    for index, clock in enumerate(clocks):
        lines += [f"  initial begin",
                  f"    #{PHASE_NS[index]};",
                  f"    repeat ({cycles + 2}) begin",
                  f"      #{HALF_PERIOD_NS} clock_{index} = 1'b1;",
                  f"      #{HALF_PERIOD_NS} clock_{index} = 1'b0;",
                  f"    end",
                  f"  end", ""]

    # CHAINS
    # A bit is applied at the scan input after each falling edge, so the rising edge L cycles later brings it to
    # the last flop of a chain of length L, and it is compared at the falling edge after that.
    for index, chain in enumerate(chains):
        clock = f"clock_{clocks.index(chain['clock_port'])}"
        out_name, out_bit = port_bit(chain["scan_out"])
        scan_out = out_name if out_bit is None else f"{out_name}[{out_bit}]"
        length = chain["length"]
        seed = random.Random(chain["name"]).getrandbits(32) | 1
        # The flops of a chain are read through one vector, so that the timed process loops instead of holding a
        # statement per flop.
        lines += [f"  wire [{length}:1] flops_{index} = {{",
                  *[f"    dut.\\{plain(name)} .Q," for name in reversed(chain["flops"][1:])],
                  f"    dut.\\{plain(chain['flops'][0])} .Q}};", ""]
        lines += [f"  initial begin",
                  f"    bit sent [{cycles}];",
                  f"    bit [31:0] state = 32'h{seed:08x};",
                  f"    int wrong = 0;",
                  f"    int first = -1;",
                  f"    bit broken [{length + 1}];",
                  f"    int broken_at = 0;",
                  f"    for (int n = 0; n < {cycles}; n++) begin",
                  f"      @(negedge {clock});",
                  f"      if (n >= {length} && n < {length + bits} && {scan_out} !== sent[n - {length}]) begin",
                  f"        if (first < 0) first = n;",
                  f"        wrong++;",
                  f"      end",
                  f"      if (n >= {cycles - PROBE_CYCLES}) begin",
                  f"        for (int flop = 1; flop <= {length}; flop++) begin",
                  f"          if (flops_{index}[flop] !== sent[n - flop]) broken[flop] = 1'b1;",
                  f"        end",
                  f"      end",
                  f"      state = state ^ (state << 13);",
                  f"      state = state ^ (state >> 17);",
                  f"      state = state ^ (state << 5);",
                  f"      sent[n] = state[0];",
                  f"      scan_in_{index} = state[0];",
                  f"    end",
                  f"    for (int flop = {length}; flop >= 1; flop--) begin",
                  f"      if (broken[flop]) broken_at = flop;",
                  f"    end",
                  f"    if (broken_at != 0) $display(\"chain {chain['name']} breaks before flop %0d\", broken_at);",
                  f"    if (wrong == 0 && broken_at == 0)",
                  f"      $display(\"PASS scan chain {chain['name']}: {length} flops from {chain['scan_in']} to "
                  f"{chain['scan_out']}, {bits} bits compared\");",
                  f"    else",
                  f"      $display(\"FAIL scan chain {chain['name']}: %0d of {bits} bits wrong at {chain['scan_out']}, "
                  f"the first after %0d cycles, and flops wrong from %0d on\", wrong, first, broken_at);",
                  f"    finished++;",
                  f"  end", ""]

    # CUT
    # A plusarg cut=NAME ties the scan input of that chain's middle flop to 0, which breaks the chain there.
    lines += [f"  initial begin",
              f"    string cut = \"\";",
              f"    void'($value$plusargs(\"cut=%s\", cut));"]
    for chain in chains:
        lines += [f"    if (cut == \"{chain['name']}\") force dut.\\{victim(chain)[1]} .SCD = 1'b0;",
                  f"    else"]
    lines += [f"    if (cut != \"\") $display(\"FAIL scan shift: no chain %s to cut\", cut);",
              f"  end", ""]

    limit = (cycles + 10) * 2 * HALF_PERIOD_NS + max(PHASE_NS)
    lines += [f"  initial begin",
              f"    wait (finished == {len(chains)});",
              f"    $finish;",
              f"  end", "",
              f"  initial begin",
              f"    #{limit};",
              f"    $display(\"FAIL scan shift: time-out with %0d of {len(chains)} chains finished\", finished);",
              f"    $finish;",
              f"  end", "", "endmodule"]
    bench = work / "scan_shift_bench.sv"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def build_model(sources, cache, threads, work):
    # The C++ is compiled without optimization. Each flop's delayed output is a coroutine of its own, and gcc takes
    # 10 minutes over the 7,800 of them at the default -Os but 2 minutes at -O0, while the simulation only doubles
    # to about 30 s.
    flags = ["--binary", "--timing", "-O1", "--top-module", "scan_shift_bench", "--timescale", "1ns/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-MAKEFLAGS", "OPT_FAST=-O0"]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    key = hashlib.sha256((version + " ".join(flags)).encode())
    for source in sources:
        key.update(source.name.encode() + b"\0" + source.read_bytes())
    binary = cache / key.hexdigest()[:16] / "scan_shift"

    # A model is kept under the hash of its sources, so that the run with a cut chain reuses the model of the run
    # without one. The lock makes a second run wait for a build in progress.
    cache.mkdir(parents=True, exist_ok=True)
    with open(cache / "lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists():
            print(f"model reused from {binary.parent}")
            return binary
        start = time.monotonic()
        build = work / "obj"
        run(["verilator", *flags, "-j", str(threads), "--Mdir", str(build), "-o", "scan_shift", *map(str, sources)],
            work / "verilator.log")
        for old in cache.iterdir():
            if old.is_dir():
                shutil.rmtree(old)
        binary.parent.mkdir()
        shutil.copy2(build / "scan_shift", binary.with_suffix(".part"))
        binary.with_suffix(".part").rename(binary)
        print(f"model built in {time.monotonic() - start:.0f} s, kept in {binary.parent}")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of an einbeck netlist.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database from which the netlist is written")
    source.add_argument("--netlist", help="gate-level netlist of the chip")
    parser.add_argument("--chains", required=True, help="chain report written by flow/scan_stitch.tcl")
    parser.add_argument("--work", required=True, help="folder for the models, bench and simulation")
    parser.add_argument("--top", default="einbeck")
    parser.add_argument("--bits", type=int, default=256, help="bits compared at each scan output")
    parser.add_argument("--cut", metavar="CHAIN", help="tie the scan input of this chain's middle flop to 0, "
                                                       "which must fail")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cache", help="folder of built models, shared by runs on the same netlist "
                                        "(default: shift_model beside --work)")
    args = parser.parse_args()

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = json.load(open(args.chains))["chains"]
    if not chains or any(chain["length"] != len(chain["flops"]) or chain["length"] == 0 for chain in chains):
        sys.exit(f"FAIL scan shift: {args.chains} holds no chains, or a chain whose length is not its flop count")

    victims = [chain for chain in chains if chain["name"] == args.cut]
    if args.cut and not victims:
        sys.exit(f"FAIL scan shift: no chain {args.cut} in {args.chains}")

    netlist = write_netlist(pathlib.Path(args.odb).resolve(), work) if args.odb else pathlib.Path(args.netlist).resolve()
    models = write_models(work)
    ports = top_ports(netlist, args.top)
    missing = [chain["scan_in"] for chain in chains if port_bit(chain["scan_in"])[0] not in ports] + \
        [chain["scan_out"] for chain in chains if port_bit(chain["scan_out"])[0] not in ports]
    if missing:
        sys.exit(f"FAIL scan shift: ports {missing} are not on {args.top}")
    bench = write_bench(chains, ports, args.top, args.bits, work)

    cache = pathlib.Path(args.cache).resolve() if args.cache else work.parent / "shift_model"
    binary = build_model([bench, *models, netlist], cache, args.threads, work)

    simulation = [str(binary)]
    for chain in victims:
        position, name = victim(chain)
        print(f"chain {chain['name']} is cut at flop {position} of {chain['length']} ({name})")
        simulation.append(f"+cut={chain['name']}")
    start = time.monotonic()
    run(simulation, work / "simulation.log")
    print(f"simulation took {time.monotonic() - start:.0f} s")

    output = open(work / "simulation.log").read().splitlines()
    passed = 0
    for chain in chains:
        found = [line for line in output if re.match(rf"(PASS|FAIL) scan chain {chain['name']}:", line)]
        if len(found) != 1:
            found = [f"FAIL scan chain {chain['name']}: {len(found)} results printed, one expected"]
        print(found[0])
        passed += found[0].startswith("PASS")
        for line in output:
            broken = re.fullmatch(rf"chain {chain['name']} breaks before flop (\d+)", line)
            if broken:
                position = int(broken[1])
                print(f"  the pattern first differs at flop {position} of {chain['length']}, "
                      f"{plain(chain['flops'][position - 1])}")
    errors = [line for line in output if line.startswith("FAIL scan shift")]
    for line in errors:
        print(line)
    print(f"{passed} passed, {len(chains) - passed} failed")
    sys.exit(1 if errors or passed != len(chains) else 0)


if __name__ == "__main__":
    main()
