#!/usr/bin/env python3
"""Sign-off report excerpt"""

import json
import re
import sys
from pathlib import Path

# Paths of each mode: setup at the slow corner, hold at the fast one
PATH_REPORTS = (("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt"))
PATHS_KEPT = 3


def read_paths(path):
    """Clocked paths of a timing report, with the clock arrival at both ends, in ps."""
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", path.read_text()):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not group or not slack:
            raise SystemExit(f"report_excerpt: cannot read the path from {start} in {path}")
        if group.group(1) in ("path delay", "asynchronous"):
            continue

        # The launch clock reaches the start's clock pin or, for a port, the external delay; the capture clock ends at
        # the end's clock pin, before uncertainty, taken back by its edge time
        launch, capture = block.split("data arrival time", 1)
        edges = [float(value) for value in re.findall(r"^\s+([\d.]+)\s+[\d.]+\s+clock \S+ \((?:rise|fall) edge\)",
                                                    block, re.M)]
        start_pin = start.split("/")[0]
        launch_at = None
        for line in launch.splitlines():
            fields = line.split()
            if line.rstrip().endswith("input external delay"):
                delay, time = (float(value) for value in fields[:2])
                launch_at = time - delay
                break
            if len(fields) >= 3 and fields[-2].startswith(start_pin + "/"):
                launch_at = float(fields[-4])
                break
        capture_at = None
        end_pin = end.split("/")[0]
        for line in capture.splitlines():
            fields = line.split()
            if len(fields) >= 3 and fields[-2].startswith(end_pin + "/"):
                capture_at = float(fields[-4])
                break
        if launch_at is None or len(edges) < 2:
            raise SystemExit(f"report_excerpt: no clock arrival for the path from {start} in {path}")
        launch_at -= edges[0]
        capture_at = None if capture_at is None else capture_at - edges[1]
        paths.append((float(slack.group(1)), start, end, group.group(1), launch_at, capture_at))
    return sorted(paths)


def path_lines(run, report):
    """Worst clocked setup paths at SS and hold paths at FF in each mode."""
    lines = []
    timing = run / "timing"
    if not timing.is_dir():
        raise SystemExit(f"report_excerpt: {timing} is missing")
    for mode in sorted(entry.name for entry in timing.iterdir() if entry.is_dir()):
        for kind, corner, name in PATH_REPORTS:
            path = timing / mode / corner / name
            if not path.is_file():
                raise SystemExit(f"report_excerpt: {path} is missing")
            paths = read_paths(path)
            if not paths:
                raise SystemExit(f"report_excerpt: {path} holds no clocked path")
            lines.append(f"# worst {kind} paths, {mode} mode, {corner} (slack ns; clock at start and end, ns)")
            for slack, start, end, group, launch_at, capture_at in paths[:PATHS_KEPT]:
                capture = "port" if capture_at is None else f"{capture_at:.4f}"
                lines.append(f"{kind:5s} {mode:5s} {slack:+.4f} {group}: {start} ({launch_at:.4f}) to {end} "
                             f"({capture})")
    return lines


# Read the report of one sign-off run
if len(sys.argv) != 3:
    sys.exit("usage: report_excerpt.py REPORT.json OUT.txt")
with open(sys.argv[1]) as handle:
    report = json.load(handle)

# List each check with its verdict and failing items
lines = [f"# Excerpt of {sys.argv[1]}, written by scripts/report_excerpt.py", f"verdict {report['verdict']}"]
for name, check in sorted(report["checks"].items()):
    items = check.get("items", [])
    passed = sum(1 for item in items if item.get("status") == "pass")
    lines.append(f"{check['status']:8s} {name:12s} {passed} of {len(items)} items passed")
    for item in items:
        if item.get("status") != "pass":
            lines.append(f"         {item.get('status')} {item.get('name')}: {item.get('text', '')[:200]}")

# Keep the main figures
figures = report.get("figures", {})
for name in ("setup_slack_ns", "hold_slack_func_FF_ns", "utilisation_pct", "die_area_um2", "cell_area_um2",
             "power_mw", "ir_drop_pct", "drc_violations", "router_violations", "clock_skew_ns", "clock_latency_ns"):
    if name in figures:
        value = figures[name]
        lines.append(f"figure {name} {value:.4g}" if isinstance(value, float) else f"figure {name} {value}")

# Keep the worst paths where the run timed the layout
if "slack" in report["checks"] and report["checks"]["slack"].get("status") != "n/a":
    lines += path_lines(Path(sys.argv[1]).parent, report)

with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"excerpt: {sys.argv[2]}, {len(lines)} lines")
