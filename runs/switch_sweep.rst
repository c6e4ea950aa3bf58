Beam switch sweep
=================

The late lookup was found by a mutant proof, not by the bench. We therefore
swept the command spacings and the cache accesses around a switch, to find
the next defect of that kind. Three bench runs were added, each generated
by the reference model (``python3 model/gen_cases.py sweep_full
sweep_queued sweep_access``):

- ``sweep_full``: a full switch commanded at S, and a second BEAM command at
  every edge from S + 1 to S + 40. Offset 0 is the full switch alone, since
  the cfg port takes one beat per edge.
- ``sweep_queued``: commands at S and S + 11 (queued, swap at S + 44), and a
  third command 1 to 40 edges after the queued one, with offset 0 the queued
  switch alone.
- ``sweep_access``: a COEF_WRITE or COEF_READ of the outgoing, the incoming
  or an unrelated beam, ending at every edge from S - 4 to S + 36 of a full
  switch and from c - 8 to c + 36 of a command c queued 11 edges behind a
  full switch, then LUT_WRITE and LUT_READ of the commanded beam ID from
  6 edges before the command to 12 after it.

In the two command sweeps, every scenario runs once with an rx beat at each
swap edge that serves one of its commands and once with the beat one edge
earlier, so both sides of every swap are probed. Every cx beat, reply and
event is compared with the model. Each repetition ends with a switch to a
fresh set with write-back off, so that a wrong set never reaches the cache
and a failure stays in its own scenario. ``model/sweep_failures.py LOG
CASE`` places every mismatch of a log made with ``+max_reports`` in its
scenario. The runs take 29,802, 27,092 and 108,455 edges, and 0.17, 0.09
and 0.41 s in Verilator (the bench of ``make sim``, one thread).

Results
-------

The runs went through ``make sim-open`` on the frozen RTL (rtl/) and on the
patched copy (``make eco-rtl``, then ``make sim-open
BENCH_DIR=build/bench_eco1 BENCH_RTL=...``, with the files of the ECO's
design file), and each failing log again with ``+max_reports=100000``
through ``model/sweep_failures.py``:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Frozen RTL
     - First patch (late lookup alone)
     - ECO 1 (both fixes)
   * - ``late_lookup``
     - FAIL at S + 8, 4 cx beats
     - PASS
     - PASS
   * - ``sweep_full``
     - FAIL at S + 8 only, 7 cx beats (4 and 3 in its two repetitions)
     - PASS
     - PASS
   * - ``sweep_queued``
     - FAIL at queued + 32 (S + 43) only, 14 cx beats and 96 operand-hold
       reports
     - FAIL at queued + 32 only, the same 110 mismatches
     - PASS
   * - ``sweep_access``
     - PASS
     - PASS
     - PASS

The sign-off bench of the frozen design, which has none of these runs, still
passes: ``signoff run signoff/natore_sic.toml --only lock,design,bench --out
build/signoff/bench_frozen`` gave PASS for lock, design (14 items) and bench
(15 items), with bench_switch_cycles 34.

At S + 8 the first wrong beat of ``sweep_full`` is the one at the swap edge
(rx edge 3983, commands at 3949 and 3957), as in ``late_lookup``. Offsets 7
and 9, and every other offset up to 40, pass on both designs.

Second defect
-------------

``sweep_queued`` fails at one offset, on both designs. The first command is
at S, the queued one at S + 11 with its swap at T_B = S + 44, and the third
at S + 43, one edge before that swap. By the specification (Beam switch,
Commands closer than a switch) the third command waits as a new queued
switch with T = max(S + 60, S + 56) = S + 60. The beats up to S + 44 match
the model. From the first beat after S + 60 on, cx differs from the model:

::

  offset 32 swap 44+0: 3 mismatches, first at edge 18982: cx rx edge 18982:
      expected 063aff30015dfeeaf69304670631056f got feb1021402050300f483012300f00568
  offset 32 swap 60+0: 4 mismatches, first at edge 19389: cx rx edge 19389: ...

In the first repetition the commands are at 18916, 18927 and 18959, so the
first wrong beat is at S + 66. The switch-done events match the model, so
the swap takes place with the third command's beam ID and a valid set. A
case built the same way with LMS off and no rx traffic, in which every tap
was read back by WORK_READ after the swap (run once, not kept in
tests/cases), returned all 96 taps of the first command's beam (22) instead
of the third command's (24). The third switch therefore reloads nothing,
and the bank that the first command filled swaps in as the new set. The first
patch of ECO 1 did not touch this path. The cause, a count of 10 edges to
the swap where the engine of the queued switch still reads, is written in
the specification (Beam switch, Defects of releases 1.0 and 1.1), and the
second fix of ECO 1 counts 14. The case stays in the run.

In the last repetition of that offset, the bench of ``make sim`` also
reports 96 changes of the lanes' LMS operands in passes that the
specification gives no update, after the wrong swap. The bench built
without those checks, as the sign-off builds it, reported the 14 cx beats
alone on the patched RTL.

ECO bench
---------

``make sim-eco`` runs every run of the ECO's design file, the parts of its
``switch`` run and the review runs one by one, and the power and gating
runs of ``make sim``, on the patched copy with both fixes. Every run passed
(34 runs, with the bench fix of E1 and the review runs of both fixes). With the first patch alone it failed
on ``sweep_queued``. The ECO's sign-off bench holds twelve runs, so
``spacing``, ``late_lookup`` and the three sweeps run there as one run,
``switch``, which fails on the frozen RTL with 368 mismatches.

The access sweep passes on both designs. To see that it can fail, its case
was generated once with a model in which every cache access runs in the
edge after its packet, whatever switch owns the banks, and replayed on the
patched RTL. The bench failed, first at the COEF_WRITE of the outgoing beam
that ends three edges after the command: its readback returned the written
value, where that model expects the write-back to have overwritten it.

Mutant 103 (Mutant survivors, Survivor 103 on the patched RTL) was applied to the patched copy with
``scripts/mutant_rtl.py``. Every log of ``late_lookup`` and the three sweeps
on it equals that of the patched RTL, so no run separates the mutant.

Not run, and open
-----------------

- The sweeps were not run on a netlist. The sign-off's gate simulation of
  ECO 1 runs them inside ``switch``.
- The queued sweep uses one spacing of the queued command (S + 11). Other
  queued spacings, and a third command against a replacing one, are
  covered only where ``spacing`` and the review runs have them.
- The access sweep places one access per switch, as the host must. Two
  accesses in one switch (``access_drop``) are left to ``cases`` and
  ``config``.
