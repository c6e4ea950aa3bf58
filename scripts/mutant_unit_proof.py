import re
import subprocess
import sys
from pathlib import Path

import mutant_rtl

# A survivor whose edit stays inside one unit is proved at that unit's ports, under any inputs, from
# a start of zeros. Yosys builds a miter of the unit and its mutant and ABC runs property-directed
# reachability on it. Only "Property proved" passes.
PDR_SECONDS = 300

# The model copies replace each unit clock gate by a load enable on clk, which is what an ICG with
# its test enable low does to the flops behind it.
GATE = re.compile(r"sic_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.scan_en\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
GATE_MODEL = """module sic_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  assign gated_clk = clk;
endmodule
"""

SCRIPT = """read_slang --top {unit} --top {unit}_mutant --ignore-assertions {sources}
proc
memory_map
opt_clean
async2sync
miter -equiv -flatten {unit} {unit}_mutant miter
hierarchy -top miter
setundef -undriven -zero
techmap
opt -fast
dfflegalize -cell $_DFF_P_ 01
setundef -init -zero
abc -g AND
opt_clean
write_aiger miter.aig
"""


def model(source, target, module):
    text = source.read_text()
    gates = GATE.findall(text)
    if not gates:
        sys.exit(f"{source}: no clock gate found")
    for enable, clock in gates:
        text = text.replace(f"@(posedge {clock})", f"@(posedge clk) if ({clock}_on)")
        text = re.sub(r"(\n\s*sic_clock_gate\s)", f"\n  logic {clock}_on;\n  assign {clock}_on = {enable};\\1", text, count=1)
    text, count = re.subn(r"^module \w+", f"module {module}", text, count=1, flags=re.M)
    target.write_text(text)


def main(number, unit, root, out):
    mutant_rtl.apply(number, root, out / "mutant")
    files = [name for name, _, _, _ in mutant_rtl.MUTANTS[number]["edits"]]
    if any(Path(name).stem != unit for name in files):
        sys.exit(f"mutant {number} is not inside {unit}")
    unit_file = f"rtl/{unit}.sv"
    (out / "gate_model.sv").write_text(GATE_MODEL)
    model(root / unit_file, out / "golden.sv", unit)
    model(out / "mutant" / unit_file, out / "mutated.sv", f"{unit}_mutant")
    sources = f"{root.resolve()}/rtl/sic_pkg.sv gate_model.sv golden.sv mutated.sv"
    (out / "miter.ys").write_text(SCRIPT.format(unit=unit, sources=sources))

    # MITER
    with open(out / "miter.log", "w") as log:
        subprocess.run(["yosys", "-s", "miter.ys"], cwd=out, check=True, stdout=log, stderr=subprocess.STDOUT)

    # PROOF
    command = f"read_aiger miter.aig; strash; scorr; print_stats; pdr -T {PDR_SECONDS}"
    result = subprocess.run(["yosys-abc", "-c", command], cwd=out, capture_output=True, text=True)
    (out / "pdr.log").write_text(result.stdout + result.stderr)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    print(f"mutant {number} in {unit}: {verdict}")
    if result.returncode != 0 or "Property proved" not in verdict:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: mutant_unit_proof.py NUMBER UNIT ROOT OUT")
    output = Path(sys.argv[4])
    output.mkdir(parents=True, exist_ok=True)
    main(mutant_rtl.key(sys.argv[1]), sys.argv[2], Path(sys.argv[3]), output)
