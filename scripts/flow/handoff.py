"""Hand-off views of the partition and the top from their final builds, with a manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHANNEL = "bcc_channel"
TOP = "bcc_top"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SESSION_SECONDS = 1800
ERROR_LINE = re.compile(r"^(Error|\[ERROR|\[FLOW ERROR\])")

# The neighbour at the north edge registers drv_*, so the hand-off carries
# their boundary paths at each corner.
NORTH_PORTS = "drv_*"

parser = argparse.ArgumentParser()
parser.add_argument("--channel", default=f"build/{CHANNEL}", help="partition build folder")
parser.add_argument("--top", default=f"build/{TOP}", help="top build folder")
parser.add_argument("--channel-run", default="", help="run name of the partition build")
parser.add_argument("--top-run", default="", help="run name of the top build")
parser.add_argument("--out", default="build/handoff")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--threads", type=int, default=2, choices=[1, 2])
args = parser.parse_args()

def repository_path(path):
    path = Path(os.path.abspath(path))
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


channel, top, out = (repository_path(path) for path in (args.channel, args.top, args.out))
os.chdir(ROOT)

# The manifest is written last, so a run that stops leaves none behind
(out / "MANIFEST.json").unlink(missing_ok=True)


def fail(message):
    print(f"FAIL handoff {message}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Run names
runs = {CHANNEL: args.channel_run.strip(), TOP: args.top_run.strip()}
unnamed = [level for level, run in runs.items() if not run]
if unnamed:
    fail(f"no run name for {' and '.join(unnamed)}: set CHANNEL_RUN and TOP_RUN")

# Commit of the checkout
try:
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout
except (OSError, subprocess.CalledProcessError) as error:
    fail(f"cannot read the commit: {error}")
dirty = bool(changes.strip())

# Files taken as they are: level, kind, corner, mode, source, name in the hand-off
copied = [
    (CHANNEL, "gds", None, None, channel / "final.gds", f"{CHANNEL}.gds"),
    (CHANNEL, "lef", None, None, channel / "views" / f"{CHANNEL}.lef", f"{CHANNEL}.lef"),
    *[(CHANNEL, "liberty", corner, None, channel / "views" / f"{CHANNEL}_{corner}.lib", f"{CHANNEL}_{corner}.lib")
      for corner in CORNERS],
    (CHANNEL, "netlist", None, None, channel / "final.v", f"{CHANNEL}.v"),
    *[(CHANNEL, "spef", corner, None, channel / "parasitics" / f"{corner}.spef", f"{CHANNEL}_{corner}.spef")
      for corner in CORNERS],
    (TOP, "gds", None, None, top / "final.gds", f"{TOP}.gds"),
    (TOP, "flat gds", None, None, top / f"{TOP}_flat.gds", f"{TOP}_flat.gds"),
    (TOP, "netlist", None, None, top / "final.v", f"{TOP}.v"),
    *[(TOP, "spef", corner, None, top / "parasitics" / f"{corner}.spef", f"{TOP}_{corner}.spef")
      for corner in CORNERS],
]
databases = {CHANNEL: channel / "final.odb", TOP: top / "final.odb"}
constraints = {(level, mode): Path(f"constraints/{level}.{mode}.sdc") for level in (CHANNEL, TOP) for mode in MODES}
stamps = {"channel views": channel / "stamps" / "views", "top final": top / "stamps" / "final"}

needed = [entry[4] for entry in copied] + list(databases.values()) + list(stamps.values())
needed += list(constraints.values()) + [Path(f"constraints/{level}.sdc") for level in (CHANNEL, TOP)]
missing = [str(path) for path in needed if not path.is_file()]
if missing:
    for path in missing:
        print(f"missing {path}")
    fail(f"{len(missing)} input files missing; the hand-off starts from finished builds and builds nothing")


# Consistency
# The stage stamps hold the hashes of every input a stage read, so they show
# whether the views belong to this GDS and the top to this partition.
def stamp_hashes(path):
    hashes = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            hashes[fields[1]] = fields[0]
    return hashes


channel_gds = sha256(channel / "final.gds")
expected = [
    ("channel views", "final.gds", channel_gds, f"{channel}/views were written from another final.gds"),
    ("top final", "final.gds", channel_gds, f"{top} was finished on another partition GDS than {channel}"),
]
for corner in CORNERS:
    library = f"{CHANNEL}_{corner}.lib"
    expected.append(("top final", library, sha256(channel / "views" / library),
                     f"{top} was timed on another {library} than {channel}/views"))
for stamp, name, digest, problem in expected:
    recorded = stamp_hashes(stamps[stamp]).get(name)
    if recorded is None:
        fail(f"{stamps[stamp]} records no {name}, so the builds can't be matched")
    if recorded != digest:
        fail(problem)

# Every output of a level comes after its database, and the flat GDS after
# the top's GDS. A top whose database was read from a copied DEF (an ECO
# that keeps the top) has the copies before it; each must then equal the
# file that the top's stamp recorded.
top_inputs = stamp_hashes(stamps["top final"])
for level, database in databases.items():
    for entry in copied:
        if entry[0] == level and entry[4].stat().st_mtime < database.stat().st_mtime:
            if level == TOP and entry[4].name in top_inputs:
                if sha256(entry[4]) != top_inputs[entry[4].name]:
                    fail(f"{entry[4]} differs from the file that {stamps['top final']} records")
                continue
            fail(f"{entry[4]} is older than {database}")
if (top / f"{TOP}_flat.gds").stat().st_mtime < (top / "final.gds").stat().st_mtime:
    fail(f"{top}/{TOP}_flat.gds is older than {top}/final.gds")

# Fresh folders
for folder in (CHANNEL, TOP, "logs"):
    shutil.rmtree(out / folder, ignore_errors=True)
    (out / folder).mkdir(parents=True)

entries = []


def record(level, kind, corner, mode, path, source, **extra):
    entries.append({"file": str(path.relative_to(out)), "level": level, "kind": kind, "corner": corner,
                    "mode": mode, "sha256": sha256(path), "bytes": path.stat().st_size, "run": runs[level],
                    "commit": commit, "dirty": dirty, "source": source, **extra})


# Copies
for level, kind, corner, mode, source, name in copied:
    target = out / level / name
    shutil.copyfile(source, target)
    record(level, kind, corner, mode, target, str(source))
    print(f"handoff: {target}")


# SDC of each mode from the database
def sdc_session(level, mode, target, port_report=None):
    environment = dict(os.environ, FLOW_DIR="flow", LEVEL=level, FLOW_THREADS=str(args.threads), TMPDIR="/tmp",
                       HANDOFF_ODB=str(databases[level]),
                       HANDOFF_SPEF_DIR=str((channel if level == CHANNEL else top) / "parasitics"),
                       HANDOFF_MODE_SDC=str(constraints[(level, mode)]), HANDOFF_OUT=str(target),
                       HANDOFF_PORTS=NORTH_PORTS if port_report else "",
                       HANDOFF_PORT_REPORT=str(port_report or ""))
    for name in [name for name in environment if name.startswith("EXTRA_LIBS_")]:
        del environment[name]
    if level == CHANNEL:
        environment["LEVEL_MACROS"] = "fakeram7_128x64 fakeram7_256x32"
    else:
        environment["LEVEL_MACROS"] = ""
        for corner in CORNERS:
            environment[f"EXTRA_LIBS_{corner.upper()}"] = str(channel / "views" / f"{CHANNEL}_{corner}.lib")
    log_path = out / "logs" / f"{level}.{mode}.log"
    command = [args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
               "scripts/flow/handoff_sdc.tcl"]
    print(f"handoff: {level} {mode} constraints, log {log_path}", flush=True)
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            fail(f"{level} {mode}: openroad timed out after {SESSION_SECONDS} s (log {log_path})")
        except OSError as error:
            fail(f"{level} {mode}: cannot start openroad: {error}")
    errors = [line for line in log_path.read_text(errors="replace").splitlines() if ERROR_LINE.match(line)]
    if result.returncode != 0 or errors:
        fail(f"{level} {mode}: openroad exit {result.returncode}: {' | '.join(errors[:3])} (log {log_path})")
    for path in [target] + ([port_report] if port_report else []):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{level} {mode}: {path} was not written (log {log_path})")


for level in (CHANNEL, TOP):
    for mode in MODES:
        target = out / level / f"{level}.{mode}.sdc"
        port_report = out / level / f"{level}.{mode}.north_ports.rpt" if (level, mode) == (TOP, "func") else None
        sdc_session(level, mode, target, port_report)
        written = target.read_text()
        references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", written)))
        sources = [constraints[(level, mode)], Path(f"constraints/{level}.sdc")]
        record(level, "sdc", None, mode, target, str(databases[level]),
               constraints={str(path): sha256(path) for path in sources}, reference_pins=references)
        if port_report:
            record(level, "timing report", None, mode, port_report, str(databases[level]),
                   ports=NORTH_PORTS)

# Manifest
manifest = {
    "generator": "scripts/flow/handoff.py",
    "commit": commit,
    "dirty": dirty,
    "runs": runs,
    "builds": {CHANNEL: str(channel), TOP: str(top)},
    "files": entries,
}
partial = out / "MANIFEST.json.new"
partial.write_text(json.dumps(manifest, indent=2) + "\n")
partial.replace(out / "MANIFEST.json")
print(f"handoff: {len(entries)} files of runs {runs[CHANNEL]} and {runs[TOP]} at {commit[:12]}"
      f"{' with local changes' if dirty else ''}, manifest {out / 'MANIFEST.json'}")
