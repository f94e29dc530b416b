#!/usr/bin/env python3
# ==========================================================================
# trial_classes.py : setup endpoints of a trial, by path class
# ==========================================================================
"""Class the setup paths that flow/trial_paths.tcl reported, one table a
file: endpoints under 0 ps and under the near limit, and the worst slack.
A path with no class, or a file without checks, stops the script."""

import argparse
import json
import re
import sys

INTERFACES = [
    ("flow pipeline port", re.compile(r"^(ev_|ord_)")),
    ("update port", re.compile(r"^upd_")),
    ("HA link port", re.compile(r"^ha_(tx|rx)_")),
    ("AHB-Lite port", re.compile(r"^(h(sel|addr|trans|write|size|wdata|ready|readyout|resp|rdata)|hresetn)")),
    ("TAP port", re.compile(r"^(tck|tms|tdi|tdo|trst_n)$")),
    ("scan port", re.compile(r"^(scan_|test_mode)")),
    ("reset port", re.compile(r"^rst_n$")),
]
MACRO = re.compile(r"^fake(ram|regfile)")
CLASSES = [name for name, _ in INTERFACES] + [
    "macro input", "clock-gate enable", "forwarding merge", "ordering-window compare", "CRC"]


def classify(check):
    start, end = check["startpoint"], check["endpoint"]
    for pin in (start, end):
        if "/" not in pin:
            for name, pattern in INTERFACES:
                if pattern.match(pin):
                    return name
            sys.exit(f"trial_classes: port {pin} has no interface")
    if MACRO.match(check["source_path"][-1]["cell"]):
        return "macro input"
    if end.endswith("/ENA"):
        return "clock-gate enable"
    if ".u_crc." in end:
        return "CRC"
    if start.startswith("u_ord_window.") or end.startswith("u_ord_window."):
        return "ordering-window compare"
    unit = re.compile(r"^u_coalesce\.(u_merge\.)?[a-z_]+(\[\d+\])*\$")
    if unit.match(start) or unit.match(end):
        return "forwarding merge"
    return "other: " + end.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="STAGE:MODE=FILE")
    parser.add_argument("--limit", type=float, required=True, help="reported down to, ps")
    parser.add_argument("--near", type=float, default=50.0, help="near-critical, ps")
    args = parser.parse_args()

    for report in args.reports:
        label, path = report.split("=", 1)
        checks = json.load(open(path)).get("checks")
        if checks is None:
            sys.exit(f"trial_classes: {path} has no checks")
        table = {}
        for check in checks:
            if check.get("path_type") != "max":
                sys.exit(f"trial_classes: {path} holds a path that is not a setup path")
            name = classify(check)
            slack = check["slack"] * 1e12
            row = table.setdefault(name, [0, 0, None, ""])
            row[0] += slack < 0
            row[1] += slack < args.near
            if row[2] is None or slack < row[2]:
                row[2], row[3] = slack, check["endpoint"]
        print(f"{label}: {len(checks)} endpoints under {args.limit:g} ps")
        print(f"  {'class':<28} {'< 0':>5} {'< ' + format(args.near, 'g'):>5} {'worst ps':>9}  worst endpoint")
        for name in CLASSES + sorted(set(table) - set(CLASSES)):
            if name in table:
                failing, near, worst, endpoint = table[name]
                print(f"  {name:<28} {failing:>5} {near:>5} {worst:>9.1f}  {endpoint}")
            else:
                print(f"  {name:<28} {0:>5} {0:>5} {'> ' + format(args.limit, 'g'):>9}")


if __name__ == "__main__":
    main()
