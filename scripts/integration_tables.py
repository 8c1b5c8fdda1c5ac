#!/usr/bin/env python3
"""Port timing and scan chain tables for the integration notes, from the hand-off views and the flow's reports."""

import argparse
import json
import re
import sys
from bisect import bisect_right
from pathlib import Path

# Conditions at the pins, as in the views' own check against flat timing
TRANSITION_PS = 0.0
LOAD_FF = 5.0

# The views are written in func, where the scan ports carry nothing, and the resets are asynchronous
# with only a maximum delay to their synchronizers, so neither has a table row.
SKIPPED = re.compile(r"scan_in|scan_out|test_mode|scan_en|\w*rst_n\d?")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", text)]


def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def groups(text, keyword):
    """(argument, body) of every group named keyword at the top of text."""
    found = []
    position = 0
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if not match:
            return found
        end = block_end(text, match.start())
        found.append((match.group(1).strip().strip('"'), text[match.end():end - 1]))
        position = end


def templates(text):
    table = {}
    for name, body in groups(text, "lu_table_template"):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indices = [numbers(index) for index in re.findall(r"index_\d\s*\(([^)]*)\)", body)]
        table[name] = (variables, indices)
    return table


def interpolate(axis, value):
    """Lower index and weight for linear interpolation, extrapolating at the ends."""
    if len(axis) == 1:
        return 0, 0.0
    low = min(max(bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def lookup(body, template_name, library_templates):
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    if template_name == "scalar":
        return values[0]
    variables, indices = library_templates[template_name]
    point = [LOAD_FF if "capacitance" in variables[f"variable_{axis + 1}"] else TRANSITION_PS
             for axis in range(len(indices))]
    if len(indices) == 1:
        low, weight = interpolate(indices[0], point[0])
        return values[low] + weight * (values[low + 1] - values[low]) if len(values) > 1 else values[0]
    columns = len(indices[1])
    row, row_weight = interpolate(indices[0], point[0])
    column, column_weight = interpolate(indices[1], point[1])

    def at(i, j):
        return values[i * columns + j]

    top = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
    bottom = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
    return top + row_weight * (bottom - top)


def arcs(path):
    """Worst figure of each port group, keyed by (group, clock, kind)."""
    text = Path(path).read_text()
    library_templates = templates(text)
    cells = groups(text, "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    figures = {}
    pins = groups(cells[0][1], "pin")
    if not pins:
        raise ValueError(f"{path}: no pins")
    for pin, body in pins:
        name = re.sub(r"\[\d+\]$", "", pin)
        if SKIPPED.fullmatch(name):
            continue
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            if kind in ("setup_rising", "hold_rising"):
                tables = groups(timing, "rise_constraint") + groups(timing, "fall_constraint")
                pick = max
            elif kind == "rising_edge":
                # The early clock-to-output stands in the group with an sdf_cond.
                kind = "early_output" if "sdf_cond" in timing else "late_output"
                tables = groups(timing, "cell_rise") + groups(timing, "cell_fall")
                pick = min if kind == "early_output" else max
            else:
                continue
            if not related or not tables:
                raise ValueError(f"{path}: {pin} has a {kind} arc without clock or table")
            value = pick(lookup(table, template, library_templates) for template, table in tables)
            key = (name, related.group(1), kind)
            figures[key] = pick(figures[key], value) if key in figures else value
    return figures


def mean_arrivals(path):
    """Sign-off's mean arrival of each clock at its registers in func, ps by clock and corner."""
    figures = json.loads(Path(path).read_text())["figures"]
    means = {}
    for key, value in figures.items():
        match = re.fullmatch(r"clock_arrival_(\w+)_func_(SS|TT|FF)_ns", key)
        if match:
            means.setdefault(match.group(1), {})[match.group(2)] = 1000.0 * value
    if not means or any(len(corners) != 3 for corners in means.values()):
        raise ValueError(f"{path}: no mean clock arrivals at SS, TT and FF")
    return means


def write_port_table(slow, fast, means, run, output):
    ports = sorted({(name, clock) for name, clock, _ in slow} | {(name, clock) for name, clock, _ in fast})
    rows = []
    for name, clock in ports:
        if (name, clock, "setup_rising") in slow:
            rows.append([name, clock, "input"] + [slow.get((name, clock, "setup_rising")), fast.get((name, clock, "setup_rising")),
                                                  slow.get((name, clock, "hold_rising")), fast.get((name, clock, "hold_rising"))])
        elif (name, clock, "late_output") in slow:
            rows.append([name, clock, "output"] + [slow.get((name, clock, "late_output")), fast.get((name, clock, "late_output")),
                                                   slow.get((name, clock, "early_output")), fast.get((name, clock, "early_output"))])
    if not rows or any(value is None for row in rows for value in row[3:]):
        raise ValueError("a port group lacks an arc at one corner")

    lines = [
        ".. Generated by scripts/integration_tables.py (make integration-tables) from the hand-off Liberty",
        f"   views and the sign-off report of run {run}. Regenerate it, do not edit it.",
        "",
        "Mean arrival of each clock at its registers, to which the port delays of the constraints count, in ps:",
        "",
    ]
    widths = [9, 8, 8, 8]
    rule = " ".join("=" * width for width in widths)
    lines += [rule, " ".join(cell.ljust(width) for cell, width in zip(["Clock", "SS", "TT", "FF"], widths)).rstrip(), rule]
    for clock in sorted(means, key=lambda name: (name != "core_clk", name)):
        cells = [clock] + [f"{means[clock][corner]:.1f}" for corner in ("SS", "TT", "FF")]
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    for direction, caption, headings in (
            ("input", "What the inputs need, in ps from the clock edge at the block's clock pin:",
             ["Setup SS", "Setup FF", "Hold SS", "Hold FF"]),
            ("output", "What the outputs give, in ps from the clock edge at the block's clock pin:",
             ["Latest SS", "Latest FF", "Earliest SS", "Earliest FF"])):
        widths = [16, 9, 11, 11, 11, 11]
        rule = " ".join("=" * width for width in widths)
        lines += ["", caption, "", rule,
                  " ".join(cell.ljust(width) for cell, width in zip(["Ports", "Clock"] + headings, widths)).rstrip(),
                  rule]
        for row in rows:
            if row[2] == direction:
                cells = row[:2] + [f"{value:.1f}" for value in row[3:]]
                lines.append(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        lines.append(rule)
    Path(output).write_text("\n".join(lines) + "\n")
    return len(rows)


def write_scan_table(report, run, output):
    rows = [line.split() for line in Path(report).read_text().splitlines()]
    if not rows or rows[0] != ["chain", "clock", "flops", "length_um"]:
        raise ValueError(f"{report}: not a scan chain report")
    chains = rows[1:]
    if len(chains) != 8 or any(len(chain) != 4 or not chain[2].isdigit() for chain in chains):
        raise ValueError(f"{report}: not eight chains with a flop count each")
    widths = [6, 9, 6, 11, 12]
    rule = " ".join("=" * width for width in widths)
    lines = [
        ".. Generated by scripts/integration_tables.py (make integration-tables) from the flow's scan",
        f"   chain report of run {run}. Regenerate it, do not edit it.",
        "", rule,
        " ".join(cell.ljust(width) for cell, width in zip(["Chain", "Clock", "Flops", "In", "Out"], widths)).rstrip(),
        rule,
    ]
    for chain, clock, flops, _ in chains:
        cells = [chain, clock, f"{int(flops):,}", f"scan_in[{chain}]", f"scan_out[{chain}]"]
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    Path(output).write_text("\n".join(lines) + "\n")
    return len(chains)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--scan-report", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--output-dir", required=True)
    arguments = parser.parse_args()
    try:
        ports = write_port_table(arcs(arguments.slow), arcs(arguments.fast), mean_arrivals(arguments.signoff_report), arguments.run,
                                 Path(arguments.output_dir) / "port_timing.rst")
        chains = write_scan_table(arguments.scan_report, arguments.run, Path(arguments.output_dir) / "scan_chains.rst")
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL integration tables: {error}")
        return 1
    print(f"wrote {ports} port groups and {chains} scan chains to {arguments.output_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
