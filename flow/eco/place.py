"""Layout ECO: new cells into free sites, new flops into the scan chains, touched nets routed globally."""

import bisect
import os
import sys

sys.path.insert(0, os.environ.get("FLOW_SCRIPTS", "scripts/flow"))
import odb  # noqa: E402
from flowdb import Session, fail  # noqa: E402

session = Session()
session.tcl("source $::env(FLOW_DIR)/backend/load.tcl")
session.tcl("set ::clock_tree_built 1")
session.tcl("load_design eco_1_cells.odb $::env(MODE_SDC) {slow}")
block = session.block
um = session.um
report_dir = os.path.join(session.build, "reports")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def is_filler(inst):
    return inst.getMaster().getName().startswith("FILLER")


# The cells stage leaves each new cell centred on its target
with open(os.path.join(report_dir, "eco_cells.txt")) as handle:
    groups = dict(line.split()[0:3:2] for line in handle if line.strip())
new_cells = [block.findInst(name) for name in groups]
if not new_cells or None in new_cells:
    fail("eco_cells.txt names no cell or a cell that eco_1_cells.odb lacks")
targets = {inst.getName(): centre(inst) for inst in new_cells}

# Layer adjustments of the released global route, so that the guides of the
# touched nets see the same capacities
for layer, adjustment in (("M2", 0.50), ("M3", 0.30), ("M4", 0.25), ("M5", 0.20), ("M6", 0.20)):
    session.tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
session.tcl("global_route -start_incremental")

# Start cells locked
new_names = set(targets)
locked = {}
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst.getName() not in new_names:
        inst.setPlacementStatus("LOCKED")
        locked[inst.getName()] = inst

# Rows and what stands in them
# The macro columns split some rows, so a row is known by its height and its
# west end.
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows[(box.yMin(), box.xMin())] = row
row_height = min(row.getBBox().dy() for row in rows.values())
row_ys = sorted({y for y, _ in rows})
rows_at = {y: [key for key in rows if key[0] == y] for y in row_ys}
occupied = {key: [] for key in rows}


def occupy(inst):
    box = inst.getBBox()
    first = bisect.bisect_right(row_ys, box.yMin() - row_height)
    for y in row_ys[first:bisect.bisect_left(row_ys, box.yMax())]:
        for key in rows_at[y]:
            row_box = rows[key].getBBox()
            if box.xMin() < row_box.xMax() and row_box.xMin() < box.xMax():
                occupied[key].append((box.xMin(), box.xMax(), inst))


for inst in block.getInsts():
    if inst.isPlaced() and inst.getName() not in new_names:
        occupy(inst)


def free_spans(key):
    """Site ranges of a row that hold no cell but filler."""
    row = rows[key]
    site = row.getSite().getWidth()
    x0 = row.getBBox().xMin()
    count = row.getSiteCount()
    taken = sorted(((left - x0) // site, -(-(right - x0) // site)) for left, right, inst in occupied[key]
                   if not is_filler(inst))
    spans = []
    start = 0
    for left, right in taken:
        if left > start:
            spans.append((start, left))
        start = max(start, right)
    if start < count:
        spans.append((start, count))
    return spans


# New cells into free sites
# Each cell takes the nearest free sites to its target. Two free sites are
# kept on either side where the rows allow, because a cell that abuts a routed
# cell can cover the only access point of that cell's pin, and the router then
# stops on a net that it was not asked to route (DRT-1231).
def best_place(inst, radius, pad):
    target = targets[inst.getName()]
    best = None
    for key, row in rows.items():
        y = key[0]
        if abs(y + row_height // 2 - target[1]) > radius:
            continue
        site = row.getSite().getWidth()
        x0 = row.getBBox().xMin()
        width = -(-inst.getMaster().getWidth() // site)
        wanted = round((target[0] - inst.getMaster().getWidth() // 2 - x0) / site)
        for start, end in free_spans(key):
            low = start + (pad if start > 0 else 0)
            high = end - width - (pad if end < row.getSiteCount() else 0)
            if high < low:
                continue
            index = min(max(wanted, low), high)
            place = (x0 + index * site, y)
            cost = abs(place[0] + inst.getMaster().getWidth() // 2 - target[0]) + abs(y + row_height // 2 - target[1])
            if cost <= radius and (best is None or cost < best[0]):
                best = (cost, place, key)
    return best


fillers_removed = 0
placements = []
order = sorted(new_cells, key=lambda inst: (not inst.getMaster().getName().startswith("SDF"),
                                            -inst.getMaster().getWidth(), inst.getName()))
for inst in order:
    found = None
    for radius in (session.dbu(10), session.dbu(25), session.dbu(60)):
        for pad in (2, 1, 0):
            found = best_place(inst, radius, pad)
            if found:
                break
        if found:
            break
    if found is None:
        fail(f"no free sites within 60 um of the target of {inst.getName()}")
    cost, (x, y), key = found
    width = inst.getMaster().getWidth()
    for left, right, other in list(occupied[key]):
        if is_filler(other) and left < x + width and x < right:
            # The filler leaves the list of locked cells first: unlocking a
            # destroyed instance writes into a freed slot, and the next cell
            # created there breaks the name lookup of others
            occupied[key].remove((left, right, other))
            del locked[other.getName()]
            odb.dbInst_destroy(other)
            fillers_removed += 1
    inst.setOrient(rows[key].getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    occupy(inst)
    placements.append((inst, x, y, cost, pad))

for inst in locked.values():
    inst.setPlacementStatus("PLACED")
session.tcl(f"check_placement -verbose -report_file_name {report_dir}/eco_2_placement.rpt")


# Scan chains
# A chain link is a flop whose scan input a flop's QN reaches, directly or
# through hold buffers. A new flop goes ahead of the flop at the end of the
# nearest link, preferring one on its own clock leaf, so that the link's hold
# buffers stay ahead of it and the flop that it feeds sees the same clock edge.
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def through_buffers(net):
    """The cell whose output reaches a net through buffers and inverters, with the count of them."""
    count = 0
    while True:
        driver = net.getFirstOutput()
        if driver is None:
            return None, count
        inst = driver.getInst()
        if is_scan_flop(inst):
            return inst, count
        if not inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            return None, count
        net = inst.findITerm("A").getNet()
        count += 1


def reach(net, depth=0):
    """Chain elements that a net reaches through buffers and inverters."""
    if depth > 64:
        fail(f"buffer path deeper than 64 cells at net {net.getName()}")
    found = [None for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and is_scan_flop(inst):
            found.append(inst)
        elif iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            found += reach(inst.findITerm("Y").getNet(), depth + 1)
    return found


def chains():
    """Flops of every chain, from its scan_in port on."""
    found = []
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        members = []
        while True:
            step = reach(net)
            if len(step) != 1:
                fail(f"scan chain {index} reaches {len(step)} elements from net {net.getName()} "
                     f"after {len(members)} flops")
            if step[0] is None:
                break
            members.append(step[0])
            net = step[0].findITerm("QN").getNet()
        found.append(members)
        index += 1
    return found


before = chains()
links = []
for inst in block.getInsts():
    if is_scan_flop(inst) and inst.findITerm("SI").getNet() is not None:
        source, buffers = through_buffers(inst.findITerm("SI").getNet())
        if source is not None:
            links.append((source, inst, buffers))

new_flops = [inst for inst in new_cells if is_scan_flop(inst)]
stitches = []
for flop in new_flops:
    leaf = flop.findITerm("CLK").getNet().getName()

    def link_cost(link):
        source, sink, buffers = link
        added = distance(centre(source), centre(flop)) + distance(centre(flop), centre(sink)) \
            - distance(centre(source), centre(sink))
        return added + (0 if sink.findITerm("CLK").getNet().getName() == leaf else session.dbu(10)) \
            + (session.dbu(5) if buffers else 0)

    link = min(links, key=link_cost)
    source, sink, buffers = link
    scan_net = sink.findITerm("SI").getNet()
    sink.findITerm("SI").disconnect()
    flop.findITerm("SI").connect(scan_net)
    sink.findITerm("SI").connect(flop.findITerm("QN").getNet())
    flop.findITerm("SE").connect(sink.findITerm("SE").getNet())
    links.remove(link)
    links += [(source, flop, buffers), (flop, sink, 0)]
    stitches.append((flop, source, sink, buffers, sink.findITerm("CLK").getNet().getName() == leaf))

after = chains()
chain_of = {inst.getName(): index for index, members in enumerate(after) for inst in members}
for flop, source, sink, buffers, same_leaf in stitches:
    print(f"eco: {flop.getName()} stitched into chain {chain_of[flop.getName()]} between {source.getName()} and "
         f"{sink.getName()}{' (its clock leaf)' if same_leaf else ''}, {buffers} hold buffers ahead")
for index, (old, new) in enumerate(zip(before, after)):
    print(f"eco: scan chain {index}: {len(old)} flops, now {len(new)}")
if sum(len(members) for members in after) != sum(len(members) for members in before) + len(new_flops):
    fail("the chains did not grow by the new flops")

# Touched nets lose their wires
touched = {}
for inst in new_cells:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and net.getSigType() in ("SIGNAL", "CLOCK"):
            touched[net.getName()] = net
rerouted = 0
for net in touched.values():
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
        rerouted += 1
session.tcl("global_route -end_incremental")

# Guides of local nets
# The incremental route saves no guide for a net whose pins share one routing
# cell, where a full route gives it that cell on M1 to M3, and the detailed
# router routes a net only inside its guides. Those nets get the same guides.
tech = session.db.getTech()
grid = block.getGCellGrid()
die = block.getDieArea()


def cell_bounds(low, high, lines, end):
    first = lines[max(bisect.bisect_right(lines, low) - 1, 0)]
    after = bisect.bisect_right(lines, high - 1)
    return first, lines[after] if after < len(lines) else end


local_nets = 0
for name, net in touched.items():
    if len(list(net.getGuides())) > 0:
        continue
    pins = [iterm.getBBox() for iterm in net.getITerms()]
    x0, x1 = cell_bounds(min(pin.xMin() for pin in pins), max(pin.xMax() for pin in pins), grid.getGridX(),
                         die.xMax())
    y0, y1 = cell_bounds(min(pin.yMin() for pin in pins), max(pin.yMax() for pin in pins), grid.getGridY(),
                         die.yMax())
    for layer, via_layer in (("M1", "M2"), ("M2", "M1"), ("M2", "M3"), ("M3", "M2")):
        odb.dbGuide.create(net, tech.findLayer(layer), tech.findLayer(via_layer), odb.Rect(x0, y0, x1, y1), False)
    local_nets += 1
print(f"eco: {local_nets} local nets given the guides of their routing cells")

unguided = [name for name, net in touched.items() if len(list(net.getGuides())) == 0]
if unguided:
    fail(f"{len(unguided)} touched nets have no global route after the incremental route, e.g. {unguided[:4]}")

# Reports
with open(os.path.join(report_dir, "eco_placement.txt"), "w") as handle:
    handle.write(f"{'cell':<36} {'master':<24} {'group':<12} {'x um':>9} {'y um':>9} {'from target um':>15} "
                 f"{'free sites':>10}\n")
    for inst, x, y, cost, pad in sorted(placements, key=lambda entry: entry[0].getName()):
        handle.write(f"{inst.getName():<36} {inst.getMaster().getName():<24} {groups[inst.getName()]:<12} "
                     f"{um(x):9.3f} {um(y):9.3f} {um(cost):15.2f} {pad:>10}\n")
with open(os.path.join(report_dir, "eco_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(touched)) + "\n")
with open(os.path.join(report_dir, "eco_fill.txt"), "w") as handle:
    handle.write(f"removed {fillers_removed}\n")
print(f"eco: {len(placements)} cells placed, {sum(1 for entry in placements if entry[4] < 2)} with fewer than "
      f"two free sites aside, farthest {max(um(entry[3]) for entry in placements):.1f} um from its target")
print(f"eco: {fillers_removed} filler cells removed")
print(f"eco: {len(touched)} nets to route again, {rerouted} of them had wires")
session.write_db("eco_2_placed.odb")
