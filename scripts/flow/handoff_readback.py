"""Hand-off SDC, netlist and SPEF of each level read back in OpenSTA and set against sign-off's slack."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHANNEL = "bcc_channel"
TOP = "bcc_top"
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SESSION_SECONDS = 1800
ERROR_LINE = re.compile(r"^(Error|\[ERROR)")
CASE_CONFLICT = re.compile(r"^Warning 1521: propagated logic value")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+?)\}\] (?:-[a-z_]+ )*-reference_pin \[get_pins \{([^}]*)\}\]")

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/handoff", help="hand-off folder with MANIFEST.json")
parser.add_argument("--signoff", default="build/signoff", help="folder with LEVEL/report.json of sign-off")
parser.add_argument("--levels", nargs="+", default=[CHANNEL, TOP], choices=[CHANNEL, TOP])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"], choices=list(CORNER_TAGS))
parser.add_argument("--sdc", nargs="*", default=[], metavar="LEVEL.MODE=FILE",
                    help="constraints read in place of the hand-off file")
parser.add_argument("--spef", nargs="*", default=[], metavar="LEVEL.CORNER=FILE",
                    help="parasitics read in place of the hand-off file")
parser.add_argument("--signoff-reference-pins", action="store_true",
                    help="each clock's reference pin replaced by the one that sign-off chose at that corner and mode")
parser.add_argument("--out", default="build/handoff_readback", help="scratch folder")
parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
args = parser.parse_args()

os.chdir(ROOT)
handoff = Path(args.handoff)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL handoff_readback {text}", flush=True)


def finish():
    if failures:
        print(f"FAIL handoff_readback: {len(failures)} failures")
        sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def replacements(items, option):
    table = {}
    for item in items:
        key, _, path = item.partition("=")
        if "." not in key or not path:
            fail(f"{option} {item}: expected LEVEL.NAME=FILE")
            continue
        table[key] = Path(path)
    return table


sdc_replaced = replacements(args.sdc, "--sdc")
spef_replaced = replacements(args.spef, "--spef")

# Hand-off files, each checked against the manifest
try:
    manifest = json.loads((handoff / "MANIFEST.json").read_text())
    runs = manifest["runs"]
    entries = {(entry["level"], entry["kind"], entry["corner"], entry["mode"]): entry for entry in manifest["files"]}
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {handoff}/MANIFEST.json: {error}")
    finish()

checked = {}


def handoff_file(level, kind, corner=None, mode=None):
    entry = entries.get((level, kind, corner, mode))
    if entry is None:
        fail(f"the manifest lists no {level} {kind} {corner or ''} {mode or ''}".replace("  ", " "))
        return None
    path = handoff / entry["file"]
    if path not in checked:
        checked[path] = path.is_file() and sha256(path) == entry["sha256"]
        if not checked[path]:
            fail(f"{path} is missing or differs from the manifest")
    return path if checked[path] else None


# Sign-off figures of the same build
# Each report must have been made on the GDS that was handed off, or the two
# sides time different layouts.
signoff_figures = {}
for level in args.levels:
    report_path = Path(args.signoff) / level / "report.json"
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read sign-off report {report_path}: {error}")
        continue
    # The level's own build folder, or its ECO's
    gds = [digest for name, digest in inputs.items() if re.search(rf"(^|/){level}(_eco)?/final\.gds$", name)]
    handed = entries.get((level, "gds", None, None))
    if len(gds) != 1 or handed is None:
        fail(f"{report_path}: cannot match the sign-off run to the hand-off GDS")
    elif gds[0] != handed["sha256"]:
        fail(f"{report_path} was made on another {level} GDS than the hand-off's")
    signoff_figures[level] = figures

# Reference pins
# The hand-off SDC counts each clock's port budgets from the one register that
# lies nearest the mean at all three corners, where sign-off picks the nearest
# at its own corner. This variant takes sign-off's pin, from the constraints
# that its run wrote, so that the two sides differ in nothing else.
def reference_pins(text):
    pins = {}
    for clock, pin in REFERENCE.findall(text):
        pins.setdefault(clock, set()).add(pin)
    return pins


def signoff_reference_variant(level, mode, corner, sdc):
    effective = Path(args.signoff) / level / "timing" / mode / CORNER_TAGS[corner] / "effective.sdc"
    if not effective.is_file():
        fail(f"{level} {mode} {corner}: missing sign-off constraints {effective}")
        return None
    text = sdc.read_text()
    handed, chosen = reference_pins(text), reference_pins(effective.read_text())
    if handed.keys() != chosen.keys() or any(len(pins) != 1 for pins in [*handed.values(), *chosen.values()]):
        fail(f"{level} {mode} {corner}: expected one reference pin a clock on both sides, "
             f"found {sorted(handed.items())} and {sorted(chosen.items())}")
        return None
    for clock in sorted(handed):
        old, new = handed[clock].pop(), chosen[clock].pop()
        text = text.replace(f"-reference_pin [get_pins {{{old}}}]", f"-reference_pin [get_pins {{{new}}}]")
        print(f"{level} {mode} {corner} {clock}: reference pin {old} replaced by {new}")
    variant = out / f"{level}.{mode}.{corner}.reference.sdc"
    variant.write_text(text)
    return variant


# Sessions
sessions = []
used = set()
for level in args.levels:
    netlist = handoff_file(level, "netlist")
    for corner in args.corners:
        spef_key = f"{level}.{corner}"
        spef = spef_replaced.get(spef_key) or handoff_file(level, "spef", corner)
        liberty = handoff_file(CHANNEL, "liberty", corner) if level == TOP else None
        for mode in args.modes:
            sdc_key = f"{level}.{mode}"
            sdc = sdc_replaced.get(sdc_key) or handoff_file(level, "sdc", None, mode)
            if args.signoff_reference_pins and sdc is not None:
                sdc = signoff_reference_variant(level, mode, corner, sdc)
            used |= {f"sdc {sdc_key}", f"spef {spef_key}"}
            sessions.append((level, mode, corner, netlist, spef, sdc, liberty))
for kind, table in (("sdc", sdc_replaced), ("spef", spef_replaced)):
    for key in table:
        if f"{kind} {key}" not in used:
            fail(f"--{kind} {key} names no session that is run")
for level, mode, corner, *files in sessions:
    for path in files:
        if path is not None and not Path(path).is_file():
            fail(f"{level} {mode} {corner}: missing {path}")
if failures:
    finish()


def run_session(level, mode, corner, netlist, spef, sdc, liberty):
    stem = out / f"{level}.{mode}.{corner}"
    Path(f"{stem}.tsv").unlink(missing_ok=True)
    env = dict(os.environ, FLOW_DIR="flow", LEVEL=level, LEVEL_MACROS="fakeram7_128x64 fakeram7_256x32",
               READBACK_CORNER=corner, READBACK_NETLIST=str(netlist), READBACK_SPEF=str(spef),
               READBACK_SDC=str(sdc), READBACK_OUT=str(stem))
    for name in [name for name in env if name.startswith("EXTRA_LIBS_")]:
        del env[name]
    if liberty is not None:
        env[f"EXTRA_LIBS_{corner.upper()}"] = str(liberty)
    command = ["sta", "-no_splash", "-exit", "-threads", "2", "scripts/flow/handoff_readback.tcl"]
    log_path = Path(f"{stem}.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            return [f"timed out after {SESSION_SECONDS} s"], 0
        except OSError as error:
            return [f"cannot start sta: {error}"], 0
    lines = log_path.read_text(errors="replace").splitlines()
    problems = []
    errors = [line for line in lines if ERROR_LINE.match(line)]
    if result.returncode != 0 or errors:
        problems.append(f"sta exit {result.returncode}: {' | '.join(errors[:3])}")
    sdc_name = re.escape(Path(sdc).name)
    warned = [line for line in lines if line.startswith("Warning")
              and (re.search(rf"{sdc_name} line \d+", line) or "not found" in line)]
    problems += [f"constraint warning: {line}" for line in warned[:5]]
    return problems, sum(1 for line in lines if CASE_CONFLICT.match(line))


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outcomes = list(zip(sessions, pool.map(lambda session: run_session(*session), sessions)))

# Figures of both sides
rows = []
for (level, mode, corner, *_), (problems, conflicts) in outcomes:
    where = f"{level} {mode} {corner}"
    stem = out / f"{level}.{mode}.{corner}"
    for problem in problems:
        fail(f"{where}: {problem} (log {stem}.log)")
    if problems:
        continue
    try:
        lines = [line.split("\t") for line in Path(f"{stem}.tsv").read_text().splitlines()]
        if not lines or lines[-1] != ["end"]:
            raise ValueError("the table ends early")
        session = {fields[0]: fields[1:] for fields in lines}
        setup, hold = float(session["setup"][0]), float(session["hold"][0])
        unconstrained = int(session["unconstrained"][0])
        unannotated = int(session["unannotated"][0])
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"{where}: cannot read {stem}.tsv: {error}")
        continue
    if max(abs(setup), abs(hold)) > 1e6:
        fail(f"{where}: no constrained path (setup {setup} ps, hold {hold} ps)")
        continue
    signed = []
    for check in ("setup", "hold"):
        name = f"{check}_slack_{mode}_{CORNER_TAGS[corner]}_ns"
        value = signoff_figures.get(level, {}).get(name)
        if not isinstance(value, (int, float)):
            fail(f"{where}: sign-off report has no {name}")
            value = None
        signed.append(None if value is None else value * 1000)
    if None in signed:
        continue
    # Adding 0.0 turns a rounded -0.0 into 0.0
    differences = [round(setup - signed[0], 3) + 0.0, round(hold - signed[1], 3) + 0.0]
    rows.append({"level": level, "mode": mode, "corner": CORNER_TAGS[corner],
                 "setup": setup, "signoff_setup": signed[0], "setup_difference": differences[0],
                 "hold": hold, "signoff_hold": signed[1], "hold_difference": differences[1],
                 "unconstrained": unconstrained, "unannotated": unannotated, "case_conflicts": conflicts,
                 "setup_end": session["setup"][1:], "hold_end": session["hold"][1:],
                 "unconstrained_names": session["unconstrained"][1:]})

# Table
header = ("level", "mode", "corner", "setup", "sign-off", "diff", "hold", "sign-off", "diff",
          "unconstrained")
table = out / "readback.tsv"
with open(table, "w") as handle:
    handle.write(f"# hand-off of runs {runs.get(CHANNEL)} and {runs.get(TOP)} read back from {handoff}; "
                 f"sign-off figures from {args.signoff}; slack in ps\n")
    handle.write("\t".join(header + ("case conflicts", "unannotated", "setup end", "hold end")) + "\n")
    for row in rows:
        handle.write("\t".join([row["level"], row["mode"], row["corner"],
                                f"{row['setup']:.3f}", f"{row['signoff_setup']:.3f}",
                                f"{row['setup_difference']:+.3f}",
                                f"{row['hold']:.3f}", f"{row['signoff_hold']:.3f}",
                                f"{row['hold_difference']:+.3f}",
                                str(row["unconstrained"]), str(row["case_conflicts"]), str(row["unannotated"]),
                                " from ".join(row["setup_end"]), " from ".join(row["hold_end"])]) + "\n")
print(f"hand-off of runs {runs.get(CHANNEL)} and {runs.get(TOP)}, slack in ps (hand-off, sign-off, difference)")
print(f"{'level':12} {'mode':6} {'corner':6} {'setup':>9} {'sign-off':>9} {'diff':>7} "
      f"{'hold':>8} {'sign-off':>9} {'diff':>7} {'unconstrained':>14}")
for row in rows:
    print(f"{row['level']:12} {row['mode']:6} {row['corner']:6} {row['setup']:9.3f} {row['signoff_setup']:9.3f} "
          f"{row['setup_difference']:+7.3f} {row['hold']:8.3f} {row['signoff_hold']:9.3f} "
          f"{row['hold_difference']:+7.3f} {row['unconstrained']:14d}")
for row in rows:
    where = f"{row['level']} {row['mode']} {row['corner']}"
    if row["case_conflicts"]:
        print(f"note {where}: {row['case_conflicts']} case values set against the propagated value")
    if row["unconstrained"]:
        print(f"note {where}: unconstrained {' '.join(row['unconstrained_names'])}")
print(f"table: {table}; paths: {out}/LEVEL.MODE.CORNER.setup.rpt and .hold.rpt")
finish()
print(f"handoff_readback: {len(rows)} sessions read")
