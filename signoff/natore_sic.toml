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
vars = { GRADE = "1350" }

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
[power]
workload = "test=workload"
from_ns = "window_from_ns"
to_ns = "window_to_ns"

# TARGETS OF RELEASE 2.0
# Full-load standard-cell power at TT at most 37.0 mW, 10% under release 1.2's 41.21 mW
# (specification, Power respin). The command's power_mw adds the SRAMs: 3.0 mW each from the
# limits, 39.0 mW for the 13 macros, and the leakage and pin power of their own views, 1.71 mW in
# release 1.2's report (macro_power_mw 40.71 of power_mw 81.93). 37.0 + 40.71 = 77.71 mW.
[[goal]]
figure = "power_mw"
max = 77.71

# No more leakage than release 1.2 (specification, Power): 1.999 mW in its report, of which 1.676 mW
# is the SRAMs' own and 0.323 mW the standard cells'. The SRAMs are unchanged.
[[goal]]
figure = "leakage_power_mw"
max = 1.999

# Setup at SS keeps 5 ps for later metal ECOs (specification, Power).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.005
