import json
import shutil
import sys
from pathlib import Path

# Survivors of the sign-off's mutant draw, written back into the RTL's own text. A mutant of the draw
# acts on one cell of the flattened design, so an edit in a module that has several instances is
# guarded by the instance's parameter or generate index. Each edit names the line of the draw and
# the exact text that it replaces there, so an edit that no longer fits the RTL stops the script.
MUTANTS = {
    90: {
        "change": "u_cfg.coef_fill[1]: 'slot_opcode[s] == OP_COEF_READ' stuck at 1",
        "edits": [
            ("rtl/sic_cfg.sv", 588, "&& (slot_opcode[s] == OP_COEF_READ);",
             "&& ((s == 1) || (slot_opcode[s] == OP_COEF_READ));"),
        ],
    },
    103: {
        "change": "g_lane[5].u_lane.g_slot[7].hit_lms_zero: '~lms_bank' stuck at 1",
        "edits": [
            ("rtl/sic_lane.sv", 274, "& ~lms_bank;",
             "& ((INDEX == 5 && s == 7) || ~lms_bank);"),
        ],
    },
    108: {
        "change": "u_switch.entry_out_slot[0] loads when g_entry[0].created_here is low instead of high",
        "edits": [
            ("rtl/sic_switch.sv", 241, "entry_out_slot[k] <= active_wb_parity",
             "if (k != 0) entry_out_slot[k] <= active_wb_parity"),
            ("rtl/sic_switch.sv", 246, "if (created_here | replaced_here)",
             "if (k == 0 && !created_here)\n"
             "        entry_out_slot[k] <= active_wb_parity ? active_odd_slot : active_even_slot;\n"
             "      if (created_here | replaced_here)"),
        ],
    },
    # Mutants of the same draw that the bench catches, on which the proofs of the groups must fail.
    111: {
        "change": "u_cfg.work_fill[1]: 'work_rvalid' stuck at 1 (caught by test=config)",
        "edits": [
            ("rtl/sic_cfg.sv", 589, "= work_rvalid && (work_target == 1'(s))",
             "= ((s == 1) || work_rvalid) && (work_target == 1'(s))"),
        ],
    },
    26: {
        "change": "g_lane[5].u_lane.lms_value: bit 15 of the real sum stuck at 1 (caught by test=flood)",
        "edits": [
            ("rtl/sic_lane.sv", 657, "saturate_18({{2{delta_w[15]}}, delta_w[15:0]} + {delta_re[16], delta_re});",
             "saturate_18(({{2{delta_w[15]}}, delta_w[15:0]} + {delta_re[16], delta_re}) | ((INDEX == 5) ? 18'h08000 : 18'h00000));"),
        ],
    },
    # An edit that the ports show, on which every proof must fail.
    "observable": {
        "change": "u_switch.ev_swap held low",
        "edits": [
            ("rtl/sic_switch.sv", 280, "ev_swap <= head_swaps;", "ev_swap <= 1'b0;"),
        ],
    },
}


def key(word):
    return int(word) if word.isdigit() else word


def apply(number, root, out):
    mutant = MUTANTS[number]
    design = json.loads((root / "design.json").read_text())
    files = {}
    for name in design["files"]:
        files[name] = (root / name).read_text().split("\n")

    # EDITS
    for name, line, old, new in mutant["edits"]:
        text = files[name][line - 1]
        if text.count(old) != 1:
            sys.exit(f"mutant {number}: {name}:{line} does not hold '{old}' exactly once: {text.strip()}")
        files[name][line - 1] = text.replace(old, new)

    # COPY
    if out.exists():
        shutil.rmtree(out)
    for name, lines in files.items():
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text("\n".join(lines))
    print(f"mutant {number}: {mutant['change']}")
    for name in design["files"]:
        print(out / name)


if __name__ == "__main__":
    if len(sys.argv) != 4 or key(sys.argv[1]) not in MUTANTS:
        sys.exit(f"usage: mutant_rtl.py NUMBER ROOT OUT, NUMBER one of {', '.join(map(str, MUTANTS))}")
    apply(key(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3]))
