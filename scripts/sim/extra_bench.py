"""An extra bench of bcc_top in Verilator, on the RTL of a given root, once for each of its plusargs."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

MODELS = ("tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_128x64.sv", "tb/models/fakeram7_256x32.sv")


def rtl_files(root):
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            sys.exit(f"extra_bench: design.json names {pattern}, which matches nothing under {root}")
        files += [match for match in matches if match not in files]
    return files


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the bench's module, as signoff/bcc_top.toml lists it")
parser.add_argument("--rtl-root", default=".", help="folder that holds design.json and rtl/")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--timeout", type=int, default=120)
args = parser.parse_args()

with open("signoff/bcc_top.toml", "rb") as handle:
    config = tomllib.load(handle)
benches = [bench for bench in config.get("extra_bench", []) if bench["top"] == args.top]
if len(benches) != 1:
    sys.exit(f"extra_bench: signoff/bcc_top.toml lists {len(benches)} extra benches named {args.top}")
bench = benches[0]

os.makedirs(args.out, exist_ok=True)
objects = os.path.join(args.out, "obj")
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--x-initial", "unique", "--x-assign", "unique", "--top-module", args.top, "-o", "bench",
           "--Mdir", objects, "-j", str(args.jobs), "-Itb"]
command += list(MODELS) + rtl_files(args.rtl_root) + bench["files"]
with open(os.path.join(args.out, "build.log"), "w") as log:
    log.write(" ".join(command) + "\n")
    log.flush()
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp")).returncode:
        sys.exit(f"extra_bench: the build failed, see {args.out}/build.log")

failed = []
for plusargs in bench["plusargs"]:
    name = plusargs.lstrip("+").replace(" +", ",")
    log_path = os.path.join(args.out, f"{name}.log")
    run = [os.path.join(objects, "bench")] + plusargs.split() + ["+period_ns=1"]
    with open(log_path, "w") as log:
        try:
            subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            log.write(f"timed out after {args.timeout} s\n")
    with open(log_path) as log:
        # Verilator's own report after $finish starts with "- "
        lines = [line.rstrip() for line in log if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any(re.search(r"BENCH FAIL|%Error", line)
                                                                     for line in lines)
    verdict = "BENCH PASS" if passed else "BENCH FAIL"
    print(f"{args.top} {name}: {verdict} ({lines[-1] if lines else 'no output'})")
    if not passed:
        failed.append(name)

if failed:
    sys.exit(f"extra_bench: {len(failed)} of {len(bench['plusargs'])} runs failed: {' '.join(failed)}")
print(f"extra_bench: {args.top} passed {len(bench['plusargs'])} runs")
