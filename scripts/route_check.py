#!/usr/bin/env python3
# Routed layout against the pending list
import re
import sys
from pathlib import Path


def fail(message):
    print(f"route check: {message}")
    sys.exit(1)


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def listed(keys, design, check):
    return any(key in (f"{design}:{check}", f"{design}:*") or key.startswith(f"{design}:{check}:") for key in keys)


def main():
    if len(sys.argv) != 5:
        fail("usage: route_check.py DESIGN REPORTS_DIR STAGE PENDING")
    design, reports, stage, pending = sys.argv[1], Path(sys.argv[2]), sys.argv[3], sys.argv[4]

    # Read the router's violations
    drc_report = reports / f"{stage}_drc.rpt"
    if not drc_report.exists():
        fail(f"{drc_report} is missing")
    drc_text = drc_report.read_text()
    violations = len(re.findall(r"^violation type:", drc_text, re.MULTILINE))
    if violations == 0 and drc_text.strip():
        fail(f"{drc_report} holds text but no violation line could be read")

    # Read the slack after routing
    summary = reports / f"{stage}_summary.rpt"
    if not summary.exists():
        fail(f"{summary} is missing")
    figures = {}
    for line in summary.read_text().splitlines():
        match = re.fullmatch(r"worst slack (max|min slow|min fast|min) (-?[0-9.]+)|tns max (-?[0-9.]+)", line.strip())
        if not match:
            fail(f"unread line in {summary}: {line!r}")
        if match.group(1):
            figures[match.group(1)] = float(match.group(2))
    if "max" not in figures or not any(key.startswith("min") for key in figures):
        fail(f"{summary} gives no setup or no hold slack")
    setup = figures["max"]
    hold = min(value for key, value in figures.items() if key.startswith("min"))

    # Compare with the pending list
    keys = pending_keys(pending)
    print(f"{design}: {violations} router violations, setup {setup:+.1f} ps, hold {hold:+.1f} ps")
    errors = []
    if violations and not listed(keys, design, "routing"):
        errors.append(f"{violations} router violations, and {pending} lists no {design}:routing")
    if setup < 0 and not listed(keys, design, "slack"):
        errors.append(f"setup slack {setup:+.1f} ps, and {pending} lists no {design}:slack")
    if hold < 0 and not listed(keys, design, "slack"):
        errors.append(f"hold slack {hold:+.1f} ps, and {pending} lists no {design}:slack")
    for error in errors:
        print(f"route check: {error}")
    if errors:
        sys.exit(1)
    print("route check: passed")


main()
