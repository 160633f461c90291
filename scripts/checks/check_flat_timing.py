"""Setup and hold across both levels, with each partition's netlist and parasitics in place in the top."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

# A driver whose net has a load but no parasitics is timed as if its wire were
# free. The routed partition's SPEF covers every such net, so more than a few
# means that a SPEF is missing or stale. Up to 10 are listed and let pass.
UNANNOTATED_LIMIT = 10
SESSION_SECONDS = 3600
SHOWN_PATHS = 3
ROOT = Path(__file__).resolve().parents[2]
SDC_WARNING = re.compile(r"^Warning.*(not found|matches nothing|no matches)", re.IGNORECASE)
ERROR_LINE = re.compile(r"^(Error|\[ERROR)")

parser = argparse.ArgumentParser()
parser.add_argument("top", nargs="?", default="build/bcc_top", help="top build folder (final.v, parasitics/)")
parser.add_argument("partition", nargs="?", default="build/bcc_channel", help="partition build folder")
parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--instance-spef", nargs="*", default=[], metavar="INSTANCE=FILE",
                    help="parasitics of one partition instance in place of the partition's own")
parser.add_argument("--out", default="build/checks/flat_timing", help="scratch folder")
parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
args = parser.parse_args()

os.chdir(ROOT)
top = Path(args.top)
partition = Path(args.partition)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL flat_timing {text}")


# Inputs
instance_spefs = []
for item in args.instance_spef:
    instance, _, path = item.partition("=")
    if not instance or not path:
        fail(f"--instance-spef {item}: expected INSTANCE=FILE")
        continue
    instance_spefs += [instance, path]
for path in (top / "final.v", partition / "final.v"):
    if not path.is_file():
        fail(f"missing netlist {path}")
sessions = []
for corner in args.corners:
    spefs = [top / "parasitics" / f"{corner}.spef", partition / "parasitics" / f"{corner}.spef"]
    missing = [str(path) for path in spefs if not path.is_file()]
    if missing:
        fail(f"{corner}: missing parasitics {' '.join(missing)}")
        continue
    for mode in args.modes:
        sdc = Path(f"constraints/bcc_top.{mode}.sdc")
        if not sdc.is_file():
            fail(f"{mode}: missing constraints {sdc}")
            continue
        sessions.append((corner, mode, sdc))
if failures:
    sessions = []


def run_session(corner, mode, sdc):
    stem = out / f"{corner}.{mode}"
    table = Path(f"{stem}.tsv")
    table.unlink(missing_ok=True)
    env = dict(os.environ, FLOW_DIR="flow", LEVEL="bcc_top", LEVEL_MACROS="fakeram7_128x64 fakeram7_256x32",
               TMPDIR="/tmp", FLAT_TOP_NETLIST=str(top / "final.v"),
               FLAT_PARTITION_NETLIST=str(partition / "final.v"),
               FLAT_TOP_SPEF=str(top / "parasitics" / f"{corner}.spef"),
               FLAT_PARTITION_SPEF=str(partition / "parasitics" / f"{corner}.spef"),
               FLAT_INSTANCE_SPEFS=" ".join(instance_spefs), FLAT_SDC=str(sdc), FLAT_CORNER=corner,
               FLAT_OUT=str(stem))
    for name in [name for name in env if name.startswith("EXTRA_LIBS_")]:
        del env[name]
    command = ["sta", "-no_splash", "-exit", "-threads", "2", "scripts/checks/flat_timing.tcl"]
    log_path = Path(f"{stem}.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return [f"timed out after {SESSION_SECONDS} s"]
        except OSError as error:
            return [f"cannot start sta: {error}"]
    problems = []
    lines = log_path.read_text(errors="replace").splitlines()
    errors = [line for line in lines if ERROR_LINE.match(line)]
    if result.returncode != 0 or errors:
        problems.append(f"sta exit {result.returncode}: {' | '.join(errors[:3])}")
    problems += [f"constraint matches nothing: {line}" for line in lines if SDC_WARNING.match(line)][:5]
    return problems


def worst_paths(report):
    """Start, end and slack of the first paths of a report_checks file."""
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.strip().endswith(("slack (VIOLATED)", "slack (MET)")):
            paths.append((float(line.split()[0]), start, end))
    return paths


# Sessions, two at a time
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outcomes = dict(zip(sessions, pool.map(lambda session: run_session(*session), sessions)))

rows = []
for (corner, mode, sdc), problems in outcomes.items():
    where = f"{corner} {mode}"
    stem = out / f"{corner}.{mode}"
    for problem in problems:
        fail(f"{where}: {problem} (log {stem}.log)")
    if problems:
        continue
    figures = {}
    try:
        lines = [line.split("\t") for line in Path(f"{stem}.tsv").read_text().splitlines()]
        if not lines or lines[-1] != ["end"]:
            raise ValueError("the table ends early")
        for fields in lines:
            figures[fields[0]] = fields[1:]
        setup_wns, setup_tns = map(float, figures["setup"])
        hold_wns, hold_tns = map(float, figures["hold"])
        unannotated = int(figures["unannotated"][0])
        instances = figures["partitions"]
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{where}: cannot read {stem}.tsv: {error}")
        continue
    rows.append((corner, mode, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, " ".join(instances)))
    if unannotated > UNANNOTATED_LIMIT:
        fail(f"{where}: {unannotated} drivers without parasitics (at most {UNANNOTATED_LIMIT}), "
             f"first {' '.join(figures['unannotated'][1:6])}")
    elif unannotated:
        print(f"note {where}: drivers without parasitics {' '.join(figures['unannotated'][1:])}")
    for check, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
        if wns < 0:
            fail(f"{check} {where}: WNS {wns:.1f} ps, TNS {tns:.1f} ps")
        for slack, start, end in sorted(worst_paths(Path(f"{stem}.{check}.rpt")))[:SHOWN_PATHS]:
            print(f"  {check:5} {where:13} {slack:9.1f} ps  {start} -> {end}")

# Summary
report = out / "flat_timing.rpt"
with open(report, "w") as handle:
    handle.write(f"# Flat timing of {top}/final.v with {partition}/final.v in each partition instance; "
                 "written by scripts/checks/check_flat_timing.py\n")
    handle.write("corner\tmode\tsetup WNS ps\tsetup TNS ps\thold WNS ps\thold TNS ps\tunannotated\tinstances\n")
    for row in rows:
        corner, mode, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, instances = row
        handle.write(f"{corner}\t{mode}\t{setup_wns:.1f}\t{setup_tns:.1f}\t{hold_wns:.1f}\t{hold_tns:.1f}\t"
                     f"{unannotated}\t{instances}\n")
    if failures:
        handle.write("\n# failures\n" + "\n".join(failures) + "\n")
print(f"{'corner':8} {'mode':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>11} {'unannotated':>12}")
for corner, mode, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, instances in rows:
    print(f"{corner:8} {mode:6} {setup_wns:10.1f} {setup_tns:11.1f} {hold_wns:9.1f} {hold_tns:11.1f} {unannotated:12d}")
print(f"report: {report}; paths: {out}/CORNER.MODE.setup.rpt and .hold.rpt")
if failures:
    print(f"FAIL flat_timing: {len(failures)} failures")
    sys.exit(1)
print("PASS flat_timing")
