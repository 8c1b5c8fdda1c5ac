#!/usr/bin/env python3
# Pin order of each edge for its owner, from the hand-off pin list, written as doc/pin_orders.rst
import argparse
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True, help="hand-off pin list")
parser.add_argument("--lef", required=True, help="hand-off abstract, for the outline")
parser.add_argument("--ports", required=True, help="RTL of the top module")
parser.add_argument("--out", required=True)
parser.add_argument("--command", default="make pin-orders")
arguments = parser.parse_args()

LANES = 4
TOLERANCE = 0.0005


def fail(message):
    sys.exit(f"pin orders: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Ports of the top module, one entry for each bit
ports = {}
lines = read_lines(arguments.ports)
header = "\n".join(lines)
found = re.search(r"^module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", header, re.M | re.S)
if not found:
    fail(f"no module header in {arguments.ports}")
design = found.group(1)
for line in found.group(2).splitlines():
    text = line.split("//")[0].strip()
    if not text:
        continue
    port = re.fullmatch(r"(input|output|inout)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", text)
    if not port:
        fail(f"unparsed port line in {arguments.ports}: {text}")
    direction, high, low, name = port.groups()
    if high is None:
        ports[name] = direction
    else:
        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            ports[f"{name}[{bit}]"] = direction
if not ports:
    fail(f"no ports in {arguments.ports}")

# Outline of the abstract
size = None
for line in read_lines(arguments.lef):
    found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
    if found:
        size = (float(found.group(1)), float(found.group(2)))
if size is None:
    fail(f"no SIZE in {arguments.lef}")
width, height = size

# Pin list: a header, then one line for each pin shape
lines = read_lines(arguments.pins)
if not lines or lines[0].split() != ["pin", "direction", "layer", "edge", "x_um", "y_um"]:
    fail(f"{arguments.pins} does not start with the pin list header")
pins = {}
supply = {}
for number, line in enumerate(lines[1:], start=2):
    found = re.fullmatch(r"(\S+)\s+(input|output|inout)\s+(M\d+)\s+(north|south|west|east|area)\s+"
                         r"(-?\d+\.\d+)\s+(-?\d+\.\d+)\s*", line)
    if not found:
        fail(f"unparsed line {number} of {arguments.pins}: {line!r}")
    name, direction, layer, edge, x, y = found.groups()
    x, y = float(x), float(y)
    if name in ("VDD", "VSS"):
        if edge != "area" or direction != "inout":
            fail(f"supply strap {name} on line {number} is not an area pin")
        supply[name] = supply.get(name, 0) + 1
        continue
    if name in pins:
        fail(f"pin {name} has a second shape on line {number}")
    if name not in ports:
        fail(f"pin {name} on line {number} is no port of {design}")
    if direction != ports[name]:
        fail(f"pin {name} is an {direction}, the RTL has an {ports[name]}")
    at_edge = {"north": abs(y - height) < 0.2, "south": abs(y) < 0.2, "west": abs(x) < 0.2, "east": abs(x - width) < 0.2}
    if edge == "area" or not at_edge[edge]:
        fail(f"pin {name} at ({x:.3f}, {y:.3f}) is not on its {edge} edge")
    pins[name] = (direction, layer, edge, x if edge in ("north", "south") else y)
missing = [name for name in ports if name not in pins]
if missing:
    fail(f"{len(missing)} ports have no pin, such as {missing[0]}")
for name in ("VDD", "VSS"):
    if not supply.get(name):
        fail(f"no {name} strap in {arguments.pins}")


# Owners: the pins they take and the edge where they must be
def lane_pins(lane):
    return lambda name: re.fullmatch(rf"rx_(data{lane}\[\d+\]|clk{lane}|rst_n{lane})", name)


owners = [(f"lane {lane}", "north", lane_pins(lane)) for lane in range(LANES)]
owners += [
    ("capture buffer", "south", lambda name: re.fullmatch(r"record_\w+(\[\d+\])?|trigger\[\d+\]|core_clk|core_rst_n", name)),
    ("scan and test", "south", lambda name: re.fullmatch(r"test_mode|scan_en|scan_(in|out)\[\d+\]", name)),
    ("ring in", "west", lambda name: re.fullmatch(r"ring_(clk|rst_n|in_valid|in_data\[\d+\])", name)),
    ("ring out", "east", lambda name: re.fullmatch(r"ring_out_(valid|data\[\d+\])", name)),
]
owner_pins = {}
for name, (direction, layer, edge, along) in pins.items():
    matches = [owner for owner, owner_edge, test in owners if test(name)]
    if len(matches) != 1:
        fail(f"pin {name} belongs to {len(matches)} owners")
    owner, owner_edge = matches[0], dict((entry[0], entry[1]) for entry in owners)[matches[0]]
    if edge != owner_edge:
        fail(f"pin {name} of the {owner} is on the {edge} edge, not the {owner_edge}")
    owner_pins.setdefault(owner, []).append((along, name, layer, direction))


# A run is a stretch of one bus, or of single pins, at one pitch on one layer
def split_name(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def runs(entries):
    entries = sorted(entries)
    groups = []
    for along, name, layer, direction in entries:
        base, bit = split_name(name)
        if groups:
            group = groups[-1]
            last_along, last_name, last_layer, _ = group[-1]
            last_base, last_bit = split_name(last_name)
            pitch = along - last_along
            same_pitch = len(group) < 2 or abs(pitch - (group[1][0] - group[0][0])) < TOLERANCE
            if bit is not None and last_bit is not None:
                step = bit - last_bit
                first_step = split_name(group[1][1])[1] - split_name(group[0][1])[1] if len(group) > 1 else step
                continues = base == last_base and abs(step) == 1 and step == first_step
            else:
                continues = bit is None and last_bit is None
            if continues and same_pitch and layer == last_layer and direction == group[-1][3]:
                group.append((along, name, layer, direction))
                continue
        groups.append([(along, name, layer, direction)])
    return groups


def run_label(group):
    base, first = split_name(group[0][1])
    if first is None:
        return ", ".join(entry[1] for entry in group)
    last = split_name(group[-1][1])[1]
    return f"{base}[{first}:{last}]" if len(group) > 1 else group[0][1]


def run_rows(groups):
    rows = []
    for group in groups:
        pitch = f"{group[1][0] - group[0][0]:.3f}" if len(group) > 1 else ""
        rows.append([run_label(group), str(len(group)), f"{group[0][0]:.3f}", f"{group[-1][0]:.3f}", pitch,
                     group[0][2], group[0][3]])
    return rows


def table(headers, rows):
    columns = list(zip(headers, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(words):
    return textwrap.wrap(words, 100) + [""]


def check_count(owner, groups):
    counted = sum(len(group) for group in groups)
    if counted != len(owner_pins[owner]):
        fail(f"the tables of the {owner} hold {counted} of its {len(owner_pins[owner])} pins")


run_headers = ["Pins", "Count", "First (um)", "Last (um)", "Pitch (um)", "Layer", "Direction"]
text = [
    f".. Generated by scripts/pin_orders.py from the hand-off pin list with ``{arguments.command}``.",
    "   Edit the generator, not this file.",
    "",
    "Pin order",
    "=========",
    "",
]
text += paragraph(
    f"The tables give every signal pin of the block in its order along the edge, from the hand-off pin list "
    f"of the final layout. The outline is {width:.2f} x {height:.2f} um with its origin at the south-west "
    f"corner. Positions are pin centres, x along the north and south edges and y along the west and east "
    f"edges, and they grow from west to east and from south to north. A range such as rx_data0[0:32] runs "
    f"from bit 0 at the first position to bit 32 at the last, one pitch apart.")

# SerDes quad
lane_rows = []
for lane in range(LANES):
    owner = f"lane {lane}"
    entries = sorted(owner_pins[owner])
    phy = (2 * lane + 1) * width / 8
    centre = (entries[0][0] + entries[-1][0]) / 2
    clock = pins[f"rx_clk{lane}"][3]
    lane_rows.append([str(lane), f"{phy:.3f}", f"{entries[0][0]:.3f}", f"{entries[-1][0]:.3f}", f"{centre:.3f}",
                      f"{centre - phy:+.3f}", f"{clock:.3f}", str(len(entries))])
largest_offset = max(abs(float(row[5])) for row in lane_rows)
text += ["SerDes quad (north edge)", "------------------------", ""]
text += paragraph(
    f"Each lane's pins form one row on the north edge, centred on the lane's PHY at (2L+1)/8 of the width "
    f"for lane L. The row's centre falls between rx_clkL and rx_rst_nL and lies within {largest_offset:.3f} um "
    f"of the PHY position, the difference being the snap of each pin to an M5 track.")
text += table(["Lane", "PHY x (um)", "First x (um)", "Last x (um)", "Row centre (um)", "Offset (um)", "rx_clk x (um)", "Pins"],
              lane_rows)
for lane in range(LANES):
    owner = f"lane {lane}"
    groups = runs(owner_pins[owner])
    check_count(owner, groups)
    text += [f"Lane {lane}, x along the north edge:", ""]
    text += table(run_headers, run_rows(groups))

# Capture buffer and test
text += ["Capture buffer (south edge)", "---------------------------", ""]
text += paragraph(
    f"The record stream is centred on the middle of the south edge ({width / 2:.3f} um), with core_clk "
    f"between record_valid and record_ready. The triggers and core_rst_n follow to the east, and the scan and "
    f"test pins lie to the west. Positions are x along the south edge.")
south = owner_pins["capture buffer"] + owner_pins["scan and test"]
groups = runs(south)
if sum(len(group) for group in groups) != len(south):
    fail("the south table does not hold every south pin")
text += table(run_headers, run_rows(groups))

# Ring
text += ["Register ring (west and east edges)", "-----------------------------------", ""]
text += paragraph(
    "The ring comes in on the west edge and leaves on the east edge, so a neighbour to the west drives the "
    "first table and a neighbour to the east takes the second. Positions are y along the edge.")
for owner, caption in (("ring in", "West edge, inputs:"), ("ring out", "East edge, outputs:")):
    groups = runs(owner_pins[owner])
    check_count(owner, groups)
    text += [caption, ""]
    text += table(run_headers, run_rows(groups))

counted = sum(len(entries) for entries in owner_pins.values())
if counted != len(pins) or len(pins) != len(ports):
    fail(f"{counted} pins in the tables, {len(pins)} in the list, {len(ports)} ports")
text += paragraph(
    f"The tables hold all {len(pins)} signal pins. The supply straps ({supply['VDD']} VDD and {supply['VSS']} VSS "
    f"on M9) cover the block's area and are not listed.")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(text))
print(f"wrote {arguments.out}: {len(pins)} signal pins of {design}, {sum(supply.values())} supply straps")
