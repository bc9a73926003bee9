#!/usr/bin/env python3
"""Sign-off report excerpt"""

import json
import sys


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

with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"excerpt: {sys.argv[2]}, {len(lines)} lines")
