# Natore-SIC

Natore-SIC is the self-interference canceller of a subband full-duplex
massive-MIMO radio unit. It subtracts the downlink leakage of four transmit
layers from four receive streams with a 4x4 matrix FIR of six complex taps
per stream pair, refines every tap with an LMS update once per sample, and
keeps the leakage channels of 64 beams in a coefficient cache of twelve
SRAMs, from which it interpolates the working set of the scheduled beam on
each beam switch. It is one flat ASAP7 block, `natore_sic`, with 13 SRAM
macros, clocked at 1,350 MHz at the slow corner. A 1,500 MHz speed grade
from one layout is in progress.

![floorplan of releases 1.2 and 2.0: macros with halos, columns, spare groups and pins, 251 x 168 um](runs/floorplan.png)

**Release 2.0 is commit 8daf62d** (tag v2.0) and is the current release.
It is an all-layer respin of release 1.2's function for lower power, at
the same clock, outline, macro places, pins and pin order. The fix of
ECO 1 is folded into the RTL (rtl/sic_switch.sv), tb/ is release 1.2's
bench, which the sign-off command holds locked with its cases, and the
clock tree stage merges the synthesized clock gates of each enable
(specification, Clock tree and Power). Full-load standard-cell power at TT
falls from 41.21 mW to 34.75 mW, against the target of 37.0 mW. `make
signoff` from a clean checkout of that commit gave **SIGNOFF PASS** for
`natore_sic` (28 checks passed), with every own check passing beside it.
The hand-off checks and the release run passed on the same build
(runs/release_2_0.rst). Every figure below comes from those runs, on that
commit. tb/pending holds only the locked row.

Only SIGNOFF PASS of the machine's `signoff` command counts as signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full-load standard-cell power at TT (release 2.0 target) | at most 37.0 mW | 34.75 mW (release 1.2: 41.21 mW), clock network 8.94 mW | power check, runs/release_2_0.rst |
| Power with the SRAMs (goal) | at most 77.71 mW | 75.47 mW (SRAMs at 3 mW each, estimate) | sign-off goals, runs/release_2_0.rst |
| Leakage (goal) | at most release 1.2's 1.999 mW | 1.935 mW, of which 0.259 mW in the cells | sign-off goals, runs/release_2_0.rst |
| Setup, mode func at SS | 740.7 ps (1,350 MHz) | +8.8 ps (flow +8.2 ps) | sign-off, runs/release_2_0.rst |
| Setup margin at SS for later metal ECOs (goal) | at least 5 ps | +8.8 ps | sign-off goals; `make flow-judge` |
| Hold at SS and FF, both modes | met | +2.5 ps at FF, +18.2 ps at SS | sign-off, runs/release_2_0.rst |
| Clock slew at TT | at most 60 ps | 35.1 ps | sign-off, runs/release_2_0.rst |
| Port registers against the mean clock arrival | within 30 ps | 21.4 ps at SS | sign-off, runs/release_2_0.rst |
| Clock insertion delay (specification, Clock tree) | at most 370 ps | 277.1 to 320.1 ps at SS, 157.7 to 190.0 ps at FF | design figures check, runs/release_2_0.rst |
| Clock skew over the flops | at most 50 ps at SS, 45 ps at FF | 42.9 ps at SS, 32.3 ps at FF | design figures check, runs/release_2_0.rst |
| Throughput per stream | at least 61.44 Msps | 84.4 Msps (FIGURE sample_cycles 16) | bench `+test=workload`, runs/release_2_0.rst |
| Beam switch | at most 36 cycles | 34 cycles (FIGURE switch_cycles, worst of `+test=workload` and `+test=switch`) | bench, runs/release_2_0.rst |
| Die area (goal) | at most 42,288 um2 | 42,287 um2 (250.992 x 168.480 um) | sign-off, runs/release_2_0.rst |
| Utilization | 62% at placement, 61% to 63% | 61.75% after scan stitching, 62.9% placed, 63.6% routed (spares included) | floorplan and design figures checks, runs/release_2_0.rst |
| Static IR drop per rail | at most 3% | VDD 0.76%, VSS 0.66% (estimate) | sign-off, runs/release_2_0.rst |
| SLVT cells | at most 28%, and no more than release 1.2's 26,575 | 19.5% of 104,417 functional cells | design figures check, layout judge, runs/release_2_0.rst |
| Flops behind clock gates | at least 90% | 99.6% of 19,386 | design figures check, runs/release_2_0.rst |
| Idle power (standard cells) | at most 15% of full load | 3.7% (1.28 of 34.75 mW) | power check, runs/release_2_0.rst |
| Partial-load power, streams 0 and 1 | at most 40% of full load | 30.8% (10.70 mW) | power check, runs/release_2_0.rst |
| Partial-load power, streams 0 and 2 | at most 40% of full load | 33.2% (11.52 mW) | power check, runs/release_2_0.rst |
| Partial-load power, streams 0 and 3 | at most 40% of full load | 33.7% (11.70 mW) | power check, runs/release_2_0.rst |
| Partial-load power, streams 1 and 2 | at most 40% of full load | 31.4% (10.90 mW) | power check, runs/release_2_0.rst |
| Partial-load power, streams 1 and 3 | at most 40% of full load | 33.6% (11.68 mW) | power check, runs/release_2_0.rst |
| Partial-load power, streams 2 and 3 | at most 40% of full load | 31.9% (11.10 mW) | power check, runs/release_2_0.rst |
| Multiplier operands still without work (requirement 6) | no toggle | 0 toggles of 1,128 operand nets in the idle run; bench operand-hold checks pass | power check, runs/release_2_0.rst; `make sim` |
| Spare gates (specification, Floorplan) | every point of the core within 50 um of a group | 1,080 in 30 groups, 105.9 um2, none in use, farthest point 41.4 um | design figures and spare checks, runs/release_2_0.rst |
| Equivalence to the RTL | proved | sign-off's equiv and rtl checks pass; the equivalence checker proves the synthesized netlist against the RTL and the routed netlist against the synthesized one | sign-off, runs/release_2_0.rst; `make equivalence` |
| Coverage | at least 90% | 100% of lines, 99.8% of branches | sign-off, runs/release_2_0.rst |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 17 of 20 (survivors 90, 103 and 108) | sign-off, runs/release_2_0.rst, runs/mutants.rst |
| DRC, LVS | none | 0 router violations; the kit's deck and LVS pass | sign-off, runs/release_2_0.rst |

The power check takes standard-cell power at TT from testbench runs on the
routed netlist with its extracted parasitics; doc/integration.rst gives
every run's window and the totals with the SRAMs, and
runs/power_recovery.rst where the power goes. The SRAM views are typical
only, so every figure that rests on them (timing through the macros, power
and IR drop) is an estimate, and the IR drop is taken with each rail fed
over its twelve M9 pin shapes, not at the SoC's bumps. The block is one
flat level, so its sign-off timing is flat timing already.

**Signed off:** everything that the sign-off command checks for
`natore_sic` (SIGNOFF PASS), with the goals of release 2.0. The own checks
passed beside it on the same layout: scan shift through all 16 chains,
reset from X on the RTL and the routed netlist, design figures, power
ratios with the 37.0 mW bound, and the spare check. The hand-off check
(`make check-handoff`, with its obstruction rule) passed on the views of
the same build, and the abstract has the same pins and obstructions as
release 1.2's (`make check-abstract`).

**Open, and not part of any pass:**

- The equivalence checker proves the routed netlist only against the
  synthesized netlist, which it proves against the RTL; a direct proof of
  the routed netlist against the RTL was left undecided four times (no
  relation between the registers found). Sign-off's equiv and rtl checks
  pass; the rtl check rests 2,249 of its 59,261 compare points on random
  simulation.
- Mutant survivors 90, 103 and 108 of the control draw have no killing
  test or proof (runs/mutants.rst).
- Hold at FF has 2.5 ps (release 1.2: 3.5 ps), and setup at SS 8.8 ps.
- IR drop is not taken at the SoC's bumps, and the SRAM figures are
  estimates from typical-only views.
- Only L = 6 lanes is built; elaboration stops at any other count
  (`make lanes`).
- The register groups that the power breakdown finds clocked without new
  data (the lanes' interpolator capture registers, row port and rounded
  transmit history, up to about 2 mW) are left for a later respin.

**Speed grade (release 3.0, part one).** Main now builds one layout for
1,500 MHz, to be signed off at two grades: `natore_sic` at 1,350 MHz and
`natore_sic_1500` at 1,500 MHz (666.6 ps, with the port budgets as shares
of the period; specification, Speed grade). Release 2.0 stays the current
release and rebuilds from its commit (`make release-build RELEASE=2.0`).
The first full pass at 666.6 ps is run R5 of the speed grade's record,
laid out by the flow of commit 8b2dbcd (the same DEF, `54a4cd15...`, from a
clean clone of commit 981eca1). Both whole sign-off runs took that
development build's layout (`-D layout=`), not a clean checkout, so
neither is a release. R5's figures:

| Target | 1,350 MHz | 1,500 MHz | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, 28 passed, goals of release 2.0 included (power 77.15 mW with the SRAMs, leakage 1.91 mW) | SIGNOFF OPEN, 27 passed, open: the 5 ps setup goal | sign-off on R5 |
| Setup at SS | +28.2 ps (rx_data[98]), goal 5 ps | +0.84 ps (rx_data[98]), goal 5 ps | sign-off on R5 |
| Hold at FF | +0.03 ps (rx_data[39]) | +0.03 ps (rx_data[39]) | sign-off on R5 |
| Full-load standard-cell power at TT | 36.44 mW (bound 37.0 mW) | 40.47 mW at 68.3 Msps, no bound | power check on R5 |
| Idle, worst stream pair | 4.3%, 34.4% | 4.2%, 34.3% | power check on R5 |
| Clock insertion at SS, skew SS/FF | 295.4 to 333.8 ps, 38.4/25.5 ps (at most 370, 50/45) | the same, against 333 and 46/41 ps: insertion misses by 0.8 ps | design figures on R5 |
| SLVT | 16,254 of 112,410 cells, 14.5% (at most 28%) | the same | design figures on R5 |
| Utilization after scan stitching | 62.79% (61% to 63%) | the same | floorplan check on R5 |
| Cells at synthesis | 99,478 (release 2.0: 94,807), under about 105,000 | the same | sign-off's size figure |

The lanes close at 666.6 ps in their present stages through synthesis's
faster arithmetic (one lane alone placed with +13.2 ps, `make
lane-trial`). One RTL change was made: the receive data register loads in
every edge (commit 53ef6c8), because its enable from `rx_tvalid` could not
reach 128 registers within 233 ps, and `make lockstep` runs the RTL in step
with release 2.0's at every port. Repair may no longer swap a cell to a
leakier Vt (SLVT fell from 35.8% to 14.3%), and the ECO stage pads the
receive inputs that hold repair leaves short.

**RTL freeze.** The RTL is frozen at commit 53ef6c8. A later RTL change
needs a reason from a report, a review finding or a failing test.

Open in the speed grade, for its closure:

- Setup at SS keeps 0.84 ps at 1,500 MHz, not the 5 ps for metal ECOs
  (tb/pending), and hold at FF on the receive data bits keeps 0.03 ps,
  which leaves no margin for the SoC's own timing of the block. The
  receive window is bought with buffers; hold from wire and the receive
  registers' clock offset are not used yet.
- Clock insertion at SS reaches 333.8 ps against the 333 ps derived for
  666.6 ps, so the design figures fail at 1,500 MHz (tb/pending).
- No hand-off views are written for the grade yet, and leakage at SS is
  not measured. `make power-breakdown` still takes its per-cycle column
  from design.json's period.
- A reading of the lockstep bench: if `scan_en` falls in the edge in which
  `rst_n` goes low, the SRAM enables decode shifted state for two edges.
  This is reasoning only; no test covers it.

**RTL.** The RTL of releases 1.0 and 1.1 was frozen at commit bc07ddd,
with only the lane-count stop of release 1.1 (commit 6180ed2) after it.
Release 1.2 left rtl/ as it was and applied its fix as a patch to a copy.
In release 2.0 the fix is in rtl/sic_switch.sv, because the bench runs
`late_lookup`, `sweep_full` and `sweep_queued` fail on the frozen RTL. No
other RTL change was made for release 2.0: its power comes from the
layout.

## Use

```
make ci          # what CI runs (the test command)
make sim         # every bench run in the simulator, with the sweeps and review runs
make sim-bad     # the bench on faulty cases, which it must fail
make place       # synthesis and layout up to detailed placement
make model       # Murphi models (needs the Debian package rumur)
make own-checks  # scan shift, reset from X, design figures, power ratios
make power-breakdown  # the power check's runs by clock network, registers and unit
make signoff     # the layout once, the whole sign-off at 1,350 and at 1,500 MHz, the own checks at both
make own-checks-1500  # design figures and power ratios at 1,500 MHz, after make own-checks
make lockstep    # the RTL beside release 2.0's RTL at every port, locked cases and random seeds
make speed-gate  # release 2.0's layouts timed at 1,500 MHz (after make release-build RELEASE=2.0)
make lane-trial  # one lane synthesized and placed alone at 1,500 MHz
make lanes       # elaboration at L = 3 to 7: only 6 may pass
make release     # the sign-off command's release run, after make signoff
make handoff     # GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC
make check-handoff  # the hand-off views against each other and the flat block
make equivalence    # the synthesized netlist against the RTL, the routed one against it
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
| 2.0 | 8daf62d | v2.0 | runs/release_2_0.rst |

Release 2.0 is current. Old releases rebuild to their layout, hand-off
views and DEF hash from their commits: `make release-build RELEASE=1.2`
exports the commit with git into build/releases/1.2/, runs that commit's
own make for its final layout, GDS and views in a build folder of its own,
and compares the final DEF's SHA-256 with the record (flow/releases.mk
holds the table, release 2.0's DEF `0ada247f...` included). Release 1.2 rebuilt so in 275 s, with its ECO DEF
`a4e95368...` and release 1.1's DEF `b8ccf6d7...` as recorded. Release
1.0's record names only the first digits of its DEF's hash, so its rebuild
cannot pass the comparison. The old sign-off is not run: the lock now holds
release 1.2's bench and a tb/pending that the old commits do not match, so
their verdicts stand on their records.
