Clock tree to derived targets
=============================

At the whole sign-off run on R5 the tree's insertion delay at SS ran from
273.5 to 449.6 ps and its skew was 124 ps. The specification's Clock tree
section now derives targets from the period and the 5% OCV: insertion delay
at most 370 ps at every register, skew over the flops at most 50 ps at SS
and 45 ps at FF, and port registers within 30 ps of the mean arrival. The
runs below took the netlist of commit fc8f49f (two clock gates per lane,
95,155 cells after synthesis) and one detailed placement on the fixed
outline, and went through the routed ECO:

- B1, the tree stage as it stood (commit c0c3941),
- C2, the lane regions lifted while the tree is built, skew bounded, port
  gates swapped first (commit f86fb80),
- C3, C2 with each SRAM repeater chain starting beside its tap's driver
  (commit ab0df49).

Cause
-----

The lanes' cells are held to their columns by inclusive regions. The tree's
buffers belong to no region, and the legaliser kept them out of the lane
columns, so every lane's branch was built in the strips between the
columns, mostly in the 3.4 um strip at the west edge and in the centre
column. In a tree built with the regions in place on the netlist of commit
d0cd3cd, lane 1's datapath gate at x = 71 um drove its first buffer at
x = 114 um and the next level at x = 4.6 um, 36 to 70 um from its
registers, and lane 1's registers had a mean late arrival of 501 ps at SS
against 374 to 420 ps in the other lanes. The tree step of B1 reported::

  [INFO CTS-0901]  Latency 299.4 - 493.2 ps, skew 193.8 ps,
                   largest slew at a register 137.2 ps, wire 79844 um

The port alignment then chased the late branches: it moved 232 port
register clocks in B1. On the netlist of d0cd3cd it had moved the leaf
gates of lane 1's scan-chain heads up to the datapath gate's output, their
registers were clocked 260 ps before the registers that launch into them,
and setup at the tree stage missed by 165.9 ps (``complex_valid`` to
``chain_a_re[27]``). A bound on the builder's skew (40 and 60 ps) changed
nothing while the regions stood, and the builder reported the 166 ps as
within the bound.

Fix
---

The tree stage lifts the lane regions while the tree is built and sets them
again from the same boxes after it. The tree step of C2 and C3 reported::

  [INFO CTS-0901]  Latency 291.7 - 326.3 ps, skew 34.6 ps,
                   largest slew at a register 54.2 ps, wire 46855 um

and the port alignment moved 6 register clocks. The builder's skew is now
bounded by the SS target, so that no branch is skewed on purpose for the
data paths, and the gates on input-port enables take their SLVT cells
before the tree too, so that it is balanced on their delays.

In C2 the latest registers were the cache's, 33 ps after the mean: all
twelve bank SRAM chains tap the cache gate's root net, and their last
repeaters stood up to 50 um from its driver. In C3 each chain has one
repeater more, beside the driver. The cache's registers came 7 ps earlier
and the SRAMs about 13 ps later.

Results
-------

Clock figures are the design figures on the routed layout after the ECO,
with its extraction. Slack is the flow's, worst at each corner: after tree
repair and at global route with placement and route estimates, after the
ECO with the flow's extraction.

===========================================  ==================  ==================  ==================
Figure                                       B1                  C2                  C3
===========================================  ==================  ==================  ==================
insertion at SS (least to greatest)          294.2 to 463.3 ps   277.9 to 326.2 ps   280.0 to 322.0 ps
insertion at FF (least to greatest)          167.5 to 301.0 ps   162.1 to 190.9 ps   162.5 to 191.0 ps
skew at SS / FF                              169.0 / 133.4 ps    48.3 / 28.8 ps      42.1 / 28.5 ps
port registers from the mean, SS / FF        -29.0 / -17.9 ps    -23.8 / -12.4 ps    -23.0 / -12.5 ps
SRAMs from the mean at SS                    -21.2 to +44.9 ps   -16.6 to +68.7 ps   -3.9 to +82.4 ps
tree repair: setup SS / hold FF              -9.5 / -6.4 ps      +2.5 / +5.0 ps      +0.3 / +4.8 ps
global route: setup SS / hold FF             +3.8 / +4.0 ps      +0.2 / -4.1 ps      +4.6 / +3.2 ps
after the ECO: setup SS / hold FF            +6.0 / +5.3 ps      -2.0 / +7.4 ps      +7.7 / +7.3 ps
SLVT share of cells (design figures)         29.5%               14.8%               22.2%
===========================================  ==================  ==================  ==================

C3 meets every target on the routed layout, and its design figures pass;
B1's fail on insertion and skew at SS, skew at FF and its SLVT share. The
flow's judge finds nothing on C3. At global route and after the ECO the
worst setup path of every run is an rx input (``rx_tdata`` to ``rx_data``,
or ``rx_tvalid`` to its gates), which pays 10% of the insertion delay to
OCV and carries the hold cells that FF needs, for example in C2 after the
ECO::

                        328.1  328.1   clock network delay (propagated)
                        480.0  808.1 v input external delay
       1    5.6   27.4   11.4  819.5 v rx_tdata[55] (in)
       1    0.8   24.7   60.7  880.1 v input16105/Y (HB2xp67_ASAP7_75t_R)
       1    0.9   31.8   84.8  965.0 v hold26465/Y (HB3xp67_ASAP7_75t_R)
                        262.9 1003.6   clock network delay (propagated)
                                -2.0   slack (VIOLATED)

C2 and C3 differ only in thirteen SRAM chains, yet their setup after the ECO
is 9.7 ps apart, and B1's far worse tree ends within 2 ps of C3. At these
margins the repairs move the worst slack by more than the tree does, so the
gain in slack of this change is not shown by these runs, and neither is
the fall in the SLVT share. What the tree gains is shown: 141 ps less
greatest insertion delay at SS on the routed layout, a quarter of the skew
at SS and a fifth at FF, 41% less clock wire and a largest clock slew of
54 ps at a register at the tree step, against 137 ps.

Repeatability
-------------

C3's tree stage run at eight threads and at four from the same database
gave byte-identical DEFs, as did C2's run twice at eight threads, the global
placement at eight and at four threads, and synthesis run twice. The skew
of 129, 174 and 150 ps that earlier sessions reported was not reproduced
with fixed inputs. The inputs of those runs cannot be recovered, and the
netlist changed between them, so their spread is not explained. Two
runs of the whole flow from the inputs of commit 9fbe7a6 at eight threads,
a trial and the sign-off run of runs/signoff_r6.rst, gave byte-identical
routed DEFs after the ECO.

Not run or open
---------------

- The SRAMs are clocked up to 82 ps (C3) after the mean at SS, since every
  tap lies on the cache gate's branch near the centre of the die. The
  figures report the offsets but hold them to no target. A copy of the
  cache gate beside each pair of lane columns would shorten the far chains
  and was not tried.
- The chain delay that chooses the tap (``sram_clock_delay``) was not
  refitted for the extra repeater; every bank chain takes the earliest net
  of the branch either way.
- Aligning the port registers to 15 ps instead of 22 left 150 of them more
  than 30 ps from the mean, which itself moved by 35 ps, since the
  alignment moves whole gates; it was dropped. The tree builder's own
  balancing (``repair_clock_tree``) after the SRAM taps was dropped too: its
  estimate read 181.5 ps of skew before its round and 175.1 ps after, on a
  tree whose flops spread over 51 ps in the layout tool's estimate, and the
  tree repair stage gained nothing from it (-0.3 ps of setup against -0.2).
- The design figures with placement parasitics (OpenROAD's estimate) read
  the insertion delay about 20 ps higher than the extracted layout: C2
  missed 370 ps there (372.1 ps) and met it routed (326.2 ps).
- Sign-off, the equivalence check and the project's other own checks were
  not run on these layouts, and ``make checks-bad`` was not run whole: its
  two design-figure cases were run by hand and failed as listed. The
  flow's judge ran on C3 only.
