Clock tree, routing and ECO
===========================

Five layouts were taken from the placed design through the clock tree,
routing and the ECO stage. Slack is in ps at SS in mode func, by the flow's
own extraction; hold is the worse of SS and FF.

====  ===========================================  ================  ============  ==========  =====================
Run   Netlist and settings                         Tree stage        Global route  Routed      After ECO
====  ===========================================  ================  ============  ==========  =====================
R1    first netlist                                -25.7 / +0.7      -3.3          -27.5       +3.4 / +3.5
R2    synthesis writes equivalence hints,          -74.3             -50           -68         -38.3 (TNS -1,637)
      dead logic removed
R3    R2 with the repair settings below            -25.3 / +4.8      -6.8          -16.1       +1.0 / +3.9
R4    RTL 26f3004 (shorter passes), tree slew      -46.5                                       -9.4 (TNS -66.5)
      targets 62/66 ps, ECO margin 8 ps
R5    R4 with SLVT gates on port enables           -11.3 / +5.0      -1.5 / +1.0   -1.6 / -1.3 +6.1 / +3.2
====  ===========================================  ================  ============  ==========  =====================

R1 showed the first cause: the inferred clock gates of the rx port
registers take ``rx_tvalid`` as their enable. With 480 ps of input delay,
the gate's setup of 57 to 65 ps and its clock arriving 180 ps ahead of the
flops it feeds, the path missed by 111 ps before repair. Repair moved the
gates' clock points and sized the enable buffers, and the path closed.

R2 changed the netlist (synthesis now writes the stages that the
equivalence proof reads) and lost 40 ps: the repair stopped early, trading
the last picoseconds against area. R3 let it spend area (an area weight of
10 per period point and repair of every endpoint within reach) and came
back to +1.0 ps, with 107,999 cells, SLVT at 25.5% and 65% utilization at
global route.

Routing: no global-route overflow in any run (the tightest spot 107%, next
to the lookup macro); detailed routing took 20 to 35 s and ended with no
violation and no unrouted net; both supply grids are whole. Port registers
lie within +21.9 ps (SS) and -17.1 ps (FF) of the mean clock arrival.

Not closed in this record: the sign-off timing of R3 reads 4.1 ps worse
than the flow's on one rx input path (see signoff_first.rst), and the clock
slew at TT is 63.5 ps on 7 of 19,528 clock pins. The ECO now keeps 8 ps of
setup margin and the tree's slew targets are the next change; neither was
run through sign-off. The tree's skew moved between runs with the same
inputs (129, 174 and 150 ps), which was not explained.

R4 and R5
---------

R4 took the RTL whose passes end after the last slot of the highest enabled
stream (commit 26f3004) and lowered the tree's slew targets from 70/75 to
62/66 ps, for the clock slew at TT. The deeper tree below each gate moved
the gates of the rx port registers further ahead of their flops, and the
path from ``rx_tvalid`` to their enables missed by 9.4 ps after the ECO;
one port register also sat 34.5 ps ahead of the mean arrival, because the
port alignment had hung it on its gate's output net, where it saw 147 ps of
clock slew. At TT, no register clock pin but that one was over 55 ps.

R5 swaps every gate whose enable is an input port, through buffers alone,
to the SLVT gate of the same size (48 ps of setup at SS against 70), and
the alignment no longer hangs a register on a gate's output. After the ECO
setup is +6.1 ps at SS and hold +3.2 ps at FF, with 109,313 cells, SLVT at
24.9%, no router violation and port registers within 26.0 ps (SS) and
17.2 ps (FF) of the mean arrival. The judge finds nothing.
