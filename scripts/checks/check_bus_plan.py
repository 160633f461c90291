"""Bus plan of the routed top: stations, routed layers and slack of every spine bus."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SESSION_SECONDS = 1800
ERROR_LINE = re.compile(r"^(Error|\[ERROR|\[FLOW ERROR\])")
PARTITION = "bcc_channel"
BUS_PINS = re.compile(r"^(feed|pos|cfg|out)_")

# Table rows in the order of the plan's bus table
BUSES = {
    "feed_south": "feed, south pair (u_ch0, u_ch1)",
    "feed_north": "feed, north pair (u_ch2, u_ch3)",
    "positions": "positions",
    "configuration": "configuration",
    "output": "output, per lane",
}

parser = argparse.ArgumentParser()
parser.add_argument("top", nargs="?", default="build/bcc_top",
                    help="top build folder (final.odb or 5_3_eco.odb, final.v, parasitics/)")
parser.add_argument("views", nargs="?", default="build/bcc_channel/views",
                    help="partition views folder (bcc_channel.lef, bcc_channel_CORNER.lib)")
parser.add_argument("--database", help="routed database, by default final.odb or else 5_3_eco.odb in the top folder")
parser.add_argument("--sdc", default="constraints/bcc_top.func.sdc")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--out", default="build/checks/bus_plan", help="scratch folder")
parser.add_argument("--table", default="runs/bus_plan.rst")
parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
args = parser.parse_args()

os.chdir(ROOT)
top = Path(args.top)
views = Path(args.views)
out = Path(args.out)
failures = []


def fail(text):
    failures.append(text)


def finish():
    if failures:
        print(f"FAIL bus_plan {'; '.join(failures)}")
        sys.exit(1)


# Inputs
if args.database:
    database = Path(args.database)
elif (top / "final.odb").is_file() or not (top / "5_3_eco.odb").is_file():
    database = top / "final.odb"
else:
    database = top / "5_3_eco.odb"
netlist = top / "final.v"
lef = views / f"{PARTITION}.lef"
spefs = {corner: top / "parasitics" / f"{corner}.spef" for corner in args.corners}
libs = {corner: views / f"{PARTITION}_{corner}.lib" for corner in args.corners}
sdc = Path(args.sdc)
for path in [database, netlist, lef, sdc, *spefs.values(), *libs.values()]:
    if not path.is_file():
        fail(f"missing input {path}")
finish()
out.mkdir(parents=True, exist_ok=True)


def run_session(corner):
    stem = out / corner
    table = Path(f"{stem}.tsv")
    table.unlink(missing_ok=True)
    env = dict(os.environ, FLOW_DIR="flow", LEVEL="bcc_top", LEVEL_MACROS="", FLOW_THREADS="1",
               BUILD_DIR=str(database.parent), ROUTE_TOP="M7", MODE_SDC=str(sdc), TMPDIR="/tmp",
               BUS_DATABASE=database.name, BUS_SPEF=str(spefs[corner]), BUS_CORNER=corner, BUS_OUT=str(stem))
    for name in [name for name in env if name.startswith("EXTRA_LIBS_")]:
        del env[name]
    env[f"EXTRA_LIBS_{corner.upper()}"] = str(libs[corner])
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/checks/bus_plan.tcl"]
    log_path = Path(f"{stem}.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return [f"{corner}: timed out after {SESSION_SECONDS} s"]
        except OSError as error:
            return [f"{corner}: cannot start openroad: {error}"]
    lines = log_path.read_text(errors="replace").splitlines()
    errors = [line for line in lines if ERROR_LINE.match(line)]
    if result.returncode != 0 or errors:
        return [f"{corner}: openroad exit {result.returncode} {' | '.join(errors[:3])} (log {log_path})"]
    return []


# Sessions, one corner each
# With two corners in one session OpenSTA gives the generated clk_axi the
# slow corner's latency at the fast one too (see the note in bcc_top.sdc),
# and the configuration bus starts on clk_axi.
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for problems in pool.map(run_session, args.corners):
        for problem in problems:
            fail(problem)
finish()


def read_table(corner):
    path = out / f"{corner}.tsv"
    rows = [line.split("\t") for line in path.read_text().splitlines()]
    if not rows or rows[-1] != ["end"]:
        raise ValueError(f"{path} ends early")
    return rows


# Figures
bits = collections.defaultdict(dict)
pins = collections.defaultdict(list)
pin_nets = {}
missing = collections.defaultdict(list)
unrouted = collections.defaultdict(list)
unannotated = collections.defaultdict(list)
layers = collections.defaultdict(dict)
slack = collections.defaultdict(dict)
for index, corner in enumerate(args.corners):
    try:
        rows = read_table(corner)
        for row in rows:
            kind, fields = row[0], row[1:]
            if kind == "unannotated":
                unannotated[(fields[0], corner)].append(fields[1])
            elif kind == "slack":
                bus, check, value = fields[:3]
                slack[bus][(check, corner)] = None if value == "none" else (float(value), fields[3])
            elif index > 0:
                continue
            elif kind == "bits":
                bits[fields[0]][fields[1]] = (int(fields[2]), int(fields[3]))
            elif kind == "pin":
                bus, instance, port, direction, count, length = fields[:6]
                chain = fields[6].split() if len(fields) > 6 else []
                pins[bus].append((instance, port, direction, int(count), float(length), chain))
            elif kind == "pinnet":
                pin_nets[(fields[1], fields[2])] = fields[3]
            elif kind == "missing":
                missing[fields[0]].append(f"{fields[1]}/{fields[2]} {fields[3]}")
            elif kind == "unrouted":
                unrouted[fields[0]].append(fields[1])
            elif kind == "layer":
                layers[fields[0]][fields[1]] = float(fields[2])
    except (OSError, ValueError, IndexError) as error:
        fail(f"{corner}: cannot read the session's table: {error}")
finish()

# The hand-off netlist and the partition view must match the database
connections = {}
text = netlist.read_text(errors="replace")
for match in re.finditer(rf"^\s*{PARTITION}\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    instance = match.group(1)
    for port, nets in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", match.group(2), re.DOTALL):
        names = [name.strip().lstrip("\\") for name in nets.strip().strip("{}").split(",")]
        for bit, name in enumerate(reversed(names)):
            connections[(instance, f"{port}[{bit}]" if len(names) > 1 else port)] = name
if not connections:
    fail(f"{netlist} holds no {PARTITION} instance")
mismatched = [f"{instance}/{port}" for (instance, port), net in pin_nets.items()
              if connections.get((instance, port)) != net]
if mismatched:
    fail(f"{len(mismatched)} partition pins of {netlist} differ from {database}, first {' '.join(mismatched[:3])}")
lef_pins = set()
in_macro = False
for line in lef.read_text(errors="replace").splitlines():
    words = line.split()
    if words[:2] == ["MACRO", PARTITION]:
        in_macro = True
    elif words[:2] == ["END", PARTITION]:
        in_macro = False
    elif in_macro and words[:1] == ["PIN"] and len(words) > 1 and BUS_PINS.match(words[1]):
        lef_pins.add(words[1])
database_pins = {port for (instance, port) in pin_nets}
if lef_pins != database_pins:
    fail(f"bus pins of {lef} and {database} differ: "
         f"{' '.join(sorted(lef_pins ^ database_pins)[:5]) or 'no pins in the view'}")


# Table cells
def bits_cell(counts):
    cells = set()
    for down, up in counts.values():
        parts = [f"{down} down"] * bool(down) + [f"{up} up"] * bool(up)
        cells.add(", ".join(parts))
    total = sum(down + up for down, up in counts.values())
    return f"{' or '.join(sorted(cells))} ({total} pins)" if cells else "none found"


def station_name(register):
    parts = re.sub(r"\[\d+\]", "", register.split("$")[0]).split(".")
    return f"{parts[0]}.{parts[-1]}" if len(parts) > 1 else parts[0]


def stations_cell(bus_pins):
    cells = []
    for direction, word in (("in", "down"), ("out", "up")):
        chosen = [pin for pin in bus_pins if pin[2] == direction]
        if not chosen:
            continue
        counts = sorted({pin[3] for pin in chosen})
        count = str(counts[0]) if len(counts) == 1 else f"{counts[0]} to {counts[-1]}"
        chains = collections.Counter(tuple(station_name(register) for register in pin[5]) for pin in chosen)
        names = ", ".join(chains.most_common(1)[0][0])
        cells.append(f"{count} {word}" + (f" ({names})" if names else ""))
    if all(pin[3] == 0 for pin in bus_pins):
        return "none"
    return ", ".join(cells)


def layers_cell(lengths):
    total = sum(lengths.values())
    if total <= 0:
        return "no wire"
    shares = sorted(((length / total, layer) for layer, length in lengths.items()), reverse=True)
    return ", ".join(f"{layer} {share:.0%}" for share, layer in shares if share >= 0.01)


def slack_cell(figure):
    return "no path" if figure is None else f"{figure[0]:.1f}"


rows = []
for bus, label in BUSES.items():
    bus_pins = pins.get(bus, [])
    if missing.get(bus):
        fail(f"{bus}: {len(missing[bus])} pins without a traced net, first {missing[bus][0]}")
    if not bus_pins:
        fail(f"{bus}: no pins found")
    if unrouted.get(bus):
        fail(f"{bus}: {len(unrouted[bus])} nets without a routed wire, first {unrouted[bus][0]}")
    if sum(layers.get(bus, {}).values()) <= 0:
        fail(f"{bus}: no routed wire")
    for corner in args.corners:
        if unannotated.get((bus, corner)):
            fail(f"{bus}: {len(unannotated[(bus, corner)])} nets without parasitics at {corner}, "
                 f"first {unannotated[(bus, corner)][0]}")
    lengths = [pin[4] for pin in bus_pins]
    length = f"{min(lengths):.0f} to {max(lengths):.0f}" if lengths else "none"
    figures = []
    for check in ("setup", "hold"):
        for corner in args.corners:
            figure = slack[bus].get((check, corner))
            figures.append(slack_cell(figure))
            if figure is None:
                fail(f"{bus}: no timed {check} path at {corner}")
            elif figure[0] < 0:
                fail(f"{bus}: {check} slack {figure[0]:.1f} ps at {corner} (at {figure[1]})")
    rows.append([label, bits_cell(bits.get(bus, {})), stations_cell(bus_pins), layers_cell(layers.get(bus, {})),
                 length, *figures])

# Stations of every pin, for review
with open(out / "stations.tsv", "w") as handle:
    handle.write("bus\tinstance\tpin\tdirection\tstations\tlength um\tregisters\n")
    for bus in BUSES:
        for instance, port, direction, count, length, chain in pins.get(bus, []):
            handle.write(f"{bus}\t{instance}\t{port}\t{direction}\t{count}\t{length:.2f}\t{' '.join(chain)}\n")

# Table
header = ["bus", "bits per partition", "stations", "routed layers", "wire length (um)",
          *[f"{check} slack {corner} (ps)" for check in ("setup", "hold") for corner in args.corners]]
spef_names = ", ".join(str(path) for path in spefs.values())
lines = [f".. Generated by scripts/checks/check_bus_plan.py from {database} with {spef_names} and {sdc}.",
         "",
         "Bus plan as routed",
         "==================",
         "",
         *textwrap.wrap(
             "Stations are the register stages found in the netlist between the partition pins and the far "
             "end of each bus (an edge pin, the generator or the AXI block), on the path with the fewest "
             "registers. Wire length is the routed length from that end to one partition pin, and the layers "
             "give each metal's share of the bus's routed length. Slack is the worst over every path through "
             "the bus's pins, with extracted parasitics.", 100),
         "",
         ".. list-table::",
         "   :header-rows: 1",
         ""]
for row in [header, *rows]:
    lines.append(f"   * - {row[0]}")
    lines += [f"     - {cell}" for cell in row[1:]]
table = Path(args.table)
table.parent.mkdir(parents=True, exist_ok=True)
table.write_text("\n".join(lines) + "\n")

# Summary
for row in rows:
    print(f"  {row[0]:34} {row[2]}")
    print(f"  {'':34} {row[3]}; {row[4]} um; slack {' '.join(row[5:])} ps")
print(f"  table {table}, stations per pin {out / 'stations.tsv'}, paths {out}/CORNER.BUS.setup.rpt and .hold.rpt")
finish()
worst = {check: min(slack[bus][(check, corner)][0] for bus in BUSES for corner in args.corners)
         for check in ("setup", "hold")}
print(f"PASS bus_plan {len(BUSES)} buses routed, worst setup {worst['setup']:.1f} ps, worst hold {worst['hold']:.1f} ps")
