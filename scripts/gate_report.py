import argparse
import collections
import csv
import math
import os
import re
import sys

STAGES = [("10_detail_place", "placed, ideal clocks"), ("15_eco", "routed, extracted, propagated clocks")]
BANDS = [(-math.inf, -50, "< -50"), (-50, -25, "-50..-25"), (-25, -10, "-25..-10"), (-10, 0, "-10..0"),
         (0, 10, "0..+10"), (10, math.inf, ">= +10")]
KINDS = ["register", "scan_in", "clock_gate", "sram", "port"]
PORT_COUNT = 258


def fail(message):
    print(f"GATE ERROR {message}")
    sys.exit(2)


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    figures = {}
    for line in open(path):
        key, _, value = line.strip().partition(" ")
        figures[key] = value
    for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing"):
        if key not in figures:
            fail(f"{path} has no {key}")
    return figures


def unit_order(unit):
    lane = re.match(r"g_lane\[(\d+)\]", unit)
    if lane:
        return (0, int(lane.group(1)), unit)
    return (2, 0, unit) if unit == "top" else (1, 0, unit)


def band_of(slack):
    for low, high, label in BANDS:
        if low <= slack < high:
            return label
    fail(f"slack {slack} in no band")


def table(headers, rows, aligns=None):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    line = "  ".join("=" * width for width in widths)
    out = [line, "  ".join(f"{h:{a}{w}}" for h, a, w in zip(headers, aligns, widths)), line]
    for row in rows:
        out.append("  ".join(f"{str(item):{a}{w}}" for item, a, w in zip(row, aligns, widths)))
    out.append(line)
    return "\n".join(out)


def band_table(endpoints, key):
    counts = collections.defaultdict(collections.Counter)
    worst = {}
    for row in endpoints:
        slack = float(row["slack"])
        name = row[key]
        counts[name][band_of(slack)] += 1
        worst[name] = min(worst.get(name, math.inf), slack)
    names = sorted(counts, key=unit_order) if key == "unit" else [kind for kind in KINDS if kind in counts]
    extra = sorted(set(counts) - set(names))
    rows = []
    for name in names + extra:
        rows.append([name] + [counts[name][label] for _, _, label in BANDS]
                    + [sum(counts[name].values()), f"{worst[name]:.1f}"])
    total = collections.Counter()
    for counter in counts.values():
        total.update(counter)
    rows.append(["all"] + [total[label] for _, _, label in BANDS]
                + [sum(total.values()), f"{min(worst.values()):.1f}"])
    return table([key] + [label for _, _, label in BANDS] + ["endpoints", "worst"], rows)


def failing_table(endpoints):
    failing = [row for row in endpoints if float(row["slack"]) < 0]
    if not failing:
        return "No endpoint fails."
    units = collections.defaultdict(list)
    for row in failing:
        if row["hold_cells"] == "-":
            fail(f"{row['endpoint']} fails without the hold cells of its path")
        units[row["unit"]].append(row)
    rows = []
    for unit in sorted(units, key=unit_order) + ["all"]:
        items = failing if unit == "all" else units[unit]
        held = [row for row in items if int(row["hold_cells"])]
        rows.append([unit, len(items), f"{100.0 * len(items) / len(failing):.1f}",
                     f"{sum(float(row['slack']) for row in items) / 1000:.2f}", f"{min(float(row['slack']) for row in items):.1f}",
                     len(held), f"{sum(float(row['hold_ps']) for row in held) / len(held):.0f}" if held else "-",
                     sum(1 for row in held if float(row["slack"]) + float(row["hold_ps"]) >= 0)])
    return table(["unit", "failing", "share %", "TNS ns", "worst", "with hold cells", "their ps (mean)",
                  "of which met without"], rows)


def group_table(groups):
    rows = []
    for rank, row in enumerate(groups, 1):
        cell, net = float(row["cell_ps"]), float(row["net_ps"])
        # A path from a port counts from the constraints' reference, which the report does not name.
        launch = "-" if row["launch_ps"] == "-" else f"{float(row['launch_ps']):.0f}"
        clock = "-" if row["launch_ps"] == "-" else f"{clock_share(row):+.1f}"
        rows.append([rank, row["group"], row["endpoints"], row["failing"], row["slack"], row["depth"],
                     row["buffers"], f"{row['hold_cells']}/{float(row['hold_ps']):.0f}", f"{cell:.0f}", f"{net:.0f}",
                     f"{100.0 * net / (cell + net):.1f}" if cell + net else "-", f"{float(row['distance_um']):.0f}",
                     f"{float(row['wire_um']):.0f}", launch, f"{float(row['capture_ps']):.0f}", clock])
    return table(["#", "group (end from start)", "ends", "fail", "slack", "depth", "buf", "hold n/ps", "cell ps",
                  "net ps", "net %", "dist um", "wire um", "launch", "capture", "clock"], rows, [">", "<"] + [">"] * 14)


def clock_share(row):
    # What the clock adds to the slack against ideal clocks: for setup the capture latency less the
    # launch latency, for hold the other way round, with the pessimism credit either way.
    capture, launch, credit = float(row["capture_ps"]), float(row["launch_ps"]), float(row["crpr_ps"])
    return (capture - launch if row["check"] == "setup" else launch - capture) + credit


def bit_group(port):
    if port.endswith("tvalid"):
        return port, (0 if port.startswith("rx") else 1, -1, 0)
    name, bit = re.fullmatch(r"(\w+)\[(\d+)\]", port).groups()
    bit = int(bit)
    stream, half = bit // 32, (bit % 32) // 16
    low = 32 * stream + 16 * half
    label = f"{name}[{low + 15}:{low}] stream {stream} {'IQ'[half]}"
    return label, (0 if name.startswith("rx") else 1, stream, half)


def port_windows(setup_rows, hold_rows):
    # A bit's window is the least, over the registers at the far end of its paths, of setup at SS
    # and hold at FF at that register: rx_tvalid reaches several.
    setup = {(row["port"], row["register"]): row for row in setup_rows}
    hold = {(row["port"], row["register"]): row for row in hold_rows}
    if set(setup) != set(hold):
        fail("the SS and FF port tables name different registers")
    ports = collections.defaultdict(list)
    for key in setup:
        ports[key[0]].append(key)
    if len(ports) != PORT_COUNT:
        fail(f"the port tables hold {len(ports)} ports, not {PORT_COUNT}")
    bits = []
    for port, keys in ports.items():
        first = setup[keys[0]]
        item = {"port": port, "registers": len(keys), "cells": first["hold_cells"], "buffer": first["buffer"]}
        for key in keys:
            if (setup[key]["hold_cells"], setup[key]["buffer"]) != (hold[key]["hold_cells"], hold[key]["buffer"]):
                fail(f"{port}: the SS and FF sessions changed different cells")
        for state in ("built", "removed"):
            item[f"setup_{state}"] = min(float(setup[key][f"setup_{state}"]) for key in keys)
            item[f"hold_{state}"] = min(float(hold[key][f"hold_{state}"]) for key in keys)
            item[f"window_{state}"] = min(float(setup[key][f"setup_{state}"]) + float(hold[key][f"hold_{state}"])
                                          for key in keys)
        item["wire_built"] = float(hold[keys[0]]["wire_built_ff"])
        item["wire_removed"] = float(hold[keys[0]]["wire_removed_ff"])
        item["group"], item["order"] = bit_group(port)
        bits.append(item)
    return bits


def window_tables(bits):
    groups = collections.defaultdict(list)
    order = {}
    for bit in bits:
        groups[bit["group"]].append(bit)
        order[bit["group"]] = bit["order"]
    names = sorted(groups, key=lambda name: order[name])
    built, removed, cost = [], [], []
    for name in names:
        items = groups[name]
        for state, rows in (("built", built), ("removed", removed)):
            rows.append([name, len(items), f"{min(b['setup_' + state] for b in items):.1f}",
                         f"{min(b['hold_' + state] for b in items):.1f}",
                         f"{min(b['window_' + state] for b in items):.1f}",
                         sum(1 for b in items if b["setup_" + state] < 0),
                         sum(1 for b in items if b["hold_" + state] < 0),
                         sum(1 for b in items if b["window_" + state] < 0)])
        touched = [b for b in items if b["cells"] != "-" or ">" in b["buffer"]]
        cells = sum(len(b["cells"].split(",")) for b in items if b["cells"] != "-")
        resized = sum(1 for b in items if ">" in b["buffer"])
        setup_gain = sum(b["setup_removed"] - b["setup_built"] for b in touched)
        hold_loss = sum(b["hold_built"] - b["hold_removed"] for b in touched)
        ratio = setup_gain / hold_loss if hold_loss > 0 else None
        left = []
        if ratio is not None:
            left = [b["setup_removed"] - ratio * max(0.0, -b["hold_removed"]) for b in items]
        cost.append([name, cells, resized, f"{setup_gain / len(touched):.1f}" if touched else "-",
                     f"{hold_loss / len(touched):.1f}" if touched else "-",
                     f"{ratio:.2f}" if ratio is not None else "-",
                     f"{min(left):.1f}" if left else "-"])
    headers = ["bits", "n", "setup SS", "hold FF", "sum", "setup<0", "hold<0", "sum<0"]
    return (table(headers, built), table(headers, removed),
            table(["bits", "cells out", "buffers sized", "setup gain", "hold loss", "SS/FF", "setup left"], cost))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = args.folder

    out = []
    inputs = os.path.join(folder, "inputs.sha256")
    timed = os.path.join(folder, "15_eco_timed.sha256")
    for path in (inputs, timed):
        if not os.path.isfile(path):
            fail(f"no {path}")
    out.append("INPUTS")
    out += [line.rstrip() for line in open(inputs)]
    out += [line.rstrip() for line in open(timed)]

    figures = {(stage, corner): read_figures(os.path.join(folder, f"{stage}_{corner}_figures.txt"))
               for stage, _ in STAGES for corner in ("ss", "ff")}
    rows = []
    for stage, label in STAGES:
        for corner in ("ss", "ff"):
            item = figures[(stage, corner)]
            if float(item["period"]) != 666.6:
                fail(f"{stage} {corner} was timed at {item['period']} ps")
            rows.append([stage, corner.upper(), item["setup_wns"], f"{float(item['setup_tns']) / 1000:.2f}",
                         item["setup_failing"], item["setup_endpoints"], item["hold_wns"],
                         f"{float(item['hold_tns']) / 1000:.2f}", item["hold_failing"]])
    out += ["", "SUMMARY (mode func, clk 666.6 ps)",
            table(["stage", "corner", "setup WNS ps", "TNS ns", "failing", "endpoints", "hold WNS ps", "TNS ns",
                   "failing"], rows)]
    for stage, _ in STAGES:
        item = figures[(stage, "ss")]
        out.append(f"{stage}: pins without a path (outputs that drive nothing, tied inputs): {item['setup_pathless']}")
    item = figures[("15_eco", "ss")]
    out.append(f"15_eco: port paths lose {item['port_hold_cells_removed']} hold cells, "
               f"{item['port_buffers_resized']} port buffers sized back from delay cells")

    for stage, label in STAGES:
        for corner, check, title in (("ss", "setup", "setup at SS"), ("ff", "hold", "hold at FF")):
            endpoints = [row for row in read_tsv(os.path.join(folder, f"{stage}_{corner}_endpoints.tsv"))
                         if row["check"] == check]
            out += ["", f"{stage} ({label}): {title}, endpoints by slack band (ps) and unit",
                    band_table(endpoints, "unit"), "", f"{stage}: {title}, by kind of endpoint",
                    band_table(endpoints, "kind")]
            if check == "setup":
                out += ["", f"{stage}: {title}, failing endpoints by unit", failing_table(endpoints)]
            groups = read_tsv(os.path.join(folder, f"{stage}_{corner}_groups.tsv"))
            out += ["", f"{stage}: {title}, twenty worst path groups (worst path of each; depth in cells, of which "
                    f"buffers and inverters, and hold cells; dist = Manhattan driver to load along the path; launch and "
                    f"capture clock latency as timed; clock = what the clock adds to the slack against ideal clocks, "
                    f"reconvergence credit included)", group_table(groups)]

    bits = port_windows(read_tsv(os.path.join(folder, "15_eco_ss_ports.tsv")),
                        read_tsv(os.path.join(folder, "15_eco_ff_ports.tsv")))
    built, removed, cost = window_tables(bits)
    out += ["", "RX AND CX BITS, 15_eco: setup at SS, hold at FF, worst of each group and worst per-bit sum",
            "sum: least over the registers at the far end of setup at SS plus hold at FF", "",
            "hold cells in place", built, "", "hold cells removed, joined nets estimated from placement", removed,
            "", "cost of the removed cells (mean over touched bits) and setup left if hold at FF were met again "
            "at that SS/FF ratio", cost]

    window_file = os.path.join(folder, "ports_window.tsv")
    with open(window_file, "w") as handle:
        keys = ["port", "group", "registers", "buffer", "cells", "setup_built", "hold_built", "window_built", "setup_removed",
                "hold_removed", "window_removed", "wire_built", "wire_removed"]
        handle.write("\t".join(keys) + "\n")
        for bit in sorted(bits, key=lambda b: (b["order"], b["port"])):
            handle.write("\t".join(f"{bit[key]:.2f}" if isinstance(bit[key], float) else str(bit[key])
                                   for key in keys) + "\n")
    out += ["", f"every bit: {window_file}"]
    print("\n".join(out))


if __name__ == "__main__":
    main()
