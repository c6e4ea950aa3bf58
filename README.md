# Natore-SIC

Natore-SIC is the self-interference canceller of a subband full-duplex
massive-MIMO radio unit. It subtracts the downlink leakage of four transmit
layers from four receive streams with a 4x4 matrix FIR of six complex taps
per stream pair, refines every tap with an LMS update once per sample, and
keeps the leakage channels of 64 beams in a coefficient cache of twelve
SRAMs, from which it interpolates the working set of the scheduled beam on
each beam switch. It is one flat ASAP7 block, `natore_sic`, with 13 SRAM
macros, clocked at 1,350 MHz at the slow corner, with a 1,500 MHz speed
grade from the same layout.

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

**Speed grade and port repairs (main).** Main builds one layout for
1,500 MHz and signs it off at two grades: `natore_sic` at 1,350 MHz and
`natore_sic_1500` at 1,500 MHz (666.6 ps, with the port budgets as shares
of the period; specification, Speed grade). Release 2.0 stays the current
release and rebuilds from its commit (`make release-build RELEASE=2.0`).
After the first full pass at 666.6 ps (R5 of runs/speed_grade.rst), five
faults were mended (runs/port_repairs.rst):

- A switch-done event now waits for the switch's last reload read and for
  the cache access that waited behind it (its edges are in the interface,
  Replies and events), so a host that keeps the cache-access rule never
  loses an access.
- A WORK_READ waits while a reload still writes rows into the active set,
  so it returns the old or the new set, never an older one.
- Every SRAM is held off from a scan shift until the first edge of the
  synchronised reset, by one flop kept off the scan chains, and while that
  reset lasts, so the SRAMs keep their words through a shift and its reset
  and a write whose last beat is taken at s is ignored.
- Mode shift times `scan_en` to every scan enable, test enable and SRAM
  enable gate, and the hand-off views carry shift-mode timing models.

The layout was run again for these changes (run P1). `make signoff` from a
clean checkout of commit 82239d6 (142 minutes) gave these results. Only
`natore_sic_1500`'s SIGNOFF PASS is a sign-off; `natore_sic` is open on
its power goal.

| Target | 1,350 MHz (`natore_sic`) | 1,500 MHz (`natore_sic_1500`) | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF OPEN, 27 passed, open: the power goal of release 2.0 (77.80 mW with the SRAMs against 77.71 mW, listed) | **SIGNOFF PASS**, 28 passed, its 5 ps setup goal met | sign-off on P1 |
| Setup at SS | +35.4 ps | +7.8 ps (goal 5 ps) | sign-off on P1 |
| Hold at FF | +5.0 ps | +5.0 ps | sign-off on P1 |
| Leakage with the SRAMs | 1.93 mW (goal at most 1.999 mW) | no goal | sign-off on P1 |
| Full-load standard-cell power at TT | 37.085 mW against release 2.0's 37.0 mW (listed), clock network 10.33 mW | 41.18 mW at 68.3 Msps, no bound | power check on P1 |
| Idle, worst stream pair | 5.3%, 35.0% | 5.2%, 34.9% | power check on P1 |
| Clock insertion at SS, skew SS/FF | 286.6 to 331.8 ps, 45.1/29.2 ps (at most 370, 50/45) | the same, against 333 and 46/41 ps | design figures on P1 |
| Port registers against the mean clock arrival | 25.4 ps at SS (at most 30) | the same | sign-off on P1 |
| Static IR drop | 0.71% | 0.79% | sign-off on P1 |
| SLVT | 16,611 of 109,636 cells, 15.2% (at most 28%) | the same | design figures on P1 |
| Cells at synthesis | 99,049 (R5: 99,478) | the same | sign-off's size figure |
| Scan | 16 chains, every SRAM word kept over 64 random shifts; `scan_en` +1,039 ps setup, +28.3 ps hold (mode shift) | the same | own scan and scan_en checks on P1 |
| Mutants | 29 of 30, 17 of 20 in control (survivors 9, 90, 103, 108; the directed run `reset_write` kills 9, runs/mutants.rst) | the same draw and survivors | sign-off on P1 |

**RTL freeze.** The RTL was frozen at commit 53ef6c8. It changed after the
freeze only for the faults above, each shown by a failing test: commit
a85eb89 (switch-done event and WORK_READ) and commit f13ff67 (SRAM hold).
A later RTL change needs a reason from a report, a review finding or a
failing test.

Open:

- Full-load power at 1,350 MHz misses release 2.0's bounds: 37.085 mW
  against 37.0 mW at TT in the power check, and 77.80 mW with the SRAMs
  against the goal of 77.71 mW in sign-off (tb/pending). The tree of P1
  took 152 more clock buffers than R5's, and its network 0.52 mW more;
  no layout run was made to win it back.
- Hold at FF keeps 5.0 ps, and the SoC's flat timing of the block may
  read a few ps less.
- Mutant survivor 9 (the hold term of the lookup SRAM's enable) is caught
  only by the directed bench, which cannot join the locked sign-off bench.
- `make release` and the hand-off views at two grades were not run on P1;
  the views of mode shift were written and checked on P1 (`make handoff
  check-handoff`), and leakage at SS is not measured. `make
  power-breakdown` still takes its per-cycle column from design.json's
  period.
- A WORK_READ waits for as long as reload-only switches follow each other
  at the least spacing (interface, Replies and events).
- The sign-off bench checks only the earliest edge of a switch-done event;
  its latest edge is checked by the directed runs and the lockstep bench.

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
make sim         # every bench run in the simulator, with the sweeps, review runs and directed runs
make sim-bad     # the bench on faulty cases, which it must fail
make place       # synthesis and layout up to detailed placement
make model       # Murphi models (needs the Debian package rumur)
make own-checks  # scan shift with SRAM readback, scan_en timing, reset from X, figures, power, spares
make power-breakdown  # the power check's runs by clock network, registers and unit
make signoff     # the layout once, the whole sign-off at 1,350 and at 1,500 MHz, the own checks at both
make own-checks-1500  # design figures and power ratios at 1,500 MHz, after make own-checks
make lockstep    # the RTL beside release 2.0's: cx and scan_out each edge, sts within the stated bounds
make speed-gate  # release 2.0's layouts timed at 1,500 MHz (after make release-build RELEASE=2.0)
make lane-trial  # one lane synthesized and placed alone at 1,500 MHz
make lanes       # elaboration at L = 3 to 7: only 6 may pass
make release     # the sign-off command's release run, after make signoff
make handoff     # GDS, LEF, Liberty of modes func and shift at SS and FF, netlist, SPEF and SDC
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
