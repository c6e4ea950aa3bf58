1,500 MHz speed grade
=====================

The block gets a second grade, clocked at 1,500 MHz (666.6 ps at SS), with
the same function cycle for cycle at the ports. One layout is to be signed
off at both grades. At 666.6 ps the port budgets keep their shares of the
period: rx and cx 433.3 ps, tx 333.0 ps, cfg and sts 270.0 ps.
constraints/func.sdc picks the grade from ``GRADE`` (1500 unless set).

Gate
----

Before any RTL or layout change we timed release 2.0's own databases at
666.6 ps, to see where the RTL and the layout must change. The run is
``make speed-gate`` (scripts/gate.mk) on a copy of release 2.0's build,
whose routed 15_eco.def has SHA-256
``0ada247f5e0cd65fb807692c757e056cc490451ceeeef57ff3aed073d06139b6``,
the hash recorded for release 2.0. The target refuses a folder whose DEF
has another hash, and the routed session writes the DEF of the database
that it times, which must carry the same hash (it did). The hashes of the
other inputs (10_detail_place.odb and .def, 15_eco.odb and .spef) stand at
the head of build/gate/speed_gate.rpt. The four layout sessions (placed
and routed, SS and FF, four threads each, two at a time) and the report
took 24 s.

Both stages are timed in mode func as sign-off takes it, with ``scan_en``
held low:

- the detailed placement (10_detail_place) as the placement stages time
  it, with ideal clocks and wires estimated from placement;
- the routed layout after its repair round (15_eco) on its own extraction,
  with propagated clocks, as flow/timing.tcl times it.

Setup is read at SS and hold at FF. The scan inputs of the registers are
endpoints in mode func too, and are counted.

======================  ======  ============  ======  =======  =========  ===========
Stage                   Corner  Setup WNS ps  TNS ns  Failing  Endpoints  Hold WNS ps
======================  ======  ============  ======  =======  =========  ===========
placed (ideal clocks)   SS            -64.18  -38.88     1407      43028        28.08
placed (ideal clocks)   FF            108.56    0.00        0      43028         6.08
routed                  SS            -56.38  -31.78     1610      41254        18.21
routed                  FF             86.79    0.00        0      41254         2.96
======================  ======  ============  ======  =======  =========  ===========

No endpoint fails hold at either corner. The placed stage has 1,774 more
endpoints than the routed one, the clock gates that the tree merges.

Setup at SS by unit
~~~~~~~~~~~~~~~~~~~

Endpoints by slack band (ps), SRAM pins and clock gates included, with the
worst slack of each unit:

Placed, ideal clocks:

====================  =====  ========  ========  ======  ======  ======  =========  =====
Unit                  < -50  -50..-25  -25..-10  -10..0  0..+10  >= +10  Endpoints  Worst
====================  =====  ========  ========  ======  ======  ======  =========  =====
``g_lane[0].u_lane``     41        84        79      90      99    5481       5874  -61.3
``g_lane[1].u_lane``     49        76        53      50      38    5574       5840  -62.2
``g_lane[2].u_lane``     41        71        55      43      45    5585       5840  -64.2
``g_lane[3].u_lane``     47        69        51      47      31    5595       5840  -62.3
``g_lane[4].u_lane``     35        86        54      40      46    5579       5840  -63.2
``g_lane[5].u_lane``     36        74        57      32      37    5692       5928  -62.4
``u_accum``               0         2         3       4       7     399        415  -31.5
``u_cache``               0         0        18      20       6    1325       1369  -16.9
``u_cfg``                 0         0         0       0       0    1512       1512   21.6
``u_lut``                 0         0         0       0       0     186        186   22.4
``u_rxpath``              0         0         0       0       0    1887       1887   11.8
``u_switch``              0         0         0       0       0     535        535   28.5
``u_sync``                0         0         0       0       0       4          4  454.1
``u_txref``               0         0         0       0       0    1213       1213   65.7
top                       0         0         0       0       0     745        745   32.0
all                     249       462       370     326     309   41312      43028  -64.2
====================  =====  ========  ========  ======  ======  ======  =========  =====

Routed:

====================  =====  ========  ========  ======  ======  ======  =========  =====
Unit                  < -50  -50..-25  -25..-10  -10..0  0..+10  >= +10  Endpoints  Worst
====================  =====  ========  ========  ======  ======  ======  =========  =====
``g_lane[0].u_lane``      0        95        74      41      38    5354       5602  -49.4
``g_lane[1].u_lane``      0       107        90      69      40    5269       5575  -49.0
``g_lane[2].u_lane``      0        77       107      59      39    5297       5579  -45.6
``g_lane[3].u_lane``      0        88       100      45      39    5333       5605  -48.5
``g_lane[4].u_lane``      0        80       102      41      34    5327       5584  -44.0
``g_lane[5].u_lane``      0        62       111      36      52    5400       5661  -43.0
``u_accum``               0         1         1       1       4     400        407  -29.4
``u_cache``               5        35        23      23      30    1235       1351  -56.4
``u_cfg``                 0         2         3       1       7    1431       1444  -33.3
``u_lut``                 0         0         1       2       1     177        181  -16.2
``u_rxpath``              0         0         0       1       4    1822       1827   -6.5
``u_switch``              0         0         0       0       0     519        519   26.6
``u_sync``                0         0         0       0       0       4          4  376.7
``u_txref``               0         0         0       0       0    1170       1170   32.5
top                       0         0        43      84      25     593        745  -19.2
all                       5       547       655     403     313   39331      41254  -56.4
====================  =====  ========  ========  ======  ======  ======  =========  =====

At placement the lanes hold 1,360 of the 1,407 failing endpoints, and the
rest are in ``u_accum`` (9) and at the cache's SRAM pins (38, worst
-16.9 ps). After the tree, repair and routing the lanes still miss by up
to 49.4 ps, the cache's worst goes to -56.4 ps, and ``u_cfg``, ``u_lut``,
``u_rxpath`` and the port registers at the top, which met at placement,
now fail. At the top these are 112 ``rx_data`` registers, ``rx_valid``,
``tx_valid`` (-8.7 ps, behind a 36.7 ps hold cell) and 13 clock gates fed
by ``rx_tvalid``; in ``u_cfg`` they are clock gate enables and one
register fed by ``cfg_data[7]`` (worst -33.3 ps). Share of the failing
endpoints of the routed layout, with the hold cells on each one's worst
path:

====================  =======  =======  ======  =====  ===============  ==========  =============
Unit                  Failing  Share %  TNS ns  Worst  With hold cells  Their mean  Slack + their
                                                                        delay (ps)     delay >= 0
====================  =======  =======  ======  =====  ===============  ==========  =============
``g_lane[0].u_lane``      210     13.0   -4.56  -49.4                2          55              2
``g_lane[1].u_lane``      266     16.5   -5.51  -49.0                2          52              2
``g_lane[2].u_lane``      243     15.1   -4.64  -45.6               19          78             19
``g_lane[3].u_lane``      233     14.5   -4.97  -48.5                0           -              0
``g_lane[4].u_lane``      223     13.9   -4.67  -44.0                0           -              0
``g_lane[5].u_lane``      209     13.0   -4.18  -43.0                0           -              0
``u_accum``                 3      0.2   -0.05  -29.4                1          42              1
``u_cache``                86      5.3   -1.99  -56.4               81         135             79
``u_cfg``                   6      0.4   -0.11  -33.3                0           -              0
``u_lut``                   3      0.2   -0.03  -16.2                2         295              2
``u_rxpath``                1      0.1   -0.01   -6.5                1          51              1
top                       127      7.9   -1.08  -19.2              113          95            113
all                      1610    100.0  -31.78  -56.4              221         109            219
====================  =======  =======  ======  =====  ===============  ==========  =============

The last column only adds the delay of the hold cells to the slack; it
says how much of the miss those cells make, not that the path would meet
hold without them.

Worst path groups
~~~~~~~~~~~~~~~~~

Paths are grouped by the name stem of their end and start (unit, register,
bit and generate indices as ``[*]``), and each group is shown by its worst
path. Depth counts the cells from the launching register to the capture,
Cell includes the clock-to-output delay, Net is the wire delay, and Dist is
the Manhattan distance from each driver to the next pin, summed along the
path. In the routed table, Hold gives the hold cells on the path and their
delay, and Clock what the clock adds to the slack against ideal clocks
(capture less launch latency as timed, with the reconvergence credit).
All delays are in ps at SS.

Placed, ideal clocks:

===  =============================================================================  ====  ====  =====  =====  ===  ====  ===  =====  =======
No.  Group (end from start)                                                         Ends  Fail  Slack  Depth  Buf  Cell  Net  Net %  Dist um
===  =============================================================================  ====  ====  =====  =====  ===  ====  ===  =====  =======
  1  ``g_lane[*].u_lane.scale_high[*] from g_lane[*].u_lane.difference[*]``          552   327  -64.2     17    2   664    2    0.4       12
  2  ``g_lane[*].u_lane.gradient_re[*] from g_lane[*].u_lane.x8_fetched[*]``          54    23  -62.3     18    4   675    2    0.4       13
  3  ``g_lane[*].u_lane.gradient_re[*] from g_lane[*].u_lane.e8_fetched[*]``          48    30  -62.3     17    4   676    3    0.4       15
  4  ``g_lane[*].u_lane.scale_low[*] from g_lane[*].u_lane.difference[*]``           543   282  -61.6     23    5   672    3    0.4       14
  5  ``g_lane[*].u_lane.gradient_im[*] from g_lane[*].u_lane.e8_fetched[*]``          47    24  -61.5     15    1   674    2    0.4       12
  6  ``g_lane[*].u_lane.gradient_im[*] from g_lane[*].u_lane.x8_fetched[*]``          55    30  -58.7     17    3   672    7    1.1       18
  7  ``g_lane[*].u_lane.partial_ii_high[*] from g_lane[*].u_lane.x_fetched[*]``       72    28  -58.5     18    3   660    3    0.5       16
  8  ``g_lane[*].u_lane.scale_low[*] from g_lane[*].u_lane.difference_weight[*]``     57     9  -58.2     15    3   656    7    1.0       27
  9  ``g_lane[*].u_lane.partial_iq_low[*] from g_lane[*].u_lane.x_fetched[*]``        62    30  -57.9     17    3   666    7    1.1       18
 10  ``g_lane[*].u_lane.partial_qq_high[*] from g_lane[*].u_lane.x_fetched[*]``      120    33  -57.1     18    4   657    5    0.8       25
 11  ``g_lane[*].u_lane.partial_qi_high[*] from g_lane[*].u_lane.x_fetched[*]``       95    34  -57.0     17    2   665    3    0.5       11
 12  ``g_lane[*].u_lane.scale_high[*] from g_lane[*].u_lane.difference_weight[*]``    72    18  -56.9     16    3   648   13    1.9       31
 13  ``g_lane[*].u_lane.partial_qi_low[*] from g_lane[*].u_lane.x_fetched[*]``        60    24  -56.0     20    4   665    3    0.5       14
 14  ``g_lane[*].u_lane.partial_iq_high[*] from g_lane[*].u_lane.x_fetched[*]``      120    42  -54.9     22    4   656    3    0.4       12
 15  ``g_lane[*].u_lane.blend_total[*] from g_lane[*].u_lane.scale_low[*]``          503    42  -53.5     23    4   654    7    1.0       56
 16  ``g_lane[*].u_lane.partial_ii_low[*] from g_lane[*].u_lane.w_operand[*]``       106    49  -51.4     18    2   636   18    2.8       42
 17  ``g_lane[*].u_lane.partial_qi_low[*] from g_lane[*].u_lane.w_operand[*]``        72    25  -51.0     19    3   638   17    2.6       71
 18  ``g_lane[*].u_lane.partial_qq_low[*] from g_lane[*].u_lane.x_fetched[*]``        94    28  -49.6     16    0   655   10    1.4       25
 19  ``g_lane[*].u_lane.complex_re[*] from g_lane[*].u_lane.partial_ii_low[*]``      144    27  -48.0     20    3   648    3    0.4       22
 20  ``g_lane[*].u_lane.blend_total[*] from g_lane[*].u_lane.scale_high[*]``         337    49  -45.0     23    3   647    2    0.3       13
===  =============================================================================  ====  ====  =====  =====  ===  ====  ===  =====  =======

Routed:

===  ===============================================================================  ====  ====  =====  =====  =========  ====  ===  =====  =======  =====
No.  Group (end from start)                                                           Ends  Fail  Slack  Depth  Hold n/ps  Cell  Net  Net %  Dist um  Clock
===  ===============================================================================  ====  ====  =====  =====  =========  ====  ===  =====  =======  =====
  1  ``u_cache.work_rdata[*] from g_lane[*].u_lane.row_data[*]``                         3     1  -56.4      6      2/147   568   36    5.9      199    -44
  2  ``u_cache.g_bank[*].u_bank_even.u_ram/wd_in[*] from u_cache.run``                 355    11  -55.4      9      4/278   666   23    3.4      119    +40
  3  ``u_cache.g_bank[*].u_bank_even.u_ram/addr_in[*] from u_switch.engine_step[*]``    48    25  -51.6     20      4/146   660   30    4.4      198    +44
  4  ``u_cache.g_bank[*].u_bank_odd.u_ram/wd_in[*] from u_cache.run``                  336    10  -50.1     11      3/206   599   59    9.0      267    +13
  5  ``g_lane[*].u_lane.partial_ii_low[*] from g_lane[*].u_lane.x_fetched[*]``          43    18  -49.4     15        0/0   646    6    0.9       14    -13
  6  ``u_cache.g_bank[*].u_bank_odd.u_ram/addr_in[*] from u_switch.engine_step[*]``     24    13  -49.2     20      2/107   674   26    3.7      167    +56
  7  ``g_lane[*].u_lane.scale_low[*] from g_lane[*].u_lane.difference_weight[*]``      130    41  -49.0     19        0/0   630   15    2.3       21    -21
  8  ``g_lane[*].u_lane.gradient_re[*] from g_lane[*].u_lane.e8_fetched[*]``            50    26  -48.5     15        0/0   646    3    0.5       13    -12
  9  ``g_lane[*].u_lane.scale_high[*] from g_lane[*].u_lane.difference[*]``            484   261  -47.1     19        0/0   639    6    0.9       16    -20
 10  ``u_cache.g_bank[*].u_bank_odd.u_ram/ce_in from u_switch.engine_out_parity[*]``     6     2  -47.0     12      4/216   653   14    2.1       90    +25
 11  ``g_lane[*].u_lane.gradient_im[*] from g_lane[*].u_lane.e8_fetched[*]``            37    16  -46.2     16        0/0   647    5    0.8       18     -2
 12  ``g_lane[*].u_lane.scale_low[*] from g_lane[*].u_lane.difference[*]``             470   250  -45.9     16        0/0   644    3    0.5        9    -14
 13  ``g_lane[*].u_lane.partial_qi_high[*] from g_lane[*].u_lane.x_fetched[*]``        109    35  -44.8     14        0/0   647    4    0.6       12    -12
 14  ``g_lane[*].u_lane.delta_im[*] from g_lane[*].u_lane.gradient_step[*]``            70    13  -44.4     14        0/0   580   15    2.5       56    -43
 15  ``g_lane[*].u_lane.blend_total[*] from g_lane[*].u_lane.scale_high[*]``           144    26  -44.0     22        0/0   626    6    1.0       42    -16
 16  ``g_lane[*].u_lane.gradient_im[*] from g_lane[*].u_lane.x8_fetched[*]``            65    34  -42.8     18        0/0   638    4    0.6       10    -18
 17  ``g_lane[*].u_lane.chain_a_im[*] from g_lane[*].u_lane.complex_valid``             74    10  -41.9     16        0/0   612    7    1.1       22    -40
 18  ``g_lane[*].u_lane.partial_iq_high[*] from g_lane[*].u_lane.x_fetched[*]``        110    42  -41.9     18        0/0   632    4    0.6       14    -22
 19  ``g_lane[*].u_lane.partial_ii_low[*] from g_lane[*].u_lane.w_operand[*]``          89    34  -41.8     18        0/0   615   12    1.9       32    -31
 20  ``g_lane[*].u_lane.partial_iq_low[*] from g_lane[*].u_lane.x_fetched[*]``          71    27  -41.7     20        0/0   640    5    0.7       17    -14
===  ===============================================================================  ====  ====  =====  =====  =========  ====  ===  =====  =======  =====

The placed groups are all lane paths, 15 to 23 cells deep, with net delay
under 3% of the data path and at most 71 um from driver to load: the
misses at placement are logic, not wire. The worst lane group needs 64.2 ps
with ideal clocks. After the tree the same groups read 41.7 to 49.4 ps
short, on less cell delay (repair) but with the clock taking 2 to 43 ps of
the slack (launch latency 312 to 334 ps against capture 259 to 281 ps, OCV
included).

The routed cache paths are of another kind. The worst, ``work_rdata``
from the lanes' ``row_data``, runs 199 um across the die with two hold
cells (147 ps); the SRAM data, address and enable pins carry 107 to 278 ps
of hold cells on their worst paths, although their capture clock comes 13
to 56 ps late and so helps setup. The worst of them, from the report::

       4    3.1   34.4   59.6  400.9 v u_cache.run$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_SL)
      34   39.9   60.3   43.4  444.3 v u_cache._1425_/Y (BUFx6f_ASAP7_75t_SL)
       2    7.7  124.3   84.0  528.3 ^ u_cache._1563_/Y (NOR2x1_ASAP7_75t_R)
       3   14.4  117.5  100.2  628.5 ^ rebuffer18222/Y (BUFx2_ASAP7_75t_R)
       1    0.5   16.6   45.4  673.9 ^ u_cache._1784_/Y (AO21x1_ASAP7_75t_R)
       1    0.7   11.7   27.4  701.3 ^ hold25622/Y (BUFx2_ASAP7_75t_R)
       1    0.8   27.4   46.0  747.2 ^ hold25623/Y (HB2xp67_ASAP7_75t_R)
       1    0.8   14.0   39.3  786.5 ^ hold25624/Y (BUFx4_ASAP7_75t_R)
       2   30.2  104.5   64.6  851.1 ^ rebuffer18456/Y (BUFx5_ASAP7_75t_R)
       1   12.0  277.5  172.1 1023.2 ^ hold30143/Y (HB1xp67_ASAP7_75t_R)
                 208.6    7.7 1030.9 ^ u_cache.g_bank[2].u_bank_even.u_ram/wd_in[60] (fakeram_256x64)
                               -55.4   slack (VIOLATED)

Hold at FF
~~~~~~~~~~

Every endpoint meets hold at FF. The placed stage's worst is +6.1 ps
(``u_lut`` SRAM data from ``u_cfg.lut_wdata``), with 10 endpoints under
+10 ps. The routed layout's worst is +3.0 ps, ``rx_data`` from
``rx_tdata``; 106 endpoints are under +10 ps (28 register data pins, 77
scan inputs, one SRAM pin) and none under 0.

Receive and cancelled ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rx and cx bit is read twice on the routed layout: as built, and
with the hold cells on its path taken out in the same session (finding S1
of the design review). The cells found between each port and its
registers are the buffers that hold repair added (named ``holdN``, delay
cells and plain buffers) and the delay cells ``HB1xp67`` to ``HB4xp67``.
Hold repair had also sized 49 port buffers into delay cells, some of them
behind a hold cell at the pin. We removed the 140 hold cells with
``remove_buffers`` and sized those 49 port buffers back to the flow's
port buffer (``BUFx2_ASAP7_75t_R``); 125 of the 128 rx data bits, ``rx_tvalid``
and 24 cx bits were touched.

The 135 nets that the removal joined lose their routed wire. We estimated
them from placement: every net is estimated first, the extraction is read
again over the estimate (the slack of every port path is checked to stay
as it was), and the joined nets then get the placement estimate, a Steiner
tree over their pins with the platform's signal wire per um. The wire
capacitance of the touched port paths went from 307.8 fF extracted to
299.2 fF (-0.07 to +0.34 fF a bit), since the hold cells stood close to
the port registers.

A bit's sum is the least, over the registers at the far end of its paths,
of setup at SS plus hold at FF at that register: where it is positive, a
delay that is the same at both corners can bring both checks to zero or
above. SS/FF is what the removed cells cost at SS for each ps that they
gave at FF, and Setup left the worst setup at SS that would remain if the
hold at FF were put back by cells of that ratio (an estimate, not a run).

=========================  ==  =====  ====  ====  =====  =======  =====  =====  ====  =====  =====
Bits, stream and half       n  Setup  Hold   Sum  Cells  Buffers  Setup   Hold   Sum  SS/FF  Setup
                                  SS    FF          out    sized     SS     FF                left
=========================  ==  =====  ====  ====  =====  =======  =====  =====  ====  =====  =====
``rx_tvalid``               1  -13.4  20.5  14.4      2        0   -6.1    1.8  30.2   0.39   -6.1
``rx_tdata[15:0]`` 0 I     16  -13.5   3.0  -2.0     18        0   -6.5  -31.7   4.9   2.24   -6.5
``rx_tdata[31:16]`` 0 Q    16  -13.8   3.5  -2.0     18        0   35.4  -32.4  30.2   2.27    9.0
``rx_tdata[47:32]`` 1 I    16  -18.8   7.7  -4.7     16        7   58.8  -32.6  40.9   2.26   12.5
``rx_tdata[63:48]`` 1 Q    16  -15.3  14.5   3.7     16        4   56.1  -25.8  43.4   2.21   25.8
``rx_tdata[79:64]`` 2 I    16  -18.7  12.8   2.2     18        4   55.0  -26.5  42.5   2.24   24.9
``rx_tdata[95:80]`` 2 Q    16  -14.8   9.6   3.6     16        5   63.9  -30.2  48.6   2.27   19.4
``rx_tdata[111:96]`` 3 I   16  -17.1  12.5   0.5     16        0   30.6  -29.6  26.5   2.27   21.4
``rx_tdata[127:112]`` 3 Q  16  -19.2   7.2   0.5     19        6   72.4  -29.8  51.4   2.30   20.3
``cx_tvalid``               1   17.8  60.3  78.1      0        0   17.8   60.3  78.1      -      -
``cx_tdata[15:0]`` 0 I     16   13.0  32.4  64.8      0        8   13.0   28.4  71.1   2.96   13.0
``cx_tdata[31:16]`` 0 Q    16   20.4  44.4  65.3      1        1   27.7   31.6  82.0   2.76   27.7
``cx_tdata[47:32]`` 1 I    16   24.5  39.1  75.4      0        2   30.7   37.0  77.4   2.89   30.7
``cx_tdata[63:48]`` 1 Q    16   12.4  33.6  61.7      0        6   16.9   33.6  63.2   2.90   16.9
``cx_tdata[79:64]`` 2 I    16   25.3  33.7  68.7      0        1   25.3   33.7  68.7   2.95   25.3
``cx_tdata[95:80]`` 2 Q    16   16.7  34.1  66.1      0        3   27.6   33.3  70.8   2.94   27.6
``cx_tdata[111:96]`` 3 I   16    9.1  32.4  69.6      0        2    9.1   32.4  69.6   2.93    9.1
``cx_tdata[127:112]`` 3 Q  16   31.7  36.9  74.2      0        0   31.7   36.9  74.2      -      -
=========================  ==  =====  ====  ====  =====  =======  =====  =====  ====  =====  =====

As built, 112 of the 128 rx data bits fail setup at SS (worst -19.2 ps)
and seven have a negative sum, so no delay could make them meet both
checks. With the hold cells out, setup at SS is +72.3 ps at the median
and hold at FF -23.7 ps (123 bits below zero, worst -32.6 ps); every rx
data bit then has a positive sum, 4.9 ps at the least and 50.7 ps at the
median. The removed cells cost 2.2 to 2.3 ps at SS for each ps at FF, so
hold put back by the same cells would leave 9 to 26 ps of setup on
streams 0 Q to 3 Q. ``rx_tdata[5]`` (stream 0 I) had no hold cell; it
misses setup by 6.5 ps with +11.4 ps of hold, a window of 4.9 ps.

``rx_data[108]`` after the removal shows where the rest goes: the
constraints count the budget from the reference register at 325.4 ps (late)
at SS and 159.3 ps (early) at FF, while the port register's clock arrives
at 267.3 ps (early) and 188.3 ps (late). The clock, OCV included, takes
58.1 ps of setup and 29.0 ps of hold, 87 ps of window, with no
reconvergence credit.

Setup at SS::

                        325.4  325.4   clock network delay (propagated)
                        433.3  758.7 ^ input external delay
       1    6.4   33.0   13.6  772.3 ^ rx_tdata[108] (in)
       1    0.6    8.0   17.8  790.0 ^ input15080/Y (BUFx6f_ASAP7_75t_SL)
                   8.0    0.1  790.1 ^ rx_data[108]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
                        267.3  933.9   clock network delay (propagated)
                                89.9   slack (MET)

Hold at FF::

                        159.3  159.3   clock network delay (propagated)
                          0.0  159.3 v input external delay
       1    6.4   13.7    5.2  164.5 v rx_tdata[108] (in)
       1    0.7    4.5    9.4  173.8 v input15080/Y (BUFx6f_ASAP7_75t_SL)
                   4.5    0.0  173.9 v rx_data[108]$_DFFE_PP_/D (SDFHx3_ASAP7_75t_R)
                        188.3  188.3   clock network delay (propagated)
                               -28.6   slack (VIOLATED)

``rx_tvalid`` ends at the enables of 22 clock gates at the top and at
``rx_valid``. The worst gate's clock arrives at 247.6 ps at SS, 78 ps
before the reference, and the enables miss setup by 6.1 ps with the hold cells out
(4.5 ps as built, when the path to ``rx_valid`` missed by 13.4 ps through
its hold cells); the least sum is +30.2 ps. Its miss is the gates'
place in the tree, not hold cells.

Every cx bit meets both checks with margin, as built and with its cells
out (setup at least +9.1 ps, hold at least +28.4 ps, sum at least
61.7 ps).

What the reading decides
~~~~~~~~~~~~~~~~~~~~~~~~

- Lanes (RTL). With ideal clocks the lane stages miss by up to 64.2 ps,
  in cells. The planned faster arithmetic is estimated at about 70 ps a
  stage (460 against 530 ps of logic, not measured here). That leaves
  about 6 ps for the tree, which takes 2 to 43 ps of the routed lane paths
  in release 2.0. The one-lane trial at 666.6 ps measures the first figure.
- Cache and SRAM pins (layout). 80 of the 86 failing cache endpoints are
  SRAM pins, every one with hold cells on its worst path (135 ps on average
  over the 81 cache endpoints that have them), while the macros' clock
  arrives late enough to help setup. Hold at the macros has to come from
  the clock and wire rather than from delay cells.
- rx ports (layout and clock). With the hold cells out every rx data bit
  has a window at 666.6 ps on release 2.0's layout, so the window exists;
  the tree outside the common path with the reference register takes
  about 87 ps of it on ``rx_data[108]``. Hold must come from the clock or
  from wire; cells of the present kind leave 9 to 26 ps of setup on most
  streams and too little on stream 0 I.
- ``rx_tvalid`` (clock tree). Its clock gates need a later clock, or their
  enables must reach them earlier.
- The cx ports need no change. ``tx_valid`` and the ``u_cfg`` clock gates were
  not looked into beyond the figures above.

Not run or open
~~~~~~~~~~~~~~~

- The timer is the layout tool's, on its database, as flow/timing.tcl
  uses it. Sign-off times the DEF in OpenROAD. One exploratory OpenROAD
  session on the same DEF and extraction, outside the target, read setup
  at SS -54.64 ps and TNS -30.36 ns against -56.38 ps and -31.78 ns here,
  so the figures above may be pessimistic by about 2 ps against sign-off.
- The joined port nets are estimated, not routed and extracted. The
  setup left column is arithmetic on measured ratios.
- Mode shift, the TT corner, hold at SS and setup at FF by band were not
  reported (hold at SS and setup at FF are in the summary of the report).
- The placement stages leave ``scan_en`` open, and this reading holds it
  low as sign-off does, so the placed figures are not exactly those of the
  flow's 10_detail_place report.
- ``make release-build RELEASE=2.0`` was not run for this reading; the
  copy used has the recorded DEF hash. No hash is recorded for the placed
  stage; its files' hashes are in the report.
- 222 endpoint pins of the timer at placement and 228 after routing
  (adder outputs that drive nothing and tied inputs) have no path and are
  left out of the counts.
- Only rx and cx bits were read with their hold cells out; tx and cfg
  ports were not.
- The target was seen to refuse a folder whose 15_eco.def has another hash,
  a folder without the build, and a folder whose database writes another
  DEF than the one hashed.

One-lane trial
--------------

We synthesized lane 2 (``sic_lane`` at LANES = 6, INDEX = 2) alone at
666.6 ps and placed it in a column of its own size, to see whether the
multiply, LMS and interpolator stages close in their present stage count.
The RTL is unchanged, so every register that the testbench watches keeps
its name and load edge. Synthesis uses the block's libraries, cell list,
register policy and clock gating. The column is lane 2's column of release
2.0's floorplan, 36.666 x 164.160 um. The lane's even and odd bank macros
are set in where that floorplan puts them, without nets, since they belong
to the cache. The layout follows the block's placement stages (scan flop
swap, timing-driven global placement, electrical and setup repair,
legalization). It is timed as they time it, at the slow corner with ideal
clocks, 22 ps uncertainty and 5% OCV. The run is ``make lane-trial``, which
writes build/lane_trial/lane2/.

Port delays
~~~~~~~~~~~

The lane's ports stand for the block around it. An input delay is the
arrival at the column's edge, and an output delay is what the outside path
needs beyond the edge, setup included. Arrivals from registers do not
follow the period, so we read both from release 2.0's placed database
(10_detail_place, at its own 740.7 ps) with ``make lane-trial-edges``.
The bank macros' read data is the exception. It is their 218 ps access time
under the macros' 10% derate, plus 10 ps of wire.

The east neighbour's ports get what the period leaves after the west
neighbour's input delay (666.6 - 22 - 180 = 464.6 ps). Beyond the edge lie
the next lane's chain adder and token decode, which are this lane's own
paths from its west ports and are timed there. The trial's chain adder
needs 428 ps after its edge, setup included.

==========================================  ===========  ======================
Ports                                       Delay (ps)   Release 2.0 edge (ps)
==========================================  ===========  ======================
west neighbour: token, history, chain in    180 in       107 to 187
east neighbour: token, history, chain out   464.6 out    43 to 540
accumulator error (``error_in``)            480 in       455 to 478
cache row control                           170 in       134 to 147
``row_data`` to both bank macros            310 out      256 to 309
reload valid                                320 in       298 to 397 (4)
reload slot, bank and weight                510 in       454 to 505
bank macro read data                        250 in       (access time)
``wake``, ``switch_wake``                   370, 390 in  368, 388
``rst``                                     220 in       152 to 387 (4)
==========================================  ===========  ======================

(4) The reset and the reload enable reach many registers. Their buffer trees
carry no unit name, so the later arrivals are at lane gates behind the
lane's own share of the tree, which the trial builds from its port.

Results
~~~~~~~

Every stage closes at 666.6 ps. After placement and repair the worst setup
slack is +13.2 ps, with no negative slack. After global placement, before
repair, it was -84.9 ps (TNS -20,365 ps). Setup repair gave 9,491 cells
another threshold voltage and added 258 buffers.

=================================  =====================  ====================
Lane 2                             Release 2.0, 740.7 ps  Trial, 666.6 ps
=================================  =====================  ====================
cells after synthesis              14,120                 14,827
area after synthesis (um2)         2,143.7                2,219.5
SLVT after synthesis               2,283 (16.2%)          2,486 (16.8%)
cells after placement              14,049 (1)             15,630 (2)
area after placement (um2)         2,343.6 (1)            2,475.4
SLVT after placement               1,485 (10.6%)          3,278 (21.0%)
worst setup slack, placed (ps)     +9.9                   +13.2
TNS, placed (ps)                   0                      0
=================================  =====================  ====================

(1) Cells that carry lane 2's name. Repair buffers carry no unit name and
are left out. (2) Of these, 478 are tie cells on the clock gates' test
enables and the constant outputs, which scan stitching and the block's own
wiring remove. The lane itself has 15,152 cells and 21.6% SLVT.

Synthesis timed its netlist at -81.5 ps (TNS -5,669 ps) with ideal clocks
and wires by fan-out alone, and at +4 ps by its own estimate of the layout.

Synthesis built every product of the lane in radix-4 digits (operand
recoding). Each product, and each sum of products within a stage, is one
tree of adders with one final adder, all built for speed. The netlist holds
1,096 full-adder and majority cells. The interpolator's high partial
product takes its w_e x 64 addend into the same tree, the complex sum is one
29-bit sum of four rows, and the LMS gradient one 17-bit sum of its two
8 x 8 products. We ran it again with synthesis rebuilding the adders and
products written by hand (``LANE_REBUILD=adders,products``). The netlist and
the placement came out the same byte for byte, because the RTL already
writes each sum and product whole and splits the complex multiply only at
its registers.

The worst path of each stage after placement is listed below. Logic counts
from the launching pin to the end, under the late derate and with wires
(``reports/placed_stages.rpt``). Release 2.0's figures are lane 2 in its
placed database, from the same report of ``make lane-trial-edges``.

===============================  ===============  ===============
Stage                            Release 2.0      Trial
                                 slack / logic    slack / logic
===============================  ===============  ===============
fetch                            107.9 / 506.3    97.2 / 449.0
multiply, partial products       23.1 / 576.9     17.4 / 519.0
multiply, complex sum            26.4 / 587.4     36.2 / 512.3
chain add (3)                    50.5 / 520.3     21.3 / 395.6
LMS gradient product             11.8 / 583.8     13.7 / 505.4
LMS step and round               68.8 / 516.0     59.8 / 469.1
LMS add and saturate into bank   115.3 / 485.3    88.8 / 427.1
interpolator difference          47.7 / 578.3     30.2 / 525.0
interpolator partial products    9.9 / 607.4      13.2 / 507.0
interpolator product             36.6 / 576.9     36.8 / 507.0
interpolator round and saturate  97.7 / 493.0     89.4 / 467.5
===============================  ===============  ===============

(3) Release 2.0's path starts at lane 1's register, the trial's at the
``sum_in`` port after its 180 ps input delay.

The ten worst endpoints are in the interpolator's partial products and the
LMS gradient, then the multiply's partial products. The first five::

    interpolator_partials  13.2  604.1  590.9  83.9  507.0  difference[39]$_DFFE_PP_/QN -> scale_low[70]$_DFFE_PP_/D
    lms_gradient           13.7  602.2  588.5  83.1  505.4  x8_fetched[7]$_DFFE_PP_/QN -> gradient_re[11]$_DFFE_PP_/D
    interpolator_partials  14.7  614.3  599.6  83.9  515.7  difference[39]$_DFFE_PP_/QN -> scale_low[71]$_DFFE_PP_/D
    interpolator_partials  14.7  603.3  588.5  83.9  504.6  difference[39]$_DFFE_PP_/QN -> scale_low[68]$_DFFE_PP_/D
    lms_gradient           15.3  620.3  605.0  60.8  544.2  x8_fetched[5]$_DFFE_PP_/QN -> gradient_im[11]$_DFFE_PP_/D

The critical stages hold 505 to 544 ps of logic under the derate (481 to
518 ps without it). The stage budget of the design review (R6), taken at
666.6 ps, leaves about 460 ps: the period less 22 ps uncertainty, 36 ps
setup and 10 ps of clock OCV, divided by 1.05, less 110 ps of RVT
clock-to-Q. The trial holds more because its launching flops are LVT and
SLVT, with 53 to 96 ps of clock-to-Q under the derate.

Other runs of the same target:

=========================================  =======  ==========  =============  ========
Run                                        Cells    Area (um2)  SLVT           WNS (ps)
=========================================  =======  ==========  =============  ========
lane 2                                     15,630   2,475.4     3,278 (21.0%)  +13.2
lane 2, ``LANE_REBUILD=adders,products``   15,630   2,475.4     3,278 (21.0%)  +13.2
lane 2, ``LANE_REPAIR_HOOK=1``             15,763   2,487.3     2,484 (15.8%)  +6.6
lane 0, ``LANE_INDEX=0``                   15,123   2,428.4     4,021 (26.6%)  +16.1
lane 5, ``LANE_INDEX=5``                   15,405   2,463.5     4,007 (26.0%)  +10.8
=========================================  =======  ==========  =============  ========

``LANE_REPAIR_HOOK=1`` gives the repair the settings of the block's later
repair steps, in which no resize may take a cell of over five times the
leakage. The lane then closes on the SLVT that synthesis chose, but the
multiply, chain add, LMS gradient and step stages and the interpolator's
difference, partial products and product all end within 13 ps (the complex
sum at +6.6 ps, the interpolator difference at +8.9 ps). Lane 5's chain output
feeds the accumulator rather than a lane, and the trial gives it the
neighbour's output delay all the same. With the free choice of threshold
voltage, lanes 0 and 5 come within 1.5 points of the specification's
28% SLVT.

Margin and fallbacks
~~~~~~~~~~~~~~~~~~~~

The margin is thin. Ideal clocks leave out the OCV on the clock tree, for
which the stage budget keeps 10 ps, so about 3 ps would be left after the
tree, and 3.4 ps would be missing with the later repair settings. Release 2.0's lane 2
had +9.9 ps at the same stage at 740.7 ps and closed after the tree. Should
a stage lose its margin in the block, these changes stay within the same
stages and load edges and touch no register that the testbench watches:

- Interpolator partial products: move the w_e x 64 addend from
  ``scale_high`` into the product stage as a third row of ``blend_total``
  (36.8 ps spare there).
- LMS gradient: register the gradient as sum and carry rows and finish its
  carry in the step stage. That stage then passes its round-up bit to the
  bank add as its carry-in (88.8 ps spare there).
- Multiply partial products: add copies of ``w_operand`` and ``x_fetched``
  at the same load edge, kept through synthesis, to split their fan-out of
  20 and more.

``w_operand``, ``x_fetched``, ``e8_fetched``, ``x8_fetched``, the capture
registers, ``difference`` and ``difference_weight`` keep their contents
and load edges in all three, since the testbench watches them.

Not checked in this trial: hold, the clock tree and routing, the lane built
inside the whole block's synthesis, the trial netlist's equivalence to the
RTL, scan stitching (the chains are left open), other placement seeds, and
the power grid, which the trial does not build. The macros stand flush with
the core rather than on the M4 tracks.

Layout at 666.6 ps
------------------

From here the layout is built against the 1,500 MHz constraints, with the
floorplan, outline, macro places, pins, pin order, spares and clock gate
merge of release 2.0. Each run below went through the whole flow (``make
flow-eco``, eight threads) and was timed by ``make flow-results``, one
mode and corner a session, on the flow's own extraction. Slack is at SS in
mode func, hold at FF.

=====  =======================================  =========  ========  =====  ======  ======  =======
Run    Change                                   Placed     Routed    TNS    Hold    SLVT    Cells
                                                (ps)       (ps)      (ps)   FF
=====  =======================================  =========  ========  =====  ======  ======  =======
R1     release 2.0's RTL and scripts, the       -12.6      -38.6     -362   +2.2    35.8%   110,425
       grade's constraints
R2     receive data register by multiplexer,    +0.2       -48.3     -      -       -       -
       repair capped at 5x leakage                          (before
                                                            the ECO)
R3     receive data register loads in every     +12.6      +1.4      0      -6.8    14.3%   113,485
       edge (RTL), gates as before
R4     R3 with a delay cell at each register    +12.6      -18.1     -215   +2.2    14.3%   -
       input still under the hold margin
R5     R3 with the hold padding of the ECO      +12.6      +1.4      0      +0.1    14.3%   113,490
       stage (commit 8b2dbcd)
=====  =======================================  =========  ========  =====  ======  ======  =======

R1. Synthesis at 666.6 ps gave 99,772 cells (release 2.0: 94,820) and
23,554 um2, 700 to 900 cells more in each lane, and the floorplan check
read 62.82% after scan stitching. The placement met all but 12.6 ps with
ideal clocks, so the lanes closed without an RTL change. After the tree
every endpoint met with 10 ps in hand but three groups: 17 clock gates on
``rx_tvalid`` (-38.6 to -7.1 ps), three ``cx_tdata`` outputs (-5.5 ps) and
two ``rx_data`` registers (-1.4 ps). The tree repair resized 38,430 cells,
31,355 of them to another Vt, because a Vt costs no area, and the routed
layout had 35.8% SLVT, over the 28% limit::

  [INFO RSZ-0051] Resized 38430 instances: 4390 up, 0 up match, 2685 down, 31355 VT
  [INFO LPN-0116] The worst path runs from rx_tvalid to clockgate$_17/ENA, with slack -61.360.

We ran the tree repair of R1 again from its tree stage three ways. Pricing
power (``-area_per_power 2``) left the inner paths 6.8% of the period
beyond the aim. Spending slack on area and power left 38,673 SLVT cells.
Capping a resize at five times the cell's leakage left 18,057 SLVT cells of
119,528 (15.1%), every inner path within 1.3 ps of the 10 ps aim, for
550 um2 (2%) more cell area. R2 on took the cap.

R2. The gates on ``rx_tvalid`` sit near the root of their branch, so their
enable arrives after 433.3 ps outside the block and meets a clock 96 ps
earlier than the registers', with 65 ps of gate setup. Synthesis left the
receive data register ungated, with a multiplexer. The enable then reached
128 multiplexers through six levels of buffers and inverters (170 ps), and
the register's clock, 49 ps earlier than the reference register's with the
derates, left 129 ps. It missed by 48.3 ps before the ECO.

R3. The register is read only beside ``rx_valid``, in the edge after a
beat, so it now loads in every edge (commit 53ef6c8). ``make lockstep``
ran it beside release 2.0's RTL over 34 cases and 12 random seeds, with
random data on ``rx_tdata`` between beats, and saw no difference at any
port. ``rx_tvalid`` reaches only ``rx_valid``. Setup met everywhere (+1.4 ps at ``rx_data[98]``), and hold
at FF missed by 6.8 ps on ``rx_data[70]``, straight from its pin::

   1    5.6   12.7    4.7  180.2 v rx_tdata[70] (in)
   1   10.4   33.6   21.9  202.0 v input16816/Y (BUFx2_ASAP7_75t_R)
               42.3    8.6  210.6 v rx_data[70]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      208.4  208.4   clock network delay (propagated)
                             -6.8   slack (VIOLATED)

Hold repair in the ECO stage left it (RSZ-0064, -7.4 ps in its session)
with 33.7 ps of setup in hand at SS.

R4. A ``BUFx2`` placed beside each register still under the 2 ps hold
margin bought 14.7 ps at FF and cost 35 to 52 ps at SS, since it took the
slow slew of the port buffer's long wire; 28 were added and setup fell to
-18.1 ps. Not taken.

R5. The ECO stage now pads such an input with a buffer at the driver's end
of the net, so that the buffer drives the wire, growing through
``BUFx2`` in SLVT, LVT and RVT and ``HB1xp67`` until hold meets the margin,
and keeps the last size with which setup at SS keeps 7.5 ps. It padded
five registers and left 23, whose setup would not pay for the smallest
buffer::

  HOLD rx_data[70]$_DFF_P_: -7.4 ps at FF, 0.4 ps with BUFx2_ASAP7_75t_L, 22.1 ps setup at SS
  HOLD rx_data[41]$_DFF_P_: -0.7 ps at FF, 7.3 ps with BUFx2_ASAP7_75t_SL, 8.5 ps setup at SS
  HOLD rx_data[39]$_DFF_P_: -0.3 ps at FF, no buffer keeps setup at SS
  HOLD 5 register inputs padded, 23 left as they were

The flow then read setup +1.44 ps at SS and hold +0.13 ps at FF
(``rx_data[39]``), with no router violation and no electrical violation.
The same stage at six and at eight threads wrote the same DEF (SHA-256
``54a4cd15...``). Setup at SS keeps less than the 5 ps that the grade's
goal and the layout judge hold for metal ECOs, and both list it in
tb/pending.

R5's placement is R3's: 105,305 cells at 17.4% SLVT, 62.79% after scan
stitching (85 um2 below the band's top). The tree stage merged 3,122
synthesized gates into 1,505 and held the 455 port registers within
21.4 ps of the mean at SS and 11.4 ps at FF. Global routing ended with 18
tracks of overflow on 18 gcell edges, none short of tracks, and the router
left no violation. The picture is runs/speed_grade_layout.png (``make
flow-picture-routed``).
