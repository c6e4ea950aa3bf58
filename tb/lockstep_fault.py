import json
import sys
from pathlib import Path

# Faulty copies of the current RTL for make lockstep-bad. Each fault names the exact text that it
# replaces, so a fault that no longer fits the RTL stops the script instead of building an unchanged
# copy that the lockstep would rightly pass.
FAULTS = {
    # the I estimate loses its sign extension, so a negative estimate saturates cx
    "sign": ("rtl/sic_rxpath.sv", "{operand_re[33], operand_re[33:11]}", "{1'b0, operand_re[33:11]}"),
    # the cx port register loads one edge later, so every cx beat comes at L_CX + 1
    "late": ("rtl/sic_rxpath.sv", "localparam int DELAY = 34;", "localparam int DELAY = 35;"),
    # a switch-done event shows its set valid even after an invalid lookup
    "status": ("rtl/sic_cfg.sv", "3'd0, switch_set_valid, switch_beam", "3'd0, 1'b1, switch_beam"),
    # a switch-done event also waits while a later switch is in progress, so a full switch with a
    # switch queued behind it sends its event after T + 8
    "event": ("rtl/sic_cfg.sv", "assign switch_due = switch_pending & ~reads_balance[1];",
              "assign switch_due = switch_pending & ~reads_balance[1] & ~switch_busy;"),
    # a WORK_READ no longer waits for the rows of the active set, so after a swap it can return rows
    # of the set two swaps old
    "work": ("rtl/sic_cache.sv", "& ~wb_row_early & ~active_bank_loading;", "& ~wb_row_early;"),
    # the macros act in the edges of the synchronised reset, as release 2.0's did
    "hold": ("rtl/natore_sic.sv", "assign sram_hold = scan_hold | rst;", "assign sram_hold = scan_hold;"),
}

name, file_list = sys.argv[1], Path(sys.argv[2])
if name not in FAULTS:
    sys.exit(f"unknown fault {name}; faults: {' '.join(FAULTS)}")
target, old, new = FAULTS[name]
folder = file_list.parent
sources = json.load(open("design.json"))["files"]
if target not in sources:
    sys.exit(f"{target} is not a file of design.json")

files = []
for source in sources:
    copy = folder / source
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = Path(source).read_text()
    if source == target:
        if text.count(old) != 1:
            sys.exit(f"{target}: '{old}' found {text.count(old)} times, not once")
        text = text.replace(old, new)
    copy.write_text(text)
    files.append(copy)

file_list.write_text("".join(f"{path}\n" for path in files))
(folder / "change.txt").write_text(f"{target}: '{old}' became '{new}'\n")
print(f"fault {name}: {target}: '{old}' became '{new}'")
