include = "signoff/natore_sic_1500.limits.toml"
design = "designs/natore_sic_1500.json"

[vars]
layout = "build/flow"

# The one layout of both grades, built for 1,500 MHz.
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
vars = { GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the two-flop reset synchroniser"

# Mode shift leaves scan_en free, so with scan_en low rst_n reaches the synchroniser's first stage
# through its functional input there too.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is asynchronous and reaches only the two-flop reset synchroniser"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL has the scan ports only"

# POWER
# The locked cases are written in clock edges, so at 666.6 ps the workload runs at 68.3 Msps and the
# figure carries no bound of its own (specification, Speed grade).
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# TARGETS OF THE SPEED GRADE
# Setup at SS keeps 5 ps for later metal ECOs at the grade that the layout is built for.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005
