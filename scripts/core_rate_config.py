#!/usr/bin/env python3
"""Write a sign-off configuration that runs release 1.3's bench at another core_clk period."""
import argparse
import json
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ns")
    parser.add_argument("--window", type=int, help="WINDOW_CYCLES of the study copy, release 1.3's if left out")
    parser.add_argument("--sources", type=pathlib.Path, required=True, help="release 1.3's patched sources")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    folder = args.out / args.name
    if folder.exists():
        shutil.rmtree(folder)
    copy = folder / "src"
    shutil.copytree(args.sources, copy)

    # study copy only: the marker window of the release controller
    if args.window is not None:
        control = copy / "rtl" / "htg_release_control.sv"
        text, count = re.subn(r"(localparam logic \[6:0\] WINDOW_CYCLES = 7'd)\d+;", rf"\g<1>{args.window};",
                              control.read_text())
        if count != 1:
            print(f"FAIL {control}: WINDOW_CYCLES not found once")
            return 1
        control.write_text(text)

    design = json.loads(pathlib.Path("eco/design_release13.json").read_text())
    source_prefix = "build/release13/src"

    def moved(path):
        if not path.startswith(source_prefix):
            print(f"FAIL {path} is not under {source_prefix}")
            sys.exit(1)
        return str(copy) + path[len(source_prefix):]

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        print("FAIL core_clk not found once in the clocks")
        return 1
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period
    (folder / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    config = pathlib.Path("signoff/mapusa_htg_release13.toml").read_text()
    config, count = re.subn(r'(?m)^design = ".*"$', f'design = "{folder / "design.json"}"', config)
    if count != 1:
        print("FAIL design line not found once in the release 1.3 configuration")
        return 1
    (folder / "signoff.toml").write_text(config)
    print(folder / "signoff.toml")
    return 0


if __name__ == "__main__":
    sys.exit(main())
