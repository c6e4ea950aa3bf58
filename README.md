# Natore-SIC

Natore-SIC is the self-interference canceller of a subband full-duplex
massive-MIMO radio unit. It subtracts the downlink leakage of four transmit
layers from four receive streams with a 4x4 matrix FIR of six complex taps
per stream pair, refines every tap with an LMS update once per sample, and
keeps the leakage channels of 64 beams in a coefficient cache of twelve
SRAMs, from which it interpolates the working set of the scheduled beam on
each beam switch. It is one flat ASAP7 block, `natore_sic`, with 13 SRAM
macros, clocked at 1,350 MHz at the slow corner.

![routed layout R5](runs/layout.png)

The block is **not signed off**. The sign-off command passes on the routed
layout R5 of commit 26f3004 (SIGNOFF PASS, 28 checks passed;
runs/signoff_r5.rst), but that run was made on a copy of the flow's files,
not by `make signoff` from a clean checkout, and one own check fails on the
same layout: partial-load power on streams 2 and 3 (41.7% of full load
against 40%, listed in signoff/pending). Every other own check in the table
passed on R5. The table gives each target against the latest measured
figure and the run that made it. The figures come from the RTL of commit
26f3004 and the routed layout R5 (runs/routing.rst); the RTL on main has
changed since (the lanes' datapath gating) and has not yet been through a
whole sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func at SS | 740.7 ps (1,350 MHz) | +8.1 ps | runs/signoff_r5.rst |
| Hold at SS and FF, both modes | met | +1.9 ps at FF | runs/signoff_r5.rst |
| Clock slew at TT | at most 60 ps | 53.5 ps | runs/signoff_r5.rst |
| Port registers against the mean clock arrival | within 30 ps | 26.0 ps at SS | runs/signoff_r5.rst |
| Throughput per stream | at least 61.44 Msps | 84.4 Msps (a sample every 16 cycles) | bench `+test=workload` |
| Beam switch | at most 36 cycles | 34 cycles | bench `+test=workload`, `+test=spacing` |
| Utilization | 62% at the floorplan | 61.97% after scan stitching, 63.0% placed, 65.2% routed | CI floorplan check; own checks on R5 |
| Static IR drop per rail | at most 3% | VDD 1.39%, VSS 1.51% (estimate) | runs/signoff_r5.rst |
| SLVT cells | at most 28% | 24.9% of 109,313 | own checks on R5 |
| Flops behind clock gates | at least 90% | 99.6% of 19,533 | own checks on R5 |
| Idle power | at most 15% of full load | 3.3% (1.5 of 44.5 mW) | own checks on R5 |
| Partial-load power, streams 0 and 1 | at most 40% of full load | 34.6% (15.4 of 44.5 mW) | own checks on R5 |
| Partial-load power, streams 2 and 3 | at most 40% of full load | 41.7% (18.6 of 44.5 mW), missed | own checks on R5 |
| Equivalence to the RTL | proved | synthesized and routed R5 netlists proved by the equivalence checker (`make equivalence`, in `make ci`); sign-off's equiv and rtl checks pass | runs/signoff_r5.rst |
| Coverage | at least 90% | 96.4% of lines, 96.2% of branches | runs/signoff_r5.rst |
| DRC, LVS | none | 0 router violations; the kit's deck and LVS pass | runs/signoff_r5.rst |
| Power, full-load workload | reported | 84.83 mW at TT, SRAMs at 3 mW each (estimate) | runs/signoff_r5.rst |

The SRAM views are typical only, so every figure that rests on them
(timing through the macros, power and IR drop) is an estimate, and the IR
drop is taken with each rail fed over its twelve M9 pin shapes, not at the
SoC's bumps. The block is one flat level, so its sign-off timing is flat
timing already. signoff/pending lists every open miss.

**RTL freeze.** The RTL is frozen at commit 26f3004. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit. The partial-load miss on streams 2 and 3 is such a reason: its fix
(clocking each lane's datapath only in the slots of enabled streams) is
open.

## Use

```
make ci          # what CI runs (the test command)
make sim         # every bench run in the simulator
make place       # synthesis and layout up to detailed placement
make model       # Murphi models (needs the Debian package rumur)
make own-checks  # scan shift, reset from X, design figures, power ratios
make signoff     # the whole sign-off run and the own checks
make handoff     # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC
```

The project needs the machine's tools: `signoff` (the sign-off command), a
synthesis tool, a layout tool, a simulator and an equivalence checker
(tools/README.rst names them, with their versions and the step each runs),
OpenROAD, Verilator, KLayout, Python 3 and the ASAP7 platform under
`$FLOW_HOME`. `.ci/run` installs the Debian packages that the scripts use.

## Documents

- doc/plan.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, packets, replies, status and the outcome where
  requests meet
- doc/design_review.rst: the review cases and the tests that cover them
- doc/integration.rst: notes for the SoC floorplan
- runs/README.rst: the runs table and a record of each deciding run
