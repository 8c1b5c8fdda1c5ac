#!/usr/bin/env python3
"""Cell area of each floorplan unit and the register bits that pass between units, from a netlist."""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="mapusa_htg")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True, help="table of units and wires, in reStructuredText")
parser.add_argument("--min-bits", type=int, default=8, help="smallest connection listed")
arguments = parser.parse_args()


def fail(message):
    print(f"unit_wires: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Floorplan units by register name, in the order of the data flow
UNITS = [
    (r"u_front\.g_lane\[(\d)\]\.u_(receive|elastic)\.", "lane {0} receive"),
    (r"g_lane_reset\[(\d)\]\.", "lane {0} receive"),
    (r"u_rx_reset\[(\d)\]|g_lane\[(\d)\]\.u_rx_reset", "lane {0} receive"),
    (r"u_front\.g_lane\[(\d)\]\.u_deskew\.", "lane {0} deskew"),
    (r"u_front\.u_release\.", "release"),
    (r"release_q\[", "release"),
    (r"u_front\.u_output\.", "row buffer, output"),
    (r"u_analysis\.u_timestamp\.", "row buffer, output"),
    (r"u_analysis\.g_slot\[(\d)\]\.u_matcher\.", "matcher {0}"),
    (r"u_analysis\.g_hist\[(\d)\]\.u_histogram\.g_copy\[(\d)\]\.", "histogram {0} copy {1}"),
    (r"u_analysis\.g_hist\[(\d)\]\.u_histogram\.u_scan\.", "histogram {0} scan"),
    (r"u_analysis\.g_hist\[(\d)\]\.", "histogram {0} input"),
    (r"u_analysis\.u_trigger\.", "trigger"),
    (r"u_analysis\.u_ring\.", "ring, registers"),
    (r"u_analysis\.u_regs\.", "ring, registers"),
    (r"u_ring_reset|u_core_reset_in_ring", "ring, registers"),
    (r"u_core_reset", "release"),
    (r"u_analysis\.", "row buffer, output"),
]
unit_patterns = [(re.compile(pattern), label) for pattern, label in UNITS]
PORT_UNITS = [
    (r"rx_(data|clk|rst_n)(\d)", "lane {1} pins"),
    (r"record_|trigger|core_clk|core_rst_n", "south pins"),
    (r"scan_|test_mode", "south pins"),
    (r"ring_in|ring_clk|ring_rst_n", "west pins"),
    (r"ring_out", "east pins"),
]
port_patterns = [(re.compile(pattern), label) for pattern, label in PORT_UNITS]


def unit_of(name):
    for pattern, label in unit_patterns:
        found = pattern.match(name)
        if found:
            return label.format(*[group for group in found.groups() if group is not None])
    return None


def port_unit(name):
    for pattern, label in port_patterns:
        found = pattern.match(name)
        if found:
            return label.format(*found.groups())
    fail(f"no side for port {name}")


# Pin directions and sequential cells from Liberty
outputs = defaultdict(set)
sequential = set()
for path in arguments.liberty:
    text = read_text(path)
    for cell_match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
        start = cell_match.end()
        following = re.search(r"^\s*cell\s*\(", text[start:], re.M)
        body = text[start:start + following.start()] if following else text[start:]
        name = cell_match.group(1)
        if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M) or name.startswith("fake"):
            sequential.add(name)
        for pin_match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*(\w+)", body, re.M | re.S):
            if pin_match.group(3) == "output" and "pin (" not in pin_match.group(2):
                outputs[name].add(pin_match.group(1))
        for bus_match in re.finditer(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*output", body, re.M | re.S):
            outputs[name].add(bus_match.group(1))
if not outputs:
    fail("no cells in the Liberty files")

# Cell areas from the LEFs
areas = {}
for lef in arguments.lef:
    for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(lef),
                                           re.M | re.S):
        areas[macro] = float(width) * float(height)

# Netlist: the top module, with any other module of the file taken as a register with its own ports
text = read_text(arguments.netlist)
modules = {name: body for name, body in re.findall(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S)}
if arguments.top not in modules:
    fail(f"no module {arguments.top} in {arguments.netlist}")
for name, module_body in modules.items():
    if name != arguments.top:
        sequential.add(name)
        for names in re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?([^;]+);", module_body, re.M):
            outputs[name].update(port.strip() for port in names.split(","))
netlist = "module " + arguments.top + " (" + modules[arguments.top] + "endmodule"
header_end = netlist.find(");")
module_ports = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", netlist, re.M):
    for name in names.split(","):
        name = name.strip()
        if width:
            high, low = [int(value) for value in width[1:-1].split(":")]
            for bit in range(min(high, low), max(high, low) + 1):
                module_ports[f"{name}[{bit}]"] = direction
        else:
            module_ports[name] = direction
body = netlist[header_end + 2:netlist.rfind("endmodule")]
cells = {}
drivers = {}
loads = defaultdict(list)
for text in body.split(";"):
    found = re.match(r"\s*(\w+)\s+(\\\S+|\S+)\s*\(", text)
    if not found or found.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
        continue
    master, name = found.group(1), found.group(2).lstrip("\\")
    if master not in outputs and master not in areas and master not in sequential:
        fail(f"unknown cell {master} of {name}")
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", text):
        if net.startswith("{"):
            bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
            for index, bit in enumerate(reversed(bits)):
                if not re.match(r"\d+'", bit):
                    pins[f"{pin}[{index}]"] = bit
        else:
            pins[pin] = net.strip().lstrip("\\")
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin.split("[")[0] in outputs[master]:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
if len(cells) < 1000:
    fail(f"only {len(cells)} cells read from {arguments.netlist}")
for statement in re.findall(r"^\s*assign\s+([^;]+);", body, re.M):
    left, right = [side.strip().lstrip("\\") for side in statement.split("=", 1)]
    if not re.match(r"\d+'", right):
        drivers.setdefault(left, ("assign " + right, "Y"))

# Sources of each net: registers, RAM outputs and input ports, through any depth of gates
source_memo = {}


def sources(net):
    if net in source_memo:
        return source_memo[net]
    source_memo[net] = frozenset()
    if net in module_ports and module_ports[net] == "input":
        result = frozenset([("port", net, "")])
    elif net not in drivers:
        result = frozenset()
    else:
        name, driver_pin = drivers[net]
        if name.startswith("assign "):
            result = sources(name[7:])
        else:
            master, pins = cells[name]
            if master in sequential:
                result = frozenset([("cell", name, driver_pin)])
            else:
                result = frozenset().union(*[sources(pin_net) for pin, pin_net in pins.items()
                                             if pin.split("[")[0] not in outputs[master]])
    source_memo[net] = result
    return result


sys.setrecursionlimit(100000)

# Register units; gates take the unit of the registers that they feed, the most frequent one
register_unit = {}
for name, (master, _) in cells.items():
    if master in sequential:
        unit = unit_of(name)
        if unit is None:
            fail(f"no unit for register {name}")
        register_unit[name] = unit

gate_votes = defaultdict(Counter)
for name, (master, pins) in cells.items():
    if master not in sequential:
        continue
    stack = [net for pin, net in pins.items() if pin.split("[")[0] not in outputs[master] and pin not in ("SI", "SE")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver, _ = drivers[net]
        if driver.startswith("assign "):
            stack.append(driver[7:])
            continue
        driver_master, driver_pins = cells[driver]
        if driver_master in sequential:
            continue
        gate_votes[driver][register_unit[name]] += 1
        stack.extend(net for pin, net in driver_pins.items() if pin.split("[")[0] not in outputs[driver_master])

area = Counter()
macro_area = Counter()
count = Counter()
for name, (master, _) in cells.items():
    unit = register_unit.get(name)
    if unit is None and gate_votes.get(name):
        unit = gate_votes[name].most_common(1)[0][0]
    if unit is None:
        unit = "output ports"
    if master.startswith("fake"):
        macro_area[unit] += areas.get(master, 0.0)
        continue
    area[unit] += areas.get(master, 0.0)
    count[unit] += 1

# Bits from each unit into each other unit's registers and RAMs: distinct source registers or ports
wires = defaultdict(set)
for name, (master, pins) in cells.items():
    if master not in sequential:
        continue
    sink = register_unit[name]
    for pin, net in pins.items():
        if pin.split("[")[0] in outputs[master] or re.match(r"(CLK|clk|rclk|wclk|clk0|SI|SE)$", pin):
            continue
        for kind, source, source_pin in sources(net):
            origin = port_unit(source) if kind == "port" else register_unit[source]
            if origin != sink:
                wires[(origin, sink)].add((source, source_pin))
for port, direction in module_ports.items():
    if direction != "output":
        continue
    for kind, source, source_pin in sources(port):
        origin = port_unit(source) if kind == "port" else register_unit[source]
        wires[(origin, port_unit(port))].add((source, source_pin))

# Tables
order = {}
for pattern, label in UNITS:
    order.setdefault(label.split(" {")[0], len(order))


def key(unit):
    words = unit.split()
    return (order.get(unit.split(" ")[0], 99), unit)


lines = []
total = sum(area.values())
lines.append("======================== ========= ============ ============")
lines.append("Unit                     Cells     Cell area    RAM area")
lines.append("                                   (um2)        (um2)")
lines.append("======================== ========= ============ ============")
for unit in sorted(area, key=key):
    lines.append(f"{unit:24s} {count[unit]:>9,} {area[unit]:>12,.1f} {macro_area[unit]:>12,.1f}")
lines.append(f"{'All':24s} {sum(count.values()):>9,} {total:>12,.1f} {sum(macro_area.values()):>12,.1f}")
lines.append("======================== ========= ============ ============")
lines.append("")
lines.append("======================== ======================== ======")
lines.append("From                     To                       Bits")
lines.append("======================== ======================== ======")
listed = 0
for (origin, sink), bits in sorted(wires.items(), key=lambda item: -len(item[1])):
    if len(bits) < arguments.min_bits:
        continue
    lines.append(f"{origin:24s} {sink:24s} {len(bits):>6,}")
    listed += 1
lines.append("======================== ======================== ======")
if listed == 0:
    fail("no connections between units")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
