"""Floorplan of bcc_channel: outline, line-buffer and map macros, taps and pins."""

import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from flowdb import Session, fail, note  # noqa: E402

DIE_WIDTH = 111.456           # outline fixed at RTL freeze
DIE_HEIGHT = 216.000
ASPECT = 1.95                 # height over width, 1.5 to 2 allowed, with room for snapping
DIE_MARGIN_X = 0.864          # 16 sites
DIE_MARGIN_Y = 1.080          # 4 rows
WIDTH_GRID = 0.432            # sites and M5 tracks meet every 0.432 um
HEIGHT_GRID = 2.160           # rows and M4 tracks meet every 2.16 um
SELECT_STRIP = 12.0           # between the even and odd columns
HALO_X = 1.296
HALO_Y = 1.080
MACRO_GAP_Y = 2 * HALO_Y      # stacked macros share their halo, so no row lies between them
MAP_TO_EDGE = 20.0            # logic between the map macro and the pins
TAP_DISTANCE = 25
ROW_MIN_WIDTH = 5.0

LINE_MACRO = "fakeram7_128x64"
MAP_MACRO = "fakeram7_256x32"
LINE_SLOTS = 8

# Pins on the east edge, south to north, as fractions of the core height.
# Each group spreads evenly over its span, alternating M4 and M6.
#
#   group           ports                                              from   to
PIN_TABLE = [
    ("feed",          r"feed_(valid|sof|eol|data\[\d+\]|ready)",         0.030, 0.230),
    ("position",      r"pos_(valid|line|end|x\[\d+\]|y\[\d+\])",         0.245, 0.325),
    ("configuration", r"cfg_\w+(\[\d+\])?",                              0.340, 0.470),
    ("reset",         r"rst_n",                                          0.485, 0.485),
    ("clock",         r"clk",                                            0.500, 0.500),
    ("scan",          r"scan_(en|in\[\d+\]|out\[\d+\])",                 0.515, 0.535),
    ("output",        r"out_(valid|sol|sof|sample\[\d+\])",              0.600, 0.700),
]
PIN_LAYERS = ("M4", "M6")
# Pin shapes, length by width in um, each at its wire's own width. The deck
# bars an even multiple of M6's minimum (M6.W.3), and a top wire that meets a
# wider M4 pin bends the layer (M4.AUX.3).
PIN_SIZES = {"M4": (0.192, 0.024), "M6": (0.192, 0.032)}


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def master_area(master, um):
    return um(master.getWidth()) * um(master.getHeight())


def scan_twin(name):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def port_sort_key(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


session = Session()
build = session.build
session.tcl("load_lefs")
session.tcl("load_libs slow")
session.tcl(f"read_verilog {build}/synth.v")
session.tcl(f"link_design {session.level}")
block = session.block
db = session.db
um = session.um
dbu = session.dbu

# Areas, with flops counted as their scan twins
cell_area = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        macro_area += master_area(master, um)
        continue
    twin = scan_twin(master.getName())
    if twin:
        twin_master = db.findMaster(twin)
        if twin_master is None:
            fail(f"no scan twin {twin} for {inst.getName()}")
        master = twin_master
    cell_area += master_area(master, um)

line_macros = [m for m in macros if m.getMaster().getName() == LINE_MACRO]
map_macros = [m for m in macros if m.getMaster().getName() == MAP_MACRO]
if len(line_macros) != 2 * LINE_SLOTS or len(map_macros) != 1 or len(macros) != 2 * LINE_SLOTS + 1:
    fail(f"expected {2 * LINE_SLOTS} {LINE_MACRO} and one {MAP_MACRO}, found "
         f"{len(line_macros)}, {len(map_macros)} of {len(macros)} macros")

# Outline
line_master = line_macros[0].getMaster()
map_master = map_macros[0].getMaster()
line_w, line_h = um(line_master.getWidth()), um(line_master.getHeight())
map_w, map_h = um(map_master.getWidth()), um(map_master.getHeight())
stack_h = LINE_SLOTS * line_h + (LINE_SLOTS - 1) * MACRO_GAP_Y

# The outline is fixed since RTL freeze, so a change of the RTL moves the
# starting utilisation, which the floorplan check holds to its band.
die_w = DIE_WIDTH
die_h = DIE_HEIGHT
if stack_h + 2 * HALO_Y > die_h - 2 * DIE_MARGIN_Y:
    fail(f"the macro stack of {stack_h:.3f} um does not fit the fixed outline")
core = (DIE_MARGIN_X, DIE_MARGIN_Y, die_w - DIE_MARGIN_X, die_h - DIE_MARGIN_Y)
aspect = (core[3] - core[1]) / (core[2] - core[0])
if not 1.5 <= aspect <= 2.0 + 1e-6:
    fail(f"core aspect {aspect:.2f} is outside 1.5 to 2")
note(f"cells {cell_area:.1f} um2 (scan flops), macros {macro_area:.1f} um2, "
     f"die {die_w:.3f} x {die_h:.3f} um, core aspect {aspect:.2f}")

session.tcl(f"initialize_floorplan -site {session.tcl('set site')} "
            f"-die_area {{0 0 {die_w:.3f} {die_h:.3f}}} "
            f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
session.tcl("setup_tracks")


def place(inst, x, y, orient):
    """Place with the bounding box's lower left at (x, y) in microns."""
    inst.setOrient(orient)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(dbu(x) - box.xMin(), dbu(y) - box.yMin())
    inst.setPlacementStatus("FIRM")


# Line macros, slot S at one height in both columns, pins turned east
def slot_and_word(inst):
    name = inst.getName()
    slot = re.search(r"u_line\W*(\d+)", name)
    word = re.search(r"(even|odd)", name)
    if not slot or not word:
        fail(f"cannot tell slot and word of {name}")
    return int(slot.group(1)), word.group(1)


columns = {"even": core[0], "odd": core[0] + line_w + SELECT_STRIP}
stack_y0 = snap_down(core[1] + (core[3] - core[1] - stack_h) / 2, HEIGHT_GRID)
slots_seen = set()
for inst in line_macros:
    slot, word = slot_and_word(inst)
    if (slot, word) in slots_seen or not 0 <= slot < LINE_SLOTS:
        fail(f"slot {slot} {word} is taken twice or out of range ({inst.getName()})")
    slots_seen.add((slot, word))
    y = stack_y0 + slot * (line_h + MACRO_GAP_Y)
    place(inst, columns[word], y, "MY")

# Map macro in the logic area, level with the position pins
position_span = next(row for row in PIN_TABLE if row[0] == "position")
position_y = core[1] + (core[3] - core[1]) * (position_span[2] + position_span[3]) / 2
map_x = snap_down(core[2] - MAP_TO_EDGE - map_w, WIDTH_GRID)
map_y = snap_down(position_y - map_h / 2, HEIGHT_GRID)
place(map_macros[0], map_x, map_y, "MY")

# Halos as hard placement blockages
for inst in macros:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - dbu(HALO_X), box.yMin() - dbu(HALO_Y),
                          box.xMax() + dbu(HALO_X), box.yMax() + dbu(HALO_Y))

# Macro legality: grid, core, overlaps with halos
grid = db.getTech().getManufacturingGrid()
boxes = []
for inst in macros:
    box = inst.getBBox()
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{inst.getName()} is off the manufacturing grid")
    if box.xMin() < dbu(core[0]) or box.yMin() < dbu(core[1]) \
            or box.xMax() > dbu(core[2]) or box.yMax() > dbu(core[3]):
        fail(f"{inst.getName()} lies outside the core")
    boxes.append((inst.getName(), box.xMin() - dbu(HALO_X), box.yMin() - dbu(HALO_Y),
                  box.xMax() + dbu(HALO_X), box.yMax() + dbu(HALO_Y), box))
for i, first in enumerate(boxes):
    for second in boxes[i + 1:]:
        inner = second[5]
        if first[1] < inner.xMax() and inner.xMin() < first[3] \
                and first[2] < inner.yMax() and inner.yMin() < first[4]:
            fail(f"{first[0]} and its halo overlap {second[0]}")

# Rows cut around the macros, with taps and end caps
tap = session.tcl("set tap_cell")
session.tcl(f"tapcell -distance {TAP_DISTANCE} -tapcell_master {tap} -endcap_master {tap} "
            f"-halo_width_x {HALO_X} -halo_width_y {HALO_Y} -row_min_width {ROW_MIN_WIDTH}")
for row in block.getRows():
    box = row.getBBox()
    for name, x0, y0, x1, y1, _ in boxes:
        if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
            fail(f"row {row.getName()} runs under {name}")

# Pins
ports = {bterm.getName(): bterm for bterm in block.getBTerms()
         if bterm.getSigType() not in ("POWER", "GROUND")}
placed = set()
pin_x = die_w
for group, pattern, start, end in PIN_TABLE:
    names = sorted((n for n in ports if re.fullmatch(pattern, n) and n not in placed), key=port_sort_key)
    if not names:
        fail(f"pin group {group} matches no port")
    y0 = core[1] + (core[3] - core[1]) * start
    y1 = core[1] + (core[3] - core[1]) * end
    step = (y1 - y0) / max(len(names) - 1, 1)
    for index, name in enumerate(names):
        layer = PIN_LAYERS[index % 2]
        y = y0 + index * step
        session.tcl(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{pin_x:.3f} {y:.3f}}} "
                    f"-pin_size {{{PIN_SIZES[layer][0]} {PIN_SIZES[layer][1]}}} -force_to_die_boundary")
        placed.add(name)
missing = sorted(set(ports) - placed)
if missing:
    fail(f"ports without a place in the pin table: {' '.join(missing)}")

# Report
report = f"{build}/reports/floorplan.txt"
with open(report, "w") as handle:
    handle.write(f"die {die_w:.3f} x {die_h:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um\n")
    handle.write(f"core aspect {aspect:.2f}, cell area {cell_area:.1f} um2 (scan flops), "
                 f"macro area {macro_area:.1f} um2\n")
    handle.write(f"starting utilisation {(cell_area + macro_area) / ((core[2] - core[0]) * (core[3] - core[1])):.3f}\n")
    handle.write(f"rows {len(block.getRows())}, taps "
                 f"{sum(1 for i in block.getInsts() if i.getMaster().getName() == tap)}\n\n")
    handle.write(f"{'macro':<40}{'x':>10}{'y':>10}  orient\n")
    for inst in sorted(macros, key=lambda i: (i.getBBox().xMin(), i.getBBox().yMin())):
        box = inst.getBBox()
        handle.write(f"{inst.getName():<40}{um(box.xMin()):>10.3f}{um(box.yMin()):>10.3f}  {inst.getOrient()}\n")
note(f"floorplan report in {report}")

session.write_db("2_1_floorplan.odb")
