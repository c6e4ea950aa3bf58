Mutant survivors
================

The sign-off's mutants group ran on the RTL of commit d0cd3cd, the first
with the lanes' token and datapath gates:
``signoff run signoff/natore_sic.toml --only mutants -j 4`` (signoff 1.6d,
four cores, 470 s), from a checkout of that commit. It passes, with 29 of 30
caught in the draw over all modules (26 needed) and 17 of 20 in the control
draw (14 needed)::

  PASS  mutants      2 of 2 items passed, 470 s
    note: survivor 25 (all): rtl/sic_lane.sv:518: g_lane[0].u_lane.chain_b_valid stuck at 1
    note: control: set aside by rule, without proof, and redrawn: 94. Each changes only a
          RAM's idle pins, unused reads or order of words, or scan mode
    note: survivor 90 (control): rtl/sic_cfg.sv:588: 'slot_opcode[s] == OP_COEF_READ'
          stuck at 1, in the logic of u_cfg.coef_fill
    note: survivor 103 (control): rtl/sic_lane.sv:263: '~lms_bank' stuck at 1 in
          'lms_write & (lms_slot == 5'(s)) & ~lms_bank', in the logic of
          g_lane[5].u_lane.g_slot[7].hit_lms_zero
    note: survivor 108 (control): rtl/sic_switch.sv:225: u_switch.g_entry[0].created_here
          inverted as the condition of 'if (created_here) begin', in the logic of
          u_switch.entry_out_slot


The group proved mutants 16, 96, 97, 102 and 110 unobservable and replaced
them. The survivors 90, 103 and 108 are those of the R5 sign-off run, at the
same places. Survivor 25 is new with the datapath gate.

A second run on commit 3eaad8a, whose RTL (bc07ddd) removes outputs and
registers that nothing reads, passes with 30 of 30 and 17 of 20 (461 s). Its
survivors are 90, 103 (now at ``rtl/sic_lane.sv:274``) and 108. Survivor 25
is gone, because lane 0's ``chain_b_valid`` is now a constant.

A third run on commit 5cee651 (release 1.0, whose RTL is that of 3eaad8a),
with the same command and four cores, passes with 30 of 30 and 17 of 20
(356 s). It proved four mutants of the control draw unobservable, set 94
aside by the RAM rule and left 90, 103 and 108, at the places above. Its
``mutants.csv`` gives the mutants of the same units that the bench catches,
two of which serve below as failing inputs:

- 111, ``rtl/sic_cfg.sv:589``: ``work_rvalid`` stuck at 1 in ``work_fill[1]``,
  caught by ``test=config``
- 26, ``rtl/sic_lane.sv:657``: bit 15 of lane 5's real LMS sum stuck at 1,
  caught by ``test=flood``

Each survivor changes one cell of the flattened design. The mutated netlist
of the run (``mutated.v``) shows which one, and ``scripts/mutant_rtl.py``
writes the same change back into a copy of the RTL, guarded by the lane's
``INDEX`` or the generate index where the module has several instances. The
script holds the edits of 90, 103 and 108 at the lines of 3eaad8a, and those
of 111 and 26.

Why no test catches them
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 42

   * - Mutant
     - Change in the RTL
     - Why the ports cannot show it
   * - 90
     - ``coef_fill[1]`` no longer tests that slot 1 holds a COEF_READ.
     - The cache returns ``coef_rvalid`` only for a COEF_READ in flight, and
       a dropped read gets no data. When ``coef_target`` is 1, either the
       head is slot 1 and waits for a COEF_READ, or slot 0 does not, so the
       read in flight is in slot 1. The opcode test is then always true.
       Proved below at the ports of the configuration unit and the cache.
   * - 103
     - In lane 5, an LMS write to slot 7 of bank one also writes slot 7 of
       bank zero.
     - Bank zero is then the pending bank. A valid switch reloads every slot
       of it (row 3 at S + 28) after the last LMS write of the old set
       (lane 5, slot 7 at S + 18), and a switch to a set that is not valid
       reads zero from the bank, both in the estimate and in WORK_READ.
       This fails for one spacing of commands, in which the unmutated
       design breaks the specification too (see the late lookup below).
   * - 108
     - Entry 0's write-back slot loads in every edge but the one that
       creates the entry.
     - A full switch is created only with no other entry valid and no swap
       in the edge before, the active set stays the same until its own swap,
       and the slot is read when its engine starts, ten edges after the
       creation. In that edge both designs hold the same slot. Proved below
       at the switch sequencer's ports.

Proofs at the block's ports
---------------------------

``make equivalence-mutant-N`` (under its earlier name when these jobs
ran) proves the mutated RTL against the synthesised netlist of the
unmutated RTL, from the reset (``rst_n`` low for eight edges, ``scan_en``
held low), with the hints of that synthesis. The jobs below ran on the RTL of
commit fc8f49f, which differs from d0cd3cd only in ``sic_cache`` and
``sic_pkg``, so the files of the survivors are the same in both. They ran
from job files with the keys that the target writes, with two threads. They
were not repeated on 3eaad8a or 5cee651.

.. list-table::
   :header-rows: 1
   :widths: 8 30 50

   * - Mutant
     - Job
     - Verdict of the equivalence checker
   * - 25
     - ``make equivalence-mutant-25``
     - left undecided after 1,500 s, its whole budget
   * - 90
     - ``make equivalence-mutant-90``
     - left undecided after 1,200 s: it found no relation between the
       registers within 1,103 s, and 65 compare points differ with the
       registers paired by name or behaviour
   * - 103
     - ``make equivalence-mutant-103``
     - left undecided after 900 s, its whole budget
   * - 108
     - the same job on commit d0cd3cd, with an unknown of the golden taken
       as either value, and four threads
     - left undecided after 900 s: it found no relation between the
       registers, with the ten bits of ``entry_out_slot`` in the golden left
       without a partner

Mutants 25 and 90 were also run in the mode of the synthesis proof, which
claims less (each power-up of the netlist acts as one of the mutated RTL's).
The checker left both undecided at the end of a 900 s budget. The mutated
``sic_switch`` of 108 against a synthesis of the unmutated one, with ``rst``
high for eight edges, was left undecided after 600 s, with no run found in
which the two designs part.

Proofs at the ports of units
----------------------------

``scripts/mutant_unit_proof.py NUMBER UNIT ROOT OUT`` builds a miter in Yosys
of the unmutated and the mutated copy of one unit, or of a group of units
joined as in the top (``tests/cases/mutant_units/unit_*.sv``), and compares
every output in every edge. The miter starts from zeros and leaves every
input free, ``rst`` included. It is built as follows:

- Each unit clock gate becomes a load enable on ``clk``, which is what the
  ICG does with its test enable low.
- Each macro is seen through what changes its contents: the enable, the
  write strobe, the address of an access and the data of a write. These
  pins are outputs of the miter. The read data is a free input that both
  copies share, which holds as long as those pins agree. A proof with free
  read data also holds with the real SRAMs.
- The registers take their zero start before any optimisation. Without that,
  Yosys folds a register that can only set itself into a constant, which
  made one of the checks below pass with a constant output. Every figure
  below is from runs after the fix.

ABC then merges the registers that both copies share, searches for a
difference to 40 edges, and runs property-directed reachability for up to
900 s. Only a proof passes. The runs below are from the scripts of this
record's commit, on the RTL of 5cee651, except the run of 26, which is from
the same miter before the search step was added (the proof step alone). Its
miter was then searched on its own with ABC's ``bmc3``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 48

   * - Mutant
     - Unit or group
     - Result
   * - 108
     - ``sic_switch``
     - proved in 1.6 s
   * - observable
     - ``sic_switch``
     - differs at edge 33 (``ev_swap`` held low, which the ports show)
   * - 90
     - ``unit_cfg_cache``
     - proved in 166 s (478 s with the miter build and the search)
   * - 111
     - ``unit_cfg_cache``
     - differs at edge 5
   * - 103
     - ``unit_lane_switch``
     - differs at edge 9
   * - 103
     - ``unit_switch_lanes``
     - undecided after 900 s
   * - 26
     - ``unit_switch_lanes``
     - undecided after 900 s; a separate search with a 2,400 s limit
       found no difference within 45 edges

The group of 90 is the configuration unit and the cache, with the switch
sequencer's outputs, the lookup's replies and the status events free. With
111, which the bench catches, the same miter differs five edges after a
start of zeros.

Survivor 103 needs more than its lane and the switch sequencer. In the group
``unit_lane_switch`` (lane 5, the switch sequencer, and the cache's reload
wiring at six lanes) the miter differs after nine edges: a free token
carries bank one and an update for slot 7, and a free row request then reads
slot 7 of bank zero. In the top the token comes from the pass control and
the row request from the cache. The group ``unit_switch_lanes`` therefore
adds the cache, the transmit reference unit, the receive path's pass start
and the token path of lanes 0 to 4, with the data of lanes 0 to 4 free. That
miter was left undecided, and so was its run with mutant 26, which the bench
catches: the difference needs a valid set, a pass with updates and a second
switch, deeper than the search reaches in its limits, and the lane's
multipliers slow every step.

Survivor 103: the extra write is never read
-------------------------------------------

Mutant 103 only adds a write to one register (slot 7 of lane 5's bank
zero). ``scripts/mutant_unread_proof.py CHECK ROOT OUT [NAME=VALUE ...]``
therefore proves it on the unmutated units alone, with a checker
(``tests/cases/mutant_units/check_lane_write.sv``) around the group
``unit_switch_lanes``. The checker tracks when the slot may differ from the
unmutated bank (set by the extra write, cleared by a fill or an LMS write
of bank zero) and when lane 5's row register holds it, and raises ``bad``
on any use then: an operand fetch of the slot from bank zero, a WORK_READ
capture of lane 5's half that holds it, or a write-back write. As long as
``bad`` stays low, every other register and every output of the mutant
equals the unmutated design's, by induction over the edges. The proof
leaves the receive buffer's ``full`` free, which only withholds pass starts.
It searches to 160 edges (up to 1,200 s) and then runs property-directed
reachability for up to 3,600 s.

.. list-table::
   :header-rows: 1
   :widths: 32 48

   * - Run
     - Result
   * - ``check_lane_write``
     - no ``bad`` within 117 edges (the search's 1,200 s), then undecided
       after 3,600 s of property-directed reachability
   * - ``check_lane_write SKIP_LATE_LOOKUP=0``
     - ``bad`` at edge 100: the late lookup below
   * - ``check_lane_write EXTRA_SLOT=6 TRIGGER_BANK=0``
     - ``bad`` at edge 95 (an extra write into the active bank, which the
       next pass reads), the failing input of this check

Survivor 103 on the patched RTL
-------------------------------

We applied mutant 103 to the RTL of ECO 1 with the late-lookup fix alone
(the copy that ``make eco-rtl`` patched in build/eco1/rtl at the time), with
``scripts/mutant_rtl.py 103`` run on a copy of that folder under build/, and
built the bench of ``make sim`` on it. The runs ``late_lookup``,
``sweep_full``, ``sweep_queued`` and ``sweep_access`` gave the same log on
the mutant as on that RTL: three passed on both, and ``sweep_queued``
failed on both with the same 110 mismatches, the defect of a command one
edge before a queued swap that the second fix of ECO 1 mends.

The mutant check of sign-off then ran on the configuration of ECO 1, with
both fixes and its bench, whose run ``switch`` holds ``late_lookup`` and
the sweeps (``signoff run signoff/natore_sic_eco1.toml --only
lock,design,bench,coverage,mutants``): it passed with the same three
survivors, 90, 103 and 108. No run separates mutant 103 on the patched RTL
either. Its extra write goes to the bank that the next switch reloads
before any pass reads it, and the only case seen to expose it, a set that
swaps in without its reload, no longer occurs on the patched RTL.

Draw on the RTL of release 2.0
------------------------------

With the fix of ECO 1 in rtl/ and release 1.2's bench in tb/, the function
groups ran again (``make function``, that is ``signoff run
signoff/natore_sic.toml --only lock,design,bench,coverage,mutants``, 172 s
for the mutants group). The group passed with 2 of 2 items, set aside 94
by the RAM rule, and left the same three survivors of the control draw::

  PASS  mutants      2 of 2 items passed, 172 s
    note: survivor 90 (control): rtl/sic_cfg.sv:588: 'slot_opcode[s] == OP_COEF_READ'
          stuck at 1, in the logic of u_cfg.coef_fill
    note: survivor 103 (control): rtl/sic_lane.sv:274: '~lms_bank' stuck at 1 ...
    note: survivor 108 (control): rtl/sic_switch.sv:234: u_switch.g_entry[0].created_here
          inverted as the condition of 'if (created_here) begin'

Survivor 108 moved by the nine lines that the fix adds ahead of it, and
``scripts/mutant_rtl.py`` holds its edits and the observable edit at the
new lines (each of the six edits applies to the current RTL). The
judgements above stand: each survivor changes the same logic as before,
and no RTL change since touches it. The equivalence jobs of the survivors
were not run again on this RTL.

Draw on the RTL of the speed grade
----------------------------------

The RTL of the speed grade (commit 53ef6c8) differs from release 2.0's in
one register of the top level, the receive data register, which loads in
every edge. The function groups ran again on it (``make function`` in a
clean clone of commit 981eca1, 236 s for the mutants group) and passed
with 2 of 2 items. The draw set aside 94 by the RAM rule and left the same
three survivors of the control draw, at the same lines::

  PASS  mutants      2 of 2 items passed, 236 s
    note: survivor 90 (control): rtl/sic_cfg.sv:588: 'slot_opcode[s] == OP_COEF_READ'
          stuck at 1, in the logic of u_cfg.coef_fill
    note: survivor 103 (control): rtl/sic_lane.sv:274: '~lms_bank' stuck at 1 ...
    note: survivor 108 (control): rtl/sic_switch.sv:234: u_switch.g_entry[0].created_here
          inverted as the condition of 'if (created_here) begin'

None of the three lies in the logic that the change touches, so the
judgements above stand. The equivalence jobs of the survivors were not run
again on this RTL. The lockstep bench (``make lockstep``) was also run
with each survivor written into a copy of the RTL, on seeds 1 to 8, and
showed no difference at any port, which fits the judgements and proves
nothing.

The late lookup
---------------

The first run of the checker, without the exclusion, raised ``bad`` at edge
100. The trace is a full switch whose target is replaced by a command eight
edges after the one that started it, with the replacing lookup landing in
the edge where the engine starts. The engine then takes the first command's
lookup word (here one that is not good, so nothing is reloaded), while the
entry, and at the swap the set, takes the second one's. Bank zero becomes
the valid active set with the coefficients that it held before, and slot 7
holds the extra write of the mutant.

The plan (Beam switch, Commands closer than a switch) lets a command at
``c_B <= S + 10`` replace the target of the running full switch, with its
lookup used for the reload. With ``c_B = S + 8`` the lookup lands in the
start edge, where neither the engine's start (which reads the entry before
the load) nor the path for a lookup after the start (which needs the entry
already started) takes it. Commands at ``S + 7`` and ``S + 9`` are served
correctly. A bench case built with the reference model's case builder (two
commands at offsets 0 and 7, 8 or 9, seven rx beats around the swap, then
a WORK_READ), run on the unmutated RTL in the simulator, gave:

.. list-table::
   :header-rows: 1
   :widths: 20 20 40

   * - Second command
     - Bench
     - Mismatches
   * - S + 7
     - PASS
     - none
   * - S + 8
     - FAIL
     - 4 cx beats (rx edges 837 to 903) against the model, and no probe
       sees the new set
   * - S + 9
     - PASS
     - none

The bench's ``spacing`` run uses offsets 1, 10, 11, 12 and more, but not 8,
so the sign-off bench of the frozen design passes. The run ``late_lookup``
(``tests/cases/late_lookup``) now holds the case, and the sign-off bench of
ECO 1 runs it within ``switch``.

Draw on the RTL of the port repairs
-----------------------------------

The port repairs add the SRAM hold term to every SRAM wrapper and the
switch-done and WORK_READ logic of commit a85eb89. The mutants group of
the whole sign-off of ``natore_sic`` on P1 (``make signoff`` from a clean
checkout, runs/port_repairs.rst) passed with 29 of 30 in the draw over all
modules and the same three control survivors::

  PASS  mutants      2 of 2 items passed, 4284 s
    note: survivor 9 (all): rtl/sic_sram_256x32.sv:21: u_cache.g_bank[0].u_bank_even.hold
          stuck at 0 in '~hold', in the logic of u_lut.u_sram.read_data
    note: survivor 90 (control): rtl/sic_cfg.sv:610: ...
    note: survivor 103 (control): rtl/sic_lane.sv:274: ...
    note: survivor 108 (control): rtl/sic_switch.sv:235: ...

Survivor 9 takes the hold term out of the lookup SRAM's enable. The
sign-off bench never writes the lookup SRAM within two edges of a reset,
so it passes. The directed run ``reset_write`` (tb/natore_sic_directed_tb.sv,
``make sim``) does: on a copy of the RTL with ``~hold`` replaced by
``~1'b0`` in rtl/sic_sram_256x32.sv, built and run by hand in the simulator,
it fails at its first case::

  MISMATCH edge 40: LUT_READ of 16: expected b0000020 got f1000128
  reset write: LUT_WRITE ending at s + 0, case 0, carried out

The directed runs cannot join the sign-off bench, whose file and cases are
locked, so survivor 9 stays a survivor of the sign-off's draw.

Open
----

- The late lookup is a defect of the unmutated design of releases 1.0 and
  1.1 against the plan: a replacing BEAM command exactly eight edges after
  the command of a full switch reloads the pending bank from the first
  command's lookup word. ECO 1 (release 1.2) mends it; the frozen RTL keeps
  it.
- Survivor 103 is seen at the ports only through that defect: with it, the
  unmutated design already fails the bench case, so no bench run can catch
  the mutant while every run passes without it. Outside it, the checker
  raised no ``bad`` within 117 edges of a start of zeros, and its proof was
  left undecided after 3,600 s. Survivor 103 therefore stays listed with
  its three attempts: the equivalence checker at the block's ports
  (undecided), the miters of two groups (a difference with free tokens and
  row requests, undecided with their sources) and the unread-write checker
  (undecided). On ECO 1, whose RTL no longer has the defect, the sign-off's
  mutant check leaves it a survivor too.
- Survivor 90 has a proof at the ports of the configuration unit and the
  cache, and 108 at the switch sequencer's. Both start from zeros, not from
  every power-up followed by a reset, and neither is the equivalence
  checker's.
- All three stay survivors of the sign-off's draw, whose bars are met with
  them. The sign-off's own proof replaces a mutant only within its own
  budget.
- The miter of ``unit_switch_lanes`` is not seen to fail on a bad input
  within its limits (mutant 26 was left undecided), so it decides nothing
  either way.
- ``make equivalence-synth`` was not run on fc8f49f. On d0cd3cd, the same
  job with the hints of a fresh synthesis was left undecided after 310 s,
  asking for the reset to be named.
