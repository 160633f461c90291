"""Layout picture of the partition after the ECO, its new cells marked by group."""

import argparse
import json
import struct
import zlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--units", required=True, help="unit map of the ECO's database, from scripts/flow/unit_map.py")
parser.add_argument("--placement", required=True, help="eco_placement.txt of the placement session")
parser.add_argument("--title", required=True, help="legend heading; a comma starts a new line")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.units) as handle:
    level = json.load(handle)
dbu = level["dbu"]

GROUPS = {
    "config_bit": ("BLANK bit, write, read-back", 0xD62728),
    "token": ("token register", 0x1F77B4),
    "blank": ("blank registers", 0x2CA02C),
    "zeroing": ("zeroing gates", 0xFF7F0E),
}
INK, PAPER, CORE, CELLS = 0x202020, 0xFFFFFF, 0xF3F3F3, 0xCFCFCF
# Bitmap font 3: advance and line height in pixels
ADVANCE, LINE = 13.1, 21

# New cells by group, boxes in database units
new_cells = {group: [] for group in GROUPS}
with open(args.placement) as handle:
    next(handle)
    for line in handle:
        name, master, group, x, y = line.split()[:5]
        new_cells[group].append((name, master, round(float(x) * dbu), round(float(y) * dbu)))

die = db.Box(*level["die"])
names = [f"{text} (00)" for text, _ in GROUPS.values()] + ["SRAM macro", "other cells"] + args.title.split(", ")
legend_pixels = (max(len(name) for name in names) + 12) * ADVANCE
scale = (args.width - legend_pixels - 2 * ADVANCE) / die.width()
pixel = 1.0 / scale

layout = db.Layout()
layout.dbu = 1.0 / dbu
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


def box(x0, y0, x1, y1):
    return db.Box(int(x0), int(y0), int(x1), int(y1))


core_shapes = new_layer(fill=CORE, width=2)
cell_shapes = new_layer(fill=CELLS, frame=CELLS)
macro_shapes = new_layer(width=2)
group_shapes = {group: new_layer(fill=colour, frame=colour) for group, (_, colour) in GROUPS.items()}
frame_shapes = {group: new_layer(frame=colour, width=2) for group, (_, colour) in GROUPS.items()}
die_shapes = new_layer()
leader_shapes = new_layer(fill=INK)
text_shapes = new_layer(fill=PAPER, frame=PAPER)


def text(string, x, y):
    label = db.Text(string, int(x), int(y))
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    text_shapes.insert(label)


core_shapes.insert(db.Box(*level["core"]))
die_shapes.insert(die)
for macro in level["macros"]:
    macro_shapes.insert(db.Box(*macro["box"]))
for unit in level["units"].values():
    for cell in unit["cells"]:
        cell_shapes.insert(db.Box(*cell))

# A new cell is a few sites wide, so each is drawn at least 6 pixels square
# and each group is framed
least = 6 * pixel
for group, cells in new_cells.items():
    bounds = db.Box()
    for name, master, x, y in cells:
        marker = box(x, y, x + least, y + least)
        group_shapes[group].insert(marker)
        bounds += marker
    if not bounds.empty():
        pad = 4 * pixel
        frame_shapes[group].insert(box(bounds.left - pad, bounds.bottom - pad, bounds.right + pad, bounds.top + pad))

# Legend
x = die.right + 2 * ADVANCE * pixel
y = die.top - 0.5 * LINE * pixel
for part in args.title.split(", "):
    text(part, x, y)
    y -= LINE * pixel
y -= 0.5 * LINE * pixel
swatch_width, swatch_height = 2.5 * ADVANCE * pixel, 0.6 * LINE * pixel
rows = [(group_shapes[group], f"{label} ({len(new_cells[group])})") for group, (label, _) in GROUPS.items()]
rows += [(macro_shapes, "SRAM macro"), (cell_shapes, "other cells")]
for shapes, label in rows:
    shapes.insert(box(x, y - swatch_height / 2, x + swatch_width, y + swatch_height / 2))
    text(label, x + swatch_width + ADVANCE * pixel, y)
    y -= LINE * pixel
y -= 0.5 * LINE * pixel
bar = 20 * dbu
leader_shapes.insert(box(x, y - 0.15 * LINE * pixel, x + bar, y + 0.15 * LINE * pixel))
text("20 um", x + bar + ADVANCE * pixel, y)

# Render
view = lay.LayoutView()
view.set_config("background-color", f"#{PAPER:06x}")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("default-font-size", "3")
view.set_config("text-color", f"#{INK:06x}")
view.show_layout(layout, False)
view.clear_layers()
for props in styles:
    view.insert_layer(view.end_layers(), props)
view.max_hier()
margin = ADVANCE * pixel
bounds = box(die.left - margin, die.bottom - margin, die.right + (legend_pixels + ADVANCE) * pixel, die.top + margin)
height = int(args.width * bounds.height() / bounds.width())
view.zoom_box(bounds.to_dtype(layout.dbu))
view.save_image_with_options(args.out, args.width, height, 0, 3, 0)

# Generated-by note in a tEXt chunk ahead of the image end
with open(args.out, "rb") as handle:
    data = handle.read()
note = (f"Comment\0Generated by scripts/flow/unit_map.py and flow/eco/picture.py from {level['database']} "
        f"and {args.placement}").encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note) & 0xFFFFFFFF)
end = data.rfind(b"IEND") - 4
with open(args.out, "wb") as handle:
    handle.write(data[:end] + chunk + data[end:])
print(f"wrote {args.out} ({args.width} x {height})")
