Flow timing against sign-off timing
===================================

On layout R6 the flow's ECO stage read +6.5 ps of setup at SS in mode func,
and sign-off read +2.4 ps on the same path, from ``rx_tdata[108]`` through
its input buffer and hold buffer to ``rx_data[108]``. The ECO therefore
repaired against figures that were better than sign-off's by about the
margin that was left. We compared the two on the R6 database (the build of
release 1.0, commit e7034bd, whose stage inputs equal those of commit
5cee651):

- the sign-off slack check alone, ``signoff run signoff/natore_sic.toml
  --only slack -j 4`` (signoff 1.6d), with its parasitics and timing reports,
- the flow's reports of the routed layout (``make flow-results``),
- both SPEF files net by net, and the layout tool's extraction under each of
  its settings that could matter,
- the flow's timer on sign-off's own SPEF.

Cause
-----

Sign-off extracts the DEF once with OpenROAD's extractor and the platform's
rules, and times every mode and corner on that one file: its SS, FF and TT
files are the same bytes, so there is no corner scaling or temperature in
the parasitics. The flow extracted the database with the layout tool's own
extractor, from the same rules file. Both read one SPEF for all corners and
take the derates from the constraints.

The two extractions agree on resistance (sign-off's is 2% higher on the
median net, and 16.6 against 16.0 ohm a via in a fit over all routed nets)
and differ in capacitance. A least-squares fit of each net's total
capacitance against its routed length on each layer, over the 29,423 nets
of R6 longer than 5 um, gives:

=====  ==================  ======================  ==========
Layer  Flow (fF/um)        Sign-off (fF/um)        Flow over
=====  ==================  ======================  ==========
M2     0.235               0.203                   +16%
M3     0.139               0.129                   +7%
M4     0.200               0.188                   +6%
M5     0.196               0.185                   +6%
M6     0.177               0.178                   -1%
M7     0.176               0.183                   -4%
=====  ==================  ======================  ==========

Over all loaded nets the flow had 158.5 pF against sign-off's 146.7 pF. The
flow also split the capacitance differently: a third of a long net's
capacitance was coupling in the flow's file, over half in sign-off's. The
timers ground every coupling, so only the total counts.

The net from the input buffer of ``rx_tdata[108]`` to its hold buffer runs
63 um on M7:

=========  ==========  ============  =============  ==========
SPEF       R (ohm)     Ground (fF)   Coupling (fF)  Total (fF)
=========  ==========  ============  =============  ==========
Flow       962         2.98          9.40           12.38
Sign-off   969         2.96          10.74          13.70
=========  ==========  ============  =============  ==========

At sign-off the hold buffer's input slew is 115 ps against 102 ps in the
flow, and the path splits up as follows (ps, SS). The last column is what
each part adds to the flow's slack over sign-off's.

===========================================  ======  ========  ======
Part                                         Flow    Sign-off  Gain
===========================================  ======  ========  ======
launch reference (budget's register, late)   323.1   322.2     -0.9
port and input buffer                        83.7    84.7      +1.0
hold buffer ``HB1xp67`` with its input wire  59.2    65.8      +6.6
capture clock                                268.4   271.2     -2.8
library setup time                           34.6    34.7      +0.1
setup slack                                  +6.5    +2.4      +4.1
===========================================  ======  ========  ======

Of the capture clock's 2.8 ps, 2.1 ps lie in the stages that drive the
tree's top two nets. Their capacitance and resistance agree within 2.4% in
the two files, but sign-off's lumps each net's resistance into fewer, longer pieces
(25 against 65 on the root net), and the flow's timer reads the same later
arrival (1011.8 ps) from sign-off's file. In mode shift at SS the flow read
7.3 ps less than sign-off on the worst path, from ``cfg_tvalid`` to the
clock gate ``clockgate$_23``: the port net and the input buffer's net run
mostly on M5 and M3, where the flow's capacitance is higher, and the path
took 4.2 ps longer in the flow.

We tried the layout tool's extraction with a wider coupling reach (10
tracks), a context depth of 5 layers, the coupling threshold and resistance
limit of sign-off's run (0.1 fF, 50 ohm) and the platform's via resistance
set on the cut layers. None changed a single value of its SPEF. Its three
older engines (``set_extraction_version``) closed less than half of the gap
(M3 to M5 still 5 to 7% over, the M7 net 13.00 fF). The rules file is
written for OpenROAD's extractor, which reads it as intended, so that is
the extraction we take as right.

Other settings were read and need no change. The ``set_wire_rc`` lines ahead
of ``read_spef`` in the ECO and timing sessions only price nets that the
SPEF lacks, and the only such drivers are 228 outputs with no load, with
either SPEF. With sign-off's SPEF the flow's timer agrees with sign-off
within 0.03 ps on the worst hold path of every mode and corner, so derates
and the reading of the file are the same.

Fix
---

- The routed stages (14_detail_route and 15_eco) are extracted from their
  DEF in an OpenROAD session, with the platform's rules, and each cut layer
  takes the platform's via resistance, which the technology LEF lacks. On
  the final R6 layout the SPEF is byte for byte that of sign-off, but for
  its date line. One extraction takes 40 s.
- The timing reports stop when a net with loads has no parasitics, since
  the extraction now reaches the database by net name through the DEF. A
  SPEF with two nets taken out stops the session, as it must.
- The ECO's setup margin is now 5 ps as sign-off should read it, and the
  repair aims 2.5 ps beyond it (below). The 5 ps allowance for the
  extraction is gone.

Port budgets
------------

On sign-off's own SPEF the flow still read the ``rx_tdata[108]`` path at
+0.4 ps against +2.4 ps, and the ``cfg_tvalid`` path in shift 2.0 ps lower.
All of it is the launch reference. The port budgets count from the register
whose clock arrival, midway between early and late, lies nearest the mean
arrival. The two timers find means 0.012 ps apart (298.077 and 298.089 ps),
and pick ``g_lane[1].u_lane.g_history_lane.x_current[57]`` (late arrival
324.1 ps) and ``u_rxpath.cx_tdata[103]`` (322.2 ps). On R6, 189 registers
lie within 0.05 ps of the mean, with late arrivals from 319.8 to 324.6 ps,
so a port path can read up to about 2.5 ps better or worse in the flow than
at sign-off, whatever the extraction. The ECO repairs setup to 7.5 ps, so
that sign-off keeps at least the 5 ps margin on such a path.

In the layout tool the constraints' helper also counts the 13 SRAM clock
pins into the mean, because the instance property by which it leaves
macros out is false there for these SRAMs (298.077 ps with them, 298.055 ps
without). That moves the mean by 0.02 ps. Without the SRAMs the flow's pick
would be yet another register, so this is not what sets the gap.

ECO again on R6
---------------

The ECO ran again on R6's routed database (14_detail_route) with the new
extraction, then the extraction and reports of the result (``make
THREADS=4 flow-results``, 2 min 48 s). The ECO found::

  ECO setup 2.0 ps, hold 5.8 ps, 1 electrical violations
  ECO 97 new or resized cells are legalised, 105672 held in place

Setup was closed by turning the input buffers of ``rx_tdata[108]`` and
``rx_tdata[65]`` from RVT to LVT. Hold repair then padded 335 endpoints that
met hold by a narrow margin, with 52 hold buffers and 42 resized cells
(R6's own ECO padded 226 with 35 and 16). The router ended with
no violation, the judge (``make flow-judge``) finds nothing, and the
layout has 105,769 cells with 22.07% SLVT. The sign-off slack check with
its own output folder then passed (36 of 36 items)::

  PASS  slack        36 of 36 items passed, 903 s
  figures: period_ns=0.7407 setup_slack_ns=0.00887 hold_slack_ns=0.006612

The worst setup path at SS is now ``rx_tdata[96]`` to ``rx_data[96]``,
+7.0 ps in the flow and +8.9 ps at sign-off. Its data and capture times
agree to 0.1 ps, and the 1.9 ps is the launch reference above.

Worst slack in ps of each mode and corner, flow against sign-off. The
third column is the flow's extraction and timing of R6's final layout
without the ECO run again. The flow and sign-off find the same worst path
in every row but one: before the fix the flow's worst hold path at FF was ``g_lane[4]`` ``blend_total[76]``
to ``scale_low[56]``, sign-off's ``g_lane[0]`` ``partial_qq_low[21]`` to
``complex_im[23]``.

==================  =========  =========  ===========  ===========  ==========
Figure              R6 flow    R6         R6 flow,     ECO again,   ECO again,
                    before     sign-off   new          flow         sign-off
                                          extraction
==================  =========  =========  ===========  ===========  ==========
setup, func, SS     +6.5       +2.4       +0.4         +7.0         +8.9
hold, func, SS      +14.7      +13.6      +13.6        +13.6        +13.6
setup, func, FF     +107.0     +107.7     +108.3       +108.2       +107.7
hold, func, FF      +6.9       +6.6       +6.6         +6.6         +6.6
setup, shift, SS    +2632.9    +2640.2    +2638.2      +2638.2      +2640.2
hold, shift, SS     +14.7      +13.6      +13.6        +13.6        +13.6
setup, shift, FF    +2792.2    +2793.8    +2794.2      +2794.2      +2793.8
hold, shift, FF     +6.9       +6.6       +6.6         +6.6         +6.6
==================  =========  =========  ===========  ===========  ==========

Flow less sign-off went from +4.1, +1.1, -0.7, +0.3, -7.3, +1.1, -1.6 and
+0.3 ps to -1.9, 0.0, +0.5, 0.0, -2.0, 0.0, +0.5 and 0.0 ps. The flow
times no TT corner, and sign-off's TT figures (setup +76.8 ps, hold
+10.4 ps) were not compared.

Not run or open
---------------

- Only the slack check ran on the new ECO layout. Routing, DRC, LVS, the
  electrical and clock checks, equivalence, the hand-off views and the own
  checks were not run on it, and no whole sign-off was run.
- The final figures will come from the run that adds the spare cells. The
  2.5 ps for the port budgets' reference register was measured on R6 only.
- Port paths keep a difference of up to about 2.5 ps either way between the
  flow and sign-off, because the two timers may pick different reference
  registers. The ECO's margin covers it, but the flow's reports alone do
  not show which way it goes.
- The flow and sign-off now share one extractor, so an error of that
  extractor no longer shows as a difference between them.
- The SPEF carries the date of its extraction, so two runs of the same
  layout no longer give byte-identical SPEF and hand-off files.
- CI spends about 80 s more on the two extractions.
