"""Compares the pins and obstructions of two abstract LEFs of the block; exits 1 where they differ.

usage: compare_abstract.py NEW.lef OLD.lef
"""
import re
import sys


def parts(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    body = macro.group(2)
    pins = {m.group(1): m.group(0) for m in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", body, re.S | re.M)}
    obstructions = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if not pins or not obstructions:
        sys.exit(f"{path}: no PIN or no OBS section")
    head = [line for line in body.splitlines() if re.match(r"  (CLASS|ORIGIN|FOREIGN|SIZE|SYMMETRY|SITE) ", line)]
    return macro.group(1), head, pins, obstructions.group(1).splitlines()


new_name, new_head, new_pins, new_obs = parts(sys.argv[1])
old_name, old_head, old_pins, old_obs = parts(sys.argv[2])
faults = []
if new_name != old_name:
    faults.append(f"macro {new_name}, was {old_name}")
if new_head != old_head:
    faults.append("class, origin, size or site differ")
for name in sorted(set(new_pins) | set(old_pins)):
    if new_pins.get(name) != old_pins.get(name):
        faults.append(f"pin {name} differs")
if new_obs != old_obs:
    changed = len(set(new_obs) ^ set(old_obs))
    faults.append(f"obstructions differ ({changed} lines)")
summary = f"{len(new_pins)} pins, {len(new_obs)} obstruction lines in {sys.argv[1]} against {sys.argv[2]}"
if faults:
    print(f"ABSTRACT DIFFERS {len(faults)} ({'; '.join(faults[:6])}); {summary}")
    sys.exit(1)
print(f"ABSTRACT EQUAL {summary}")
