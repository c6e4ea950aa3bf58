import json
import re
import sys
from pathlib import Path

# Renames every module and package of an exported release's RTL with a prefix, in place, so that
# the release elaborates beside the current RTL in one simulation. The SRAM models and the kit's
# cells that the RTL instantiates are declared elsewhere and keep their names, so both designs
# share them. Writes the prefixed file list, in design.json's order, for the simulator.
root, prefix, file_list = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])

files = [root / name for name in json.loads((root / "design.json").read_text())["files"]]
declaration = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)

names = []
for path in files:
    names += declaration.findall(path.read_text())
if not names:
    sys.exit(f"no module or package declared in {root}")
taken = [name for name in names if name.startswith(prefix)]
if taken:
    sys.exit(f"names already carry the prefix {prefix}: {' '.join(taken)}")

# LONGEST NAMES FIRST
# Whole identifiers only, so instance and signal names that merely contain a module's name stay.
pattern = re.compile(r"\b(" + "|".join(sorted(map(re.escape, names), key=len, reverse=True)) + r")\b")
for path in files:
    text, count = pattern.subn(lambda match: prefix + match.group(1), path.read_text())
    path.write_text(text)
    print(f"{path.relative_to(root)}: {count} names prefixed")

# CHECK
# Every declaration must now carry the prefix, or the two designs would collide at elaboration.
for path in files:
    for name in declaration.findall(path.read_text()):
        if not name.startswith(prefix):
            sys.exit(f"{path}: {name} kept its name")

file_list.write_text("".join(f"{path}\n" for path in files))
print(f"{len(names)} modules and packages renamed {prefix}*, list in {file_list}")
