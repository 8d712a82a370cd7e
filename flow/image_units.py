# Unit picture of a routed layout

import os
import re
import sys
import time
from collections import Counter, defaultdict

import pya

started = time.time()


def fail(message):
    print(f"units: {message}")
    sys.exit(1)


# inputs
environment = os.environ
missing = [name for name in ("DEF_FILE", "LEF_FILES", "IMAGE") if not environment.get(name)]
if missing:
    fail("missing settings " + " ".join(missing))
def_file = environment["DEF_FILE"]
lef_files = environment["LEF_FILES"].split()
image_file = environment["IMAGE"]
image_width = int(environment.get("IMAGE_WIDTH", "900"))

# read cell sizes from the MACRO and SIZE lines of each LEF
sizes = {}
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes.setdefault(macro, (float(words[1]), float(words[3])))
                macro = None
if not sizes:
    fail("no MACRO sizes in " + " ".join(lef_files))
print(f"units: {len(sizes)} cell sizes from {len(lef_files)} LEF files")

# Read the DEF header, COMPONENTS and the pin lists of NETS. Routing lines are dropped on their first
# word, which keeps the read of the top's DEF to about half a minute.
if not os.path.isfile(def_file):
    fail(f"no DEF {def_file}")
design = None
units_per_micron = None
die = None
components = []
net_members = []
section = None
statement = ""
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[0] == "UNITS" and len(words) >= 4:
                units_per_micron = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            statement = ""
            continue
        if section == "COMPONENTS":
            statement += " " + line
            if ";" not in line:
                continue
            tokens = statement.split()
            statement = ""
            if tokens[0] != "-" or len(tokens) < 3:
                fail(f"unreadable component: {' '.join(tokens)[:120]}")
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    try:
                        components.append((tokens[1].replace("\\", ""), tokens[2],
                                           int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]))
                    except (IndexError, ValueError):
                        fail(f"unreadable placement: {' '.join(tokens)[:120]}")
                    break
        elif section == "NETS":
            if words[0] == "-":
                members = []
                net_members.append(members)
                words = words[2:]
            elif words[0] != "(" or not net_members:
                continue
            members = net_members[-1]
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    break
                if word == "(" and index + 1 < len(words) and words[index + 1] != "PIN":
                    members.append(words[index + 1].replace("\\", ""))
if design is None or units_per_micron is None or die is None:
    fail(f"no DESIGN, UNITS or DIEAREA in {def_file}")
if not components:
    fail(f"no placed components in {def_file}")
if not net_members:
    fail(f"no NETS in {def_file}")
print(f"units: {def_file}: design {design}, {len(components)} placed components, {len(net_members)} nets")

# sort components into macros, unit cells, anonymous logic and the rest
unknown = sorted({master for _, master, _, _, _ in components if master not in sizes})
if unknown:
    fail("masters without a LEF size: " + " ".join(unknown[:10]))
row_height = Counter(sizes[master][1] for _, master, _, _, _ in components).most_common(1)[0][0]
macros = []
hierarchical = {}
anonymous = set()
neutral = set()
top_level = set()
for name, master, _, _, _ in components:
    if sizes[master][1] > 4 * row_height:
        macros.append(name)
    elif "." in name:
        hierarchical[name] = name.split(".")
    elif re.fullmatch(r"_\d+_|remap\d+", name):
        anonymous.add(name)
    elif "$" in name:
        top_level.add(name)
    else:
        neutral.add(name)

# Name each unit by the first scope that holds cells of its own, so that a wrapper such as a
# path with only submodules in it gives way to its submodules.
owners = {".".join(levels[:-1]) for levels in hierarchical.values()}
labels = {}
for name, levels in hierarchical.items():
    for depth in range(1, len(levels)):
        scope = ".".join(levels[:depth])
        if scope in owners:
            labels[name] = scope
            break
top_group = f"{design} top level"
for name in top_level:
    labels[name] = top_group

# Give anonymous logic the unit that most of its neighbours on small nets belong to, a ring at a
# time. Clock, reset and scan nets are left out by their fanout.
neighbours = defaultdict(set)
for members in net_members:
    if 2 <= len(members) <= 32:
        for member in members:
            if member in anonymous:
                neighbours[member].update(members)
pending = set(anonymous)
rounds = 0
while pending:
    updates = {}
    for name in pending:
        votes = Counter(labels[other] for other in neighbours[name] if other in labels)
        if votes:
            updates[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
    if not updates:
        break
    labels.update(updates)
    pending -= updates.keys()
    rounds += 1
print(f"units: {len(anonymous) - len(pending)} of {len(anonymous)} anonymous logic cells joined a unit "
      f"in {rounds} rounds, {len(pending)} left neutral")
neutral |= pending

# fold units under 1 % of the coloured cells into one group
counts = Counter(labels.values())
coloured = sum(counts.values())
small = sorted(unit for unit, count in counts.items() if count < 0.01 * coloured)
other_group = "other units"
for name, unit in labels.items():
    if unit in small:
        labels[name] = other_group
counts = Counter(labels.values())
groups = [unit for unit, _ in sorted(counts.items(),
                                     key=lambda item: (item[0] == other_group, -item[1], item[0]))]
neutral_group = "clock, buffers, fill, taps"
for group in groups:
    print(f"units: {group:40s} {counts[group]:7d} cells")
if small:
    print(f"units: {other_group} holds {' '.join(small)}")
print(f"units: {neutral_group:40s} {len(neutral):7d} cells")
print(f"units: macros {len(macros)}")

# work out the picture in pixels, with the legend in columns below the die
margin = 12
row_pixels = 18
legend_entries = groups + [neutral_group, "macros"]
scale = units_per_micron
die_box = pya.Box(*die)
die_width = die_box.width() / scale
die_height = die_box.height() / scale
columns = max(1, image_width // 240)
column_pixels = (image_width - 2 * margin) / columns
legend_rows = -(-len(legend_entries) // columns) + 1
pixels_per_micron = (image_width - 2 * margin) / die_width
image_height = round(die_height * pixels_per_micron + 3 * margin + legend_rows * row_pixels)
legend_origin = (margin, margin)
pixel = 1.0 / pixels_per_micron
view_box = pya.DBox(die_box.left / scale - margin * pixel,
                    die_box.top / scale + margin * pixel - image_height * pixel,
                    die_box.left / scale - margin * pixel + image_width * pixel,
                    die_box.top / scale + margin * pixel)

# one layer per group
palette = ["#4e79a7", "#f28e2b", "#e15759", "#59a14f", "#b07aa1", "#edc948", "#76b7b2", "#ff9da7",
           "#9c755f", "#17becf", "#bcbd22", "#8c564b", "#e377c2", "#1f77b4", "#98df8a", "#ffbb78"]
if len(groups) > len(palette):
    fail(f"{len(groups)} groups for {len(palette)} colours")
colours = dict(zip(groups, palette))
if other_group in colours:
    colours[other_group] = "#7f7f7f"
colours[neutral_group] = "#d9d9d9"
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell(design)
layers = {}
for number, group in enumerate([neutral_group] + groups + ["macros", "die", "labels"]):
    layers[group] = layout.layer(number + 1, 0, group)

# Draw each placed cell as its box, a unit cell grown by half a pixel so that a unit reads as an area
# and not as a grain of single cells.
grow = round(0.5 * pixel * scale)
macro_boxes = {}
macro_names = set(macros)
for name, master, x, y, orientation in components:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * scale), y + round(height * scale))
    if name in macro_names:
        macro_boxes[name] = box
        continue
    group = labels.get(name, neutral_group)
    top.shapes(layers[group]).insert(box if group == neutral_group else box.enlarged(grow, grow))
top.shapes(layers["die"]).insert(die_box)


def at_pixel(x_pixels, y_pixels):
    return (view_box.left + x_pixels * pixel, view_box.bottom + y_pixels * pixel)


def place_text(string, x, y, size, rotate=False, align=pya.HAlign.HAlignLeft):
    text = pya.DText(string, pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, x, y))
    text.size = size
    text.font = 2
    text.halign = align
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["labels"]).insert(text)


# Label each macro by the last level of its instance name, less a trailing u_macro, or by the last
# two where the last is shared. A label is turned on a box too narrow for it, and one that does not
# fit at 7 pixels either way goes above the box, towards the middle of the die.
character_width = 0.9
paths = {name: (name[:-len(".u_macro")] if name.endswith(".u_macro") else name).split(".")
         for name in macro_boxes}
last_levels = Counter(levels[-1] for levels in paths.values())
for name, box in sorted(macro_boxes.items()):
    top.shapes(layers["macros"]).insert(box)
    levels = paths[name]
    label = levels[-1] if last_levels[levels[-1]] == 1 else ".".join(levels[-2:])
    width = box.width() / scale
    height = box.height() / scale
    flat = min(16 * pixel, 0.6 * height, 0.9 * width / (character_width * len(label)))
    turned = min(16 * pixel, 0.6 * width, 0.9 * height / (character_width * len(label)))
    centre = box.center()
    if max(flat, turned) >= 7 * pixel:
        place_text(label, centre.x / scale, centre.y / scale, max(flat, turned), turned > flat,
                   pya.HAlign.HAlignCenter)
    elif centre.x < die_box.center().x:
        place_text(label, box.left / scale, box.top / scale + 7 * pixel, 10 * pixel)
    else:
        place_text(label, box.right / scale, box.top / scale + 7 * pixel, 10 * pixel,
                   align=pya.HAlign.HAlignRight)

# legend: a title, then one box and name per group
size = 10 * pixel
x, y = at_pixel(legend_origin[0], legend_origin[1] + legend_rows * row_pixels - row_pixels / 2)
place_text(f"{design}  {die_width:.1f} x {die_height:.1f} um, cells per unit", x, y, size)
for index, group in enumerate(legend_entries):
    column, row = index % columns, index // columns + 1
    x, y = at_pixel(legend_origin[0] + column * column_pixels,
                    legend_origin[1] + (legend_rows - row - 1) * row_pixels + 3)
    swatch = pya.DBox(x, y, x + 12 * pixel, y + 12 * pixel)
    top.shapes(layers[group]).insert(swatch)
    count = f"  {counts[group]}" if group in counts else ""
    place_text(group + count, x + 18 * pixel, y + 6 * pixel, size)

# set colours and fills, with the neutral grey at the bottom and the labels on top
view = pya.LayoutView()
view.show_layout(layout, False)
for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                   ("text-font", "2"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false")]:
    view.set_config(key, value)
view.clear_layers()
for group in [neutral_group] + groups + ["macros", "die", "labels"]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[group]).layer}/0"
    properties.name = group
    if group == "labels":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
        properties.width = 0
    elif group == "die":
        properties.frame_color = 0x404040
        properties.dither_pattern = 1
        properties.width = 1
    elif group == "macros":
        properties.frame_color = 0x000000
        properties.fill_color = 0xe8eef6
        properties.dither_pattern = 0
        properties.width = 2
    else:
        colour = int(colours[group][1:], 16)
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
        properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# render
if os.path.exists(image_file):
    os.remove(image_file)
view.save_image_with_options(image_file, image_width, image_height, 0, 1, 0, view_box, False)
if not os.path.isfile(image_file):
    fail(f"no picture written to {image_file}")
print(f"units: wrote {image_file}, {image_width} x {image_height} pixels, "
      f"{os.path.getsize(image_file) // 1024} kB in {time.time() - started:.0f} s")
