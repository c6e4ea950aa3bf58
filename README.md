# Natore-SIC

Natore-SIC is the self-interference canceller of a subband full-duplex
massive-MIMO radio unit. It subtracts the downlink leakage of four transmit
layers from four receive streams with a 4x4 matrix FIR of six complex taps
per stream pair, refines every tap with an LMS update once per sample, and
keeps the leakage channels of 64 beams in a coefficient cache of twelve
SRAMs, from which it interpolates the working set of the scheduled beam on
each beam switch. It is one flat ASAP7 block, `natore_sic`, with 13 SRAM
macros, clocked at 1,350 MHz at the slow corner.

![placed layout](runs/layout.png)

The block is **not signed off**: the first whole sign-off run passed 24
checks and failed five, of which two were mended in the constraints and the
configuration after it; two timing misses and the missing record row are
open, and one target of the project's own checks is missed. The table gives each target against
the latest measured figure and the run that made it. The figures come from
the RTL of commit 6348aef and the routed layout R3 (runs/routing.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func at SS | 740.7 ps (1,350 MHz) | -4.1 ps on 1 of 43,149 endpoints (open) | runs/signoff_first.rst |
| Hold at SS and FF, both modes | met | +3.3 ps at FF | runs/signoff_first.rst |
| Clock slew at TT | at most 60 ps | 63.5 ps on 7 of 19,528 pins (open) | runs/signoff_first.rst |
| Throughput per stream | at least 61.44 Msps | 84.4 Msps (a sample every 16 cycles) | bench `+test=workload` |
| Beam switch | at most 36 cycles | 34 cycles | bench `+test=workload`, `+test=spacing` |
| Utilization | 62% placed, before the tree | 62.01% placed, 65.4% routed | CI floorplan check; own checks |
| Static IR drop per rail | at most 3% | VDD 1.52%, VSS 1.31% (estimate) | runs/signoff_first.rst |
| SLVT cells | at most 28% | 25.5% of 107,999 | own checks on the routed layout |
| Flops behind clock gates | at least 90% | 99.7% | own checks on the routed layout |
| Idle power | at most 15% of full load | 4.1% (1.7 of 42.4 mW) | own checks on the routed layout |
| Partial-load power | at most 40% of full load | 41.4% (17.5 of 42.4 mW), missed | own checks on the routed layout |
| Equivalence to the RTL | proved | proved by sign-off's equiv and rtl checks; the equivalence checker in CI gave no answer on a clean build and is out of CI (listed) | runs/signoff_first.rst |
| DRC, LVS | none | 0 router violations; the kit's deck and LVS pass | runs/signoff_first.rst |
| Power, full-load workload | reported | 82.66 mW at TT, SRAMs at 3 mW each (estimate) | runs/signoff_first.rst |

The SRAM views are typical only, so every figure that rests on them
(timing through the macros, power and IR drop) is an estimate. The block is
one flat level, so its sign-off timing is flat timing already. The RTL is
not frozen yet: the partial-load miss may call for finer gating of the
disabled streams' logic. signoff/pending lists every open miss.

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
