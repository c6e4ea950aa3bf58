import re
import sys

# A faulty copy of a netlist for the equivalence job's own test: the buffer that drives the named
# output port becomes an inverter of the same size and threshold voltage, so that the port carries
# the complement. The job has to find that difference; a netlist in which the port has no such
# buffer is refused, so the test cannot pass on an unchanged copy.
source, target, port = sys.argv[1:4]
text = open(source).read()
pattern = re.compile(r"^(\s*)BUFx(\d+f?)_ASAP7_75t_(R|L|SL)(\s+\S+\s*\((?:(?!\);).)*?\.Y\(" + re.escape(port) +
                     r"\)(?:(?!\);).)*?\);)", re.M | re.S)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"{len(found)} buffers drive {port} in {source}, not one")
size = re.sub(r"f$", "", found[0][1])
text, count = pattern.subn(lambda m: f"{m.group(1)}INVx{size}_ASAP7_75t_{m.group(3)}{m.group(4)}", text)
open(target, "w").write(text)
print(f"{port}: its buffer BUFx{found[0][1]}_ASAP7_75t_{found[0][2]} became INVx{size}_ASAP7_75t_{found[0][2]}")
