"""Nets whose wires differ between the released partition and the ECO's, touched or not."""

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--touched", required=True, help="nets that the ECO unrouted, one a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def points(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return tuple(found)
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            found.append(tuple(decoder.getPoint()[:2]))


def wires(path):
    """Each routed signal or clock net with its wire's length, entry count and points."""
    if not os.path.isfile(path):
        sys.exit(f"wire_changes: no database {path}")
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        wire = net.getWire()
        if wire is None:
            found[net.getName()] = None
            continue
        found[net.getName()] = (wire.getLength(), wire.length(), hash(points(wire)))
    return found


released = wires(args.released)
eco = wires(args.eco)
with open(args.touched) as handle:
    touched = {line.strip() for line in handle if line.strip()}

unrouted = sorted(name for name, wire in eco.items() if wire is None)
changed = sorted(name for name, wire in eco.items() if name in released and released[name] != wire)
new = sorted(name for name in eco if name not in released)
others = [name for name in changed if name not in touched]
with open(args.out, "w") as handle:
    for name in new:
        handle.write(f"new {name}\n")
    for name in changed:
        handle.write(f"{'touched' if name in touched else 'other'} {name}\n")
print(f"eco: {len(new) + len(changed)} nets with new wires against the release: {len(new)} new, "
      f"{len(changed) - len(others)} touched, {len(others)} others")
if unrouted:
    print(f"[FLOW ERROR] {len(unrouted)} nets without wires, e.g. {unrouted[:4]}")
    sys.exit(1)
