# Natore-SIC

Natore-SIC is the self-interference canceller of a subband full-duplex
massive-MIMO radio unit. It subtracts the downlink leakage of four transmit
layers from four receive streams with a 4x4 matrix FIR of six complex taps
per stream pair, refines every tap with an LMS update once per sample, and
keeps the leakage channels of 64 beams in a coefficient cache of twelve
SRAMs, from which it interpolates the working set of the scheduled beam on
each beam switch. It is one flat ASAP7 block, `natore_sic`, with 13 SRAM
macros, clocked at 1,350 MHz at the slow corner.

![floorplan of release 1.1: macros with halos, columns, spare groups and pins, 251 x 168 um](runs/floorplan.png)

**Release 1.1 is commit c44fa28** (tag v1.1) and is the current release.
`make signoff` from a clean checkout of that commit (empty build folder,
empty HOME, beside the locked limits) built every stage to the GDS and
ended with **SIGNOFF PASS** (28 checks passed, the lock check included),
with every own check passing beside it. The hand-off views were built from
the same build and the hand-off check passed, and the sign-off command's
release run on that build passed as well (29 checks, runs/release_1_1.rst). Every figure below comes
from those runs, on that commit. Against release 1.0, release 1.1 adds 30
groups of spare gates for metal-only ECOs, times the ECO round on the
parasitics that sign-off reads, writes an abstract LEF that closes M1 to M7
over the block, and stops elaboration at any lane count but six.

**Known defect, open:** the RTL of releases 1.0 and 1.1 mishandles a BEAM
command that arrives exactly 8 edges after the command that starts a full
switch: the new set is marked valid with the earlier command's
coefficients. The sign-off bench does not reach this case, so SIGNOFF
PASS does not cover it. The bench run `late_lookup` (`make sim-open`) fails on it, and
signoff/pending lists it on main since release 1.1. Mending it is an RTL
change (specification, Beam switch).

Only SIGNOFF PASS of the machine's `signoff` command counts as signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func at SS | 740.7 ps (1,350 MHz) | +10.8 ps (flow +10.3 ps) | sign-off, runs/release_1_1.rst |
| Hold at SS and FF, both modes | met | +3.5 ps at FF, +12.4 ps at SS | sign-off, runs/release_1_1.rst |
| Clock slew at TT | at most 60 ps | 44.5 ps | sign-off, runs/release_1_1.rst |
| Port registers against the mean clock arrival | within 30 ps | 22.4 ps at SS | sign-off, runs/release_1_1.rst |
| Clock insertion delay (specification, Clock tree) | at most 370 ps | 279.0 to 324.5 ps at SS, 162.8 to 187.1 ps at FF | design figures check, runs/release_1_1.rst |
| Clock skew over the flops | at most 50 ps at SS, 45 ps at FF | 45.6 ps at SS, 24.3 ps at FF | design figures check, runs/release_1_1.rst |
| Throughput per stream | at least 61.44 Msps | 84.4 Msps (FIGURE sample_cycles 16) | bench `+test=workload`, runs/release_1_1.rst |
| Beam switch | at most 36 cycles | 34 cycles (FIGURE switch_cycles, worst of `+test=workload` and `+test=spacing`) | bench, runs/release_1_1.rst |
| Die area (goal) | at most 42,288 um2 | 42,287 um2 (250.992 x 168.480 um) | sign-off, runs/release_1_1.rst |
| Utilization | 62% at placement, 61% to 63% | 61.79% after scan stitching, 62.9% placed, 64.6% routed (spares included) | floorplan and design figures checks, runs/release_1_1.rst |
| Static IR drop per rail | at most 3% | VDD 1.15%, VSS 1.20% (estimate) | sign-off, runs/release_1_1.rst |
| SLVT cells | at most 28% | 25.4% of 104,605 functional cells | design figures check, runs/release_1_1.rst |
| Flops behind clock gates | at least 90% | 99.6% of 19,386 | design figures check, runs/release_1_1.rst |
| Idle power (standard cells) | at most 15% of full load | 4.3% (1.76 of 41.21 mW) | power check, runs/release_1_1.rst |
| Partial-load power, streams 0 and 1 | at most 40% of full load | 31.8% (13.13 mW) | power check, runs/release_1_1.rst |
| Partial-load power, streams 0 and 2 | at most 40% of full load | 34.8% (14.33 mW) | power check, runs/release_1_1.rst |
| Partial-load power, streams 0 and 3 | at most 40% of full load | 35.2% (14.52 mW) | power check, runs/release_1_1.rst |
| Partial-load power, streams 1 and 2 | at most 40% of full load | 32.4% (13.35 mW) | power check, runs/release_1_1.rst |
| Partial-load power, streams 1 and 3 | at most 40% of full load | 35.2% (14.50 mW) | power check, runs/release_1_1.rst |
| Partial-load power, streams 2 and 3 | at most 40% of full load | 32.9% (13.56 mW) | power check, runs/release_1_1.rst |
| Multiplier operands still without work (requirement 6) | no toggle | 0 toggles of 1,128 operand nets in the idle run; bench operand-hold checks pass | power check, runs/release_1_1.rst; `make sim` |
| Spare gates (specification, Floorplan) | every point of the core within 50 um of a group | 1,080 cells in 30 groups, 105.9 um2, farthest point 41.5 um; placed, tied and untouched by repair | design figures and spare checks, runs/release_1_1.rst |
| Equivalence to the RTL | proved | sign-off's equiv and rtl checks pass; the equivalence checker proves the synthesized and routed netlists | sign-off, runs/release_1_1.rst; `make equivalence` |
| Coverage | at least 90% | 100% of lines, 99.8% of branches | sign-off, runs/release_1_1.rst |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (survivors 90 and 108 proved at unit ports, 103 undecided) | sign-off, runs/release_1_1.rst, runs/mutants.rst |
| DRC, LVS | none | 0 router violations; the kit's deck and LVS pass | sign-off, runs/release_1_1.rst |
| Power, full-load workload | reported | 81.93 mW at TT, SRAMs at 3 mW each (estimate), leakage 2.00 mW | sign-off, runs/release_1_1.rst |

The power check takes standard-cell power at TT from testbench runs on the
routed netlist with its extracted parasitics; doc/integration.rst gives
every run's window and the totals with the SRAMs. The SRAM views are
typical only, so every figure that rests on them (timing through the
macros, power and IR drop) is an estimate, and the IR drop is taken with
each rail fed over its twelve M9 pin shapes, not at the SoC's bumps. The
block is one flat level, so its sign-off timing is flat timing already.

**Signed off:** everything that the sign-off command checks (SIGNOFF PASS).
The own checks passed beside it on the same layout: scan shift through all
16 chains, reset from X, design figures, power ratios and the spare check,
and the hand-off check (`make check-handoff`, with its obstruction rule)
passed on the views of the same build.

**Open, and not part of any pass:**

- The known defect above (`late_lookup`, signoff/pending).
- Mutant survivor 103 of the control draw is undecided: the checks that
  its extra write is never read end undecided once the defect above is set
  aside, and show the defect without it (runs/mutants.rst).
- Hold at FF has 3.5 ps and clock skew at SS 45.6 of 50 ps.
- IR drop is not taken at the SoC's bumps, and the SRAM figures are
  estimates from typical-only views.
- Only L = 6 lanes is built; elaboration stops at any other count
  (`make lanes`).

**RTL freeze.** The RTL is frozen at commit bc07ddd. A later RTL change
needs a reason from a report, a review or a failing test, written in its
commit. The changes after the first freeze (26f3004) were the lanes'
datapath gates (the partial-load power miss on streams 2 and 3), indices
kept in range and outputs that nothing read removed (review findings).
Release 1.1 adds only the lane-count stop (commit 6180ed2), whose netlist
is byte for byte that of bc07ddd; mending the known defect is the next RTL
change.

## Use

```
make ci          # what CI runs (the test command)
make sim         # every bench run in the simulator
make place       # synthesis and layout up to detailed placement
make model       # Murphi models (needs the Debian package rumur)
make own-checks  # scan shift, reset from X, design figures, power ratios
make signoff     # the whole sign-off run and the own checks
make sim-open    # the bench runs listed as misses in signoff/pending
make lanes       # elaboration at L = 3 to 7: only 6 may pass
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
| 1.1 | c44fa28 | v1.1 | runs/release_1_1.rst |

Release 1.1 is current. Release 1.0 stays buildable from its commit
(`git checkout e7034bd`, or its tag where the clone keeps tags) with `make
signoff`. Both releases carry the known defect above.
