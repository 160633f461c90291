"""Layout picture of a finished level, standard cells coloured by RTL unit."""

import argparse
import json
import re
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--units", required=True, help="unit map written by scripts/flow/unit_map.py")
parser.add_argument("--partition", help="unit map of the partition, drawn into each of its instances")
parser.add_argument("--title", help="legend heading, the level name if not given; a comma starts a new line")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--font-size", type=int, default=4, help="KLayout bitmap font size, 0 to 5")
parser.add_argument("--grow", type=float, default=0.0,
                    help="pixels added around every cell, so that sparse cells stay visible")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.units) as handle:
    level = json.load(handle)
partition = None
if args.partition:
    with open(args.partition) as handle:
        partition = json.load(handle)

# Colours
PALETTE = [0x4E79A7, 0xF28E2B, 0xE15759, 0x76B7B2, 0x59A14F, 0xEDC948, 0xB07AA1, 0xFF9DA7, 0x9C755F,
           0x1F9E89, 0x8C564B, 0x17BECF]
PASTEL = [0xF4C9C6, 0xCBE5C4, 0xC9DAEE, 0xE2D3E8]
SPECIAL = {"clock tree": 0xAAAAAA, "unassigned": 0xD0D0D0}
INK = 0x202020
PAPER = 0xFFFFFF
CORE = 0xF3F3F3
PARTITION = 0xFAFAFA

# Bitmap font advance and line height in pixels, sizes 0 to 5
ADVANCE = [7.5, 9.2, 10.5, 13.1, 17.4, 22.3]
LINE = [12, 15, 16, 21, 28, 35]
advance, line = ADVANCE[args.font_size], LINE[args.font_size]

# Units: arrays such as g_feed_edge[0..3] share a colour, each member is boxed
groups = {}
for name, unit in level["units"].items():
    base = re.sub(r"\[\d+\]$", "", name)
    group = groups.setdefault(base, {"members": [], "area": 0.0})
    group["members"].append(name)
    group["area"] += unit["area"]
ordered = sorted((base for base in groups if base not in SPECIAL), key=lambda base: -groups[base]["area"])
colours = dict(zip(ordered, PALETTE))
colours.update(SPECIAL)
ordered += [base for base in SPECIAL if base in groups]


def legend_name(base):
    members = groups[base]["members"]
    if base == level["level"]:
        return "glue logic"
    if len(members) == 1:
        return members[0]
    indices = sorted(int(re.search(r"\[(\d+)\]$", name).group(1)) for name in members)
    return f"{base}[{indices[0]}..{indices[-1]}]"


legend = [(base, legend_name(base)) for base in ordered]
blocks = sorted((block for block in level["blocks"] if partition and block["master"] == partition["level"]),
                key=lambda block: block["name"])
pastels = {block["name"]: PASTEL[index % len(PASTEL)] for index, block in enumerate(blocks)}
outlines = []
if level["macros"] or blocks:
    outlines.append("SRAM macro")
if level["blocks"]:
    outlines.append("partition")
title = (args.title or level["level"]).split(", ")

# Scale: the legend takes its width in pixels, the die the rest
die = db.Box(*level["die"])
names = [name for _, name in legend] + outlines + list(pastels)
legend_chars = max(*(len(part) for part in title), *(4 + len(name) for name in names))
legend_pixels = (legend_chars + 3) * advance
scale = (args.width - legend_pixels - 2 * advance) / die.width()
pixel = 1.0 / scale

layout = db.Layout()
layout.dbu = 1.0 / level["dbu"]
top = layout.create_cell(level["level"])
styles = []


def new_layer(fill=None, frame=INK, width=1):
    number = len(styles) + 1
    props = lay.LayerProperties()
    props.source = f"{number}/0"
    props.frame_color = frame
    props.fill_color = fill if fill is not None else frame
    props.dither_pattern = 0 if fill is not None else 1
    props.width = width
    styles.append(props)
    return top.shapes(layout.layer(number, 0))


def darker(colour):
    return sum(int((colour >> shift & 0xFF) * 0.6) << shift for shift in (16, 8, 0))


def box(x0, y0, x1, y1):
    return db.Box(int(x0), int(y0), int(x1), int(y1))


# Layers, bottom first
core_shapes = new_layer(fill=CORE, width=2)
partition_shapes = new_layer(fill=PARTITION, width=3)
block_shapes = {name: new_layer(fill=colour, frame=colour) for name, colour in pastels.items()}
inner_macro_shapes = new_layer()
# Clock tree and unassigned cells go under the units, whose cells may overlap them once grown
unit_shapes = {base: new_layer(fill=colours[base], frame=colours[base])
               for base in sorted(ordered, key=lambda base: base not in SPECIAL)}
macro_shapes = new_layer(width=2)
die_shapes = new_layer()
mark_shapes = {base: new_layer(frame=darker(colours[base]), width=2)
               for base in ordered if len(groups[base]["members"]) > 1}
leader_shapes = new_layer(fill=INK)
tag_shapes = new_layer(fill=PAPER, frame=INK)
# Text takes the view's text colour, but every text origin also gets a dot in
# its layer's frame colour, so that colour is the paper's.
text_shapes = new_layer(fill=PAPER, frame=PAPER)


def text(string, x, y, halign=db.HAlign.HAlignLeft):
    label = db.Text(string, int(x), int(y))
    label.font = 0
    label.halign = halign
    label.valign = db.VAlign.VAlignCenter
    text_shapes.insert(label)


core_shapes.insert(db.Box(*level["core"]))
die_shapes.insert(die)
for block in level["blocks"]:
    partition_shapes.insert(db.Box(*block["box"]))
for macro in level["macros"]:
    macro_shapes.insert(db.Box(*macro["box"]))

# Partition contents, moved and mirrored into each instance
ORIENTATIONS = {"R0": db.Trans.R0, "R90": db.Trans.R90, "R180": db.Trans.R180, "R270": db.Trans.R270,
                "MX": db.Trans.M0, "MY": db.Trans.M90, "MXR90": db.Trans.M45, "MYR90": db.Trans.M135}
if blocks:
    contents = db.Region()
    for unit in partition["units"].values():
        for cell in unit["cells"]:
            contents.insert(db.Box(*cell))
    inner_macros = db.Region([db.Box(*macro["box"]) for macro in partition["macros"]])
    for block in blocks:
        turn = db.Trans(ORIENTATIONS[block["orient"]], 0, 0)
        moved = turn * db.Box(*partition["die"])
        place = db.Trans(db.Vector(block["box"][0] - moved.left, block["box"][1] - moved.bottom)) * turn
        block_shapes[block["name"]].insert(contents.transformed(place))
        inner_macro_shapes.insert(inner_macros.transformed(place))

# Cells by unit
grow = int(args.grow * pixel)
for base in ordered:
    for name in groups[base]["members"]:
        region = db.Region([db.Box(*cell) for cell in level["units"][name]["cells"]])
        unit_shapes[base].insert(region.sized(grow) if grow else region)

# Labels on white tags, kept clear of each other and of the marks
taken = []


def tag(string, anchor, halign=db.HAlign.HAlignLeft):
    width = len(string) * advance * pixel
    left = anchor.x - (width / 2 if halign == db.HAlign.HAlignCenter else 0)
    pad = 0.3 * advance * pixel
    frame = box(left - pad, anchor.y - 0.5 * line * pixel, left + width + pad, anchor.y + 0.5 * line * pixel)
    tag_shapes.insert(frame)
    text(string, anchor.x, anchor.y, halign)
    taken.append(frame)
    return frame


def free(frame):
    return die.contains(frame.p1) and die.contains(frame.p2) and not any(frame.overlaps(other) for other in taken)


for block in level["blocks"]:
    tag(block["name"], db.Box(*block["box"]).center(), db.HAlign.HAlignCenter)

# Array members boxed round their registers and named with a leader
marks = []
for base in ordered:
    members = groups[base]["members"]
    if len(members) < 2:
        continue
    for name in members:
        spread = level["units"][name].get("registers")
        if spread:
            pad = 3 * pixel
            bounds = box(spread[0] - pad, spread[1] - pad, spread[2] + pad, spread[3] + pad)
            mark_shapes[base].insert(bounds)
            marks.append((re.sub(r"^.*_", "", name), bounds))
taken.extend(bounds for _, bounds in marks)

for name, bounds in marks:
    width = len(name) * advance * pixel
    gap = 2 * advance * pixel
    pad = 0.3 * advance * pixel
    centre = bounds.center()
    candidates = []
    for step in range(25):
        y = centre.y + (step + 1) // 2 * (1 if step % 2 else -1) * line * pixel
        reach = int(min(max(y, bounds.bottom), bounds.top))
        candidates.append((db.Point(int(bounds.right + gap), int(y)), db.Point(bounds.right, reach)))
        candidates.append((db.Point(int(bounds.left - gap - width), int(y)), db.Point(bounds.left, reach)))
    for anchor, target in candidates:
        frame = box(anchor.x - pad, anchor.y - 0.5 * line * pixel, anchor.x + width + pad,
                    anchor.y + 0.5 * line * pixel)
        if free(frame):
            break
    else:
        anchor, target = candidates[0]
    frame = tag(name, anchor)
    start = db.Point(frame.left if target.x < frame.left else frame.right, anchor.y)
    leader_shapes.insert(db.Path([start, target], int(1.5 * pixel)))

# Legend
x = die.right + 2 * advance * pixel
y = die.top - 0.5 * line * pixel
swatch_width, swatch_height = 2.5 * advance * pixel, 0.6 * line * pixel
for part in title:
    text(part, x, y)
    y -= line * pixel
y -= 0.5 * line * pixel
rows = [(block_shapes[name], name) for name in pastels]
rows += [(unit_shapes[base], name) for base, name in legend]
rows += [({"SRAM macro": macro_shapes, "partition": partition_shapes}[name], name) for name in outlines]
for shapes, name in rows:
    shapes.insert(box(x, y - swatch_height / 2, x + swatch_width, y + swatch_height / 2))
    text(name, x + swatch_width + advance * pixel, y)
    y -= line * pixel

# Scale bar, a round length of about six characters
y -= 0.5 * line * pixel
length = max(length for length in (1, 2, 5, 10, 20, 50, 100, 200, 500)
             if length * level["dbu"] <= 6 * advance * pixel)
bar = length * level["dbu"]
leader_shapes.insert(box(x, y - 0.15 * line * pixel, x + bar, y + 0.15 * line * pixel))
text(f"{length} um", x + bar + advance * pixel, y)

# Render
view = lay.LayoutView()
view.set_config("background-color", f"#{PAPER:06x}")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("default-font-size", str(args.font_size))
view.set_config("text-color", f"#{INK:06x}")
view.show_layout(layout, False)
view.clear_layers()
for props in styles:
    view.insert_layer(view.end_layers(), props)
view.max_hier()

margin = advance * pixel
bounds = box(die.left - margin, die.bottom - margin, die.right + (legend_pixels + advance) * pixel,
             die.top + margin)
height = int(args.width * bounds.height() / bounds.width())
view.zoom_box(bounds.to_dtype(layout.dbu))
view.save_image_with_options(args.out, args.width, height, 0, 3, 0)

# Generated-by note in a tEXt chunk ahead of the image end
with open(args.out, "rb") as handle:
    data = handle.read()
sources = " and ".join([level["database"]] + ([partition["database"]] if blocks else []))
note = f"Comment\0Generated by scripts/flow/unit_map.py and flow/backend/picture.py from {sources}".encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note
chunk += struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xFFFFFFFF)
end = data.rfind(b"IEND") - 4
with open(args.out, "wb") as handle:
    handle.write(data[:end] + chunk + data[end:])
print(f"wrote {args.out} ({args.width} x {height})")
