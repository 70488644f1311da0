# qrx_dsp layout picture: the placement of the final DEF, cells coloured by unit, without routing
# Run as: klayout -b -zz -r picture.py -rd in_def=... -rd lef_files=... -rd macros=... -rd slots=... -rd out_png=...
import os
import re
import sys
from collections import Counter

import pya

WIDTH, HEIGHT = 1200, 620
MAX_BYTES = int(globals().get("max_bytes", 300_000))

# colour groups: legend text, colour, and top-level instances, with the units in u_datapath by
# their own instance names
GROUPS = [
    ("timing recovery", 0x4A90D9, ["u_adc_capture", "u_timing_recovery"]),
    ("NCO, frequency derotator", 0x6DBE6A, ["u_nco", "u_freq_derotator"]),
    ("equalizer, LMS", 0xF2B33D, ["u_pol_equalizer", "u_lms_reference"]),
    ("phase derotator, output", 0xE8786A, ["u_phase_derotator", "u_symbol_buffer", "u_snu_scaler",
                                           "u_output_framer"]),
    ("pilot path", 0xAE8AD8, ["u_pilot_extract", "u_phase_smoother", "u_freq_estimator", "u_pilot_history",
                              "u_pilot_pattern", "u_pilot_timer", "u_align_control"]),
    ("APB, CDC", 0x4DBDB3, ["u_apb_regs", "u_cfg_sync", "u_reset_sync_clk", "u_reset_sync_pclk"]),
    ("clock tree, other", 0xBBBBBB, []),
]
OTHER = len(GROUPS) - 1
SLICE_COLOUR = 0x111111
MACRO_COLOUR = 0xDADADA
FRAME_COLOUR = 0x333333
CORE_COLOUR = 0xF1F1F1
# Nets wider than this (resets, scan enable, configuration fan-out) carry no unit.
FANOUT_LIMIT = 24


def fail(message):
    # klayout ends with status 0 on sys.exit(message), so the message goes to stderr and the
    # status is given as a number.
    print(message, file=sys.stderr)
    sys.exit(1)


unit_group = {unit: index for index, (_, _, units) in enumerate(GROUPS) for unit in units}
macro_masters = set(macros.split())


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines):
    """DEF statements of one section, as token lists, up to its END line."""
    words = []
    for line in lines:
        if line.startswith("END "):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words
            words = []


# cell and site sizes
sizes = {}
for path in lef_files.split():
    name = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) > 1:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None

# placement, pins and connectivity of the final DEF
units_per_um = 1000
die = None
rows = []
cells = {}
pins = []
blockages = []
nets = []
with open(in_def) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_um = int(words[3])
        elif words[0] == "DIEAREA":
            die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] == "ROW":
            _, site_height = sizes[words[2]]
            x, y, count = int(words[3]), int(words[4]), int(words[7])
            rows.append(pya.Box(x, y, x + count * int(words[11]), y + round(site_height * units_per_um)))
        elif words[0] == "COMPONENTS":
            for statement in statements(lines):
                if "PLACED" not in statement and "FIXED" not in statement:
                    continue
                at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                x, y, orient = int(statement[at + 2]), int(statement[at + 3]), statement[at + 5]
                master = statement[2]
                width, height = (round(size * units_per_um) for size in sizes[master])
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells[plain(statement[1])] = (master, pya.Box(x, y, x + width, y + height))
        elif words[0] == "PINS":
            for statement in statements(lines):
                if "POWER" in statement or "GROUND" in statement:
                    continue
                at = statement.index("PLACED" if "PLACED" in statement else "FIXED")
                pins.append(pya.Point(int(statement[at + 2]), int(statement[at + 3])))
        elif words[0] == "BLOCKAGES":
            for statement in statements(lines):
                if "PARTIAL" in statement:
                    at = statement.index("RECT")
                    corners = [int(statement[at + offset]) for offset in (2, 3, 6, 7)]
                    blockages.append(pya.Box(*corners))
        elif words[0] == "NETS":
            # Only the connections are read, the part of each net before its first "+".
            header = None
            for line in lines:
                if line.startswith("END "):
                    break
                content = line.strip()
                if header is None and not content.startswith("- "):
                    continue
                if header is None:
                    header = []
                head, plus, tail = content.partition("+")
                header += head.split()
                if plus:
                    if "CLOCK" not in tail.split():
                        members = [plain(header[index + 1]) for index, word in enumerate(header)
                                   if word == "(" and header[index + 1] != "PIN"]
                        nets.append(members)
                    header = None
                    if not content.endswith(";"):
                        # routing follows, up to the line that ends the net
                        for line in lines:
                            if line.rstrip().endswith(";"):
                                break

if die is None or not cells or not nets:
    fail(f"{in_def}: no die area, components or nets")

# groups of the named cells
group = {}
kind = {}
for name, (master, _) in cells.items():
    if master in macro_masters:
        kind[name] = "macro"
        continue
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        kind[name] = "fill"
        continue
    kind[name] = "cell"
    match = re.match(r"(?:u_datapath\.)?(u_\w+)\.", name)
    if match:
        if match.group(1) not in unit_group:
            fail(f"{name}: unit {match.group(1)} has no colour group")
        group[name] = unit_group[match.group(1)]

# The flattened logic lost its hierarchy in synthesis, so each unnamed cell takes the group that
# most of its neighbours on signal nets have, repeated until nothing changes.
neighbours = {name: [] for name in cells if kind[name] == "cell"}
for members in nets:
    if len(members) > FANOUT_LIMIT:
        continue
    for name in members:
        if name not in neighbours:
            continue
        neighbours[name] += [other for other in members if other != name and other in neighbours]
open_cells = [name for name in neighbours if name not in group]
while open_cells:
    found = {}
    for name in open_cells:
        votes = Counter(group[other] for other in neighbours[name] if other in group)
        if votes:
            found[name] = min(votes, key=lambda index: (-votes[index], index))
    if not found:
        break
    group.update(found)
    open_cells = [name for name in open_cells if name not in found]
for name in open_cells:
    group[name] = OTHER

# bit-slice registers of the slot table
with open(slots) as file:
    header = file.readline().rstrip("\n").split("\t")
    if "instance" not in header:
        fail(f"{slots}: no instance column")
    column = header.index("instance")
    sliced = {line.rstrip("\n").split("\t")[column] for line in file if line.strip()}
missing = sorted(name for name in sliced if name not in cells)
if not sliced or missing:
    fail(f"{slots}: {len(sliced)} registers, {len(missing)} not in {in_def} (first {missing[:1]})")

macros_placed = sorted(name for name in cells if kind[name] == "macro")
if not macros_placed:
    fail(f"{in_def}: no instance of {macros}")

# layout of boxes, one layer per colour
layout = pya.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("picture")
drawing = []


def layer(colour, fill=True, frame=None, width=1):
    index = layout.layer(len(drawing) + 1, 0)
    drawing.append((index, colour, fill, colour if frame is None else frame, width))
    return top.shapes(index)


core_layer = layer(CORE_COLOUR)
for row in rows:
    core_layer.insert(row)
group_layers = [layer(colour) for _, colour, _ in GROUPS]
for name, index in group.items():
    group_layers[index].insert(cells[name][1])
slice_layer = layer(SLICE_COLOUR)
for name in sliced:
    slice_layer.insert(cells[name][1])
channel_layer = layer(FRAME_COLOUR, fill=False)
for box in blockages:
    channel_layer.insert(box)
macro_layer = layer(MACRO_COLOUR, frame=FRAME_COLOUR, width=2)
for name in macros_placed:
    macro_layer.insert(cells[name][1])
die_layer = layer(FRAME_COLOUR, fill=False)
die_layer.insert(die)

# Pins are drawn as ticks of 1.5 um into the die margin, far larger than their shapes, so
# that they show at this scale.
pin_layer = layer(FRAME_COLOUR)
tick = round(1.5 * units_per_um)
half = round(0.2 * units_per_um)
for pin in pins:
    distances = [pin.x - die.left, die.right - pin.x, pin.y - die.bottom, die.top - pin.y]
    edge = distances.index(min(distances))
    if edge == 0:
        pin_layer.insert(pya.Box(die.left, pin.y - half, die.left + tick, pin.y + half))
    elif edge == 1:
        pin_layer.insert(pya.Box(die.right - tick, pin.y - half, die.right, pin.y + half))
    elif edge == 2:
        pin_layer.insert(pya.Box(pin.x - half, die.bottom, pin.x + half, die.bottom + tick))
    else:
        pin_layer.insert(pya.Box(pin.x - half, die.top - tick, pin.x + half, die.top))

# macro names, upright along each macro
text_layer = layer(FRAME_COLOUR)
font = pya.TextGenerator.default_generator()
for name in macros_placed:
    box = cells[name][1]
    parts = name.split(".")
    label = parts[-2 if len(parts) > 1 else 0].removeprefix("u_")
    text = font.text(label, layout.dbu, 2.0).transformed(pya.Trans(pya.Trans.R90))
    text.move(box.center() - text.bbox().center())
    text_layer.insert(text)

# legend under the die, in as many rows as it needs
entries = [(text, colour, True) for text, colour, _ in GROUPS]
entries += [("bit-slice registers", SLICE_COLOUR, True), ("SRAM", MACRO_COLOUR, True),
            ("SRAM channel", FRAME_COLOUR, False)]
size = round(1.8 * units_per_um)
gap = round(0.8 * units_per_um)
space = round(3.0 * units_per_um)
pitch = round(3.0 * units_per_um)
x = die.left
y = die.bottom - round(1.2 * units_per_um) - size
for text, colour, fill in entries:
    label = font.text(text, layout.dbu, size / units_per_um / 0.7)
    if x + size + gap + label.bbox().width() > die.right:
        x = die.left
        y -= pitch
    swatch = pya.Box(x, y, x + size, y + size)
    layer(colour, fill, frame=FRAME_COLOUR).insert(swatch)
    label.move(swatch.right + gap - label.bbox().left, y - label.bbox().bottom)
    text_layer.insert(label)
    x = label.bbox().right + space

# view of the die and legend at the picture's aspect ratio
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, colour, fill, frame, width in drawing:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

area = top.bbox().enlarged(round(0.8 * units_per_um))
scale = max(area.width() / WIDTH, area.height() / HEIGHT)
target = pya.Box(area.center().x - round(scale * WIDTH / 2), area.center().y - round(scale * HEIGHT / 2),
                 area.center().x + round(scale * WIDTH / 2), area.center().y + round(scale * HEIGHT / 2))
# The picture is checked under another name so that a failed run leaves no new picture behind.
draft = out_png + ".new"
view.save_image_with_options(draft, WIDTH, HEIGHT, 0, 1, 0, target.to_dtype(layout.dbu), False)

counts = Counter(group.values())
print(", ".join(f"{GROUPS[index][0]}: {counts[index]}" for index in range(len(GROUPS))))
print(f"{len(sliced)} bit-slice registers, {len(macros_placed)} macros, {len(pins)} pins")
size = os.path.getsize(draft)
if size > MAX_BYTES:
    os.remove(draft)
    fail(f"{out_png} would be {size} bytes, over {MAX_BYTES}")
os.replace(draft, out_png)
print(f"wrote {out_png}, {size} bytes")
