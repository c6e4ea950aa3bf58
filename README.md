# Natore-SIC

Natore-SIC is the self-interference canceller of a subband full-duplex
massive-MIMO radio unit. It subtracts the downlink leakage of four transmit
layers from four receive streams with a 4x4 matrix FIR of six complex taps
per stream pair, refines every tap with an LMS update once per sample, and
keeps the leakage channels of 64 beams in a coefficient cache of twelve
SRAMs, from which it interpolates the working set of the scheduled beam on
each beam switch. It is one flat ASAP7 block, `natore_sic`, with 13 SRAM
macros, clocked at 1,350 MHz at the slow corner.

![routed layout R6, 251 x 168 um](runs/layout.png)

**Release 1.0 is commit e7034bd** (tag v1.0). `make signoff` from a clean
checkout of that commit (empty build folder, empty HOME) built every stage
to the GDS of layout R6 and ended with **SIGNOFF PASS** (28 checks passed,
the lock check included), with every own check passing beside it, and the
sign-off command's release run on the same build passed as well
(runs/release_1_0.rst). Every figure below comes from that run, on that
commit. The RTL is that of commit bc07ddd.

Only SIGNOFF PASS of the machine's `signoff` command counts as signed off.
signoff/pending is empty: no item of the sign-off is open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func at SS | 740.7 ps (1,350 MHz) | +2.4 ps (flow +6.5 ps) | sign-off, runs/release_1_0.rst |
| Hold at SS and FF, both modes | met | +6.6 ps at FF, +13.6 ps at SS | sign-off, runs/release_1_0.rst |
| Clock slew at TT | at most 60 ps | 43.7 ps | sign-off, runs/release_1_0.rst |
| Port registers against the mean clock arrival | within 30 ps | 16.0 ps at SS | sign-off, runs/release_1_0.rst |
| Clock insertion delay (specification, Clock tree) | at most 370 ps | 279.3 to 318.0 ps at SS, 159.5 to 185.1 ps at FF | design figures check, runs/release_1_0.rst |
| Clock skew over the flops | at most 50 ps at SS, 45 ps at FF | 38.7 ps at SS, 25.6 ps at FF | design figures check, runs/release_1_0.rst |
| Throughput per stream | at least 61.44 Msps | 84.4 Msps (FIGURE sample_cycles 16) | bench `+test=workload`, runs/release_1_0.rst |
| Beam switch | at most 36 cycles | 34 cycles (FIGURE switch_cycles, worst of `+test=workload` and `+test=spacing`) | bench, runs/release_1_0.rst |
| Die area (goal) | at most 42,288 um2 | 42,287 um2 (250.992 x 168.480 um) | sign-off, runs/release_1_0.rst |
| Utilization | 62% at placement, 61% to 63% | 61.53% after scan stitching, 62.6% placed, 64.3% routed | floorplan and design figures checks, runs/release_1_0.rst |
| Static IR drop per rail | at most 3% | VDD 0.84%, VSS 0.69% (estimate) | sign-off, runs/release_1_0.rst |
| SLVT cells | at most 28% | 22.1% of 105,752 | design figures check, runs/release_1_0.rst |
| Flops behind clock gates | at least 90% | 99.6% of 19,386 | design figures check, runs/release_1_0.rst |
| Idle power (standard cells) | at most 15% of full load | 4.0% (1.65 of 41.06 mW) | power check, runs/release_1_0.rst |
| Partial-load power, streams 0 and 1 | at most 40% of full load | 31.7% (13.02 mW) | power check, runs/release_1_0.rst |
| Partial-load power, streams 0 and 2 | at most 40% of full load | 34.6% (14.22 mW) | power check, runs/release_1_0.rst |
| Partial-load power, streams 0 and 3 | at most 40% of full load | 35.1% (14.42 mW) | power check, runs/release_1_0.rst |
| Partial-load power, streams 1 and 2 | at most 40% of full load | 32.3% (13.24 mW) | power check, runs/release_1_0.rst |
| Partial-load power, streams 1 and 3 | at most 40% of full load | 35.1% (14.40 mW) | power check, runs/release_1_0.rst |
| Partial-load power, streams 2 and 3 | at most 40% of full load | 32.8% (13.46 mW) | power check, runs/release_1_0.rst |
| Multiplier operands still without work (requirement 6) | no toggle | 0 toggles of 1,128 operand nets in the idle run; bench operand-hold checks pass | power check, runs/release_1_0.rst; `make sim` |
| Equivalence to the RTL | proved | sign-off's equiv and rtl checks pass; the equivalence checker proves the synthesized and routed netlists without don't-care x | sign-off, runs/release_1_0.rst; `make equivalence` |
| Coverage | at least 90% | 100% of lines, 99.8% of branches | sign-off, runs/release_1_0.rst |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (survivors 90, 103, 108 unproved) | sign-off, runs/release_1_0.rst, runs/mutants.rst |
| DRC, LVS | none | 0 router violations; the kit's deck and LVS pass | sign-off, runs/release_1_0.rst |
| Power, full-load workload | reported | 81.34 mW at TT, SRAMs at 3 mW each (estimate), leakage 1.97 mW | sign-off, runs/release_1_0.rst |

The power check takes standard-cell power at TT from testbench runs on the
routed netlist with its extracted parasitics; doc/integration.rst gives
every run's window and the totals with the SRAMs. The SRAM views are
typical only, so every figure that rests on them (timing through the
macros, power and IR drop) is an estimate, and the IR drop is taken with
each rail fed over its twelve M9 pin shapes, not at the SoC's bumps. The
block is one flat level, so its sign-off timing is flat timing already.

**Signed off:** everything that the sign-off command checks (SIGNOFF PASS).
The own checks passed beside it on the same layout: scan shift through all
16 chains, reset from X, design figures and power ratios, and the hand-off
check (`make check-handoff`) passed on the views of the same build.

**Open, and not part of any pass:**

- The three mutant survivors of the control draw (90, 103, 108) are argued
  unobservable at the ports; the equivalence checker did not decide them
  and no better test was written (runs/mutants.rst).
- Setup at SS has 2.4 ps at sign-off, on an rx input that carries a hold
  buffer.
- IR drop is not taken at the SoC's bumps, and the SRAM figures are
  estimates from typical-only views.
- Only L = 6 lanes is simulated; other lane counts only elaborate.

**RTL freeze.** The RTL is frozen at commit bc07ddd. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit. The changes after the first freeze (26f3004) were the lanes'
datapath gates (the partial-load power miss on streams 2 and 3), indices
kept in range and outputs that nothing read removed (review findings).

## Use

```
make ci          # what CI runs (the test command)
make sim         # every bench run in the simulator
make place       # synthesis and layout up to detailed placement
make model       # Murphi models (needs the Debian package rumur)
make own-checks  # scan shift, reset from X, design figures, power ratios
make signoff     # the whole sign-off run and the own checks
make release     # the sign-off command's release run, after make signoff
make handoff     # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC
make check-handoff  # the hand-off views against each other and the flat block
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

## Releases

| Release | Commit | Tag | Record |
|---|---|---|---|
| 1.0 | e7034bd | v1.0 | runs/release_1_0.rst |
