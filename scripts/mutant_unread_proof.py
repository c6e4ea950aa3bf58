import json
import re
import subprocess
import sys
from pathlib import Path

from mutant_unit_proof import GATE_MODEL, GROUPS, MACROS, RAM_MODEL, model, prove

# Where a mutant only adds a write to one register, its proof can be made on the unmutated units
# alone: a checker (tests/cases/mutant_units/check_*.sv) follows when that register may differ and
# raises bad on any use of it then. With bad never raised, every other register and every output of
# the mutant equals the unmutated one, by induction over the edges. The checker's parameters are given
# as NAME=VALUE. Only "Property proved" passes.

# A use of the register can need a long run (a valid set, a pass with updates, a second switch).
SEARCH = {"bmc_frames": 160, "bmc_seconds": 1200, "pdr_seconds": 3600}

# Internal nets that a check leaves free. A free net takes every value that the real one can, so a
# proof with it holds for the design. The receive buffer's occupancy (full) only withholds pass
# starts, and freeing it drops the 34-edge delay line from the proof.
FREE = {"check_lane_write": ["u_unit.u_rxpath.full"]}

SCRIPT = """read_slang --top {check} {parameters} --ignore-assertions {sources}
proc
flatten
memory_map
setundef -init -zero
opt_clean
expose -evert {pins}
{free}setundef -undriven -expose
async2sync
techmap
opt -fast
dfflegalize -cell $_DFF_P_ 01
setundef -init -zero
aigmap
opt_clean
write_aiger -map miter.map miter.aig
"""


def main(check, parameters, root, out):
    design = json.loads((root / "design.json").read_text())
    rtl = {Path(name).stem: name for name in design["files"]}
    check_text = (root / GROUPS / f"{check}.sv").read_text()
    group = re.search(r"^\s*(unit_\w+)\s+u_unit\b", check_text, re.M)[1]
    group_text = (root / GROUPS / f"{group}.sv").read_text()
    units = [name for name in rtl if re.search(rf"^\s*{name}\b", group_text, re.M)]

    # MODELS
    (out / "gate_model.sv").write_text(GATE_MODEL)
    (out / "ram_model.sv").write_text("\n".join(RAM_MODEL.format(macro=macro, bits=bits, top=bits - 1)
                                                for macro, bits in MACROS.items()))
    sources = ["gate_model.sv", "ram_model.sv"]
    sources += [str((root / name).resolve()) for name in design["files"]
                if Path(name).stem == "sic_pkg" or Path(name).stem.startswith("sic_sram_")]
    for unit in units:
        (out / f"{unit}.sv").write_text(model((root / rtl[unit]).read_text(), []))
        sources.append(f"{unit}.sv")
    (out / f"{group}.sv").write_text(group_text)
    (out / f"{check}.sv").write_text(check_text)
    sources += [f"{group}.sv", f"{check}.sv"]
    pins = " ".join(f"t:sic_ram_pins_{bits}" for bits in sorted(set(MACROS.values())))
    overrides = " ".join(f"-G {setting}" for setting in parameters)
    free = "".join(f"expose -input w:{net}\n" for net in FREE.get(check, []))
    (out / "miter.ys").write_text(SCRIPT.format(check=check, parameters=overrides, sources=" ".join(sources),
                                                pins=pins, free=free))

    # CHECKER
    with open(out / "miter.log", "w") as log:
        subprocess.run(["yosys", "-s", "miter.ys"], cwd=out, check=True, stdout=log, stderr=subprocess.STDOUT)

    # PROOF
    verdict = prove(out, SEARCH)
    print(" ".join([check] + parameters) + f": {verdict}")
    if "Property proved" not in verdict:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: mutant_unread_proof.py CHECK ROOT OUT [NAME=VALUE ...]")
    output = Path(sys.argv[3])
    output.mkdir(parents=True, exist_ok=True)
    main(sys.argv[1], sys.argv[4:], Path(sys.argv[2]), output)
