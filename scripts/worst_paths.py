#!/usr/bin/env python3
# Worst paths from the sign-off timing reports
import re
import sys
from pathlib import Path

TIMING = Path("build/signoff/kirkbean_scm/timing")
CHOSEN = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "FF", "hold"), ("capture", "FF", "hold")]


def paths(report):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n")[0].strip()
        end = re.search(r"Endpoint: (.*)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not end or not slack:
            sys.exit(f"worst_paths: can't read a path in {report}")
        found.append((float(slack.group(1)) * 1000.0, start, end.group(1).strip()))
    if not found:
        sys.exit(f"worst_paths: no path in {report}")
    return sorted(found)


# Print three paths a report
root = Path(sys.argv[1]) if len(sys.argv) > 1 else TIMING
for mode, corner, check in CHOSEN:
    report = root / mode / corner / f"{check}.rpt"
    if not report.exists():
        sys.exit(f"worst_paths: {report} missing")
    print(f"{check} {mode} {corner}")
    for slack, start, end in paths(report)[:3]:
        print(f"  {slack:8.1f} ps  {start}  ->  {end}")
