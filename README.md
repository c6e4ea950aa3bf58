# Natore-SIC

Natore-SIC is the self-interference canceller of a subband full-duplex
massive-MIMO radio unit. It subtracts the downlink leakage of four transmit
layers from four receive streams with a 4x4 matrix FIR of six complex taps
per stream pair, refines every tap with an LMS update once per sample, and
keeps the leakage channels of 64 beams in a coefficient cache of twelve
SRAMs, from which it interpolates the working set of the scheduled beam on
each beam switch. It is one flat ASAP7 block, `natore_sic`, with 13 SRAM
macros, clocked at 1,350 MHz at the slow corner.

![floorplan of release 1.2: macros with halos, columns, spare groups and pins, 251 x 168 um](runs/floorplan.png)

**Release 1.2 is commit 3c9363d** (tag v1.2) and is the current release.
It is release 1.1's routed layout with a functional ECO in metal, ECO 1,
which mends two defects of the beam-switch sequencer (specification, Beam
switch, History): a BEAM command exactly 8 edges after the command that
starts a full switch, and a command one edge before the swap of a queued
switch. 21 spare gates make the fix on the routed database of release 1.1,
with 42 nets routed on M1 to M5. `make signoff` from a clean checkout of
that commit signed off its configuration, `natore_sic_eco1`: **SIGNOFF
PASS** (29 checks passed, the frozen check among them), with every own
check passing beside it. The hand-off check and the release run passed on
the same build (runs/release_1_2.rst). Every figure below comes from those
runs, on that commit.

**Main is release 2.0 in progress**, an all-layer respin of release 1.2's
function for lower power at the same clock, outline and pins. The fix of ECO 1 is in rtl/sic_switch.sv, and tb/
is release 1.2's bench, which the sign-off command holds locked with its
cases. The ECO's patches, its configuration and its layout stage live in
release 1.2's commit, which `make release-build RELEASE=1.2` rebuilds
(Releases, below). The open items of main are in tb/pending.

Release 2.0 is not signed off. On main the folded RTL's layout (the flow
of release 1.2 unchanged) gives 39.54 mW of full-load standard-cell power
at TT, of which 13.48 mW is the clock network (power check on the routed
15_eco layout, extracted parasitics), against the target of 37.0 mW. Its
flow judge passes with setup +18.4 ps at SS. Three attempts did not lower
it: twice the clock spacing with a looser slew aim lost the setup margin
(setup 0.0 ps at SS), and power recovery at global route and on the routed
layout changed no cell and added 551 and 116 hold buffers. The miss stands
in tb/pending. `make equivalence` proves the synthesized netlist; the
routed netlist's proof (`make equivalence-routed`) was left undecided
twice and is open. No whole sign-off, hand-off or release run was made on
main.

Only SIGNOFF PASS of the machine's `signoff` command counts as signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, mode func at SS | 740.7 ps (1,350 MHz) | +7.9 ps (flow +7.0 ps), on a path through the ECO | sign-off, runs/release_1_2.rst |
| ECO setup margin at SS (the release's ECO margin) | at least 5 ps | +7.9 ps | sign-off; `make flow-judge` |
| Hold at SS and FF, both modes | met | +3.5 ps at FF, +12.4 ps at SS | sign-off, runs/release_1_2.rst |
| Clock slew at TT | at most 60 ps | 44.5 ps | sign-off, runs/release_1_2.rst |
| Port registers against the mean clock arrival | within 30 ps | 22.4 ps at SS | sign-off, runs/release_1_2.rst |
| Clock insertion delay (specification, Clock tree) | at most 370 ps | 279.0 to 324.5 ps at SS, 162.8 to 187.1 ps at FF | design figures check, runs/release_1_2.rst |
| Clock skew over the flops | at most 50 ps at SS, 45 ps at FF | 45.5 ps at SS, 24.3 ps at FF | design figures check, runs/release_1_2.rst |
| Throughput per stream | at least 61.44 Msps | 84.4 Msps (FIGURE sample_cycles 16) | bench `+test=workload`, runs/release_1_2.rst |
| Beam switch | at most 36 cycles | 34 cycles (FIGURE switch_cycles, worst of `+test=workload` and `+test=switch`) | bench, runs/release_1_2.rst |
| Die area (goal) | at most 42,288 um2 | 42,287 um2 (250.992 x 168.480 um) | sign-off, runs/release_1_2.rst |
| Utilization | 62% at placement, 61% to 63% | 61.79% after scan stitching, 62.9% placed, 64.6% routed (spares included) | floorplan and design figures checks, runs/release_1_2.rst |
| Static IR drop per rail | at most 3% | VDD 1.15%, VSS 1.20% (estimate) | sign-off, runs/release_1_2.rst |
| SLVT cells | at most 28% | 25.4% of 104,626 functional cells (the 21 spares in use counted) | design figures check, runs/release_1_2.rst |
| Flops behind clock gates | at least 90% | 99.6% of 19,386 | design figures check, runs/release_1_2.rst |
| Idle power (standard cells) | at most 15% of full load | 4.3% (1.76 of 41.21 mW) | power check, runs/release_1_2.rst |
| Partial-load power, streams 0 and 1 | at most 40% of full load | 31.8% (13.13 mW) | power check, runs/release_1_2.rst |
| Partial-load power, streams 0 and 2 | at most 40% of full load | 34.8% (14.33 mW) | power check, runs/release_1_2.rst |
| Partial-load power, streams 0 and 3 | at most 40% of full load | 35.2% (14.52 mW) | power check, runs/release_1_2.rst |
| Partial-load power, streams 1 and 2 | at most 40% of full load | 32.4% (13.35 mW) | power check, runs/release_1_2.rst |
| Partial-load power, streams 1 and 3 | at most 40% of full load | 35.2% (14.50 mW) | power check, runs/release_1_2.rst |
| Partial-load power, streams 2 and 3 | at most 40% of full load | 32.9% (13.56 mW) | power check, runs/release_1_2.rst |
| Multiplier operands still without work (requirement 6) | no toggle | 0 toggles of 1,128 operand nets in the idle run; bench operand-hold checks pass | power check, runs/release_1_2.rst; `make sim` |
| ECO 1: cells added, removed, moved, resized (goals) | 0 each | 0, 0, 0, 0 | sign-off, runs/release_1_2.rst |
| ECO 1: nets rerouted (goal) | at most 42 | 42 | sign-off, runs/release_1_2.rst |
| ECO 1: frozen against release 1.1 | unchanged | ports, pins, pin order, outline, base layers, placement, clock tree, M6 to M9 and V5 to V8 unchanged | sign-off, runs/release_1_2.rst |
| Spare gates (specification, Floorplan) | every point of the core within 50 um of a group | 21 in use as ECO 1 names them; 1,059 left in 30 groups, 104.0 um2, farthest point 41.5 um | design figures and spare checks, runs/release_1_2.rst |
| Equivalence to the RTL | proved | sign-off's equiv (ECO layout against the patched RTL's netlist) and rtl checks pass; the equivalence checker proves the patched RTL's netlist and the ECO's layout | sign-off, runs/release_1_2.rst; `make equivalence` |
| Coverage | at least 90% | 100% of lines, 99.8% of branches | sign-off, runs/release_1_2.rst |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (survivors 90, 103 and 108) | sign-off, runs/release_1_2.rst, runs/mutants.rst |
| DRC, LVS | none | 0 router violations; the kit's deck and LVS pass | sign-off, runs/release_1_2.rst |
| Power, full-load workload | reported | 81.93 mW at TT, SRAMs at 3 mW each (estimate), leakage 2.00 mW | sign-off, runs/release_1_2.rst |

The power check takes standard-cell power at TT from testbench runs on the
routed netlist with its extracted parasitics; doc/integration.rst gives
every run's window and the totals with the SRAMs. The SRAM views are
typical only, so every figure that rests on them (timing through the
macros, power and IR drop) is an estimate, and the IR drop is taken with
each rail fed over its twelve M9 pin shapes, not at the SoC's bumps. The
block is one flat level, so its sign-off timing is flat timing already.

**Signed off:** everything that the sign-off command checks for
`natore_sic_eco1` (SIGNOFF PASS), the frozen check against release 1.1's
layout among them. The own checks passed beside it on the same layout:
scan shift through all 16 chains, reset from X on the patched RTL and the
ECO's netlist, design figures, power ratios and the spare check with the
21 spares that ECO 1 names. The hand-off check (`make check-handoff`,
with its obstruction rule) passed on the views of the same build, and the
ECO's abstract has the same pins and obstructions as release 1.1's (`make
check-abstract`).

**Open, and not part of any pass:**

- Mutant survivor 103 of the control draw is undecided. On the frozen RTL
  its extra write showed only through the late lookup, and on ECO 1 the
  mutant check leaves it a survivor too (runs/mutants.rst).
- ECO 1 shortens setup at SS from +10.8 to +7.9 ps: the start of a reload
  now reaches each engine's coefficient select through a spare AOI21.
  Hold at FF has 3.5 ps and clock skew at SS 45.5 of 50 ps.
- IR drop is not taken at the SoC's bumps, and the SRAM figures are
  estimates from typical-only views.
- Only L = 6 lanes is built; elaboration stops at any other count
  (`make lanes`).
- The bench of releases 1.0 and 1.1 kept a fault in its matching of
  events that a reset cuts (design review, E1); release 1.2's bench, which
  tb/ now holds, mends it.

**RTL.** The RTL of releases 1.0 and 1.1 was frozen at commit bc07ddd,
with only the lane-count stop of release 1.1 (commit 6180ed2) after it.
Release 1.2 left rtl/ as it was and applied its fix as a patch to a copy.
From release 2.0 the fix is in rtl/sic_switch.sv, because the bench runs
`late_lookup`, `sweep_full` and `sweep_queued` fail on the frozen RTL.
Every other RTL change of release 2.0 is named in its record with the
power report that called for it.

## Use

```
make ci          # what CI runs (the test command)
make sim         # every bench run in the simulator, with the sweeps and review runs
make sim-bad     # the bench on faulty cases, which it must fail
make place       # synthesis and layout up to detailed placement
make model       # Murphi models (needs the Debian package rumur)
make own-checks  # scan shift, reset from X, design figures, power ratios
make signoff     # the whole sign-off run and the own checks
make lanes       # elaboration at L = 3 to 7: only 6 may pass
make release     # the sign-off command's release run, after make signoff
make handoff     # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC
make check-handoff  # the hand-off views against each other and the flat block
make equivalence    # the RTL against its synthesized netlist (the routed proof is open)
make release-build RELEASE=1.2  # an old release's layout and views from its commit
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
| 1.2 | 3c9363d | v1.2 | runs/release_1_2.rst |

Release 1.2 is current. Old releases rebuild to their layout, hand-off
views and DEF hash from their commits: `make release-build RELEASE=1.2`
exports the commit with git into build/releases/1.2/, runs that commit's
own make for its final layout, GDS and views in a build folder of its own,
and compares the final DEF's SHA-256 with the record (flow/releases.mk
holds the table). Release 1.2 rebuilt so in 275 s, with its ECO DEF
`a4e95368...` and release 1.1's DEF `b8ccf6d7...` as recorded. Release
1.0's record names only the first digits of its DEF's hash, so its rebuild
cannot pass the comparison. The old sign-off is not run: the lock now holds
release 1.2's bench and a tb/pending that the old commits do not match, so
their verdicts stand on their records.
