"""Excerpts of the worst flat setup and hold paths, from the reports of check_flat_timing.py, as runs/flat_timing.rst."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

TRANSITION = re.compile(r"\s[\^v]\s")

parser = argparse.ArgumentParser()
parser.add_argument("reports", help="the check's --out folder")
parser.add_argument("--top-run", default="")
parser.add_argument("--channel-run", default="")
parser.add_argument("--status", type=int, required=True, help="exit status of the check")
parser.add_argument("--make-command", required=True)
parser.add_argument("--check-command", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--out", default="runs/flat_timing.rst")
args = parser.parse_args()

reports = Path(args.reports)
problems = []


def fail(message):
    print(f"FAIL flat_timing_excerpts {message}")
    sys.exit(1)


if not args.top_run.strip() or not args.channel_run.strip():
    fail("no run name: set TOP_RUN and CHANNEL_RUN")


def paths_of(report):
    """Each path of a report_checks file as its list of lines."""
    paths = []
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            paths.append([])
        if paths:
            paths[-1].append(line)
    return paths


def slack_of(path):
    for line in path:
        if line.strip().endswith(("slack (VIOLATED)", "slack (MET)")):
            return float(line.split()[0])
    raise ValueError("a path without a slack line")


def field(path, name):
    for line in path:
        if line.startswith(f"{name}:"):
            return line.split(":", 1)[1].strip()
    raise ValueError(f"a path without {name}")


def point(path, name):
    return field(path, name).split()[0]


def excerpt(path):
    """The path's header, its launch at the startpoint, its arrival, and its capture clock through the slack."""
    start = point(path, "Startpoint")
    arrival = next(index for index, line in enumerate(path) if line.strip().endswith("data arrival time"))
    required = next(index for index, line in enumerate(path)
                    if index > arrival and line.strip().endswith("data required time"))
    body = next(index for index, line in enumerate(path) if line.startswith("-----")) + 1

    launch = next(index for index in range(body, arrival)
                  if f" {start}/" in path[index] or f" {start} (in)" in path[index])
    if launch > body and "input external delay" in path[launch - 1]:
        launch -= 1
    clocked = [index for index in range(arrival + 1, required) if TRANSITION.search(path[index])]

    lines = [line for line in path[:body] if line.strip()]
    lines += path[launch:launch + 2]
    hidden = arrival - 1 - (launch + 2)
    if hidden > 0:
        lines.append(f"{'':32}... {hidden} more {'line' if hidden == 1 else 'lines'} of the data path")
    if arrival - 1 >= launch + 2:
        lines.append(path[arrival - 1])
    lines.append(path[arrival])
    if clocked:
        lines.append(f"{'':32}... capture clock from the clk port")
        lines += path[clocked[-1]:required + 1]
    else:
        lines += [line for line in path[arrival + 1:required + 1] if line.strip()]
    lines += [line for line in path[required + 1:] if "slack" in line]
    return lines


# Sessions
summary = {}
sections = []
for corner in args.corners:
    for mode in args.modes:
        stem = reports / f"{corner}.{mode}"
        table = Path(f"{stem}.tsv")
        if not table.is_file():
            problems.append(f"{corner} {mode}: no {table}")
            continue
        rows = {fields[0]: fields[1:] for fields in (line.split("\t") for line in table.read_text().splitlines())}
        if any(key not in rows for key in ("partitions", "unannotated", "setup", "hold", "end")):
            problems.append(f"{corner} {mode}: {table} ends early")
            continue
        summary[(corner, mode)] = rows
        for check in ("setup", "hold"):
            report = Path(f"{stem}.{check}.rpt")
            if not report.is_file():
                problems.append(f"{corner} {mode}: no {report}")
                continue
            try:
                paths = paths_of(report)
                if not paths:
                    raise ValueError("no path in the report")
                worst = min(paths, key=slack_of)
                groups = {}
                for path in sorted(paths, key=slack_of, reverse=True):
                    groups[field(path, "Path Group")] = path
                del groups[field(worst, "Path Group")]
                others = [(group, slack_of(path), point(path, "Startpoint"), point(path, "Endpoint"))
                          for group, path in sorted(groups.items(), key=lambda item: slack_of(item[1]))]
                sections.append((corner, mode, check, slack_of(worst), excerpt(worst), len(paths), others))
            except (ValueError, StopIteration) as error:
                problems.append(f"{corner} {mode} {check}: cannot read {report}: {str(error) or 'a path cut short'}")
if problems:
    for problem in problems:
        print(problem)
    fail(f"{len(problems)} reports missing or unreadable in {reports}; the check did not run through")

log = reports / "check.log"
verdicts = [line for line in log.read_text().splitlines() if line.startswith("FAIL") or line.startswith("PASS")] \
    if log.is_file() else []
if args.status != 0 and not any(line.startswith("FAIL") for line in verdicts):
    fail(f"the check exited {args.status} without a FAIL line (log {log})")

# Document
top_run = args.top_run.strip()
channel_run = args.channel_run.strip()
instances = ", ".join(summary[next(iter(summary))]["partitions"])
title = "Flat timing excerpts"
intro = (
    f"Both levels are timed flat here. The top of run {top_run} is read with the netlist and parasitics of "
    f"partition run {channel_run} in each of its instances ({instances}), in one OpenSTA session for each "
    "corner and mode, with the top's sign-off mode constraints. Each excerpt below is the worst path of its "
    "report, cut down to the launch at the startpoint, the data arrival, and the capture clock through the "
    "slack. The whole reports stay in the build folder."
)
text = [
    ".. Generated by scripts/flow/flat_timing_excerpts.py from the reports of",
    "   scripts/checks/check_flat_timing.py (make flat-timing-excerpts).",
    "",
    title,
    "=" * len(title),
    "",
    *textwrap.wrap(intro, 100),
    "",
    "Commands::",
    "",
    f"    {args.make_command}",
    f"    {args.check_command}",
    "",
]
if args.status == 0:
    text += ["The check passed.", ""]
else:
    text += [f"The check failed (exit status {args.status}) with these lines::", ""]
    text += [f"    {line}" for line in verdicts] + [""]

text += [".. list-table::", "   :header-rows: 1", ""]
header = ["corner", "mode", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps", "drivers without parasitics"]
text.append(f"   * - {header[0]}")
text += [f"     - {name}" for name in header[1:]]
for (corner, mode), rows in summary.items():
    cells = [corner, mode, *rows["setup"][:2], *rows["hold"][:2], rows["unannotated"][0]]
    text.append(f"   * - {cells[0]}")
    text += [f"     - {cell}" for cell in cells[1:]]
text.append("")

for corner, mode, check, slack, lines, count, others in sections:
    heading = f"{corner.capitalize()} corner, {mode}, {check}"
    text += [heading, "-" * len(heading), "",
             f"Worst of {count} paths in the report, slack {slack:.2f} ps::", ""]
    text += [f"    {line.rstrip()}" for line in lines] + [""]
    if others:
        text += ["Worst path of each other path group:", ""]
        text += [f"- {group}: {other_slack:.2f} ps, ``{start}`` to ``{end}``"
                 for group, other_slack, start, end in others] + [""]

Path(args.out).write_text("\n".join(text))
print(f"wrote {args.out}: {len(sections)} excerpts from {reports}")
