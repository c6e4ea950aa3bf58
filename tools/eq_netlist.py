import re
import sys

# The named output ports leave the top module's port list and stay as plain wires, so that a netlist
# can be compared with a reference from which the same ports were removed.
source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"module {top} has no port {' '.join(missing)}")
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", text,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {source}")
open(target, "w").write(text)
