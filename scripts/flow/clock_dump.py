"""Clock tree cells of a partition database by depth from the clock pin, as JSON for clock_picture.py."""

import argparse
import json

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2]


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


# Walk from the clock pin through buffers and gates
port = block.findBTerm("clk")
box = port.getBPins()[0].getBBox()
cells = []
sinks = []
pending = [(port.getNet(), [(box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2], 0)]
while pending:
    net, origin, depth = pending.pop()
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith(("BUF", "ICG")) and iterm.getMTerm().getName() in ("A", "CLK"):
            point = centre(inst)
            cells.append({"name": inst.getName(), "master": master, "depth": depth + 1, "at": point,
                          "from": origin})
            following = output_net(inst)
            if following is not None:
                pending.append((following, point, depth + 1))
        else:
            sinks.append({"at": centre(inst), "from": origin, "macro": inst.getMaster().isBlock()})

die = block.getDieArea()
macros = [[inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()]
          for inst in block.getInsts() if inst.getMaster().isBlock()]
with open(args.out, "w") as handle:
    json.dump({"database": args.odb, "dbu": block.getDbUnitsPerMicron(),
               "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "macros": macros,
               "cells": cells, "sinks": sinks}, handle)
print(f"{len(cells)} clock cells, {len(sinks)} clock pins")
