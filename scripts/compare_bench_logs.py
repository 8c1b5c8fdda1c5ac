#!/usr/bin/env python3
"""Compare the bench's run logs of two sign-off bench folders line by line."""
import argparse
import pathlib
import re
import sys

# Lines that change with the bench's own line numbers or with the host, not with the run
MASKS = [
    (re.compile(r"^- \S+\.sv:\d+: Verilog \$finish$"), "- SOURCE: Verilog $finish"),
    (re.compile(r"^(- Verilator: \$finish at \S+); walltime .*$"), r"\1"),
    (re.compile(r"^- Verilator: cpu .* on \d+ threads; allocated .*$"), "- Verilator: cpu"),
]


def normalized(path):
    lines = []
    for line in path.read_text().splitlines():
        for pattern, replacement in MASKS:
            if pattern.match(line):
                line = pattern.sub(replacement, line)
                break
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=pathlib.Path, help="bench folder of the first run")
    parser.add_argument("after", type=pathlib.Path, help="bench folder of the second run")
    parser.add_argument("--expect", type=int, required=True, help="number of run logs in each folder")
    args = parser.parse_args()

    names = sorted(path.name for path in args.before.glob("run.*.log"))
    others = sorted(path.name for path in args.after.glob("run.*.log"))
    failed = False
    if len(names) != args.expect or names != others:
        print(f"FAIL logs: {len(names)} in {args.before}, {len(others)} in {args.after}, {args.expect} expected")
        failed = True
    for name in names:
        if name not in others:
            continue
        first = normalized(args.before / name)
        second = normalized(args.after / name)
        if not first or not any(line.startswith("- Verilator: $finish at") for line in first):
            print(f"FAIL {name}: no end of run in {args.before}")
            failed = True
        elif first != second:
            where = next((index for index, pair in enumerate(zip(first, second)) if pair[0] != pair[1]),
                         min(len(first), len(second)))
            print(f"DIFFER {name} from line {where + 1}")
            failed = True
        else:
            print(f"SAME {name}, {len(first)} lines")
    print("FAIL" if failed else f"PASS {len(names)} logs the same")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
