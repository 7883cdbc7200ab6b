# Floorplan picture of the top for the README, drawn in KLayout from the top and partition DEFs

import math
import os
import re

import pya

SRAM_KINDS = {"fakeregfile_128x64": "fifo", "fakeram7_256x32": "table"}

ORIENTATIONS = {
    "N": pya.DTrans.R0, "W": pya.DTrans.R90, "S": pya.DTrans.R180, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die box, design name and placed components (name, master, x, y, orientation) in microns."""
    design = None
    units = 1000.0
    die = None
    components = []
    placement = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as deffile:
        statement = ""
        in_components = False
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if not in_components:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / units for word in re.findall(r"-?\d+", line)]
                    die = pya.DBox(*numbers[:4])
                elif words[0] == "COMPONENTS":
                    in_components = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = placement.match(statement.strip())
            statement = ""
            if match:
                name, master, x, y, orientation = match.groups()
                components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units,
                                   orientation))
    if die is None:
        raise RuntimeError(f"{path}: no DIEAREA")
    return design, die, components


def read_bumps(path):
    """Bump centers by supply net, found as the square pads that the grid cuts out of its top straps."""
    units = 1000.0
    net = None
    wires = []
    wire = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as deffile:
        in_special = False
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special:
                match = wire.search(line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    values = [float(value) / units for value in (width, x1, y1, x2, y2)]
                    wires.append((net, layer, *values))
    if not wires:
        return {}
    top_layer = max({wire[1] for wire in wires}, key=lambda name: int(re.sub(r"\D", "", name) or 0))

    # Straps of one net that end at the same two heights, side by side
    runs = {}
    for net, layer, width, x1, y1, x2, y2 in wires:
        if layer == top_layer and x1 == x2:
            runs.setdefault((net, min(y1, y2), max(y1, y2), width), []).append(x1)
    bumps = {}
    for (net, bottom, top, width), centers in runs.items():
        centers.sort()
        group = [centers[0]]
        for center in centers[1:] + [None]:
            if center is not None and center - group[-1] < 2 * width + 2.0:
                group.append(center)
                continue
            span = group[-1] - group[0] + width
            if len(group) > 2 and abs(span - (top - bottom)) < 0.5:
                bumps.setdefault(net, []).append(pya.DPoint((group[0] + group[-1]) / 2, (bottom + top) / 2))
            group = [center]
    return bumps


def placement(box, x, y, orientation):
    """Transformation that puts a master of this box at a DEF location and orientation."""
    turn = pya.DTrans(ORIENTATIONS[orientation])
    turned = turn * box
    return pya.DTrans(x - turned.left, y - turned.bottom) * turn


top_def = os.environ["TOP_DEF"]
group_def = os.environ["GROUP_DEF"]
sizes = macro_sizes(os.environ["LEFS"].split())
_, die, top_components = read_def(top_def)
group_design, group_die, group_components = read_def(group_def)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def size(master):
    if master not in sizes:
        raise RuntimeError(f"no LEF size for {master}")
    return sizes[master]


def draw(kind, shape):
    if kind not in layers:
        layers[kind] = layout.layer(len(layers) + 1, 0)
    top.shapes(layers[kind]).insert(shape)


def label(text, x, y, halign=pya.HAlign.HAlignCenter):
    text = pya.DText(text, pya.DTrans(x, y))
    text.halign = halign
    text.valign = pya.VAlign.VAlignCenter
    draw("label", text)


def bump_mark(center, radius=3.0):
    def circle(size):
        return [pya.DPoint(center.x + size * math.cos(step * math.pi / 12),
                           center.y + size * math.sin(step * math.pi / 12)) for step in range(24)]
    ring = pya.DPolygon(circle(radius))
    ring.insert_hole(circle(0.7 * radius))
    draw("bump", ring)


draw("die", die)

# Partitions and their SRAMs
partitions = []
for name, master, x, y, orientation in top_components:
    if master != group_design:
        continue
    place = placement(group_die, x, y, orientation)
    outline = place * group_die
    partitions.append(outline)
    draw("partition", outline)
    label(name, outline.center().x, outline.center().y)
    for _, sram, sram_x, sram_y, sram_orientation in group_components:
        if sram in SRAM_KINDS:
            box = pya.DBox(0, 0, *size(sram))
            draw(SRAM_KINDS[sram], place * placement(box, sram_x, sram_y, sram_orientation) * box)
if not partitions:
    raise RuntimeError(f"{top_def}: no instance of {group_design}")

# Channels and link-edge strips, from the gaps around the partition columns and rows
columns = sorted({(box.left, box.right) for box in partitions})
rows = sorted({(box.bottom, box.top) for box in partitions})
west, east = columns[0][0], columns[-1][1]
south, north = rows[0][0], rows[-1][1]
draw("channel", pya.DBox(die.left, die.bottom, west, die.top))
draw("channel", pya.DBox(east, die.bottom, die.right, die.top))
draw("strip", pya.DBox(west, die.bottom, east, south))
draw("strip", pya.DBox(west, north, east, die.top))
for (_, left), (right, _) in zip(columns, columns[1:]):
    for bottom, row_top in rows:
        draw("channel", pya.DBox(left, bottom, right, row_top))
for (_, bottom), (row_top, _) in zip(rows, rows[1:]):
    draw("channel", pya.DBox(west, bottom, east, row_top))

# Relays and broadcast drivers
# Cells are far below a pixel here, so each is drawn as a dot of at least 1.2 um around its center.
for name, master, x, y, orientation in top_components:
    if "u_relay" in name:
        kind = "relay"
    elif name.startswith("spine_"):
        kind = "repeater"
    else:
        continue
    box = pya.DBox(0, 0, *size(master))
    center = (placement(box, x, y, orientation) * box).center()
    dot = pya.DBox(center, center).enlarged(max(box.width(), 1.2) / 2, max(box.height(), 1.2) / 2)
    draw(kind, dot & die)

# Cells that an ECO added, by their name's prefix, drawn larger so that each shows
marked_prefix = os.environ.get("MARK_PREFIX", "")
marked = 0
for name, master, x, y, orientation in top_components:
    if not marked_prefix or not name.startswith(marked_prefix):
        continue
    box = pya.DBox(0, 0, *size(master))
    center = (placement(box, x, y, orientation) * box).center()
    draw("marked", pya.DBox(center, center).enlarged(1.5, 1.5) & die)
    marked += 1
if marked_prefix and not marked:
    raise RuntimeError(f"{top_def}: no cell named {marked_prefix}*")

for point in sum(read_bumps(top_def).values(), []):
    bump_mark(point)

# Legend, two rows under the die
# KLayout draws texts at a fixed pixel size, so the columns are spaced by character count.
width_px = 900
char_px = 9.5
area = die.enlarged(4.0, 4.0)
um_per_px = area.width() / width_px
entries = [[("partition", "Partition"), ("fifo", "Deskew FIFO"), ("table", "Slot table"), ("bump", "Power bump")],
           [("channel", "Channel"), ("strip", "Link-edge strip"), ("relay", "Relay register"),
            ("repeater", "Broadcast driver or repeater")]]
if marked:
    entries.append([("marked", "ECO cell")] + [(None, "")] * (len(entries[0]) - 1))
swatch = 12 * um_per_px
row_pitch = 20 * um_per_px
x = die.left
for column in range(len(entries[0])):
    longest = 0
    for row, line in enumerate(entries):
        kind, text = line[column]
        y = die.bottom - 14 * um_per_px - row * row_pitch
        if kind is None:
            continue
        if kind == "bump":
            bump_mark(pya.DPoint(x + swatch / 2, y), swatch / 2)
        else:
            draw(kind, pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        label(text, x + swatch + 6 * um_per_px, y, halign=pya.HAlign.HAlignLeft)
        longest = max(longest, len(text))
    x += swatch + (6 + longest * char_px + 36) * um_per_px
area.bottom = die.bottom - 14 * um_per_px - (len(entries) - 0.5) * row_pitch - 4 * um_per_px

# Image
view = pya.LayoutView()
for name, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#202020"),
                    ("default-font-size", "1"), ("drawing-workers", "1")]:
    view.set_config(name, value)
cellview = view.show_layout(layout, False)
view.max_hier()

# Layer styles, each drawn over the ones before it
styles = [
    ("channel", "#f1dfae", "#f1dfae", False),
    ("strip", "#b9dcc0", "#b9dcc0", False),
    ("partition", "#dde4ef", "#4b5d7a", False),
    ("fifo", "#3f6fbf", "#2b4f8f", False),
    ("table", "#8a5fb8", "#5e3d85", False),
    ("repeater", "#1f1f1f", "#1f1f1f", False),
    ("relay", "#e0221b", "#e0221b", False),
    ("marked", "#10a040", "#0a6e2a", False),
    ("bump", "#8a6420", "#8a6420", False),
    ("die", "#ffffff", "#404040", True),
    ("label", "#202020", "#202020", False),
]
for kind, fill, frame, hollow in styles:
    if kind not in layers:
        continue
    info = layout.get_info(layers[kind])
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{cellview + 1}"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.save_image_with_options(os.environ["PICTURE"], width_px, round(width_px * area.height() / area.width()),
                             0, 2, 0, area, False)
