import contextlib
import io
import json
import re
import subprocess
import sys
from pathlib import Path

import mutant_rtl

# A survivor is proved at the ports of the unit that holds it, or of a group of units joined as in
# the top (tests/cases/mutant_units), under any inputs and from a start of zeros. Yosys builds a
# miter of the unit and its mutant, and ABC searches it and then proves it (see prove). Only
# "Property proved" passes.
GROUPS = Path("tests/cases/mutant_units")

# The model copies replace each unit clock gate by a load enable on clk, which is what an ICG with
# its test enable low does to the flops behind it.
GATE = re.compile(r"sic_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.scan_en\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
GATE_MODEL = """module sic_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  assign gated_clk = clk;
endmodule
"""

# A macro is seen only through what changes its contents: the enable, the write strobe, the address
# of an access and the data of a write. Its read data is a free input that both designs share, which
# holds as long as these pins agree, and the miter compares them in every cycle.
RAM_MODEL = """(* blackbox *)
module sic_ram_pins_{bits} (input logic enable, input logic write, input logic [7:0] address,
                     input logic [{top}:0] write_data, output logic [{top}:0] read_data);
endmodule

module {macro} (output logic [{top}:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                input logic [{top}:0] wd_in, input logic clk, input logic ce_in);
  sic_ram_pins_{bits} u_pins (
    .enable     (ce_in),
    .write      (ce_in & we_in),
    .address    (ce_in ? addr_in : 8'd0),
    .write_data ((ce_in & we_in) ? wd_in : {bits}'d0),
    .read_data  (rd_out)
  );
endmodule
"""
MACROS = {"fakeram_256x64": 64, "fakeram7_256x32": 32}

# Registers get their zero start before any optimisation, since opt takes an undefined start as any
# value and would fold a register that only ever sets itself into a constant.
SCRIPT = """read_slang --top {top} --top {top}_mutant --ignore-assertions {sources}
proc
flatten -nocleanup
memory_map
setundef -init -zero
opt_clean
expose -evert {pins}
setundef -undriven -expose
async2sync
miter -equiv -flatten {top} {top}_mutant miter
hierarchy -top miter
techmap
opt -fast
dfflegalize -cell $_DFF_P_ 01
setundef -init -zero
aigmap
opt_clean
write_aiger -map miter.map miter.aig
"""


def model(text, rename):
    gates = GATE.findall(text)
    for enable, clock in gates:
        text = text.replace(f"@(posedge {clock})", f"@(posedge clk) if ({clock}_on)")
        text = re.sub(r"(\n\s*sic_clock_gate\s)", f"\n  logic {clock}_on;\n  assign {clock}_on = {enable};\\1", text, count=1)
    for name in rename:
        text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
    return text


# The inputs of a counterexample, frame by frame, for reading: a port is listed in frame 0 when it
# is not zero and later when it changes.
def trace(out):
    names = {}
    for line in (out / "miter.map").read_text().splitlines():
        kind, index, bit, name = line.split()
        if kind == "input":
            names[int(index)] = (name, int(bit))
    frames = {}
    for line in (out / "miter.cex").read_text().splitlines():
        found = re.fullmatch(r"pi(\d+)@(\d+)=([01])", line.strip())
        if found:
            name, bit = names[int(found[1])]
            frame = frames.setdefault(int(found[2]), {})
            frame[name] = frame.get(name, 0) | (int(found[3]) << bit)
    lines = []
    last = {}
    for number in sorted(frames):
        changed = [f"{name}={value:x}" for name, value in sorted(frames[number].items())
                   if value != last.get(name, 0)]
        last = frames[number]
        lines.append(f"{number:3d}  " + " ".join(changed))
    (out / "cex.txt").write_text("\n".join(lines) + "\n")


# A bounded search runs first, since property-directed reachability finds a long counterexample
# slowly, then the proof. Each is a frame count and a time limit in seconds, and &scorr merges the
# registers that the two designs share before each.
MITER_SEARCH = {"bmc_frames": 40, "bmc_seconds": 300, "pdr_seconds": 900}


def abc(out, command, log):
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger miter.aig; strash; &get -n; &scorr; &put; {command}"],
                            cwd=out, capture_output=True, text=True)
    (out / log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"{out / log}: ABC exited with {result.returncode}")
    return result.stdout.splitlines()


def prove(out, search):
    (out / "miter.cex").unlink(missing_ok=True)
    verdict = "no verdict"
    lines = abc(out, f"bmc3 -F {search['bmc_frames']} -T {search['bmc_seconds']}; write_cex -n miter.cex", "bmc.log")
    found = [line.strip() for line in lines if "was asserted" in line]
    if found:
        verdict = found[-1]
    else:
        (out / "miter.cex").unlink(missing_ok=True)
        lines = abc(out, f"print_stats; pdr -T {search['pdr_seconds']}; write_cex -n miter.cex", "pdr.log")
        for line in lines:
            if "Property proved" in line or "was asserted" in line or "UNDECIDED" in line:
                verdict = line.strip()
    if "was asserted" in verdict:
        trace(out)
    return verdict


def main(number, top, root, out):
    design = json.loads((root / "design.json").read_text())
    rtl = {Path(name).stem: name for name in design["files"]}
    with contextlib.redirect_stdout(io.StringIO()) as listing:
        mutant_rtl.apply(number, root, out / "mutant")
    (out / "files.txt").write_text(listing.getvalue())

    # UNITS
    # A group file joins RTL units; the units that it names are modelled and renamed in the mutant.
    group_file = root / GROUPS / f"{top}.sv"
    if group_file.exists():
        group = group_file.read_text()
        units = [name for name in rtl if re.search(rf"^\s*{name}\b", group, re.M)]
    elif top in rtl:
        group = None
        units = [top]
    else:
        sys.exit(f"{top} is neither an RTL unit nor a group in {GROUPS}")
    edited = {Path(name).stem for name, _, _, _ in mutant_rtl.MUTANTS[number]["edits"]}
    if not edited <= set(units):
        sys.exit(f"mutant {number} edits {', '.join(sorted(edited - set(units)))}, which {top} does not hold")
    renamed = units + ([top] if group is not None else [])

    # MODELS
    (out / "gate_model.sv").write_text(GATE_MODEL)
    (out / "ram_model.sv").write_text("\n".join(RAM_MODEL.format(macro=macro, bits=bits, top=bits - 1)
                                                for macro, bits in MACROS.items()))
    sources = ["gate_model.sv", "ram_model.sv"]
    sources += [str((root / name).resolve()) for name in design["files"]
                if Path(name).stem == "sic_pkg" or Path(name).stem.startswith("sic_sram_")]
    for unit in units:
        golden = model((root / rtl[unit]).read_text(), [])
        mutated = model((out / "mutant" / rtl[unit]).read_text(), renamed)
        (out / f"{unit}.sv").write_text(golden)
        (out / f"{unit}_mutant.sv").write_text(mutated)
        sources += [f"{unit}.sv", f"{unit}_mutant.sv"]
    if group is not None:
        (out / f"{top}.sv").write_text(group)
        (out / f"{top}_mutant.sv").write_text(model(group, renamed))
        sources += [f"{top}.sv", f"{top}_mutant.sv"]
    pins = " ".join(f"t:sic_ram_pins_{bits}" for bits in sorted(set(MACROS.values())))
    (out / "miter.ys").write_text(SCRIPT.format(top=top, sources=" ".join(sources), pins=pins))

    # MITER
    with open(out / "miter.log", "w") as log:
        subprocess.run(["yosys", "-s", "miter.ys"], cwd=out, check=True, stdout=log, stderr=subprocess.STDOUT)

    # PROOF
    verdict = prove(out, MITER_SEARCH)
    print(f"mutant {number} in {top}: {verdict}")
    if "Property proved" not in verdict:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: mutant_unit_proof.py NUMBER UNIT ROOT OUT")
    output = Path(sys.argv[4])
    output.mkdir(parents=True, exist_ok=True)
    main(mutant_rtl.key(sys.argv[1]), sys.argv[2], Path(sys.argv[3]), output)
