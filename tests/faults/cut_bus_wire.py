"""Deliberate test fault: removes the routed wire of the net on one partition pin of a spine bus.

Usage: openroad -python -no_splash -exit cut_bus_wire.py IN.odb OUT.odb [INSTANCE PIN]
"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
instance_name, pin_name = sys.argv[3:5] if len(sys.argv) > 4 else ("u_ch3", "pos_x[0]")
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()
instance = block.findInst(instance_name)
pin = instance.findITerm(pin_name) if instance else None
net = pin.getNet() if pin else None
if net is None or net.getWire() is None:
    print(f"cut_bus_wire: no routed net on {instance_name}/{pin_name}")
    sys.exit(1)
odb.dbWire.destroy(net.getWire())
print(f"cut_bus_wire: removed the wire of {net.getName()} on {instance_name}/{pin_name}")
odb.write_db(database, target)
