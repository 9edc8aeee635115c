import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import sys
import tomllib

import power

ROOT = power.ROOT
SIGNOFF_CONFIG = ROOT / "signoff" / "einbeck.toml"
GRID_SCRIPT = ROOT / "scripts" / "ir_bist.tcl"
TECH_LEF = power.KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
SUPPLY_VOLTS = 1.2
NETS = ("VDD", "VSS")

# The probe run opens no power window, so it simulates the whole bist test without a trace.
PROBE_LINE = 100000

# A window must see the macro under test enabled in nearly every core cycle and no other macro at all. The vector
# store's test is 1.6 lines long, so its window also holds the cycles before the test starts.
# The bist test runs BIST three times, the second and third time with the video clock stopped or CORE_RESET held, so
# that the input lines stand still for a whole run. The schedule and the windows take the first run alone, the one
# before bist_done first rises, in which the video input runs.
MIN_ENABLE_SHARE = 0.9
CORE_PERIOD_NS = 10.0


def fail(message):
    print(f"FAIL ir bist: {message}")
    sys.exit(1)


# power.py's helpers stop through their own fail(), which would name the wrong check.
power.fail = fail


def read_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path} cannot be read: {error}")


def read_limit():
    config = read_toml(SIGNOFF_CONFIG)
    limits = read_toml(ROOT / config.get("include", ""))
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        fail(f"no limits.ir_drop_pct in the file that {SIGNOFF_CONFIG} includes")


def read_bist_sdc():
    modes = [mode for mode in read_toml(SIGNOFF_CONFIG).get("mode", []) if mode.get("name") == "bist"]
    if len(modes) != 1 or not modes[0].get("sdc"):
        fail(f"{SIGNOFF_CONFIG} has no bist mode with its constraints")
    files = [ROOT / sdc for sdc in modes[0]["sdc"]]
    for path in files:
        if not path.is_file():
            fail(f"missing file {path}")
    return files


def read_feeds(path):
    """Feed points of each core rail as (layer, x, y) in um, from the [power] table of a sign-off configuration."""
    sources = read_toml(path).get("power", {}).get("sources", {})
    feeds = {}
    for net in NETS:
        points = sources.get(net)
        if not isinstance(points, list) or not points:
            fail(f"{path} gives no power.sources.{net}")
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                    and all(isinstance(value, (int, float)) for value in point[1:])):
                fail(f"{path}: power.sources.{net} entry {point} is not [layer, x, y]")
        feeds[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    return feeds


def read_kit_resistance():
    """Sheet resistance of each routing layer and resistance per cut of each via layer, from the kit's tech LEF."""
    if not TECH_LEF.is_file():
        fail(f"missing file {TECH_LEF}")
    resistance = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", TECH_LEF.read_text(), re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        value = re.search(r"^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)\s*;", body, re.M)
        if kind and value and kind[1] in ("ROUTING", "CUT"):
            resistance[name] = float(value[1])
    for layer in ("Metal1", "Via1", "TopMetal1", "TopVia2", "TopMetal2"):
        if layer not in resistance:
            fail(f"{TECH_LEF} gives no resistance for {layer}")
    return resistance


# SIMULATION

def write_schedule(netlist, work):
    """Adds to power_macros.svh the first and last cycle in which BIST enables each macro, and the cycles in the
    window in which it does."""
    macros = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", netlist.read_text(), re.M)
    lines = ["", "// BIST SCHEDULE", "// During BIST the macros take their BIST ports, which the A_MEN counters above miss."]
    for index, (_, name) in enumerate(macros):
        reference = f"tb.dut.{name} " if name.startswith("\\") else f"tb.dut.{name}"
        lines += [f"real bist_from_{index} = -1.0;",
                  f"real bist_to_{index} = -1.0;",
                  f"int bist_from_line_{index} = 0;",
                  f"int bist_to_line_{index} = 0;",
                  f"longint bist_enabled_{index} = 0;",
                  f"always @(negedge tb.clk_core) begin",
                  f"  if (tb.bist_done_rise == 0.0 && {reference}.A_BIST_EN === 1'b1 && "
                  f"{reference}.A_BIST_MEN === 1'b1) begin",
                  f"    if (in_window) bist_enabled_{index}++;",
                  f"    if (bist_from_{index} < 0.0) begin",
                  f"      bist_from_{index} = $realtime;",
                  f"      bist_from_line_{index} = tb.source_line;",
                  f"    end",
                  f"    bist_to_{index} = $realtime;",
                  f"    bist_to_line_{index} = tb.source_line;",
                  f"  end",
                  f"end", ""]
    lines += ["real line_start[int];",
              "always @(tb.source_line) line_start[tb.source_line] = $realtime;",
              "",
              "final begin",
              '  foreach (line_start[n]) $display("BIST LINE %0d from %0.3f ns", n, line_start[n]);']
    for index, (_, name) in enumerate(macros):
        plain = name.lstrip("\\")
        lines.append(f'  $display("BIST MACRO {plain} from %0.3f ns in line %0d to %0.3f ns in line %0d", '
                     f"bist_from_{index}, bist_from_line_{index}, bist_to_{index}, bist_to_line_{index});")
        lines.append(f'  $display("BIST WINDOW {plain} A_BIST_MEN high %0d of %0d core cycles", '
                     f"bist_enabled_{index}, core_cycles);")
    lines.append("end")
    with open(work / "power_macros.svh", "a") as svh:
        svh.write("\n".join(lines) + "\n")
    return [name.lstrip("\\") for _, name in macros]


def probe(binary, work):
    folder = work / "sim_bist_probe"
    folder.mkdir(exist_ok=True)
    log = folder / "simulation.log"
    stamp = folder / "binary.sha256"
    digest = hashlib.sha256(binary.read_bytes()).hexdigest()
    if not (log.is_file() and stamp.is_file() and stamp.read_text() == digest):
        stamp.unlink(missing_ok=True)
        power.run([str(binary), "+test=bist", "+period_ns=10", f"+window_from={PROBE_LINE}", "+window_lines=1",
                   f"+trace={folder / 'unused.vcd'}"], log)
        stamp.write_text(digest)
    text = log.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the bist test does not pass on this netlist, see {log}")
    lines = {int(line): float(start) for line, start in
             re.findall(r"^BIST LINE (\d+) from ([\d.]+) ns$", text, re.M)}
    schedule = {}
    for name, start, first, end, last in re.findall(
            r"^BIST MACRO (\S+) from ([\d.-]+) ns in line (\d+) to ([\d.-]+) ns in line (\d+)$", text, re.M):
        if float(start) < 0:
            fail(f"BIST never enabled {name}, see {log}")
        schedule[name] = {"start_ns": float(start), "end_ns": float(end), "first_line": int(first),
                          "last_line": int(last)}
    return schedule, lines, log


def choose_windows(schedule, lines, macros, log):
    """For each macro, the input line that overlaps its test the most."""
    if sorted(schedule) != sorted(macros):
        fail(f"{log} gives the BIST schedule of {len(schedule)} macros, and the netlist has {len(macros)}")
    windows = {}
    for name, times in sorted(schedule.items(), key=lambda item: item[1]["start_ns"]):
        def overlap(line):
            if line not in lines or line + 1 not in lines:
                return 0.0
            return min(lines[line + 1], times["end_ns"] + CORE_PERIOD_NS) - max(lines[line], times["start_ns"])
        line = max(range(times["first_line"], times["last_line"] + 1), key=overlap)
        windows[name] = {"test": "bist", "from_line": line, "lines": 1}
    return windows


def check_window(name, folder):
    window = power.read_window(folder)
    log = folder / "simulation.log"
    if window["errors"]:
        fail(f"the testbench found {window['errors']} errors before the window for {name} closed, see {log}")
    cycles = window["core_cycles"]
    text = log.read_text()
    functional = {macro: int(high) for macro, high in
                  re.findall(r"^POWER MACRO (\S+) \w+ A_MEN high (\d+) of \d+ core cycles$", text, re.M)}
    tested = {macro: int(high) for macro, high in
              re.findall(r"^BIST WINDOW (\S+) A_BIST_MEN high (\d+) of \d+ core cycles$", text, re.M)}
    others = {macro: high for macro, high in tested.items() if macro != name and high}
    others.update({macro: high for macro, high in functional.items() if high})
    if tested.get(name, 0) < MIN_ENABLE_SHARE * cycles or others:
        fail(f"the window for {name} does not hold its test alone: BIST enables it in {tested.get(name, 0)} of "
             f"{cycles} cycles, and other enables are {others or 'none'}, see {log}")
    window["enabled_cycles"] = tested[name]
    return window


# POWER AND GRID

def openroad(script_env, log):
    env = dict(os.environ, **script_env)
    power.run(["openroad", "-no_splash", "-no_init", "-exit", str(GRID_SCRIPT)], log, env=env)
    return log.read_text()


def instance_power(odb, spef, sdc, folder, masters, stage):
    """Instance powers of one window, in W, from the typical Liberty and the window's activity."""
    table = folder / "instance_power.tsv"
    key = folder / "instance_power.key"
    binary_digest = (folder / "binary.sha256").read_text()
    source = f"{odb} {odb.stat().st_mtime_ns} {stage} {spef.stat().st_mtime_ns if spef else ''} {binary_digest}"
    if not (table.is_file() and key.is_file() and key.read_text() == source):
        key.unlink(missing_ok=True)
        libraries = [power.CELL_LIBERTY, power.PAD_LIBERTY] + \
            [power.SRAM / "lib" / f"{master}_typ_1p20V_25C.lib" for master in masters]
        text = openroad({"IR_STEP": "power", "IR_ODB": str(odb), "IR_VCD": str(folder / "activity.vcd"),
                         "IR_SCOPE": power.SCOPE, "IR_LIBS": " ".join(map(str, libraries)),
                         "IR_SDC": " ".join(map(str, sdc)), "IR_SPEF": str(spef) if spef else "",
                         "IR_POWER": str(table)}, folder / "instance_power.log")
        annotated = re.search(r"^Annotated (\d+) pin activities\.$", text, re.M)
        vcd = re.search(r"^vcd\s+(\d+)$", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
        if not (annotated and vcd and unannotated) or int(annotated[1]) != int(vcd[1]):
            fail(f"{folder / 'instance_power.log'} does not show how many pins the activity file annotated")
        if int(vcd[1]) < 0.95 * (int(vcd[1]) + int(unannotated[1])):
            fail(f"the activity file annotates only {vcd[1]} of {int(vcd[1]) + int(unannotated[1])} pins")
        key.write_text(source)

    groups = {"cells": 0.0, "macros": 0.0, "pads": 0.0}
    for row in table.read_text().splitlines():
        _, master, watts = row.split("\t")
        group = "macros" if master.startswith("RM_") else "pads" if master.startswith("sg13g2_IOPad") else "cells"
        groups[group] += float(watts)
    return table, groups


def count_macros(table, folder, macros, window):
    """The instance table with each SRAM's power counted from its accesses in the window, which the timer's
    state-dependent tables understate."""
    counted = power.count_macros(folder, macros, window)["macros"]
    rows = []
    groups = {"cells": 0.0, "macros": 0.0, "pads": 0.0, "macros_timer": 0.0}
    for row in table.read_text().splitlines():
        name, master, watts = row.split("\t")
        if master.startswith("RM_"):
            plain = name.replace("\\", "")
            if plain not in counted:
                fail(f"no counted power for the SRAM {plain} in {folder}")
            groups["macros_timer"] += float(watts)
            watts = str(counted[plain]["mw"] / 1e3)
        group = "macros" if master.startswith("RM_") else "pads" if master.startswith("sg13g2_IOPad") else "cells"
        groups[group] += float(watts)
        rows.append(f"{name}\t{master}\t{watts}")
    if len(counted) != sum(1 for row in rows if row.split("\t")[1].startswith("RM_")):
        fail(f"{table} and the trace of {folder} hold different SRAMs")
    result = folder / "instance_power_counted.tsv"
    result.write_text("\n".join(rows) + "\n")
    return result, groups


def grid(odb, table, load, feeds, resistance, folder):
    """Worst static drop of each rail with the window's instance powers, pads left out, fed at the given points."""
    folder.mkdir(parents=True, exist_ok=True)
    feed_file = folder / "feeds.txt"
    feed_file.write_text("".join(f"{net} {layer} {x} {y}\n" for net in NETS for layer, x, y in feeds[net]))
    resistance_file = folder / "resistance.txt"
    resistance_file.write_text("".join(f"{layer} {value}\n" for layer, value in resistance.items()))
    text = openroad({"IR_STEP": "grid", "IR_ODB": str(odb), "IR_POWER": str(table), "IR_FEEDS": str(feed_file),
                     "IR_RESISTANCE": str(resistance_file), "IR_SUPPLY": str(SUPPLY_VOLTS), "IR_OUT": str(folder)},
                    folder / "grid.log")
    results = {}
    for net in NETS:
        connected = re.search(rf"All shapes on net {net} are connected\.$", text, re.M)
        if not connected:
            fail(f"{folder / 'grid.log'} does not show every shape of {net} connected")
        report = re.compile(r"^Total power\s+: ([\d.eE+-]+) W$.*?^Worstcase IR drop: ([\d.eE+-]+) V$",
                            re.M | re.S).search(text, connected.end())
        if not report:
            fail(f"{folder / 'grid.log'} gives no IR report for {net}")
        section = text[connected.end():report.end()]
        sources = re.search(r"^Source nodes: (\d+)$", section, re.M)
        if re.search(r"PSM-007[123]", section) or not sources or int(sources[1]) < len(feeds[net]):
            fail(f"the solver did not take the {len(feeds[net])} feed points of {net} as its sources, "
                 f"see {folder / 'grid.log'}")
        if abs(float(report[1]) - load) > 0.01 * load:
            fail(f"the solver loaded {net} with {float(report[1]) * 1e3:.3f} mW, and the instances other than pads "
                 f"draw {load * 1e3:.3f} mW")
        worst = None
        with open(folder / f"{net}.voltage.csv") as voltages:
            next(voltages)
            for row in voltages:
                instance, terminal, _, x, y, volts = row.rstrip("\n").split(",")
                drop = float(volts) if net == "VSS" else SUPPLY_VOLTS - float(volts)
                if worst is None or drop > worst[0]:
                    worst = (drop, instance, terminal, float(x), float(y))
        if worst is None:
            fail(f"{folder / f'{net}.voltage.csv'} holds no instance voltage")
        # The solver's own figure covers every node of the grid, and the file only the instance pins.
        results[net] = {"power": float(report[1]), "drop": max(worst[0], float(report[2])),
                        "instance": worst[1], "x": worst[3], "y": worst[4]}
    return results


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the core rails while memory BIST runs.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--stage", choices=["cts", "final"], required=True,
                        help="cts: placement parasitics; final: parasitics extracted from the routed database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--sources", default=str(SIGNOFF_CONFIG),
                        help="configuration whose [power] table gives the feed points")
    args = parser.parse_args()

    odb = pathlib.Path(args.odb).resolve()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    needed = [odb, power.CELL_LIBERTY, power.PAD_LIBERTY, GRID_SCRIPT, SIGNOFF_CONFIG, pathlib.Path(args.sources)]
    if args.stage == "final":
        needed.append(power.RCX_RULES)
    for path in needed:
        if not path.is_file():
            fail(f"missing file {path}")
    limit = read_limit()
    feeds = read_feeds(args.sources)
    resistance = read_kit_resistance()
    sdc = read_bist_sdc()

    # SIMULATION
    netlist = power.write_netlist(odb, work)
    masters = power.write_macro_counts(netlist, work)
    macros = write_schedule(netlist, work)
    binary = power.build(netlist, power.write_models(work), masters, work, args.threads)
    schedule, lines, probe_log = probe(binary, work)
    windows = choose_windows(schedule, lines, macros, probe_log)
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        folders = dict(zip(windows, pool.map(lambda scenario: power.simulate(binary, scenario, work),
                                             windows.values())))
    checked = {name: check_window(name, folders[name]) for name in windows}

    # POWER
    spef = power.extract(odb, work) if args.stage == "final" else None
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        powers = dict(zip(windows, pool.map(lambda name: instance_power(odb, spef, sdc, folders[name], masters,
                                                                          args.stage),
                                            windows)))

    macros = power.macro_power.netlist_macros(netlist)
    with concurrent.futures.ProcessPoolExecutor(args.threads) as pool:
        powers = dict(zip(windows, pool.map(count_macros, [powers[name][0] for name in windows],
                                            [folders[name] for name in windows], [macros] * len(windows),
                                            [checked[name] for name in windows])))

    # GRID
    tag = pathlib.Path(args.sources).stem
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        drops = dict(zip(windows, pool.map(
            lambda name: grid(odb, powers[name][0], powers[name][1]["cells"] + powers[name][1]["macros"], feeds,
                              resistance, folders[name] / f"grid_{tag}"), windows)))

    # REPORT
    print(f"database {odb}")
    if args.stage == "cts":
        print("ESTIMATE: netlist with its clock tree and placement parasitics, SRAM power from the kit's Liberty")
    else:
        print("final netlist with parasitics extracted by the platform's rules, SRAM power from the kit's Liberty")
    print("ESTIMATE: SRAM power counted from the accesses with the typical Liberty's energies")
    print(f"feed points from {args.sources}: " +
          ", ".join(f"{net} {len(feeds[net])}" for net in NETS) + "; pad current left out")
    print(f"{'macro under test':<56} {'line':>5} {'enabled':>8} {'cells mW':>9} {'macros mW':>10} {'(timer)':>8} "
          f"{'VDD mV':>7} {'VSS mV':>7}")
    for name in windows:
        window, groups, drop = checked[name], powers[name][1], drops[name]
        share = 100.0 * window["enabled_cycles"] / window["core_cycles"]
        print(f"{name:<56} {window['first_line']:>5} {share:>7.1f}% {groups['cells'] * 1e3:>9.3f} "
              f"{groups['macros'] * 1e3:>10.3f} {groups['macros_timer'] * 1e3:>8.3f} {drop['VDD']['drop'] * 1e3:>7.2f} "
              f"{drop['VSS']['drop'] * 1e3:>7.2f}")

    missed = 0
    for net in NETS:
        name = max(windows, key=lambda window: drops[window][net]["drop"])
        worst = drops[name][net]
        millivolts = worst["drop"] * 1e3
        percent = 100.0 * worst["drop"] / SUPPLY_VOLTS
        print(f"FIGURE ir_bist_{net}_mv {millivolts:.2f}")
        print(f"FIGURE ir_bist_{net}_pct {percent:.3f}")
        verdict = "PASS" if percent <= limit else "FAIL"
        missed += verdict == "FAIL"
        print(f"{verdict} ir bist {net}: worst static drop {millivolts:.2f} mV, {percent:.3f}% of {SUPPLY_VOLTS:g} V, "
              f"at most {limit:g}%, while BIST tests {name} (worst at {worst['instance']}, "
              f"{worst['x']:.1f} {worst['y']:.1f} um)")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
