"""Clock tree slew, insertion delay and skew of one level's final layout, at every corner and mode."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

# Limits
# The 5% early and late derates cost a tenth of any clock path that launch and
# capture don't share, so 450 ps of insertion in the partition costs up to
# 45 ps on a boundary path, half as much again as the setup uncertainty. The
# top drives each partition pin that much ahead of its own registers and
# needs about 250 ps more for the trunk from the south edge to the far pair,
# hence 700 ps. Skew in the partition is held to twice the 30 ps setup
# uncertainty, and at the top, where four partitions and the gated AXI branch
# share one tree, to 10% of the cycle. The 700 ps at the top leave at most
# 330 ps inside the partition once the top takes 360 ps to its pins, so the
# partition is held to that budget rather than to its own 450 ps.
SKEW_LIMIT_PS = {"bcc_channel": 60.0, "bcc_top": 100.0}
INSERTION_LIMIT_PS = {"bcc_channel": 330.0, "bcc_top": 700.0}

LEVEL_MACROS = {"bcc_channel": "fakeram7_128x64 fakeram7_256x32", "bcc_top": ""}
SLEW_LINE = re.compile(r"^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]", re.MULTILINE)
VIEW_INSERTION = re.compile(r"timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*"
                            r"values\(\"([-0-9.eE+]+)\"\)")
SESSION_SECONDS = 1800
SHOWN_VIOLATIONS = 20
ROOT = Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser()
parser.add_argument("--level", default="bcc_channel", choices=sorted(SKEW_LIMIT_PS))
parser.add_argument("--build", help="folder with final.odb and parasitics/CORNER.spef (default build/LEVEL)")
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--sdc", nargs="*", default=[], metavar="MODE=FILE",
                    help="mode SDC in place of constraints/LEVEL.MODE.sdc")
parser.add_argument("--views", default="build/bcc_channel/views", help="partition timing views, read at the top")
parser.add_argument("--out", help="scratch folder (default build/checks/clock_tree/LEVEL)")
parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
args = parser.parse_args()

os.chdir(ROOT)
build = Path(args.build or f"build/{args.level}")
out = Path(args.out or f"build/checks/clock_tree/{args.level}")
out.mkdir(parents=True, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL clock_tree {text}")


# Mode constraints and their slew limit
sdc_files = {mode: Path(f"constraints/{args.level}.{mode}.sdc") for mode in args.modes}
for item in args.sdc:
    mode, _, path = item.partition("=")
    if mode not in sdc_files or not path:
        fail(f"--sdc {item}: expected one of {', '.join(args.modes)}=FILE")
        continue
    sdc_files[mode] = Path(path)
slew_limits = {}
for mode, path in sdc_files.items():
    if not path.is_file():
        fail(f"{mode}: no constraints file {path}")
        continue
    found = SLEW_LINE.findall(path.read_text())
    if not found:
        fail(f"{mode}: {path} has no 'set_max_transition -clock_path PS [all_clocks]' line")
        continue
    slew_limits[mode] = float(found[-1])


# Partition insertion behind its clock pin, from the view of each corner
def view_insertion(master, corner):
    path = Path(args.views) / f"{master}_{corner}.lib"
    if not path.is_file():
        return None
    found = dict(VIEW_INSERTION.findall(path.read_text()))
    if set(found) != {"min", "max"}:
        raise ValueError(f"{path} has no min and max clock tree path on its clock pin")
    return float(found["min"]), float(found["max"])


def run_session(corner, mode):
    table = out / f"{corner}.{mode}.tsv"
    log_path = out / f"{corner}.{mode}.log"
    table.unlink(missing_ok=True)
    env = dict(os.environ, FLOW_DIR="flow", LEVEL=args.level, LEVEL_MACROS=LEVEL_MACROS[args.level],
               FLOW_THREADS="2", BUILD_DIR=str(out), TMPDIR="/tmp",
               CLOCK_DATABASE=str(build / "final.odb"), CLOCK_SPEF=str(build / "parasitics" / f"{corner}.spef"),
               CLOCK_SDC=str(sdc_files[mode]), CLOCK_CORNER=corner, CLOCK_TABLE=str(table))
    if args.level == "bcc_top":
        for view_corner in ("slow", "typical", "fast"):
            env[f"EXTRA_LIBS_{view_corner.upper()}"] = str(Path(args.views) / f"bcc_channel_{view_corner}.lib")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", "scripts/checks/clock_tree.tcl"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_SECONDS} s"
        except OSError as error:
            return f"cannot start openroad: {error}"
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(\[ERROR|\[FLOW ERROR\]|Error:)", line)]
    if result.returncode != 0 or errors:
        return f"openroad exit {result.returncode}: {' | '.join(errors[:3]) or text.strip().splitlines()[-1:]}"
    return None


# Sessions, two at a time
sessions = [(corner, mode) for corner in args.corners for mode in args.modes if mode in slew_limits]
for corner in args.corners:
    if not (build / "parasitics" / f"{corner}.spef").is_file():
        fail(f"{corner}: no parasitics {build / 'parasitics' / f'{corner}.spef'}")
        sessions = [session for session in sessions if session[0] != corner]
if not (build / "final.odb").is_file():
    fail(f"no database {build / 'final.odb'}")
    sessions = []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outcomes = dict(zip(sessions, pool.map(lambda session: run_session(*session), sessions)))

rows = []
violations = []
for (corner, mode), problem in outcomes.items():
    where = f"{corner} {mode}"
    if problem:
        fail(f"{where}: {problem} (log {out}/{corner}.{mode}.log)")
        continue
    lines = [line.split("\t") for line in (out / f"{corner}.{mode}.tsv").read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        fail(f"{where}: table {out}/{corner}.{mode}.tsv ends early")
        continue

    # Pins and their slew
    pins = {}
    sinks = {}
    blocked = 0
    opened = 0
    flagged = 0
    try:
        for fields in lines:
            if fields[0] == "pin":
                name, kind, master, slew = fields[1:5]
                pins[name] = (kind, master, float(slew))
            elif fields[0] == "sink":
                clock, name, kind, master, early, late = fields[1:7]
                early, late = float(early), float(late)
                if kind == "macro":
                    inside = view_insertion(master, corner)
                    if inside:
                        early, late = early + inside[0], late + inside[1]
                sinks.setdefault(clock, []).append((name, early, late))
            elif fields[0] == "unannotated":
                fail(f"{where}: clock net at {fields[1]} has no parasitics")
            elif fields[0] == "unclocked":
                fail(f"{where}: no clock reaches the active edge of {fields[1]}")
            elif fields[0] == "untraced":
                fail(f"{where}: the timer flags clock pin {fields[1]} at {fields[2]}, which the trace missed")
            elif fields[0] == "blocked":
                blocked += 1
            elif fields[0] == "opened":
                opened += int(fields[1])
            elif fields[0] == "flagged":
                flagged = int(fields[1])
    except (ValueError, IndexError) as error:
        fail(f"{where}: cannot read {out}/{corner}.{mode}.tsv: {error}")
        continue
    if not pins or not sinks:
        fail(f"{where}: no clock pins found ({len(pins)} pins, {len(sinks)} clocks with sinks)")
        continue

    limit = slew_limits[mode]
    over = sorted(((slew, name) for name, (kind, master, slew) in pins.items() if slew > limit), reverse=True)
    for slew, name in over:
        violations.append(f"{name} {corner} {mode} {slew:.1f} ps (limit {limit:g} ps)")
    for slew, name in over[:SHOWN_VIOLATIONS]:
        fail(f"slew {name} {corner} {mode} {slew:.1f} ps (limit {limit:g} ps)")
    if len(over) > SHOWN_VIOLATIONS:
        fail(f"slew {where}: {len(over) - SHOWN_VIOLATIONS} more pins over {limit:g} ps, listed in the report")
    worst_slew, worst_pin = max((slew, name) for name, (kind, master, slew) in pins.items())
    kinds = {"blocked": blocked, "gates opened": opened, "flagged by the timer": flagged}
    for kind, master, slew in pins.values():
        kinds[kind] = kinds.get(kind, 0) + 1

    # Insertion and skew per clock
    for clock, points in sorted(sinks.items()):
        earliest = min(early for name, early, late in points)
        latest = max(late for name, early, late in points)
        late_spread = latest - min(late for name, early, late in points)
        early_spread = max(early for name, early, late in points) - earliest
        skew = max(late_spread, early_spread)
        rows.append((corner, mode, len(pins), worst_slew, worst_pin, clock, len(points), earliest, latest, skew,
                     ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))))
        if latest > INSERTION_LIMIT_PS[args.level]:
            late_pin = max(points, key=lambda point: point[2])[0]
            fail(f"insertion {clock} {corner} {mode} {latest:.1f} ps at {late_pin} "
                 f"(limit {INSERTION_LIMIT_PS[args.level]:g} ps)")
        if skew > SKEW_LIMIT_PS[args.level]:
            fail(f"skew {clock} {corner} {mode} {skew:.1f} ps (limit {SKEW_LIMIT_PS[args.level]:g} ps)")

# Report
report = out / f"clock_tree.{args.level}.rpt"
header = ("level", "corner", "mode", "pins", "worst slew ps", "worst slew pin", "clock", "sinks",
          "insertion min ps", "insertion max ps", "skew ps")
with open(report, "w") as handle:
    handle.write(f"# Clock tree of {args.level} from {build}/final.odb; written by scripts/checks/check_clock_tree.py\n")
    handle.write(f"# slew limit {', '.join(f'{mode} {limit:g} ps' for mode, limit in slew_limits.items())}, "
                 f"insertion limit {INSERTION_LIMIT_PS[args.level]:g} ps, skew limit {SKEW_LIMIT_PS[args.level]:g} ps\n")
    handle.write("\t".join(header) + "\tpins by kind\n")
    for row in rows:
        corner, mode, count, slew, pin, clock, sink_count, earliest, latest, skew, kinds = row
        handle.write(f"{args.level}\t{corner}\t{mode}\t{count}\t{slew:.1f}\t{pin}\t{clock}\t{sink_count}\t"
                     f"{earliest:.1f}\t{latest:.1f}\t{skew:.1f}\t{kinds}\n")
    if violations:
        handle.write(f"\n# {len(violations)} pins over the slew limit\n")
        handle.write("\n".join(violations) + "\n")
    if failures:
        handle.write(f"\n# failures\n" + "\n".join(failures) + "\n")

print(f"{'level':12} {'corner':8} {'mode':6} {'pins':>6} {'slew ps':>8}  {'clock':8} {'sinks':>6} "
      f"{'ins min':>8} {'ins max':>8} {'skew':>7}  worst slew pin")
for corner, mode, count, slew, pin, clock, sink_count, earliest, latest, skew, kinds in rows:
    print(f"{args.level:12} {corner:8} {mode:6} {count:6d} {slew:8.1f}  {clock:8} {sink_count:6d} "
          f"{earliest:8.1f} {latest:8.1f} {skew:7.1f}  {pin}")
print(f"report: {report}")
if failures:
    print(f"FAIL clock_tree {args.level}: {len(failures)} failures")
    sys.exit(1)
print(f"PASS clock_tree {args.level}")
