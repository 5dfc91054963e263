# ------------------------------------------------------------------
# layout_picture.py : PNG of the macro with cells coloured by unit
# ------------------------------------------------------------------
#
# klayout -zz -r flow/layout_picture.py -rd def=DEF -rd out=PNG [-rd width=900] [-rd routed=1]
#         [-rd highlight=REGEX -rd highlight_label=TEXT]
#
# With highlight, the cells whose names match REGEX are drawn in black
# on top, each at least 1 um square, and the units in lighter shades.

import collections
import os
import re
import pya

def_path = globals()["def"]
out_path = globals()["out"]
width = int(globals().get("width", 900))
routed = globals().get("routed") == "1"
highlight = re.compile(globals()["highlight"]) if globals().get("highlight") else None
highlight_label = globals().get("highlight_label", "highlighted cells")

# ==================================================================
# Units
# ==================================================================

# Branch units by the instance below u_branch0 or u_branch1. Cells that
# sit directly in the branch join the first entry. Branch 1 takes the
# lighter shade of each colour.
branch_units = [
    # label                    colour    instances
    ("input, power, control",  0x2f6db5, ("", "u_power")),
    ("peak detector",          0xd62728, ("u_peak_detect", "u_engine_alloc")),
    ("reciprocal sqrt",        0xf08a0c, ("u_rsqrt",)),
    ("window engines",         0x2ca02c, ("u_engine",)),
    ("delay line",             0x8c5ac8, ("u_delay_line",)),
    ("gain and clip",          0xe05fb8, ("u_gain_combine",)),
    ("meters",                 0x8c564b, ("u_meter_pre", "u_power_post", "u_meter_post")),
    ("histogram",              0x12a8b8, ("u_histogram",)),
]

# Units shared by both branches, by the first instance of the path.
# The top entry also takes cells that yosys left in the top module.
shared_units = [
    ("configuration handler",  0xb5b21c, ("u_config",)),
    ("threshold adaptation",   0x1f4e5f, ("u_threshold",)),
    ("reset and top",          0x5a5a5a, ("", "u_reset")),
]
buffer_label  = "buffers, no unit"
buffer_colour = 0xb8b8b8

branch_pattern = re.compile(r"u_branch(\d+)$")
skipped_masters = ("TAPCELL", "FILLER", "DECAP")


def lighter(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [int(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


groups = []
branch_groups = {}
for branch in (0, 1):
    for label, colour, instances in branch_units:
        shade = colour if branch == 0 else lighter(colour, 0.55)
        for instance in instances:
            branch_groups[(branch, instance)] = len(groups)
        groups.append({"label": label, "colour": shade, "cells": []})
shared_groups = {}
for label, colour, instances in shared_units:
    for instance in instances:
        shared_groups[instance] = len(groups)
    groups.append({"label": label, "colour": colour, "cells": []})
buffer_group = len(groups)
groups.append({"label": buffer_label, "colour": buffer_colour, "cells": []})
if highlight:
    for group in groups:
        group["colour"] = lighter(group["colour"], 0.6)
highlighted = []

# Cells that OpenROAD adds (clkbuf_*, rebuffer*, split*, input*) carry
# no module path. Yosys names contain "$" or read _123_, so a top-level
# name of neither kind is taken for a tool buffer.
yosys_name = re.compile(r"^_\d+_$|\$")
unknown = collections.Counter()


def group_of(name):
    path = name.replace("\\", "").split("/")
    if len(path) == 1:
        return shared_groups[""] if yosys_name.search(name) else buffer_group

    match = branch_pattern.match(path[0])
    if match and int(match.group(1)) in (0, 1):
        branch = int(match.group(1))
        instance = path[1].rsplit(".", 1)[-1] if len(path) > 2 else ""
        if (branch, instance) not in branch_groups:
            unknown[f"{path[0]}/{path[1]}"] += 1
            instance = ""
        return branch_groups[(branch, instance)]

    if path[0] not in shared_groups:
        unknown[path[0]] += 1
        return shared_groups[""]
    return shared_groups[path[0]]


# ==================================================================
# Read the DEF
# ==================================================================

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_64x28.lef"),
    os.path.join(lef_dir, "fakeram7_128x64.lef"),
]
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.pin_property_name = 1

# The platform LEF macros carry FOREIGN, which by default makes
# klayout look for a GDS and leave empty cells without outlines.
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
outline_index = layout.find_layer(pya.LayerInfo("OUTLINE"))
die = top.dbbox_per_layer(outline_index)

# Core from the rows, which klayout does not import
rows = []
def_units = 1000
row_pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)")
with open(def_path) as stream:
    for line in stream:
        if line.startswith("COMPONENTS"):
            break
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        match = row_pattern.match(line)
        if match:
            rows.append([int(value) for value in match.groups()])

core = None
if rows:
    row_ys = sorted({y for _, y, _, _ in rows})
    row_height = min((upper - lower for lower, upper in zip(row_ys, row_ys[1:])), default=0)
    core = pya.DBox(
        min(x for x, _, _, _ in rows),
        row_ys[0],
        max(x + count * step for x, _, count, step in rows),
        row_ys[-1] + row_height,
    ) * (1.0 / def_units)

# ==================================================================
# Cells and SRAMs
# ==================================================================

master_outline = {}
srams = []
missing = set()
for instance in top.each_inst():
    master = instance.cell
    name = instance.property(1)
    if name is None or master.name.startswith(skipped_masters):
        continue
    if master.cell_index() not in master_outline:
        master_outline[master.cell_index()] = master.dbbox_per_layer(outline_index)
    box = master_outline[master.cell_index()]
    if box.empty():
        missing.add(master.name)
        continue
    box = instance.dcplx_trans * box
    if master.name.startswith("fakeram"):
        srams.append((name.replace("\\", ""), box))
    elif highlight and highlight.search(name.replace("\\", "")):
        centre = box.center()
        half_x = max(box.width(), 1.0) / 2
        half_y = max(box.height(), 1.0) / 2
        highlighted.append(pya.DBox(centre.x - half_x, centre.y - half_y, centre.x + half_x, centre.y + half_y))
    else:
        groups[group_of(name)]["cells"].append(box)
if highlight and not highlighted:
    raise SystemExit(f"layout_picture: no cell matches {highlight.pattern}")

# ==================================================================
# Pins
# ==================================================================

# Each pin shape carries its name. The supply pins are the M7 straps
# and are left out. Pins are grouped for labels by the first word of
# the name on the sides (tx0, cfg) and by the bus name on the north
# edge (scan_in, clk).
supplies = ("VDD", "VSS")
pins = []
for layer_index in layout.layer_indexes():
    if not layout.get_info(layer_index).name.endswith(".PIN"):
        continue
    for shape in top.shapes(layer_index).each():
        name = str(shape.property(1))
        if name.split(".")[0] not in supplies:
            pins.append((name, shape.dbbox()))

edges = {"west": [], "east": [], "north": [], "south": []}
for name, box in pins:
    point = box.center()
    distances = {
        "west": point.x - die.left,
        "east": die.right - point.x,
        "north": die.top - point.y,
        "south": point.y - die.bottom,
    }
    edge = min(distances, key=distances.get)
    base = name.split("[")[0]
    key = base.split("_")[0] if edge in ("west", "east") else base
    along = point.y if edge in ("west", "east") else point.x
    edges[edge].append((along, key))

# ==================================================================
# Picture geometry
# ==================================================================

# klayout draws texts with a bitmap font of fixed pixel size, so the
# margins are set in pixels and turned into microns at the scale. Font
# size 1 takes 9 px a character and 11 px of height.
font_size = 1
char_width = 9
text_height = 11
tick_length = 7
side_label_chars = max([len(key) for edge in ("west", "east") for _, key in edges[edge]] + [3])
side_margin = tick_length + 6 + side_label_chars * char_width + 4
north_margin = tick_length + 5 + text_height + 8 if edges["north"] else 12
south_margin = tick_length + 5 + text_height + 8 if edges["south"] else 12
legend_rows = 1 + max((len(branch_units) + 1) // 2, len(shared_units) + 1, 4 if highlight else 3)
legend_height = legend_rows * 17 + 8

scale = (width - 2 * side_margin) / die.width()
die_height = int(round(die.height() * scale))
height = north_margin + die_height + south_margin + legend_height


def microns(pixels):
    return pixels / scale


view_box = pya.DBox(
    die.left - microns(side_margin),
    die.bottom - microns(south_margin + legend_height),
    die.right + microns(side_margin),
    die.top + microns(north_margin),
)

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell("picture")
styles = []
solid = 0
hollow = 1
stipple = 5
dashed = 2


def add_layer(fill, frame, dither=solid, line_width=1, line_style=-1):
    index = picture.layer(pya.LayerInfo(len(styles) + 1, 0))
    styles.append((index, fill, frame, dither, line_width, line_style))
    return canvas.shapes(index)


# ==================================================================
# Drawing
# ==================================================================

# Layers are drawn in the order they are added, the last on top
routing = {}
if routed:
    for name, colour in (("M3", 0x40a060), ("M4", 0xa03020), ("M5", 0x8040a0), ("M6", 0x20a0a0), ("M7", 0xd0a040)):
        source = layout.find_layer(pya.LayerInfo(name))
        if source is not None:
            routing[name] = (source, colour)

cell_layers = []
for group in groups:
    shapes = add_layer(group["colour"], group["colour"])
    for box in group["cells"]:
        shapes.insert(box)
    cell_layers.append(shapes)

for name, (source, colour) in routing.items():
    add_layer(colour, colour, dither=stipple).insert(top.shapes(source))

if core is not None:
    add_layer(0xffffff, 0x8a8a8a, dither=hollow, line_style=dashed).insert(core)
add_layer(0xffffff, 0x303030, dither=hollow).insert(die)

highlight_shapes = add_layer(0x000000, 0x000000)
for box in highlighted:
    highlight_shapes.insert(box)

sram_fill = add_layer(0xffffff, 0x202020)
sram_frame = add_layer(0xffffff, 0x202020, dither=hollow, line_width=2)
pin_marks = add_layer(0xb01010, 0xb01010)

# Every text is drawn in the global text colour, and its origin dot in
# the frame colour of its layer. White keeps the dot out of sight on
# the white SRAMs and margins.
texts = add_layer(0xffffff, 0xffffff, dither=hollow)
left = pya.Text.HAlignLeft
centre = pya.Text.HAlignCenter
right = pya.Text.HAlignRight
above = pya.Text.VAlignBottom
middle = pya.Text.VAlignCenter
below = pya.Text.VAlignTop


def add_text(string, x, y, halign=left, valign=middle):
    text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    text.halign = halign
    text.valign = valign
    texts.insert(text)


# SRAMs
for name, box in srams:
    sram_fill.insert(box)
    sram_frame.insert(box)
    engine = re.search(r"gen_engine\[(\d+)\]", name)
    label = f"win {engine.group(1)}" if engine else "hist" if "histogram" in name else "sram"
    add_text(label, box.center().x, box.center().y, centre)

# Pin ticks outside the die
tick = microns(tick_length)
half_tick = microns(1.2)
gap = microns(5)
for edge, entries in edges.items():
    entries.sort()
    for along, _ in entries:
        if edge == "west":
            pin_marks.insert(pya.DBox(die.left - tick, along - half_tick, die.left, along + half_tick))
        elif edge == "east":
            pin_marks.insert(pya.DBox(die.right, along - half_tick, die.right + tick, along + half_tick))
        elif edge == "north":
            pin_marks.insert(pya.DBox(along - half_tick, die.top, along + half_tick, die.top + tick))
        else:
            pin_marks.insert(pya.DBox(along - half_tick, die.bottom - tick, along + half_tick, die.bottom))

    # One label per run of pins with one key. Neighbouring runs whose
    # labels would overlap share one label.
    runs = []
    for along, key in entries:
        if runs and runs[-1]["keys"][-1] == key:
            runs[-1]["end"] = along
        else:
            runs.append({"keys": [key], "start": along, "end": along})

    def extent(run):
        if edge in ("west", "east"):
            return microns(text_height)
        return microns(len(", ".join(run["keys"])) * char_width)

    index = 0
    while index < len(runs) - 1:
        first, second = runs[index], runs[index + 1]
        spacing = (second["start"] + second["end"] - first["start"] - first["end"]) / 2
        if spacing < (extent(first) + extent(second)) / 2 + microns(char_width):
            first["keys"] += second["keys"]
            first["end"] = second["end"]
            del runs[index + 1]
            index = max(index - 1, 0)
        else:
            index += 1

    for run in runs:
        label = ", ".join(run["keys"])
        along = (run["start"] + run["end"]) / 2
        if edge == "west":
            add_text(label, die.left - tick - gap, along, right)
        elif edge == "east":
            add_text(label, die.right + tick + gap, along, left)
        else:
            reach = extent(run) / 2 + microns(2)
            along = min(max(along, view_box.left + reach), view_box.right - reach)
            if edge == "north":
                add_text(label, along, die.top + tick + gap, centre, above)
            else:
                add_text(label, along, die.bottom - tick - gap, centre, below)

# ==================================================================
# Legend
# ==================================================================

row_pitch = microns(17)
swatch_width = microns(12)
swatch_height = microns(10)
swatch_step = swatch_width + microns(3)
label_gap = microns(6)
legend_top = die.bottom - microns(south_margin + 6)


def row_y(row):
    return legend_top - row_pitch * (row + 0.5)


def swatch(shapes, x, row):
    box = pya.DBox(x, row_y(row) - swatch_height / 2, x + swatch_width, row_y(row) + swatch_height / 2)
    shapes.insert(box)
    return box


# Branch units in two columns with a swatch for each branch, then the
# shared units, then the layout symbols. The columns fill the width
# of the picture with equal gaps.
branch_count = len(branch_units)
half = (branch_count + 1) // 2
branch_labels = [label for label, _, _ in branch_units]
shared_labels = [group["label"] for group in groups[2 * branch_count:]]
die_label = f"die {die.width():.1f} x {die.height():.1f} um"
column_pixels = [
    27 + 6 + char_width * max(len(label) for label in branch_labels[:half]),
    27 + 6 + char_width * max(len(label) for label in branch_labels[half:]),
    12 + 6 + char_width * max(len(label) for label in shared_labels),
    char_width * max(len("SRAM macro") + 2, len(die_label), len(highlight_label) + 10 if highlight else 0),
]
legend_edge = 8
spacing = (width - 2 * legend_edge - sum(column_pixels)) / (len(column_pixels) - 1)
column_x = [view_box.left + microns(legend_edge + sum(column_pixels[:index]) + spacing * index) for index in range(4)]

add_text("branch 0, 1", column_x[0], row_y(0))
for index, label in enumerate(branch_labels):
    x = column_x[index // half]
    row = index % half + 1
    swatch(cell_layers[index], x, row)
    swatch(cell_layers[branch_count + index], x + swatch_step, row)
    add_text(label, x + swatch_step + swatch_width + label_gap, row_y(row))

add_text("shared", column_x[2], row_y(0))
for index, label in enumerate(shared_labels):
    swatch(cell_layers[2 * branch_count + index], column_x[2], index + 1)
    add_text(label, column_x[2] + swatch_width + label_gap, row_y(index + 1))

x = column_x[3]
add_text("layout", x, row_y(0))
sram_frame.insert(swatch(sram_fill, x, 1))
add_text("SRAM macro", x + swatch_width + label_gap, row_y(1))
pin_marks.insert(pya.DBox(x, row_y(2) - half_tick, x + tick, row_y(2) + half_tick))
add_text("I/O pin", x + swatch_width + label_gap, row_y(2))
if highlight:
    swatch(highlight_shapes, x, 3)
    add_text(f"{highlight_label} ({len(highlighted)})", x + swatch_width + label_gap, row_y(3))
    add_text(die_label, x, row_y(4))
else:
    add_text(die_label, x, row_y(3))

# ==================================================================
# Render
# ==================================================================

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#202020")
view.set_config("default-font-size", str(font_size))
view.show_layout(picture, False)
view.clear_layers()
for index, fill, frame, dither, line_width, line_style in styles:
    props = pya.LayerPropertiesNode()
    info = picture.get_info(index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = line_width
    if line_style >= 0:
        props.line_style = line_style
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.save_image_with_options(out_path, width, height, 0, 1, 0, view_box, False)

print(f"layout_picture: {len(srams)} SRAMs, {len(pins)} pins")
if highlight:
    print(f"layout_picture: {len(highlighted)} cells match {highlight.pattern}")
for index, group in enumerate(groups):
    if index < len(branch_units):
        second = groups[len(branch_units) + index]
        print(f"layout_picture: {group['label']:24s} {len(group['cells']):7d} {len(second['cells']):7d}")
    elif index >= 2 * len(branch_units):
        print(f"layout_picture: {group['label']:24s} {len(group['cells']):7d}")
for prefix, count in sorted(unknown.items()):
    print(f"layout_picture: {count} cells under {prefix} have no unit of their own")
if missing:
    print("layout_picture: no LEF outline for", ", ".join(sorted(missing)))
print("layout_picture: wrote", out_path, width, "x", height)
