=======================
CABASA-QRD integration
=======================

CABASA-QRD is placed in the chip as one hard block, the top ``qrd_top``, a die of 264.82 x 572.94 um
that holds twelve rotation tiles (``qrd_tile``), eight SRAMs and the top's own logic. The same silicon
is sold at two speed grades, 850 MHz (``clk`` at 1,176 ps) and 900 MHz (``clk`` at 1,111 ps), and one
layout of each level meets both (*CABASA-QRD specification*, section Speed grades). Signals are routed
on M1 to M7, and M8 and M9 carry the supply, which enters at M9 bump pins. The netlist of the top has
the tiles and the SRAMs as cells, so the chip's timing reads the tile's Liberty views and the kit's
SRAM views beside it. The views and their accuracy are given in *CABASA-QRD hand-off*, and what the
block does at its ports in *CABASA-QRD interface*.

Each level comes with two netlists. The plain one (``qrd_top.v``, ``qrd_tile.v``) has no supply
connections and leaves out tap and filler cells, and serves timing and logic simulation. The other
(``qrd_top_pg.v``, ``qrd_tile_pg.v``) holds the same cells with ``VDD`` and ``VSS`` as ports and on
every cell, for LVS and power-aware simulation. The parasitics come as one SPEF file per level and
corner (``qrd_top_ss.spef`` and so on). The three files of a level are the same, because the kit has
one set of RC rules, which the final stage's extraction and sign-off use at SS, TT and FF alike. The
top's files end at the tile pins, so a flat timing run reads the tile's file once under each of the
twelve tile instances. The LEF and the Liberty views serve both grades. The constraints are handed over
as one SDC per level, mode and grade, described in section Budgets.

The layouts were closed at the 900 MHz grade's 1,111 ps in run 014 (*The 900 MHz grade: measurement
and closure*). Every figure below comes from run 015 (*Release 1.2 run from a clean clone*, commit
5c6c82d), which built them from a clean clone, signed them off at both grades and ran the project's
checks at both. They keep the tile's outline and pins and the top's floorplan of releases 1.0 and 1.1,
but every cell and wire was placed and routed afresh, so no figure of the earlier layouts is repeated
here. A timing figure names its grade where the two grades differ. Clock latencies and skews do not
depend on the period, and the same figure holds at both.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Ports
     - Layer
     - Place (run 015)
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
     - South edge, x = 109.3 to 135.1 um.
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
mean clock arrival at the registers, with ``-min`` 0. At SS the mean arrival is 468.9 ps for ``clk``
and 466.8 ps for ``axi_clk`` at both grades (run 015). Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs loaded with 5 fF. The shares are those of *CABASA-QRD interface*, section Ports.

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

In mode ``shift`` every data port has 50% of the 10 ns period outside, at both grades. With these
budgets sign-off finds the following worst port slacks in mode ``func`` (run 015). The worst ports
have half the period outside, so their setup slack falls by 32.5 ps, half the difference between the
two periods. Hold does not depend on the period.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - 850 MHz
     - 900 MHz
   * - input setup, SS
     - +152.6 ps (``snap_valid``)
     - +120.1 ps (``snap_valid``)
   * - output setup, SS
     - +202.1 ps (``snap_ready``)
     - +169.6 ps (``snap_ready``)
   * - input hold, FF
     - +16.1 ps (``scan_in[7]``)
     - +16.1 ps (``scan_in[7]``)
   * - output hold, FF
     - +54.8 ps (``s_axi_rdata[28]``)
     - +54.8 ps (``s_axi_rdata[28]``)

The budgets are set in ``constraints/qrd_top_func.sdc`` and ``constraints/qrd_top_shift.sdc``, which
take the core period from ``CORE_PERIOD_PS`` and measure the mean arrival on the layout when they are
read, with a Tcl file of the sign-off command that is not delivered. The chip team gets them written
out on the final layout of run 015, one file per mode and grade. In these files the mean is already
resolved. Every port delay names as ``-reference_pin`` the clock pin of the register whose arrival
lies nearest the mean at SS and FF, and both grades name the same registers.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - File
     - Reference for ``clk``
     - Reference for ``axi_clk``
   * - ``release/qrd_top_func.sdc`` (850 MHz), ``release/qrd_top_900_func.sdc`` (900 MHz)
     - ``u_input_stage.snap_address[0][0]$_DFFE_PP_``
     - ``u_regs.s_axi_rdata[7]$_DFFE_PP_``
   * - ``release/qrd_top_shift.sdc`` (850 MHz), ``release/qrd_top_900_shift.sdc`` (900 MHz)
     - ``u_input_stage.snap_address[0][2]$_DFFE_PP_``
     - none (mode ``shift`` has no ``axi_clk``)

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
during an AXI reset gets no response. What the ports do during and after each reset, and after a power-on in
which ``rst_n`` alone comes first, is given in *CABASA-QRD interface*, section Resets.


Tile
====

The tile is 122.58 x 69.39 um, with every signal pin on M5 at the north or south edge and its supply
pins on M6 (run 015). Its LEF obstructs M1 to M6 over the whole outline, so only M7 and above cross a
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
assumes 180 to 240 ps from its clock pin to any flop at SS, the entry gate included, at both grades.
Its flops take 196.3 to 207.4 ps, with 44.8 ps of skew when the derates are counted (project check),
and sign-off gives 199.8 ps on average with 11.1 ps of skew (run 015). The view stage also writes the
flops' mean latency behind an ideal edge (184.7 ps at SS, 135.3 ps at TT, 107.4 ps at FF), which the
top's clock ECO adds to the tile pins' arrival to aim its own registers. These files are not among the
deliverables. In the top the tile pins see the clock 273.5 to 278.6 ps after the root at SS, within
5.1 ps of each other, the latest tile flop sees it 515.0 ps after the root, and the skew across the
hierarchy is 88.6 ps against 100 ps (run 015). The specification keeps these limits in picoseconds at
both grades (20 ps between tile pins, 595 ps to any tile flop).

Port budgets
------------

Every tile port is registered inside the tile, so each hop between neighbouring tiles runs from a flop
to a flop across one channel. The period is shared out along the hop, counted from the mean clock
arrival at each tile's registers (*CABASA-QRD specification*, section Tile port budgets).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 20 20 16

   * - Mode
     - Inputs ``-max``
     - Inputs ``-min``
     - Outputs ``-max``, 850 MHz
     - Outputs ``-max``, 900 MHz
     - Outputs ``-min``
   * - ``func``
     - 235 ps
     - 0
     - 941 ps
     - 876 ps
     - 0
   * - ``shift``
     - 235 ps
     - 0
     - 9,765 ps
     - 9,765 ps
     - 0

The sending tile has 200 ps from its register clock to its output pin, and the channel wire with the
clock difference between neighbouring tile pins has 35 ps, so an input arrives 235 ps after the clock
at both grades. An output leaves the period less 35 ps of uncertainty and the tile's own 200 ps to the
outside, which is 941 ps at 850 MHz and 876 ps at 900 MHz, and the receiving tile keeps 906 ps or
841 ps from its pin to its register's setup. For hold each tile stands alone. An input may change at
the mean register clock (0 ps), with no credit for the sender's clock to output. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF at the tile's sign-off, where the worst output
has +55.7 ps of setup slack at SS at both grades (``dn_out_data[31]``, run 015). The output budget
loses the whole 65 ps with the period, so this slack does not change.

The tile's handed-over SDCs hold these budgets, ``release/qrd_tile_func.sdc`` and
``release/qrd_tile_shift.sdc`` at 850 MHz and ``release/qrd_tile_900_func.sdc`` and
``release/qrd_tile_900_shift.sdc`` at 900 MHz. They are resolved in the same way as the top's, and all
four name the clock pin of ``u_boundary.m_r[3]$_DFFE_PP_`` as reference. They serve timing the tile on
its own. In the top the tile is timed through its Liberty views.

Measured from the tile's clock pin at SS, its outputs switch 322.9 to 345.9 ps after the edge, and its
chain inputs need -60.0 to -5.6 ps of setup and 73.5 to 120.2 ps of hold (project Liberty check, run
015). These do not depend on the grade. The turn from tile 5 to tile 6 runs about 130 um in the north
strip and is buffered in the top. Its wire delay exceeds the 35 ps of a channel, which the receiving
tile's short input paths absorb. Timed flat across the hierarchy, the hops between tiles have +513.5 ps
of setup at SS at 850 MHz and +448.5 ps at 900 MHz, and +52.8 ps of hold at FF (run 015). Over the
whole design the flat check finds +97.2 ps of setup at SS at 850 MHz and +32.2 ps at 900 MHz, both
inside a tile's boundary cell, and +12.8 ps of hold at FF in mode ``func`` and +5.9 ps in mode
``shift`` (run 015). It runs in the place-and-route tool's timer, set to time a gate's inputs one by
one as sign-off's timer does.

Supply
------

The tile's grid has M1 and M2 rails under every row (0.54 um pitch), M5 straps 0.12 um wide every
5.4 um, and the M6 straps that are its supply pins (``flow/tile/pdn.tcl``). The top's grid
(``flow/top/pdn.tcl``) lays M7 straps 0.544 um wide every 5.4 um per rail across the tiles, with V6
via arrays onto every M6 strap of the tile (0.078 um cut pitch). Above them run M8 straps 2 um wide
every 10 um and M9 straps 2 um wide every 6 um, and each bump pin feeds three M9 straps of its rail.
The SRAMs have their own M5, M6 and M7 mesh with via arrays down to their M4 supply pins. A tile draws
10.27 mW at TT on the workload at 850 MHz and 10.86 mW at 900 MHz (run 015). The static drop at both
grades and what it leaves out are given in *CABASA-QRD hand-off*, section Static drop.


Tile placement in the top
=========================

The top is two columns of six tiles over a south band, 106.92 um tall, that holds the SRAMs and the
top's logic (``flow/top/floorplan.tcl``, run 015). The data chain climbs the west column from tile 0 at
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
     - 408
     - 7,488
     - as shifted in
   * - 4
     - 591
     - 398
     - 7,490
     - as shifted in
   * - 5
     - 590
     - 398
     - 7,478
     - as shifted in
   * - 6
     - 591
     - 399
     - 7,491
     - inverted
   * - 7
     - 590
     - 398
     - 7,478
     - as shifted in

The table gives the chains of release 1.4, whose top carries ECO 1 and ECO 2. They hold 59,883
flops, 4,724 in each tile and 3,195 in the top, and the longest has 7,491. ECO 1 stitched its nine
flops into chains 3 (seven), 4 and 6 (one each) and ECO 2 its three into chain 3, each just ahead of
a flop on its own clock leaf, so in release 1.2 chain 3 had 7,478 flops, chain 4 7,489 and chain 6
7,490 (run 015). The scan flops have a QN output only, so the value inverts at every flop, and a chain
with an odd count (chain 6) delivers its input inverted. The project's scan flush on the final
netlists shifts a stream through every chain and finds it at ``scan_out`` after exactly the chain's
length (run 015 for release 1.2, run 025 for the top after ECO 2).

``scan_en`` is the shift enable of every scan flop and the test enable of every tile's entry gate and
of the top's bank gates. ``test_mode`` holds the test enable of the AXI divider's clock gate high, so
that ``axi_clk`` equals ``clk`` and every register shifts on ``clk``. The tiles receive ``test_mode``
but do not read it. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` both 1, and in operation
both are 0.


Known weaknesses
================

* The tile's Liberty views carry no derate, so they show its outputs up to 16.4 ps earlier at SS than
  the tile's own timing, which carries the 5% late derate (*CABASA-QRD hand-off*, section Tile model
  accuracy). The chip's timing must derate the tile's arcs as the top's constraints do, or setup from
  tile outputs is flattered.
* The SRAMs have typical timing views only, so paths through them are estimates, and they are black
  boxes in DRC and LVS.
* The skew across the hierarchy is 88.6 ps against 100 ps at both grades (run 015). Each flop's late
  and early arrivals lie about 70 ps apart from the derates alone (69.6 ps at the earliest flop and
  72.2 ps at the latest, run 015).
* In shift mode the project's flat timing check leaves ``scan_en`` free and relies on sign-off for
  the shift mode proper.
* The two stream port gates stay open while ``snap_ready`` or ``chan_ready`` is high, which idle
  power includes (4.0% of full load at 850 MHz and 3.9% at 900 MHz, run 025).
* The four-state reset run also passes with a 3-cycle reset, because RTL simulation resolves unknown
  conditions optimistically. Simulation therefore does not show that 8 cycles are needed, and the
  minimum rests on the count in *CABASA-QRD specification*, section Resets.
* The sign-off DRC deck checks a draw of 10 um windows in each run, 36 of the tile's 91 and 314 of the
  top's 1,566, and the runs of both grades draw the same windows (run 015). The further draws of runs
  009 and 012, which covered 90 of the tile's windows and 1,356 of the top's, checked the layouts of
  releases 1.0 and 1.1 and say nothing about these.
