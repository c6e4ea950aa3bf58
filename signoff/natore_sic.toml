include = "signoff/natore_sic.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/natore_sic.v"
def = "$layout/15_eco.def"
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
