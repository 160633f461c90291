"""Standard cells of a finished level grouped by RTL unit, for its layout picture.

Usage: openroad -python -no_splash -exit unit_map.py --odb final.odb --out units.json
"""

import argparse
import collections
import json
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--macros", default="fakeram7_.*", help="masters drawn as SRAM macros, a regular expression")
parser.add_argument("--fanout-limit", type=int, default=32,
                    help="nets with more pins than this carry no unit from cell to cell")
args = parser.parse_args()

if not os.path.isfile(args.odb):
    print(f"no database {args.odb}")
    sys.exit(1)
database = odb.read_db(odb.dbDatabase.create(), args.odb)
if database is None or database.getChip() is None:
    print(f"{args.odb} holds no design")
    sys.exit(1)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def box_of(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


def plain(name):
    return name.replace("\\", "")


# Macros and partitions
macros, blocks, cells = [], [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        entry = {"name": plain(inst.getName()), "master": master.getName(),
                 "box": box_of(inst.getBBox()), "orient": inst.getOrient()}
        (macros if re.fullmatch(args.macros, master.getName()) else blocks).append(entry)
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        cells.append(inst)

# Seeds from the RTL names
# Flattened synthesis keeps the hierarchy in register and clock-gate names
# (u_filter.column_s12\[0\]$_DFF_P_) and in the names of nets inside a unit,
# whose drivers are taken as well. Registers without a dot belong to the
# level's own logic.
def unit_in(name):
    parts = re.split(r"(?<!\\)\.", name)
    return plain(parts[0]) if len(parts) > 1 and not name.startswith("clk") else None


own = block.getName()
unit_of = {}
seeds = collections.defaultdict(list)
for inst in cells:
    name = inst.getName()
    unit = unit_in(name) or (own if "$_" in name else None)
    if unit:
        unit_of[inst.getId()] = unit
    if unit and "$_" in name:
        seeds[unit].append(inst)

cell_ids = {inst.getId() for inst in cells}
for net in block.getNets():
    unit = unit_in(net.getName())
    if unit is None or net.getSigType() != "SIGNAL":
        continue
    for term in net.getITerms():
        ident = term.getInst().getId()
        if term.isOutputSignal() and ident in cell_ids:
            unit_of.setdefault(ident, unit)


# A unit of clock gates with no register (a gate near the root and the
# driver of its enable net) is part of the tree
members = collections.defaultdict(list)
for inst in cells:
    if inst.getId() in unit_of:
        members[unit_of[inst.getId()]].append(inst)
for unit, insts in members.items():
    gates = sum(inst.getMaster().getName().startswith("ICG") for inst in insts)
    if unit not in seeds and gates > len(insts) - gates:
        for inst in insts:
            del unit_of[inst.getId()]
        seeds.pop(unit, None)


def output_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]


def input_nets(inst):
    return [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]


# Clock tree cells keep a category of their own
clock_tree = set()
for inst in cells:
    if inst.getId() in unit_of:
        continue
    outputs = output_nets(inst)
    if outputs and all(net.getSigType() == "CLOCK" for net in outputs):
        clock_tree.add(inst.getId())
    elif not outputs and any(net.getSigType() == "CLOCK" for net in input_nets(inst)):
        clock_tree.add(inst.getId())

# Unnamed cells take the unit of the nearest named cells through the netlist
# A breadth-first search from every named cell at once, one ring at a time.
# Where a cell is reached from several units in the same ring, the unit with
# most neighbours wins. High-fanout nets (reset, scan enable) are skipped so
# that they do not pull a whole level into one unit.
by_id = {inst.getId(): inst for inst in cells}
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    members = [term.getInst().getId() for term in net.getITerms() if term.getInst().getId() in by_id]
    if len(members) < 2 or len(members) > args.fanout_limit:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

frontier = [ident for ident in unit_of]
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for ident in frontier:
        for other in neighbours[ident]:
            if other not in unit_of and other not in clock_tree:
                votes[other][unit_of[ident]] += 1
    for ident, counter in votes.items():
        unit_of[ident] = max(sorted(counter), key=lambda unit: counter[unit])
    frontier = list(votes)

# A netlist without hierarchical names gives no picture
found = sum(1 for inst in cells if inst.getId() in unit_of)
if found < len(cells) / 2:
    print(f"only {found} of {len(cells)} cells have a unit, no picture")
    sys.exit(1)

# Per unit: cell boxes, area and the spread of its registers
units = collections.defaultdict(lambda: {"cells": [], "area": 0.0})
for inst in cells:
    ident = inst.getId()
    unit = unit_of.get(ident, "clock tree" if ident in clock_tree else "unassigned")
    x0, y0, x1, y1 = box_of(inst.getBBox())
    units[unit]["cells"].append([x0, y0, x1, y1])
    units[unit]["area"] += (x1 - x0) * (y1 - y0) / dbu / dbu


def spread(values):
    values = sorted(values)
    cut = len(values) // 20
    return values[cut], values[len(values) - 1 - cut]


for unit, members in seeds.items():
    xs = [(inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in members]
    ys = [(inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in members]
    (x0, x1), (y0, y1) = spread(xs), spread(ys)
    units[unit]["registers"] = [x0, y0, x1, y1]
    units[unit]["register_count"] = len(members)

result = {
    "level": block.getName(),
    "database": args.odb,
    "dbu": dbu,
    "die": box_of(block.getDieArea()),
    "core": box_of(block.getCoreArea()),
    "macros": macros,
    "blocks": blocks,
    "units": units,
}
with open(args.out, "w") as handle:
    json.dump(result, handle, separators=(",", ":"))

for unit in sorted(units, key=lambda name: -units[name]["area"]):
    entry = units[unit]
    print(f"{unit:24} {len(entry['cells']):7d} cells {entry['area']:9.1f} um2"
          f" {entry.get('register_count', 0):6d} registers")
print(f"wrote {args.out}: {len(macros)} macros, {len(blocks)} blocks")
