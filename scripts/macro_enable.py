import argparse
import json
import pathlib
import re
import sys

LINE_BUFFER = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
BANKS = 8


def fail(message):
    print(f"FAIL macro enable: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Enable duty of each line-buffer macro in the pass-through run.")
    parser.add_argument("--work", required=True, help="folder of scripts/power.py, which holds the simulations")
    parser.add_argument("--scenarios", default=str(pathlib.Path(__file__).resolve().parent / "power_scenarios.json"))
    parser.add_argument("--max-percent", type=float, default=5.0)
    args = parser.parse_args()

    try:
        scenarios = {scenario["name"]: scenario for scenario in json.load(open(args.scenarios))}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.scenarios} cannot be read: {error}")
    if "passthrough" not in scenarios:
        fail(f"{args.scenarios} has no passthrough run")
    scenario = scenarios["passthrough"]
    log = pathlib.Path(args.work) / f"sim_{scenario['test']}_{scenario['from_line']}_{scenario['lines']}" / \
        "simulation.log"
    if not log.is_file():
        fail(f"no simulation log {log}, so the pass-through run has not been simulated")

    # WINDOW AND COUNTS
    text = log.read_text()
    window = re.search(r"^POWER WINDOW lines (\d+) to (\d+), .* (\d+) core cycles$", text, re.M)
    checks = re.search(r"^POWER WINDOW spi transfers (\d+), bench errors (\d+), ", text, re.M)
    if not window or not checks:
        fail(f"{log} ends before the window closed")
    if int(checks[2]) != 0:
        fail(f"the testbench found {checks[2]} errors in {log}")
    cycles = int(window[3])
    counts = re.findall(r"^POWER MACRO (\S+) (\w+) A_MEN high (\d+) of (\d+) core cycles$", text, re.M)
    banks = [(name, int(high)) for name, master, high, total in counts if master == LINE_BUFFER]
    if len(banks) != BANKS or any(int(total) != cycles for _, _, _, total in counts) or cycles == 0:
        fail(f"{log} gives {len(banks)} line-buffer macros over {cycles} cycles, {BANKS} wanted")

    # FIGURE
    print(f"run {scenario['test']}, input lines {window[1]} to {window[2]}, {cycles} core cycles ({log})")
    worst = 0.0
    for name, high in sorted(banks):
        percent = 100.0 * high / cycles
        worst = max(worst, percent)
        print(f"  {name}: A_MEN high in {high} cycles, {percent:.2f}%")
    print(f"FIGURE macro_enable_max_pct {worst:.2f}")
    verdict = "PASS" if worst < args.max_percent else "FAIL"
    print(f"{verdict} macro enable: the busiest line-buffer macro is enabled in {worst:.2f}% of core cycles, "
          f"under {args.max_percent:g}% wanted")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
