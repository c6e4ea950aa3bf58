include = "signoff/natore_sic.limits.toml"
name = "natore_sic_eco1"
design = "eco/natore_sic_eco1.json"

[vars]
layout = "build/flow"
eco = "build/eco1"

[files]
synth = "$eco/synth/natore_sic.v"
def = "$layout/16_spare_eco.def"
gds = "$layout/natore_sic.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the two-flop reset synchroniser"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL has the scan ports only"

# POWER
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# FROZEN
# The ECO rewires spare gates of release 1.1's routed layout on M1 to M5 alone.
[frozen]
start = "$layout/15_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "metal-only functional ECO on the spare gates of release 1.1"

# TARGETS OF THE ECO
# No cell is added, removed, moved or resized. The patch routes the 21 output nets of the spare
# gates that it uses, the 18 nets that it taps or cuts (14 registers, enables and their inputs that
# gain a load, two select nets and two count inputs that lose theirs) and the tie nets that the used
# spares leave (both of group eastb, the low one of group cx): 42.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42
