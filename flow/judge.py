import argparse
import fnmatch
import sys

# Each finding of the routed layout is a sign-off key, NAME:CHECK:ITEM; it passes only where a row of
# the pending list covers it. A missing or unreadable report fails, as a finding does. NAME is the
# configuration whose grade the reports were timed at.
CORNERS = {"ss": "SS", "ff": "FF"}
SLVT_LIMIT = 28.0
PORT_CLOCK_LIMIT = 30.0


def read_pending(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        line = line.strip()
        if line and not line.startswith("#"):
            rows.append(line.split()[0])
    return rows


def covered(key, rows):
    if ":" not in key:
        return key in rows
    name, check, item = key.split(":", 2)
    for row in rows:
        parts = row.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return True
    return False


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            figures[" ".join(words[:-1])] = float(words[-1])
        except (ValueError, IndexError):
            sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--design", default="natore_sic", help="configuration of the reports' grade")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--setup-margin", type=float, default=None,
                        help="ps of setup that mode func must keep at SS for later metal ECOs")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    rows = read_pending(args.pending)
    findings = []

    # TIMING
    for case in args.cases:
        mode, corner = case.split("_")
        path = f"{args.reports}/{args.stage}_{case}_timing.txt"
        try:
            figures = read_figures(path)
        except FileNotFoundError:
            sys.exit(f"FAIL no timing report {path}")
        for side in ("setup", "hold"):
            if f"{side}_wns" not in figures:
                sys.exit(f"FAIL {path} has no {side}_wns")
            if figures[f"{side}_wns"] < 0:
                findings.append((f"{args.design}:slack:{side}/{mode}/{CORNERS[corner]}",
                                 f"{figures[side + '_wns']:.1f} ps, total {figures[side + '_tns']:.1f} ps"))
        # The margin for later metal ECOs is the project's own bar; its key has no colon.
        if args.setup_margin is not None and case == "func_ss" and 0 <= figures["setup_wns"] < args.setup_margin:
            findings.append(("setup_margin", f"setup {figures['setup_wns']:.1f} ps at SS, under the margin of "
                                                 f"{args.setup_margin:.1f} ps"))
        if "port_clock_worst" not in figures:
            sys.exit(f"FAIL {path} has no port_clock_worst")
        if abs(figures["port_clock_worst"]) > PORT_CLOCK_LIMIT:
            findings.append((f"{args.design}:clocks:ports/{mode}/{CORNERS[corner]}",
                             f"a port register {figures['port_clock_worst']:+.1f} ps from the mean arrival"))
        for figure, check in (("setup_checks", "constrained"), ("electrical_violations", "electrical")):
            if figure not in figures:
                sys.exit(f"FAIL {path} has no {figure}")
            if figures[figure] > 0:
                findings.append((f"{args.design}:{check}:{mode}/{CORNERS[corner]}", f"{figures[figure]:.0f} found"))

    # PLACEMENT, SUPPLIES AND ROUTING
    path = f"{args.reports}/{args.stage}_checks.txt"
    try:
        figures = read_figures(path)
    except FileNotFoundError:
        sys.exit(f"FAIL no check report {path}")
    expected = {"unplaced": ("placement", "unplaced"), "macros_moved": ("macros", "placed"),
                "supply_pins_unconnected": ("grid", "pins"), "grid_broken_VDD": ("grid", "VDD"),
                "grid_broken_VSS": ("grid", "VSS"), "unrouted_nets": ("routing", "opens"),
                "unread_nets": None, "route_drc_total": None, "slvt_share": None,
                "cells": None}
    for figure, key in expected.items():
        if figure not in figures:
            sys.exit(f"FAIL {path} has no {figure}")
        if key and figures[figure] > 0:
            findings.append((f"{args.design}:{key[0]}:{key[1]}", f"{figures[figure]:.0f}"))
    # The specification's SLVT limit is measured here; its key has no colon.
    if figures["slvt_share"] > SLVT_LIMIT:
        findings.append(("slvt_share", f"{figures['slvt_share']:.1f}% of {figures['cells']:.0f} cells, "
                                       f"limit {SLVT_LIMIT}%"))
    for figure, count in figures.items():
        if figure.startswith("route_drc rules/"):
            findings.append((f"{args.design}:routing:{figure.split()[1]}", f"{count:.0f} router markers"))

    failed = 0
    for key, detail in findings:
        listed = covered(key, rows)
        print(f"{'PENDING' if listed else 'FAIL':8} {key:40} {detail}")
        failed += not listed
    if failed:
        sys.exit(f"FAIL {failed} finding(s) of the routed layout are not in {args.pending}")
    print(f"PASS routed layout: {len(findings)} finding(s), all pending")


if __name__ == "__main__":
    main()
