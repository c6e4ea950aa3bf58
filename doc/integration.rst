Integration notes
=================

These notes are for the SoC floorplan. The block is one flat level,
``natore_sic``, with one clock and one asynchronous reset. Its own timing is
therefore flat already; the SoC times it through the Liberty views below.

Views
-----

``make handoff`` writes the views into ``build/handoff/``:

=================  ============================================================
View               Contents
=================  ============================================================
GDS                the routed block merged with the kit's cells and the SRAMs
LEF                abstract with pins on M4 (east and west) and M5 (north and
                   south), supply pins on M9 and obstructions on M1 to M9
Liberty            timing models at SS and FF, each written in its own session
Netlist            the final netlist, scan included
SPEF               the extracted parasitics
SDC                ``natore_sic_func.sdc`` and ``natore_sic_shift.sdc``, each
                   written in its own session
=================  ============================================================

``make check-handoff`` reads the LEF, both Liberty models and the netlist
under a small wrapper top. It checks that the pins agree in name, direction,
side and layer, and that each model's setup and hold at the rx, cx, tx and
cfg/sts ports and its clock latency match the flat block at the same corner
within 5 ps. When the SoC times the block through the models:

- Load one corner's model per timing session. With both loaded, the fast
  corner was seen to take the slow model's internal clock latency.
- Propagate the clock. With an ideal clock the timer drops the model's
  internal latency, and a clock-to-output reads hundreds of picoseconds
  short.
- Apply the SoC's own 5% derates. The models' delays are nominal, and
  without the derates the output slacks read 22 to 30 ps optimistic.
- ``rst_n`` is not in the models' arcs as the block constrains it (a
  maximum delay without clock latency), so the SoC times it against the
  synchroniser from the netlist or keeps the block's bound.

The SRAM views of the kit are typical only. Every figure that rests on them
(the macros' timing, their 3 mW each in the IR-drop analysis) is an
estimate, and the SDC carries a 10% derate on them.

Pins and placement
------------------

- Transmit reference on the west edge, receive and cancelled streams on the
  east edge, interleaved by stream, configuration, status, clock and reset
  on the north edge, scan on the south edge.
- Within each sample bus the pins are ordered by switching activity: the
  sign and high bits, which switch least, at the two ends of each group,
  and the low bits in the middle. This follows the wire ordering of "An
  interconnecting bus power optimization method combining interconnect wire
  spacing with wire ordering", section 3.1, and is meant for the SoC's wires
  to and from the block, which should keep the same order.
- The receive ports have 480 ps of input and output delay, because the
  decimator and the uplink receiver are across the die without retiming;
  the SoC must deliver them within the remaining 35% of the period.

Clock and reset
---------------

- ``clk`` is 1,350 MHz in mode func and 200 MHz in mode shift.
- ``rst_n`` is asynchronous, active low, and must stay low for at least
  eight clock edges. Beats are accepted from the third edge after it is
  first sampled high (specification, Reset).
- ``scan_en`` must be low in functional operation. It opens every clock
  gate and switches every flop to its scan input. After a scan shift the
  SoC resets the block (``rst_n`` low for at least eight edges with
  ``scan_en`` low) before functional use. The SRAMs keep their contents
  through the shift.

Power
-----

- M8 and M9 carry only power. The SoC grid feeds the block's straps on M9.
- The block's share of the static IR drop is counted with the SoC feeding
  those straps; the SoC's own drop adds to it.
- The SRAM clocks are gated with their units, so an idle block draws little
  clock power.
- Each lane clocks its datapath only in the slots of enabled streams and
  while its pipeline drains (specification, Clocks and gating), so the
  partial-load power hardly depends on which two streams the SoC enables.
  The README's table gives the power check's figures for streams 0 and 1,
  2 and 3, and 1 and 3.
