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

The block is **not signed off**. The table gives each target against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, mode func at SS | 1,350 MHz (740.7 ps) | WNS +10.5 ps, placed, ideal clocks | runs/first_placement.rst |
| Throughput per stream | at least 61.44 Msps | 84.4 Msps (a sample every 16 cycles) | bench `+test=workload`, sign-off bench check |
| Beam switch | at most 36 cycles | 34 cycles | bench `+test=workload` and `+test=spacing` |
| Utilization | 62% placed, before the tree | 61.96% | runs/first_placement.rst |
| Flops behind clock gates | at least 90% | 99.7% | runs/first_placement.rst |
| SLVT cells | at most 28% | 13.4% | runs/first_placement.rst |
| Static IR drop per rail | at most 3% | not measured yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Partial-load power | at most 40% of full load | not measured yet | |
| Hold at FF | met | not measured yet | |

## Use

```
make ci          # what CI runs (the test command)
make sim         # every bench run in the simulator
make place       # synthesis and layout up to detailed placement
make model       # Murphi models (needs the Debian package rumur)
make signoff     # the whole sign-off run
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
- runs/README.rst: the runs table and a record of each deciding run
