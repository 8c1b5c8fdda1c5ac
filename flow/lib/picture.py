# Draws doc/layout.png (make picture), a generated file committed with this script, from the final DEF
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=960)
parser.add_argument("--mark", nargs="+", default=[], help="patterns of instance names drawn as marks over the units")
parser.add_argument("--mark-label", default="marked cells")
parser.add_argument("--congestion", help="global-route congestion report, whose overflowing gcells are drawn over the units")
parser.add_argument("--matcher-slots", action="store_true", help="a shade for each matcher")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"picture: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Units, in legend order: name, colour, and the instance prefixes that belong to them
UNITS = [
    ("lane 0", 0x1f77b4, [r"u_front\.g_lane\[0\]\.", r"g_lane_reset\[0\]\."]),
    ("lane 1", 0x17becf, [r"u_front\.g_lane\[1\]\.", r"g_lane_reset\[1\]\."]),
    ("lane 2", 0x2ca02c, [r"u_front\.g_lane\[2\]\.", r"g_lane_reset\[2\]\."]),
    ("lane 3", 0xa6a61c, [r"u_front\.g_lane\[3\]\.", r"g_lane_reset\[3\]\."]),
    ("release, output", 0xd62728,
     [r"u_front\.u_release\.", r"u_front\.u_output\.", r"u_analysis\.u_timestamp\.", r"u_analysis\.beat_", r"u_analysis\.release_",
      r"u_core_reset[./]"]),
    ("matchers", 0xff7f0e, [r"u_analysis\.g_slot\[\d\]\.u_matcher\."]),
    ("scan engines, trigger", 0xe6b800, [r"u_analysis\.g_hist\[\d\]\.u_histogram\.u_scan\.", r"u_analysis\.u_trigger\."]),
    ("histogram 0", 0x9467bd, [r"u_analysis\.g_hist\[0\]\."]),
    ("histogram 1", 0xe377c2, [r"u_analysis\.g_hist\[1\]\."]),
    ("histogram 2", 0x8c564b, [r"u_analysis\.g_hist\[2\]\."]),
    ("register ring", 0x00897b, [r"u_analysis\.u_ring\.", r"u_analysis\.u_regs\.", r"u_ring_reset", r"u_core_reset_in_ring[./]"]),
    ("clock trees", 0x404040, []),
    ("other cells", 0xbdbdbd, []),
]
if arguments.matcher_slots:
    slot_shades = [0xff7f0e, 0xffc890, 0x9c4a00, 0xe05a00]
    index = [name for name, _colour, _patterns in UNITS].index("matchers")
    UNITS[index:index + 1] = [(f"matcher {slot}", shade, [rf"u_analysis\.g_slot\[{slot}\]\.u_matcher\."])
                              for slot, shade in enumerate(slot_shades)]
CLOCK_UNIT = len(UNITS) - 2
UNTRACED_UNIT = len(UNITS) - 1
unit_patterns = [(index, re.compile(pattern)) for index, (_, _, patterns) in enumerate(UNITS) for pattern in patterns]
clock_cell = re.compile(r"^(clkbuf_|clkload|ram_clock_|core_clk_|clock_gate_buffer_|clock_branch_delay_)|_root$")
generated_name = re.compile(r"^(_\d+_|rebuffer\d+|remap\d+|hold\d+|input\d+|output\d+|load_slew\d+|split\d+|wire\d+|max_length\d+)$")
filler_master = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def unit_of(name):
    for index, pattern in unit_patterns:
        if pattern.match(name):
            return index
    return None


# Cell sizes from the LEFs
sizes = {}
for lef in arguments.lef:
    for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(lef),
                                           re.M | re.S):
        sizes[macro] = (float(width), float(height))
if not sizes:
    fail("no cell sizes in the LEFs")

# Die, components and pins of the DEF; the nets that follow are not needed
die = None
database_units = None
components = {}
pins = []
section = None
statement = ""
try:
    handle = open(arguments.def_file)
except OSError as error:
    fail(f"cannot read {arguments.def_file}: {error.strerror}")
with handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                database_units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [number / database_units for number in numbers]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] in ("NETS", "SPECIALNETS") and components and pins:
                break
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.replace("\\", ""), ""
        if section == "COMPONENTS":
            found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if not found:
                if "UNPLACED" in text:
                    fail(f"unplaced component: {text.strip()[:80]}")
                fail(f"unparsed component: {text.strip()[:80]}")
            name, master, x, y, orientation = found.groups()
            components[name] = (master, float(x) / database_units, float(y) / database_units, orientation)
        else:
            found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not found:
                fail(f"unparsed pin: {text.strip()[:80]}")
            if "USE POWER" in text or "USE GROUND" in text:
                continue
            if not (layer and placed):
                fail(f"pin {found.group(1)} has no placed shape")
            pins.append((found.group(1), layer.group(1), float(placed.group(1)) / database_units,
                         float(placed.group(2)) / database_units))
if die is None or len(die) != 4 or not components or not pins:
    fail(f"{arguments.def_file} lacks its die area, components or pins")
die_width, die_height = die[2] - die[0], die[3] - die[1]

# Connections of the netlist, without the clock, reset and other wide nets
netlist = read_text(arguments.netlist)
body = netlist[netlist.find(");") + 2:netlist.rfind("endmodule")]
if not body.strip():
    fail(f"no module body in {arguments.netlist}")
instance_nets = {}
net_instances = defaultdict(list)
for text in body.split(";"):
    found = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\(", text)
    if not found or found.group(1) in ("input", "output", "inout", "wire", "assign"):
        continue
    name = found.group(2).lstrip("\\")
    connections = re.sub(r"\.\w+\s*\(|\d+'[bh][0-9a-fA-F]+", " ", text[found.end():])
    nets = set(re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", connections))
    instance_nets[name] = nets
    for net in nets:
        net_instances[net].append(name)
missing = [name for name, entry in components.items() if not filler_master.match(entry[0]) and name not in instance_nets]
if missing:
    fail(f"{len(missing)} placed cells not in the netlist, such as {missing[0]}")

# Named cells give their unit. A gate or buffer that synthesis named afresh takes the unit of the
# nearest named cells along nets of up to 40 loads, the most frequent among them, and on a tie the
# first in the legend.
assigned = {}
for name, (master, *_rest) in components.items():
    if filler_master.match(master):
        continue
    unit = unit_of(name)
    if unit is None and name.startswith("spare_"):
        unit = UNTRACED_UNIT
    if unit is None and clock_cell.search(name):
        unit = CLOCK_UNIT
    if unit is None and not generated_name.match(name):
        fail(f"no unit for instance {name}")
    if unit is not None:
        assigned[name] = unit
frontier = [name for name, unit in assigned.items() if unit != CLOCK_UNIT]
while frontier:
    votes = defaultdict(Counter)
    for name in frontier:
        for net in instance_nets.get(name, ()):
            neighbours = net_instances[net]
            if len(neighbours) > 41:
                continue
            for neighbour in neighbours:
                if neighbour not in assigned and neighbour in components:
                    votes[neighbour][assigned[name]] += 1
    frontier = []
    for name, count in votes.items():
        assigned[name] = max(count.items(), key=lambda item: (item[1], -item[0]))[0]
        frontier.append(name)

# Picture layout: one layer for each unit, then macros, outline, pins, text and lines
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
line_layer = layout.layer(103, 0)
pin_layer = layout.layer(110, 0)
clock_pin_layer = layout.layer(111, 0)
mark_layer = layout.layer(120, 0)


def box(x1, y1, x2, y2):
    return db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


generator = db.TextGenerator.default_generator()


def text_region(string, height, x, y, align="centre", vertical=False):
    shapes = generator.text(string, layout.dbu, height / generator.dheight())
    if vertical:
        shapes.transform(db.Trans(db.Trans.R90))
    bounds = shapes.bbox()
    anchor_x = {"left": bounds.left, "centre": bounds.center().x, "right": bounds.right}[align]
    shapes.move(int(round(x / layout.dbu)) - anchor_x, int(round(y / layout.dbu)) - bounds.center().y)
    return shapes


def text_width(string, height):
    return text_region(string, height, 0, 0).bbox().width() * layout.dbu


def put_text(string, height, x, y, align="centre", vertical=False):
    top.shapes(text_layer).insert(text_region(string, height, x, y, align, vertical))


cell_counts = Counter()
macros = []
for name, (master, x, y, orientation) in components.items():
    if filler_master.match(master):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    if name.endswith("u_macro") and master.startswith("fake"):
        macros.append((name, box(x, y, x + width, y + height)))
        continue
    unit = assigned.get(name, UNTRACED_UNIT)
    cell_counts[unit] += 1
    top.shapes(unit_layers[unit]).insert(box(x, y, x + width, y + height))

# Marked cells are too small to see at this scale, so each gets a square of 4 um around it.
mark_patterns = [re.compile(pattern) for pattern in arguments.mark]
marked = Counter()
for name, (master, x, y, orientation) in components.items():
    for pattern in mark_patterns:
        if pattern.fullmatch(name):
            width, height = sizes[master]
            centre_x, centre_y = x + width / 2, y + height / 2
            top.shapes(mark_layer).insert(box(centre_x - 2.0, centre_y - 2.0, centre_x + 2.0, centre_y + 2.0))
            marked[pattern.pattern] += 1
for pattern in mark_patterns:
    if not marked[pattern.pattern]:
        fail(f"no instance matches the mark {pattern.pattern}")

# Overflowing gcells of global routing, each as a square of 1.6 um at least
congestion_layer = layout.layer(121, 0)
overflowing = 0
if arguments.congestion:
    report = read_text(arguments.congestion)
    for found in re.finditer(r"comment: capacity:\d+ usage:\d+ congestion:\d+\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                             report):
        x1, y1, x2, y2 = (float(value) for value in found.groups())
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        half = max(0.8, (x2 - x1) / 2)
        top.shapes(congestion_layer).insert(box(centre_x - half, centre_y - half, centre_x + half, centre_y + half))
        overflowing += 1
    if overflowing != report.count("violation type:"):
        fail(f"read {overflowing} of {report.count('violation type:')} gcells in {arguments.congestion}")

# Macros, named by what they hold
macro_names = [
    (r"u_front\.g_lane\[(\d)\]\.u_deskew\.", "deskew {}"),
    (r"u_analysis\.g_slot\[(\d)\]\.u_matcher\.", "tag {}"),
    (r"u_analysis\.g_hist\[(\d)\]\.u_histogram\.g_copy\[(\d)\]\.", "h{} c{}"),
]
if len(macros) != 20:
    fail(f"{len(macros)} macros, not 20")
for name, bounds in macros:
    label = None
    for pattern, form in macro_names:
        found = re.match(pattern, name)
        if found:
            label = form.format(*found.groups())
    if label is None:
        fail(f"no label for macro {name}")
    top.shapes(macro_layer).insert(bounds)
    put_text(label, 4.0, bounds.center().x, bounds.center().y, vertical=True)
top.shapes(outline_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))

# Pin rows, drawn as bars just outside their edge; core_clk stands out of the record row
pin_depth = 2.5
edge_pins = defaultdict(list)
for name, layer, x, y in pins:
    if abs(y - die[3]) < 0.5:
        edge = "north"
    elif abs(y - die[1]) < 0.5:
        edge = "south"
    elif abs(x - die[0]) < 0.5:
        edge = "west"
    elif abs(x - die[2]) < 0.5:
        edge = "east"
    else:
        fail(f"pin {name} is on no edge")
    base = re.sub(r"\[\d+\]$", "", name)
    along = x if edge in ("north", "south") else y
    depth = 2 * pin_depth if name == "core_clk" else pin_depth
    if edge == "north":
        shape = box(along - 0.15, die[3], along + 0.15, die[3] + depth)
    elif edge == "south":
        shape = box(along - 0.4, die[1], along + 0.4, die[1] - depth) if name == "core_clk" else \
            box(along - 0.15, die[1], along + 0.15, die[1] - depth)
    elif edge == "west":
        shape = box(die[0], along - 0.15, die[0] - depth, along + 0.15)
    else:
        shape = box(die[2], along - 0.15, die[2] + depth, along + 0.15)
    top.shapes(clock_pin_layer if name == "core_clk" else pin_layer).insert(shape)
    edge_pins[edge].append((name, base, along))


def pin_span(edge, test):
    positions = [along for name, base, along in edge_pins[edge] if test(name, base)]
    if not positions:
        fail(f"no pins for a label on the {edge} edge")
    return min(positions), max(positions)


label_height = 4.0
for lane in range(4):
    low, high = pin_span("north", lambda name, base: re.fullmatch(rf"rx_\w+{lane}", base))
    put_text(f"lane {lane} pins", label_height, (low + high) / 2, die[3] + pin_depth + 3.5)

# South: test pins and triggers beside their rows, the record stream below its own
beside = die[1] - pin_depth - 1.5
low, high = pin_span("south", lambda name, base: base in ("test_mode", "scan_en", "scan_in", "scan_out"))
put_text("scan, test pins", label_height, low - 2.0, beside, "right")
low, high = pin_span("south", lambda name, base: base in ("trigger", "core_rst_n"))
put_text("trigger, core_rst_n", label_height, high + 2.0, beside, "left")
low, high = pin_span("south", lambda name, base: base.startswith("record_") or base == "core_clk")
below = die[1] - 2 * pin_depth - 4.0
put_text("record stream, core_clk", label_height, (low + high) / 2, below)

for edge, label, x in (("west", "ring in", die[0] - pin_depth - 3.5), ("east", "ring out", die[2] + pin_depth + 3.5)):
    low, high = pin_span(edge, lambda name, base: True)
    put_text(label, label_height, x, (low + high) / 2, vertical=True)

# Scale beside the south pins, legend below
scale = 50.0
scale_x = die[2] - scale
top.shapes(line_layer).insert(db.DPath([db.DPoint(scale_x, below), db.DPoint(die[2], below)], 0.6))
for end in (scale_x, die[2]):
    top.shapes(line_layer).insert(db.DPath([db.DPoint(end, below - 1.2), db.DPoint(end, below + 1.2)], 0.4))
put_text(f"{scale:.0f} um", label_height, scale_x - 2.0, below, "right")

swatch = 3.6
gap = 7.0
entries = [(unit_layers[index], name) for index, (name, _colour, _patterns) in enumerate(UNITS)]
entries += [(macro_layer, "SRAM macro"), (pin_layer, "pin rows"), (clock_pin_layer, "core_clk pin")]
if mark_patterns:
    entries.append((mark_layer, arguments.mark_label))
if arguments.congestion:
    entries.append((congestion_layer, "overflowing gcell"))
left, right = die[0] - 8.0, die[2] + 8.0
x, y = left, below - 8.0
for layer, name in entries:
    width = swatch + 1.5 + text_width(name, label_height)
    if x + width > right:
        x, y = left, y - 6.5
    top.shapes(layer).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
    put_text(name, label_height, x + swatch + 1.5, y, "left")
    x += width + gap
legend_bottom = y - swatch

# Drawing
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame, dither=0, width=1):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for index, (_name, colour, _patterns) in enumerate(UNITS):
    show(unit_layers[index], colour, colour)
show(outline_layer, 0xffffff, 0x000000, dither=1, width=2)
if mark_patterns:
    show(mark_layer, 0xff0000, 0x000000, width=2)
if arguments.congestion:
    show(congestion_layer, 0x000000, 0x000000, width=1)
show(macro_layer, 0xffffff, 0x000000, dither=0, width=2)
show(pin_layer, 0x000000, 0x000000)
show(clock_pin_layer, 0xd00000, 0xd00000)
show(line_layer, 0x000000, 0x000000)
show(text_layer, 0x000000, 0x000000)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()

world = db.DBox(die[0] - 12.0, legend_bottom - 2.0, die[2] + 12.0, die[3] + 10.0)
height = int(round(arguments.width * world.height() / world.width()))
view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, world, False)

# The result must be a PNG of the asked size, with most of the die drawn over
try:
    with open(arguments.out, "rb") as handle:
        image = handle.read()
except OSError as error:
    fail(f"no picture written: {error.strerror}")
if image[:8] != b"\x89PNG\r\n\x1a\n" or image[12:16] != b"IHDR":
    fail(f"{arguments.out} is not a PNG")
image_width, image_height, bit_depth, colour_type = struct.unpack(">IIBB", image[16:26])
if (image_width, image_height) != (arguments.width, height) or bit_depth != 8 or colour_type not in (2, 6):
    fail(f"picture is {image_width} x {image_height}, depth {bit_depth}, type {colour_type}")
data = b""
offset = 8
while offset < len(image):
    length, kind = struct.unpack(">I4s", image[offset:offset + 8])
    if kind == b"IDAT":
        data += image[offset + 8:offset + 8 + length]
    offset += 12 + length
try:
    raw = zlib.decompress(data)
except zlib.error as error:
    fail(f"picture data unreadable: {error}")
channels = 3 if colour_type == 2 else 4
stride = image_width * channels
if len(raw) != image_height * (stride + 1):
    fail("picture data has the wrong length")
rows = []
previous = bytearray(stride)
for row in range(image_height):
    kind = raw[row * (stride + 1)]
    line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
    for index in range(stride):
        left = line[index - channels] if index >= channels else 0
        up = previous[index]
        corner = previous[index - channels] if index >= channels else 0
        if kind == 1:
            line[index] = (line[index] + left) & 0xff
        elif kind == 2:
            line[index] = (line[index] + up) & 0xff
        elif kind == 3:
            line[index] = (line[index] + (left + up) // 2) & 0xff
        elif kind == 4:
            estimate = left + up - corner
            distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
            nearest = (left, up, corner)[distances.index(min(distances))]
            line[index] = (line[index] + nearest) & 0xff
    rows.append(line)
    previous = line
scale_x = image_width / world.width()
scale_y = image_height / world.height()
columns = range(int((die[0] - world.left) * scale_x) + 2, int((die[2] - world.left) * scale_x) - 2)
lines = range(int((world.top - die[3]) * scale_y) + 2, int((world.top - die[1]) * scale_y) - 2)
drawn = sum(1 for row in lines for column in columns
            if rows[row][column * channels:column * channels + 3] != b"\xff\xff\xff")
share = drawn / (len(columns) * len(lines))
if share < 0.3:
    fail(f"only {100 * share:.0f}% of the die is drawn")

total = sum(cell_counts.values())
print(f"picture {arguments.out}: {image_width} x {image_height} px, die {die_width:.2f} x {die_height:.2f} um")
print(f"{len(macros)} macros, {len(pins)} signal pins, {total} cells, {100 * share:.0f}% of the die drawn")
for index, (name, _colour, _patterns) in enumerate(UNITS):
    print(f"  {name:24s} {cell_counts[index]:6d}")
for pattern, count in marked.items():
    print(f"  marked {pattern}: {count}")
if arguments.congestion:
    print(f"  overflowing gcells: {overflowing}")
