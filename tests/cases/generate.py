#!/usr/bin/env python3
import argparse
import sys
import zlib
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import einbeck_model as model  # noqa: E402
import pattern  # noqa: E402

HEADER = "// Written by tests/cases/generate.py from the reference model. Do not edit.\n"

ORIGINAL_PREV = (0, 0, pattern.ZERO, 0)
ORIGINAL_NEXT = (0, 1, pattern.ZERO, 0)
RANDOM = (1, 0, pattern.RANDOM, 0)
CONFLICT = (1, 0, pattern.CONFLICT, 0)
PAN_8 = (1, 0, pattern.PAN_8, 0)
PAN_64 = (1, 0, pattern.PAN_64, 0)
EXTREMES = (1, 0, pattern.EXTREMES, 0)
STALL = (1, 0, pattern.STALL, 0)

# A field whose lines are all sent with V = 1, so the input sees no field start. It keeps its place in the files and
# is computed as an original field, which is never compared.
BLANKING = (0, 0, pattern.ZERO, 1)

# CASES
# name, FIELD_LINES, fields as (interp, show_next, vector pattern, blanking), WEIGHT_SHIFT, own weight table
CASES = [
    ("workload", 32, [RANDOM] * 3, 3, True),
    ("passthrough", 32, [ORIGINAL_PREV, ORIGINAL_NEXT, ORIGINAL_PREV], 4, False),
    ("idle", 16, [], 4, False),
    ("conflict", 32, [CONFLICT] * 2, 4, False),
    ("pan", 32, [PAN_8, PAN_64], 4, False),
    ("edges", 16, [EXTREMES, ORIGINAL_PREV, EXTREMES, ORIGINAL_NEXT], 4, False),
    ("reset_core", 16, [RANDOM, ORIGINAL_NEXT], 4, False),
    ("reset_video", 16, [RANDOM] * 4, 4, False),
    ("reset_spi", 16, [RANDOM] * 2, 4, False),
    ("bist", 16, [RANDOM] * 6, 4, False),
    ("clock_stop", 16, [RANDOM] * 4, 4, False),
    ("stalls", 32, [STALL], 4, False),
    ("reset_cut", 20, [RANDOM, BLANKING, RANDOM], 4, False),
    ("reset_held", 20, [RANDOM, BLANKING, RANDOM], 4, False),
]

CONTROL = 0x01
FIELD_LINES = 0x03
WEIGHT_SHIFT = 0x04
ENABLE_AND_IRQ = 0x0009


def seeded_weights(seed, candidates):
    state = pattern.start(seed ^ 0x00E00000)  # apart from every line and vector key
    table = []
    for _ in range(model.CLASSES):
        weights = []
        for _ in range(candidates):
            state = pattern.xorshift32(state)
            weights.append(state % 16)
        table.append(weights)
    return table


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}X}\n" for value in values)


def case_table(name, own_table, candidates):
    seed = zlib.crc32(name.encode())
    return seeded_weights(seed, candidates) if own_table else model.reset_weights(candidates)


def case_fields(name, lines, fields, weight_shift, table, candidates):
    seed = zlib.crc32(name.encode())
    for f, (interp, show_next, code, _) in enumerate(fields):
        prev_field = pattern.active_field(seed, f, 0, lines)
        next_field = pattern.active_field(seed, f, 1, lines)
        vectors = pattern.field_vectors(seed, f, code, lines)
        output = model.output_field(prev_field, next_field, vectors, interp, show_next, table, weight_shift, candidates)
        yield prev_field, next_field, vectors, output


def build_case(name, lines, fields, weight_shift, own_table, candidates):
    seed = zlib.crc32(name.encode())
    table = case_table(name, own_table, candidates)

    # CASE DESCRIPTION
    case = hex_lines([seed], 8)
    case += hex_lines([lines, len(fields), candidates], 4)
    case += hex_lines([(blanking << 6) | (show_next << 5) | (interp << 4) | code
                       for interp, show_next, code, blanking in fields], 2)

    # REGISTER WRITES
    writes = [(FIELD_LINES, lines), (WEIGHT_SHIFT, weight_shift)]
    if table != model.reset_weights(candidates):
        writes += sorted(model.weight_registers(table, candidates).items())
    writes.append((CONTROL, ENABLE_AND_IRQ))
    regs = hex_lines([value for write in writes for value in write] + [0xFFFF], 4)

    # INPUT AND EXPECTED CHECKSUMS
    input_crcs = []
    expected_crcs = []
    for prev_field, next_field, vectors, output in case_fields(name, lines, fields, weight_shift, table, candidates):
        input_crcs += [pattern.crc32(line) for line in prev_field + next_field]
        input_crcs.append(pattern.crc32(pattern.vector_bytes(vectors)))
        expected_crcs += [pattern.crc32(line) for line in output]

    return {
        "case.hex": HEADER + case,
        "regs.hex": HEADER + regs,
        "inputs.hex": HEADER + hex_lines(input_crcs, 8),
        "expected.hex": HEADER + hex_lines(expected_crcs, 8),
    }


def show_line(name, lines, fields, weight_shift, own_table, candidates, field, line):
    if not 0 <= field < len(fields) or not 0 <= line < lines:
        raise SystemExit(f"{name} has {len(fields)} fields of {lines} lines")
    table = case_table(name, own_table, candidates)
    outputs = case_fields(name, lines, fields[: field + 1], weight_shift, table, candidates)
    data = list(outputs)[field][3][line]
    print(f"{name} field {field} line {line} CRC {pattern.crc32(data):08X}")
    for start in range(0, len(data), 32):
        print(f"{start:4d}  {data[start : start + 32].hex(' ')}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--candidates", type=int, default=10, help="CANDIDATES of the design (8 to 16, even)")
    parser.add_argument("--output", type=Path, default=HERE, help="folder that holds one folder per case")
    parser.add_argument("--check", action="store_true", help="compare with the files in the folder, write nothing")
    parser.add_argument("--show", type=int, nargs=2, metavar=("FIELD", "LINE"),
                        help="print the expected active bytes of one output line of the one named case")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    args = parser.parse_args()

    if args.candidates % 2 or not 8 <= args.candidates <= 16:
        parser.error("--candidates must be an even number from 8 to 16")
    known = [case[0] for case in CASES]
    unknown = [name for name in args.cases if name not in known]
    if unknown:
        parser.error(f"unknown case {' '.join(unknown)}")

    if args.show:
        if len(args.cases) != 1:
            parser.error("--show needs exactly one case name")
        case = CASES[known.index(args.cases[0])]
        show_line(*case, args.candidates, *args.show)
        return 0

    differences = 0
    for name, lines, fields, weight_shift, own_table in CASES:
        if args.cases and name not in args.cases:
            continue
        files = build_case(name, lines, fields, weight_shift, own_table, args.candidates)
        folder = args.output / name
        for file_name, text in files.items():
            path = folder / file_name
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    print(f"DIFFERS {path}")
                    differences += 1
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        print(f"{name}: {len(fields)} fields of {lines} lines, CANDIDATES {args.candidates}")

    if args.check:
        if differences:
            print(f"CASES FAIL: {differences} files differ from the model")
            return 1
        print("CASES PASS: every file matches the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
