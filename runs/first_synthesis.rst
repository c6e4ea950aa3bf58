First synthesis and the lane count
==================================

The first synthesis of the whole RTL at LANES = 6, at the slow corner with
clock gating inferred, gave 106,189 cells with RVT alone and missed the
clock by an estimated 112 ps. With SLVT allowed beside RVT it gave 92,346
cells (18,985 registers) and missed by an estimated 41 ps, on the path from
the configuration unit's ``sts_tlast`` register to its port.

The specification sets the lane count to the value whose count comes
nearest 85,000 among those that keep 61.44 Msps, that is 5, 6 or 7. LANES = 5
was synthesized with the same settings and gave 112,235 cells (21,871
registers): its reload select network maps every macro word to a lane of
another column, and each lane keeps a history of eight samples. LANES = 7
adds a lane and the same select network, so it lies above 6. LANES = 6 is
therefore kept.

=========  ========  =========  ===================
LANES      Cells     Registers  Estimated miss (ps)
=========  ========  =========  ===================
6 (RVT)    106,189   18,985     112
6          92,346    18,985     41
5          112,235   21,871     62
=========  ========  =========  ===================

Per unit at LANES = 6 (the flow's synthesis with RVT, LVT and SLVT, 95,445
cells): a lane has 13,742 to 14,254 cells against the plan's 12,000 to
13,000, and the central units 10,433 against 8,000. The registers are
19,523 against the plan's 13,500: each lane holds 1,024 bank bits, the
history and its 8-bit copies, the error registers and the pipeline of a
row interpolator that takes a whole row (two taps, I and Q) per cycle, so
that two switches can follow each other 10 edges apart.

Nothing was unchecked in these figures beyond what the estimate leaves out
(wires and the clock tree).
