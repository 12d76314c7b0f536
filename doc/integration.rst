=======================
CABASA-QRD integration
=======================

CABASA-QRD is placed in the chip as one hard block, the top ``qrd_top``, a die of 264.82 x 572.94 um
that holds twelve rotation tiles (``qrd_tile``), eight SRAMs and the top's own logic (run 008, commit
e3a3c1b). Signals are routed on M1 to M7, and M8 and M9 carry the supply, which enters at M9 bump pins.
The netlist of the top has the tiles and the SRAMs as cells, so the chip's timing reads the tile's
Liberty views and the kit's SRAM views beside it. The views and their accuracy are given in
*CABASA-QRD hand-off*, and what the block does at its ports in *CABASA-QRD interface*.

Each level comes with two netlists. The plain one (``qrd_top.v``, ``qrd_tile.v``) has no supply
connections and leaves out tap and filler cells, and serves timing and logic simulation. The other
(``qrd_top_pg.v``, ``qrd_tile_pg.v``) holds the same cells with ``VDD`` and ``VSS`` as ports and on
every cell, for LVS and power-aware simulation. The parasitics come as one SPEF file per level and
corner (``qrd_top_ss.spef`` and so on). The three files of a level are the same, because the kit has
one set of RC rules, which the final stage's extraction and sign-off use at SS, TT and FF alike. The
top's files end at the tile pins, so a flat timing run reads the tile's file once under each of the
twelve tile instances. The constraints are handed over as one SDC per level and mode, described in
section Budgets.

Layout figures below come from the layouts signed off in run 003 (*Tile sign-off*, commit 67d9a39) for
the tile and run 008 (*Top grid within the deck's widths and the top's sign-off*, commit e3a3c1b) for
the top.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Ports
     - Layer
     - Place (run 008)
   * - ``clk``
     - M5
     - South edge, x = 132.40 um, under the central channel that carries the clock trunk.
   * - ``snap_*``, ``chan_*``
     - M6
     - West edge, spread along the south band from y = 1.0 to 105.7 um in bus order.
   * - ``out_*``
     - M6
     - East edge, spread over the same span.
   * - ``s_axi_*``, ``irq``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``test_mode``
     - M5
     - South edge, x = 109.3 to 135.5 um.
   * - ``scan_in[c]``
     - M5
     - South edge, under ``scan_in[c]`` of tile 0 (x = 13.36 to 118.72 um).
   * - ``scan_out[c]``
     - M5
     - South edge, in chain order at (c + 0.5) x 33.1 um.
   * - ``VDD``, ``VSS``
     - M9
     - 84 pins per rail, each 2 x 16 um on an M9 strap, about every 42 um in x and 40 um in y. The VSS
       pins stand 20 um above the VDD pins.

Budgets
-------

Every budget is the share of the period taken outside the block, set as ``-max`` and counted from the
mean clock arrival at the registers (471.1 ps at SS in run 008), with ``-min`` 0. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF. The shares are those of *CABASA-QRD interface*,
section Ports.

.. list-table::
   :header-rows: 1
   :widths: 36 12 20 16 16

   * - Ports
     - Clock
     - Outside, mode ``func``
     - 850 MHz (ps)
     - 900 MHz (ps)
   * - ``snap_*``, ``chan_*`` (inputs and ready outputs)
     - ``clk``
     - 50% of the period
     - 588.0
     - 555.5
   * - ``out_*`` and ``out_ready``
     - ``clk``
     - 45% of the period
     - 529.2
     - 500.0
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 55% of the AXI period
     - 1,293.6
     - 1,222.1
   * - ``s_axi_aclken``
     - ``clk``
     - 55% of the period
     - 646.8
     - 611.1
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 50% of the period
     - 588.0
     - 555.5
   * - ``rst_n``, ``axi_rst_n``
     - none
     - ``set_max_delay`` of one period to the first synchronizer stage, no hold check
     - 1,176
     - 1,111
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     -
     -

The 850 MHz grade runs ``clk`` at 1,176 ps and ``axi_clk`` at 2,352 ps, the 900 MHz grade at 1,111 ps
and 2,222 ps, on the same layout.

In mode ``shift`` every data port has 50% of the 10 ns period outside. With these budgets the worst
output slack at sign-off is +197.8 ps for setup at SS (``chan_ready``) and +56.1 ps for hold at FF
(``s_axi_rdata[20]``) (run 008).

The budgets are set in ``constraints/qrd_top_func.sdc`` and ``constraints/qrd_top_shift.sdc``, which
measure the mean arrival on the layout when they are read, with a Tcl file of the sign-off command
that is not delivered. The chip team gets them as ``release/qrd_top_func.sdc`` and
``release/qrd_top_shift.sdc``, written from those files on the final layout of run 008. In them the
mean is already resolved: every port delay names as ``-reference_pin`` the clock pin of the register
whose arrival lies nearest the mean at SS and FF, one register for ``clk`` and one for ``axi_clk``.
A timer that reads them with the final netlist and parasitics counts each budget from the block's own
clock tree, as sign-off does, and needs no other file. The clocks in them are propagated.

AXI clock and its phase
-----------------------

The AXI4-Lite slave runs on ``axi_clk``, which is ``clk`` gated every other cycle inside the block and
is not a port. The block gives its phase as ``s_axi_aclken``, a register output that is high in the
``clk`` cycle ending at a rising edge of ``axi_clk``. The interconnect runs on ``clk`` and uses
``s_axi_aclken`` as the clock enable of this slave (*CABASA-QRD interface*, section Integration
notes). It samples ``s_axi_*`` and ``irq``, and changes its own ``s_axi_*`` outputs, only at rising
edges of ``clk`` that end such a cycle. ``s_axi_aclken`` must not be used to gate a clock. It stays
low while both resets are in effect and starts toggling again when either ends.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and asynchronous at the pins, and each passes a
two-stage synchronizer on ``clk``, so ``clk`` must run during a reset. Each must be held low for at
least 8 ``clk`` cycles, alone or together with the other, and acts at every register it clears from
the fourth rising edge of ``clk`` with the pin low (*CABASA-QRD specification*, section Resets). The
interconnect's reset should be asserted together with ``axi_rst_n``, because a transfer in progress
during an AXI reset gets no response. What the ports do during and after each reset is given in
*CABASA-QRD interface*, section Resets.


Tile
====

The tile is 122.58 x 69.39 um, with every signal pin on M5 at the north or south edge and its supply
pins on M6 (run 003). Its LEF obstructs M1 to M6 over the whole outline, so only M7 and above cross a
tile. Each pin is 0.024 x 0.084 um on an M5 track (0.048 um pitch), and the chain pins are about
1.1 um apart.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 30 24

   * - Group
     - Pins
     - Dir
     - Edge
     - x (um)
     - Partner
   * - ``dn_in_*``
     - 47
     - in
     - south
     - 5.92 to 54.73 and 67.84 to 68.94
     - ``dn_out_*``, north, same x
   * - ``up_out_*``
     - 43
     - out
     - south
     - 70.04 to 116.70
     - ``up_in_*``, north, same x
   * - ``scan_in[0]`` to ``scan_in[7]``
     - 8
     - in
     - south
     - 8.60, 23.68, 38.70, 53.77, 68.80, 83.87, 98.94, 113.96
     - ``scan_out[c]``, north, same x
   * - ``clk``
     - 1
     - in
     - south
     - 61.31
     -
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 3
     - in
     - south
     - 60.30, 59.29, 58.28
     -
   * - ``dn_out_*``, ``up_in_*``, ``scan_out``
     - 98
     - out, in, out
     - north
     - as their partners
     -
   * - ``VDD``, ``VSS``
     - 13 straps each
     - inout
     -
     - M6 straps 0.288 um wide from x = 1.08 to 121.50, every 5.4 um (VDD at y = 1.833 + 5.4 k, VSS
       0.384 um below each)
     -

Each scan chain's pins sit in the middle of its eighth of the width. The down path takes the west part
of the remaining width and the up path the east part, around a gap of about 13 um that holds the clock,
reset and test pins at the middle of the south edge. The pins and their meaning are given in
*CABASA-QRD specification*, section Chain ports.

Clock entry
-----------

``clk`` enters one integrated clock gate, which clocks every flop except the reset register, the 90
chain input registers and the 5 flops of the wake controller. The gate's enable is the wake
controller's activity ORed with the reset register, and its test enable is ``scan_en``. The tile
assumes 180 to 240 ps from its clock pin to any flop at SS, the entry gate included, and its flops
take 200.0 to 214.1 ps (project check on run 003's tile), 204.4 ps on average with 14.1 ps of skew at
sign-off (run 003). The view stage also writes the flops' mean latency behind an ideal edge (186.3 ps
at SS, 136.5 ps at TT, 108.2 ps at FF), which the top's clock ECO adds to the tile pins' arrival to aim
its own registers. These files are not among the deliverables. In the top the tile pins see the clock
273.2 to 278.4 ps after the root at SS, within 5.2 ps of each other, the latest tile flop sees it
516.6 ps after the root, and the skew across the hierarchy is 88.1 ps against 100 ps (run 008).

Port budgets
------------

Every tile port is registered inside the tile, so each hop between neighbouring tiles runs from a flop
to a flop across one channel. The period is shared out along the hop, counted from the mean clock
arrival at each tile's registers (*CABASA-QRD specification*, section Tile port budgets).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Inputs ``-max``
     - Inputs ``-min``
     - Outputs ``-max``
     - Outputs ``-min``
   * - ``func``
     - 235 ps
     - 0
     - 941 ps
     - 0
   * - ``shift``
     - 235 ps
     - 0
     - 9,765 ps
     - 0

The sending tile has 200 ps from its register clock to its output pin, and the channel wire with the
clock difference between neighbouring tile pins has 35 ps, so an input arrives 235 ps after the clock.
An output leaves 941 ps for the outside (1,176 ps less 35 ps of uncertainty and the tile's own 200 ps),
and the receiving tile keeps 906 ps from its pin to its register's setup. For hold each tile stands
alone. An input may change at the mean register clock (0 ps), with no credit for the sender's clock to
output. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF at the tile's sign-off,
where the worst output has +54.3 ps of setup slack at SS (``dn_out_tag[1]``, run 003).

The tile's handed-over SDCs (``release/qrd_tile_func.sdc``, ``release/qrd_tile_shift.sdc``) hold these
budgets, resolved in the same way as the top's against a register of run 003's tile. They serve
timing the tile on its own. In the top the tile is timed through its Liberty views.

Measured from the tile's clock pin at SS, its outputs switch 324.1 to 350.7 ps after the edge, and its
chain inputs need -66.7 to -9.3 ps of setup and 78.2 to 129.3 ps of hold (project Liberty check, run
008). The turn from tile 5 to tile 6 runs about 130 um in the north strip and is buffered in the top.
Its wire delay exceeds the 35 ps of a channel, which the receiving tile's short input paths absorb.
Timed flat across the hierarchy, the hops between tiles have +521.0 ps of setup at SS and +49.5 ps of
hold at FF (run 008).

Supply
------

The tile's grid has M1 and M2 rails under every row (0.54 um pitch), M5 straps 0.12 um wide every
5.4 um, and the M6 straps that are its supply pins (``flow/tile/pdn.tcl``). The top's grid
(``flow/top/pdn.tcl``) lays M7 straps 0.544 um wide every 5.4 um per rail across the tiles, with V6
via arrays onto every M6 strap of the tile (0.078 um cut pitch). Above them run M8 straps 2 um wide
every 10 um and M9 straps 2 um wide every 6 um, and each bump pin feeds three M9 straps of its rail.
The SRAMs have their own M5, M6 and M7 mesh with via arrays down to their M4 supply pins. A tile draws
10.21 mW at TT on the workload (run 003). The static drop and what it leaves out are given in
*CABASA-QRD hand-off*, section Static drop.


Tile placement in the top
=========================

The top is two columns of six tiles over a south band, 106.92 um tall, that holds the SRAMs and the
top's logic (``flow/top/floorplan.tcl``, run 008). The data chain climbs the west column from tile 0 at
the bottom, turns in a strip above the columns, and comes down the east column, whose tiles are
mirrored about the x axis so that each south pin faces its partner across the channel. Tile 11 sits at
the bottom of the east column.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 22 30

   * - Row
     - y (um)
     - West tile (R0)
     - East tile (MX)
     - Channel above (um)
   * - 1
     - 113.40
     - 0
     - 11
     - 6.75
   * - 2
     - 189.54
     - 1
     - 10
     - 6.21
   * - 3
     - 265.14
     - 2
     - 9
     - 6.75
   * - 4
     - 341.28
     - 3
     - 8
     - 6.21
   * - 5
     - 416.88
     - 4
     - 7
     - 6.75
   * - 6
     - 493.02
     - 5
     - 6
     - 10.53 (north strip, turn)

The west column spans x = 4.752 to 127.332 um and the east column 136.944 to 259.524 um, which leaves
9.61 um between the columns for the clock trunk. The channel between the band and the first row is
6.48 um. Tile x positions lie on a 0.432 um grid, so the tile pins stay on the top's M5 tracks, and all
98 pin pairs meet on the same M5 track across each channel. Tile 0's ``dn_in_*`` and ``up_out_*`` face
the band (sequencer and weight aligner), and so do tile 11's ``dn_out_*`` (factor collector).


Scan and test mode
==================

The design has eight scan chains. Chain c enters at ``scan_in[c]``, passes through chain c of tile 0,
tile 1 and so on to tile 11, then through segment c of the top's own flops, and leaves at
``scan_out[c]``. In each tile, chain c takes the flops of the c-th strip of the width from the west,
enters at ``scan_in[c]`` and leaves at ``scan_out[c]`` straight above, so the chains follow the data
chain through the mirrored east column. The top's segment of each chain takes one strip of the band
from north to south and starts with any first synchronizer stages of that strip, so that no chain ends
on one.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Chain
     - Flops per tile
     - Flops in the top
     - Total
     - Value at ``scan_out``
   * - 0
     - 591
     - 398
     - 7,490
     - as shifted in
   * - 1
     - 590
     - 398
     - 7,478
     - as shifted in
   * - 2
     - 591
     - 398
     - 7,490
     - as shifted in
   * - 3
     - 590
     - 398
     - 7,478
     - as shifted in
   * - 4
     - 591
     - 397
     - 7,489
     - inverted
   * - 5
     - 590
     - 398
     - 7,478
     - as shifted in
   * - 6
     - 591
     - 398
     - 7,490
     - as shifted in
   * - 7
     - 590
     - 398
     - 7,478
     - as shifted in

The chains hold 59,871 flops, 4,724 in each tile and 3,183 in the top, and the longest has 7,490 (run
008). The scan flops have a QN output only, so the value inverts at every flop, and a chain with an odd
count (chain 4) delivers its input inverted. The project's scan flush on the final netlists shifts a
stream through every chain and finds it at ``scan_out`` after exactly the chain's length (run 008).

``scan_en`` is the shift enable of every scan flop and the test enable of every tile's entry gate and
of the top's bank gates. ``test_mode`` holds the test enable of the AXI divider's clock gate high, so
that ``axi_clk`` equals ``clk`` and every register shifts on ``clk``. The tiles receive ``test_mode``
but do not read it. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` both 1, and in operation
both are 0.


Known weaknesses
================

* The tile's Liberty views show its outputs up to 20.7 ps early at SS (*CABASA-QRD hand-off*, section
  Tile model accuracy), which flatters setup from tile outputs when the top is timed with the views.
* The SRAMs have typical timing views only, so paths through them are estimates, and they are black
  boxes in DRC and LVS.
* The skew across the hierarchy is 88.1 ps against 100 ps (run 008). Each flop's late and early
  arrivals lie 65 to 70 ps apart from the derates alone (run 007, *Clock ECO and the second whole
  sign-off of the top*).
* In shift mode the project's flat timing check leaves ``scan_en`` free and relies on sign-off for
  the shift mode proper.
* The two stream port gates stay open while ``snap_ready`` or ``chan_ready`` is high, which idle
  power (4.2% of full load, run 008) includes.
* The four-state reset run also passes with a 3-cycle reset, because RTL simulation resolves unknown
  conditions optimistically. Simulation therefore does not show that 8 cycles are needed, and the
  minimum rests on the count in *CABASA-QRD specification*, section Resets.
* The sign-off DRC deck ran on a fifth of the top's windows (run 008).
