#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

MISMATCH = re.compile(r"^MISMATCH edge (\d+): (.*)$")
RX_EDGE = re.compile(r"rx edge (\d+)")


def main():
    parser = argparse.ArgumentParser(description="Mismatches of a sweep run, by scenario.")
    parser.add_argument("log", help="bench log of the run, made with +max_reports large enough for all")
    parser.add_argument("case", help="case folder of the run, with its scenarios.txt")
    args = parser.parse_args()

    scenarios = []
    with open(f"{args.case}/scenarios.txt") as lines:
        for line in lines:
            if line.startswith("//"):
                continue
            begin, end, label = line.rstrip("\n").split(" ", 2)
            scenarios.append((int(begin), int(end), label))
    ends = [end for _, end, _ in scenarios]

    found = {}
    total = 0
    verdict = None
    summary = None
    with open(args.log) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if line in ("BENCH PASS", "BENCH FAIL"):
                verdict = line
            elif re.match(r"^run \S+: \d+ edges, .* (\d+) mismatches$", line):
                summary = int(line.split()[-2])
            match = MISMATCH.match(line)
            if not match:
                continue
            total += 1
            rx = RX_EDGE.search(match.group(2))
            edge = int(rx.group(1)) if rx else int(match.group(1))
            index = bisect.bisect_left(ends, edge)
            label = scenarios[index][2] if index < len(scenarios) and scenarios[index][0] < edge else "outside"
            entry = found.setdefault(label, [0, edge, match.group(2)])
            entry[0] += 1

    # A log without its verdict, or with fewer lines than mismatches, cannot be placed in full.
    if verdict is None or summary is None:
        print("no verdict in the log")
        return 1
    if summary != total:
        print(f"{summary} mismatches but {total} reported; rerun with +max_reports={summary}")
        return 1
    for label, (count, edge, text) in found.items():
        print(f"{label}: {count} mismatches, first at edge {edge}: {text}")
    print(f"{verdict}, {total} mismatches in {len(found)} scenarios")
    return 0


if __name__ == "__main__":
    sys.exit(main())
