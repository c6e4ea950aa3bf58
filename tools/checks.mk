# Tool commands of the project's own checks (scripts/checks.mk). The scripts fill in the words in
# braces: {files} a file list, {top} a top module, {saif} {scope} {from_ps} the activity dump.

CHECK_THREADS ?= 3

# SIMULATION
# Netlists run in four states from unknown, with the kit's cell models and no specify blocks.
CHECK_SIM ?= poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 -f {files}
CHECK_SIM_TOP ?= --top {top}
CHECK_SIM_ACTIVITY ?= --activity {saif} --activity-scope {scope} --activity-from {from_ps}
# Flops start from a drawn state in the power runs, as they do in silicon, so that logic which no
# reset reaches switches as it would and is not held at unknown.
CHECK_SIM_POWER_START ?= -initreg random:1

# LAYOUT DATABASE
# The layout tool writes the netlist, because OpenROAD's writer gives a net that has a port's name
# the port's own name and so shorts the two.
CHECK_NETLIST_RUN ?= laypnr -threads $(CHECK_THREADS) -no_splash -exit
CHECK_STA_RUN ?= openroad -threads $(CHECK_THREADS) -no_splash -exit
# The power reports of the three runs go side by side, one thread each.
CHECK_POWER_RUN ?= openroad -threads 1 -no_splash -exit

export CHECK_SIM CHECK_SIM_TOP CHECK_SIM_ACTIVITY CHECK_SIM_POWER_START CHECK_NETLIST_RUN CHECK_STA_RUN \
    CHECK_POWER_RUN
