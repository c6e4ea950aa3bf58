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

Each survivor changes one cell of the flattened design. The mutated netlist
of the run (``mutated.v``) shows which one, and ``scripts/mutant_rtl.py``
writes the same change back into a copy of the RTL, guarded by the lane's
``INDEX`` or the generate index where the module has several instances. The
checker's jobs below ran on the RTL of commit fc8f49f, which differs from
d0cd3cd only in ``sic_cache`` and ``sic_pkg``, so the files of the four
survivors are the same in both. They were not repeated on 3eaad8a. The
script now holds the edits of 90, 103 and 108 at the lines of 3eaad8a, and
that of 25 was dropped with its register.

Why no test catches them
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 42

   * - Mutant
     - Change in the RTL
     - Why the ports cannot show it
   * - 25
     - Lane 0 reads its ``chain_b_valid`` as 1.
     - At six lanes the only reader is the busy term of lane 0's datapath
       gate (lane 0's ``sum_out_b_valid`` goes nowhere), so the gate stays
       open after reset. This is a power-only change. A register below the
       gate then takes edges in which the unmutated lane holds it, and it
       then loads either the value that it holds or one that is reloaded
       before it is read, as long as the unmutated gate is open for every
       load whose value is read later, which its enable is built for.
   * - 90
     - ``coef_fill[1]`` no longer tests that slot 1 holds a COEF_READ.
     - The cache returns ``coef_rvalid`` only for a COEF_READ in flight, and
       a dropped read gets no data. When ``coef_target`` is 1, either the
       head is slot 1 and waits for a COEF_READ, or slot 0 does not, so the
       read in flight is in slot 1. The opcode test is then always true.
   * - 103
     - In lane 5, an LMS write to slot 7 of bank one also writes slot 7 of
       bank zero.
     - Bank zero is then the pending bank. A valid switch reloads every slot
       of it (row 3 at S + 28) after the last LMS write of the old set
       (lane 5, slot 7 at S + 18), and a switch to a set that is not valid
       reads zero from the bank, both in the estimate and in WORK_READ.
   * - 108
     - Entry 0's write-back slot loads in every edge but the one that
       creates the entry.
     - A full switch is created only with no other entry valid and no swap
       in the edge before, the active set stays the same until its own swap,
       and the slot is read when its engine starts, ten edges after the
       creation. In that edge both designs hold the same slot.

Proofs
------

``make eqcheck-mutant-N`` proves the mutated RTL against the synthesised
netlist of the unmutated RTL, from the reset (``rst_n`` low for eight edges,
``scan_en`` held low), with the hints of that synthesis. The jobs below were
run from job files with the keys that the target writes (compared with the
target's own file for mutant 90), with two threads and the budget shown.
None decided.

.. list-table::
   :header-rows: 1
   :widths: 8 22 12 48

   * - Mutant
     - Command
     - Budget
     - Verdict
   * - 25
     - ``make eqcheck-mutant-25``
     - 1,500 s
     - INCONCLUSIVE (exit 2): the wall budget ran out
   * - 90
     - ``make eqcheck-mutant-90``
     - 1,200 s
     - INCONCLUSIVE (exit 2): no relation between the registers was found
       within 1,103 s; 65 points differ with registers paired by name or
       behaviour
   * - 103
     - ``make eqcheck-mutant-103``
     - 900 s
     - INCONCLUSIVE (exit 2): the wall budget ran out
   * - 108
     - the same job on commit d0cd3cd, with ``golden_x: dont_care`` and
       four threads
     - 900 s
     - INCONCLUSIVE (exit 2): no relation between the registers was found,
       with the ten bits of ``entry_out_slot`` in the golden left without
       a partner

Mutants 25 and 90 were also run in mode ``replace``, the mode of
``eqcheck-synth``, which claims less (each power-up of the netlist acts as
one of the mutated RTL's). Both ended INCONCLUSIVE (exit 2) at the end of a
900 s budget.

Because mutant 108 stays inside ``sic_switch``, it was also checked at that
unit's ports, where a proof holds under any inputs, also any ``rst``. The
checker did not decide this either: the mutated unit against a synthesis of
the unmutated one, in the same mode with ``rst`` high for eight edges, ran
out of its 600 s with INCONCLUSIVE (exit 2), and found no run in which the
designs part. ``scripts/mutant_unit_proof.py`` then builds a miter of the unit and
its mutant in Yosys, with the unit clock gate as a load enable on ``clk``,
and runs ABC's property-directed reachability on it from a start of zeros::

  $ python3 scripts/mutant_unit_proof.py 108 sic_switch . OUT
  mutant 108 in sic_switch: Property proved.  Time =     1.90 sec
  $ python3 scripts/mutant_unit_proof.py observable sic_switch . OUT
  mutant observable in sic_switch: Output 0 of miter "miter" was asserted in frame 46.  Time =    17.01 sec

These two lines are from commit 3eaad8a; on fc8f49f the same runs gave the
proof in 1.61 s and the difference in frame 33.

The second run holds ``ev_swap`` low, which the ports show, and the script
fails on it as it must.

Open
----

- All four stay survivors of the draw on d0cd3cd, and 90, 103 and 108 of
  that on 3eaad8a. The bars are met with
  them. By the reasoning above none of them is seen at the ports, so no
  bench check was written for them.
- Mutant 108 has a proof by the open tools at its unit's ports. The start
  state is all zeros, not every power-up followed by a reset, and the
  proof is not the equivalence checker's.
- Mutants 25, 90 and 103 rest on the reasoning above alone. Each needs a
  relation between units (the datapath gate's enable and the loads below
  it, the cache's read in flight and the reply queue, the switch schedule
  and the lane's banks), which neither the checker nor the sign-off's own
  proof found within its budget.
- ``make eqcheck-synth`` was not run on fc8f49f. On d0cd3cd, the same job
  with the hints of a fresh synthesis ended INCONCLUSIVE (exit 2) after
  310 s, asking for the reset to be named.
