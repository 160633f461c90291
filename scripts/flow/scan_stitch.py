"""Scan chains stitched by location after global placement."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from flowdb import Session, fail, note  # noqa: E402

BAND = 10.0   # um, height of one pass of the serpentine

session = Session()
session.tcl("load_libs slow")
block = session.read_db("3_1_global.odb")
chains = int(os.environ["SCAN_CHAINS"])
um = session.um


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    net = bterm.getNet()
    if net is None:
        net = block.findNet(name) or odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


flops = []
for inst in block.getInsts():
    if not re.match(r"SDF", inst.getMaster().getName()):
        continue
    if inst.findITerm("SI").getNet() is not None:
        fail(f"{inst.getName()} is already stitched")
    x, y = inst.getLocation()
    flops.append((um(x), um(y), inst))
if len(flops) < chains:
    fail(f"{len(flops)} scan flops for {chains} chains")

# Serpentine in bands from south to north, alternating direction, so that
# consecutive flops are neighbours. The chains take equal runs of it.
def serpentine_key(entry):
    x, y, _ = entry
    band = int(y // BAND)
    return (band, x if band % 2 == 0 else -x)


flops.sort(key=serpentine_key)
size = -(-len(flops) // chains)
report = []
for chain in range(chains):
    members = [inst for _, _, inst in flops[chain * size:(chain + 1) * size]]
    previous = port(f"scan_in[{chain}]")
    for inst in members:
        inst.findITerm("SI").connect(previous)
        output = inst.findITerm("QN")
        previous = output.getNet()
        if previous is None:
            previous = odb.dbNet_create(block, f"scan_link_{chain}_{len(report)}")
            output.connect(previous)
    out_net = port(f"scan_out[{chain}]")
    out_bterm = block.findBTerm(f"scan_out[{chain}]")
    if out_net.getITerms():
        fail(f"scan_out[{chain}] is still driven")
    # The port meets a buffer of its own, since the last QN also feeds logic
    out_bterm.disconnect()
    odb.dbNet_destroy(out_net)
    buffer = odb.dbInst_create(block, session.db.findMaster(f"BUFx2_ASAP7_75t_{session.tcl('set primary_vt')}"),
                               f"scan_out_buffer_{chain}")
    buffer.setLocation(*members[-1].getLocation())
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(previous)
    previous = odb.dbNet_create(block, f"scan_out_{chain}")
    buffer.findITerm("Y").connect(previous)
    out_bterm.connect(previous)
    report.append((chain, len(members), members[0].getName(), members[-1].getName()))

with open(f"{session.build}/reports/scan_chains.txt", "w") as handle:
    handle.write("Chains invert at every flop, since SDFH has only QN.\n\n")
    handle.write(f"{'chain':<7}{'flops':>7}  first / last\n")
    for chain, count, first, last in report:
        handle.write(f"{chain:<7}{count:>7}  {first} / {last}\n")
note(f"{len(flops)} scan flops in {chains} chains of up to {size}")

session.tcl("global_connect")
session.tcl("check_supply_pins")
session.write_db("3_2_stitch.odb")
