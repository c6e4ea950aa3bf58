"""Switching power of the buses that feed register groups through a load-enable multiplexer."""
import argparse
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def fail(message):
    print(f"BUS ERROR {message}")
    sys.exit(2)


def read_netlist(path):
    cells = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", body))
        cells[name.replace("\\", "")] = (cell, {p: n.replace("\\", "") for p, n in pins.items()})
    if not cells:
        fail(f"no cells in {path}")
    return cells


def read_saif(path, scope):
    activity = {}
    depth_path = []
    duration = None
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            depth_path.append(line.split()[1])
        elif line == "(NET":
            depth_path.append("NET")
        elif line == ")":
            if depth_path:
                depth_path.pop()
        else:
            match = re.match(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)", line)
            if match and depth_path[:-1] == scope and depth_path[-1] == "NET":
                activity[match.group(1).replace("\\", "")] = int(match.group(2))
    if duration is None or not activity:
        fail(f"{path} has no duration or nets under {'/'.join(scope)}")
    return activity, duration


def read_spef_caps(path, wanted):
    caps = {}
    names = {}
    unit = 1e-15
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, scale = line.split()[1:3]
            unit = float(value) * {"FF": 1e-15, "PF": 1e-12}[scale.upper()]
        elif line.startswith("*") and line[1:2].isdigit() and " " in line and not caps:
            index, name = line.split(None, 1)
            names[index] = name.strip().replace("\\", "")
        elif line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            name = names.get(key, key).replace("\\", "")
            if name in wanted:
                caps[name] = float(total) * unit
    missing = wanted - set(caps)
    if missing:
        fail(f"{len(missing)} bus nets have no parasitics, {sorted(missing)[0]} first")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--scope", default="natore_sic_tb/dut")
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--groups", required=True, help="regular expression of register groups")
    arguments = parser.parse_args()

    cells = read_netlist(arguments.netlist)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name

    # REGISTERS OF THE GROUPS
    select = re.compile(arguments.groups)
    groups = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        if not cell.startswith(("SDF", "DFF")):
            continue
        group = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", name))
        if select.search(group):
            groups[group].append(name)
    if not groups:
        fail(f"no register group matches {arguments.groups}")

    # BUS NETS
    # A bit's multiplexer is the cell driving its D pin. An input that comes back from the bit's own
    # output (through at most two inverters or buffers) is the hold path, and a net that reaches most
    # bits of the group is the enable; the other inputs are the bus.
    def source(net, steps=2):
        seen = [net]
        for _ in range(steps):
            name = driver.get(net)
            if name is None or not re.match(r"(INV|BUF|HB)", cells[name][0]):
                break
            net = cells[name][1].get("A")
            seen.append(net)
        return seen

    rows = []
    wanted = set()
    for group, names in sorted(groups.items()):
        bits = []
        counts = collections.Counter()
        for name in names:
            cell, pins = cells[name]
            data = pins.get("D")
            own = pins.get("QN") or pins.get("Q")
            mux = driver.get(data)
            if mux is None:
                continue
            inputs = [n for p, n in cells[mux][1].items() if p not in OUTPUTS]
            feedback = [n for n in inputs if own in source(n)]
            bits.append((name, own, data, inputs, feedback))
            counts.update(set(inputs))
        bus_nets = set()
        for name, own, data, inputs, feedback in bits:
            for net in inputs:
                if net in feedback or counts[net] > len(bits) / 2:
                    continue
                bus_nets.add(net)
        if not bus_nets:
            continue
        wanted |= bus_nets
        rows.append((group, len(names), bus_nets, [b[1] for b in bits], sum(1 for b in bits if b[4])))

    activity, duration = read_saif(arguments.saif, arguments.scope.split("/"))
    caps = read_spef_caps(arguments.spef, wanted)
    seconds = duration * 1e-12
    print(f"{'group':44s} {'bits':>4s} {'held':>4s} {'bus nets':>8s} {'bus toggles':>11s} {'loaded':>8s} {'bus mW':>8s} {'unread mW':>9s}")
    total = 0.0
    total_unread = 0.0
    for group, count, bus_nets, outputs, held in rows:
        missing = [n for n in list(bus_nets) + outputs if n not in activity]
        if missing:
            fail(f"{group}: no activity for {missing[0]}")
        toggles = sum(activity[n] for n in bus_nets)
        loaded = sum(activity[n] for n in outputs)
        power = sum(0.5 * caps[n] * arguments.voltage ** 2 * activity[n] / seconds for n in bus_nets)
        unread = power * max(toggles - loaded, 0) / toggles if toggles else 0.0
        total += power
        total_unread += unread
        print(f"{group:44s} {count:4d} {held:4d} {len(bus_nets):8d} {toggles:11d} {loaded:8d} {1e3 * power:8.4f} {1e3 * unread:9.4f}")
    print(f"TOTAL bus switching {1e3 * total:.3f} mW, of which not loaded {1e3 * total_unread:.3f} mW")


if __name__ == "__main__":
    main()
