====================
CABASA-QRD hand-off
====================

CABASA-QRD is delivered as two hardened levels on ASAP7 at 850 MHz. The rotation tile (``qrd_tile``)
was first signed off in run 003 (*Tile sign-off*, commit 67d9a39), and the top (``qrd_top``), which
places it twelve times beside eight SRAMs, in run 008 (*Top grid within the deck's widths and the
top's sign-off*, commit e3a3c1b). Run 010 (*Closure runs*, commit b3d347a) repeated both whole runs on
the same layouts, with the hand-off views in place, and recorded the same figures; every run ends in
SIGNOFF PASS. The chip team receives the layout, netlists, parasitics and constraints of both levels,
the tile's abstract and timing views, and the idle-power, model-accuracy and static-drop figures
below. How the block is placed and connected is given in *CABASA-QRD integration*.

Each figure names its run. The commits of the runs are given with them in section How the figures
were made, and the table of runs lists every run.


Deliverables
============

The LEF, Liberty and SDC views are committed under ``release/``. The GDS files, the netlists and the
SPEF files are not committed. ``make release`` builds every view into ``build/release/``, which also
holds ``files.txt`` (SHA-256 and size of every view) and ``manifest.txt`` (the commit, the verdicts of
the last sign-off runs and the same list). ``make release`` fails when the views just built differ
from the committed list ``release/files.txt``, so the views that are not committed are held to their
checksums.

.. list-table::
   :header-rows: 1
   :widths: 13 24 33 30

   * - View
     - File
     - Contents
     - Made by, corner
   * - tile layout
     - ``build/release/qrd_tile.gds``
     - The routed and filled tile, 122.58 x 69.39 um, cells and wires on M1 to M6.
     - Stage ``tile-gds`` (``flow/common/gds.py``) from the final DEF of ``flow/tile/finish.tcl``,
       run 003.
   * - tile abstract
     - ``release/qrd_tile.lef``
     - Outline, 200 signal pins on M5, VDD and VSS as 13 M6 straps each, and an obstruction over
       the whole outline on M1 to M6.
     - ``flow/views/tile_views.tcl`` (``make tile-views``) on run 003's tile, written in the SS
       session.
   * - tile timing
     - ``release/qrd_tile_ss.lib``, ``release/qrd_tile_tt.lib``, ``release/qrd_tile_ff.lib``
     - Setup and hold of every input, clock to output of every output, clock tree paths, minimum
       pulse width and minimum period, pin capacitances. The views hold no power data, and their
       area is the cell area (5,054 um\ :sup:`2`), not the outline.
     - ``flow/views/tile_views.tcl`` on run 003's tile, one session a corner, extracted wires,
       propagated clock, 5% OCV. SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C.
   * - top layout
     - ``build/release/qrd_top.gds``
     - The top, 264.82 x 572.94 um, with the tile's GDS merged in twelve times. The SRAMs are empty
       cells, since the kit has no layout for them.
     - Stage ``top-gds`` (``flow/common/gds.py``) from the final DEF of ``flow/top/finish.tcl``,
       run 008.
   * - tile netlist
     - ``build/release/qrd_tile.v``
     - The final netlist of the tile. Tap and filler cells are left out, and supplies are not
       connected in it.
     - ``flow/tile/finish.tcl``, run 003.
   * - top netlist
     - ``build/release/qrd_top.v``
     - The final netlist after the clock ECO, with ``qrd_tile`` and the three SRAM types as cells.
       Tap and filler cells are left out, and supplies are not connected in it.
     - ``flow/top/finish.tcl``, run 008.
   * - netlists with supplies
     - ``build/release/qrd_tile_pg.v``, ``build/release/qrd_top_pg.v``
     - The same cells as the two netlists above, with ``VDD`` and ``VSS`` as ports and connected on
       every cell, the tiles and SRAMs included. They serve LVS and power-aware simulation.
     - ``flow/views/supply_netlist.tcl`` on the final databases of runs 003 and 008.
   * - parasitics
     - ``build/release/qrd_tile_ss.spef``, ``_tt``, ``_ff``, and the same three for ``qrd_top``
     - Resistance and capacitance of every routed net of the level. The top's files end at the tile
       and SRAM pins. The three files of a level are the same but for their names.
     - The final stage's extraction (``flow/tile/finish.tcl``, ``flow/top/finish.tcl``), runs 003
       and 008, with the kit's one set of RC rules, which sign-off uses at SS, TT and FF.
   * - constraints
     - ``release/qrd_tile_func.sdc``, ``release/qrd_tile_shift.sdc``, ``release/qrd_top_func.sdc``,
       ``release/qrd_top_shift.sdc``
     - Clocks, uncertainty, case analysis, derates, drivers, loads, port delays and exceptions of one
       level in one mode, with every port delay resolved against a register's clock pin.
     - ``flow/views/handoff_sdc.tcl`` on the final databases and parasitics of runs 003 and 008,
       timed at SS and FF.

The GDS files are streamed from the DEFs that runs 003 and 008 judged, now without time stamps, so
that the same DEF always gives the same bytes. Run 010 judged these GDS files, and sign-off's rebuilt
check held the checksum list to them. A SPEF file records the time it was written on its ``*DATE``
line, so the copies hold a fixed text there, and two builds give the same bytes.

The SDCs under ``constraints/`` are the source of the handed-over ones. They count every port budget
from the mean clock arrival at the registers of the layout at hand, which they measure with a Tcl file
of the sign-off command's installation. That file is not delivered. ``make release`` therefore reads
each level's final database and parasitics with its committed SDC, one session per mode, with the
clock tree taken as built and the clocks propagated, and writes the constraints back out. Each
``set_input_delay`` and ``set_output_delay`` then names as ``-reference_pin`` the clock pin of the
register whose arrival lies nearest the mean at SS and FF, and the file needs nothing beside the
design. The writer states the same constraints in its own form. For example, the separate cell and
net derates of 0.95 and 1.05 become one derate on each side, and each SRAM derate is written twice,
because the session reads the SRAMs' one library for each of its two corners. The handed-over SDCs
also propagate the clocks, since they describe the finished layout. Sign-off picks the reference
register afresh at each of SS, TT and FF, so its register can differ from the one named in the
handed-over file, though both lie near the mean.


Idle power
==========

Idle means no group in flight with ``clk`` running (*CABASA-QRD specification*, section Clock gating
and idle power). Idle standard-cell power is 5.26 mW against 124.9 mW at full load, 4.2% of it (limit
15%), at the typical corner, TT 0.70 V 25 C (run 008, commit e3a3c1b). At full load the twelve tiles draw 122.6 mW,
from 12.7 mW at tile 0 down to 7.6 mW at tile 11, and the top's own cells 2.4 mW (run 008). Of the
design's flops 97.9% are behind clock gates, 98.0% in the tile and 96.4% in the top (run 008).

``checks/power.py`` (``make own-power``) makes the figure. It runs the top testbench's workload
(five groups of 96 snapshots and 4 layers at 1.176 ns) on the final netlists of the top and the tile,
with zero-delay models of the kit cells. The testbench reports the idle window after the last group
as ``FIGURE idle_start_ns`` and ``idle_end_ns`` (12,977.9 to 13,448.3 ns, 400 cycles). The full-load
window is as long and is centred halfway to the idle start, where groups follow each other (6,253.7
to 6,724.1 ns). The simulator writes the activity of each window, which the check restates over the
window alone. The timer then reads the TT libraries, the extracted parasitics of both levels, the
functional constraints with propagated clocks and the activity of every pin (1,886,995 pins, none
left to the default), and reports power for each window. The SRAMs' row is taken off, so both figures
are standard cells only. With the full-load activity taken as idle, the check gave 100.0% and failed
(run 008).

The sign-off command gives 184.78 mW at the top (run 008). It counts the parts of the design in
another way, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - Project check (run 008)
     - Sign-off power check (run 008)
   * - time
     - two windows of 400 cycles, full load and idle
     - the mean over the whole workload run (13,504.7 ns)
   * - tiles
     - each of the twelve from its own activity in the whole netlist, 122.6 mW at full load
     - each counted at 10.21 mW, the tile's figure from its own sign-off (run 003), 122.5 mW
   * - SRAMs
     - left out
     - 59.4 mW, of which 19.4 mW come from their Liberty at the run's activity (2.42 mW each) and
       40 mW from the 5 mW each that the specification's limits add
   * - top's own cells
     - 2.4 mW at full load
     - 2.9 mW
   * - corner
     - TT
     - TT

Both take activity from a simulation without cell delays, so glitch power is left out of both.


Tile model accuracy
===================

The tile's Liberty views are compared at each corner with the tile's own timing, arc by arc. The views
do not depend on the grade, so one set serves both, and every arc is within 2% of the shorter period,
22.2 ps at 900 MHz, at every corner (run 015). The error is the view's figure less the tile's, and the
percentages are of 1,111 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 8 18 17 17

   * - Arc class
     - Arcs
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - input setup, chain ports (``dn_in_*``, ``up_in_*``)
     - 180
     - +0.09
     - -0.09
     - -0.05
   * - input hold, chain ports
     - 180
     - -0.11
     - +0.06
     - +0.08
   * - setup and hold, ``scan_in``, ``scan_en``, ``rst_n``
     - 40
     - +0.11
     - +0.20
     - +0.09
   * - clock to output, ``dn_out_*``, ``up_out_*``, ``scan_out``
     - 196
     - -16.35 (1.47%)
     - -11.58 (1.04%)
     - -8.74 (0.79%)
   * - clock tree path, latest flop
     - 2
     - -10.75 (0.97%)
     - -7.53 (0.68%)
     - -5.86 (0.53%)
   * - clock tree path, earliest flop
     - 2
     - +9.02 (0.81%)
     - +6.47 (0.58%)
     - +5.11 (0.46%)

The worst arc at SS is the rising clock-to-output of ``dn_out_tag[3]``: 329.2 ps in the view against
345.6 ps in the tile. The whole of that difference is the 5% late derate, which the tile's own timing
carries and the view leaves to the timer at the top. Without derates the tile's own timing gives
329.1 ps, and at the top, with the top's derate on the tile's arcs, the view reads 345.7 ps. The
clock tree errors are both on the falling edge. The worst clock-to-output arc, 345.6 ps, stays under
the 355 ps that the specification aims at (section Speed grades).

``checks/liberty_timing.tcl`` (``make own-liberty``) times the tile's final netlist with its extracted
parasitics at each corner, under the tile's functional constraints without port budgets, drivers or
uncertainty, with ``scan_en`` and ``test_mode`` free and the clock propagated. It writes each arc in
the view's terms to ``build/own/grade_*/arcs_{ss,tt,ff}.txt``. ``checks/liberty_accuracy.py`` reads
each view (``build/qrd_top/views/qrd_tile_{ss,tt,ff}.lib``) at zero input transition and, for an
output, at the pin's own capacitance plus 5 fF, because the timer adds the pin's capacitance (the
tile's wire behind the pin) to the load that the tables are indexed by. It fails on any arc over 2% of
the grade's period or any view arc without a path in the tile. Until run 014 the check read the
output tables at 5 fF, which put every clock-to-output arc of the view too early by up to 12 ps, and
the figures of release 1.0 (20.7 ps at SS) carry that error. With one arc of the tile's timing moved
by 30 ps the check fails (``make own-faults``).

The check does not compare the following.

* The tables away from zero transition and a 5 fF load.
* The minimum pulse width and minimum period arcs (minimum period 1,079.0 ps at SS, 772.5 ps at TT,
  617.2 ps at FF). The top's sign-off checks the period against them, with +32.0 ps at SS at 900 MHz
  (run 015).
* ``test_mode``, which the tile does not read and for which the view has no arc.


Static drop
===========

The specification allows 3% static drop per rail from bump to cell, 1% inside the tile and 2% at the
top (*CABASA-QRD specification*, section Power grid). We bound the drop at a tile cell by the sum of
the top's worst drop and the tile's own worst drop on the same rail.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Top (run 008)
     - Tile (run 003)
     - Bound
   * - VDD
     - 0.75% (5.23 mV)
     - 0.20% (1.43 mV)
     - 0.95%
   * - VSS
     - 1.26% (8.80 mV)
     - 0.27% (1.86 mV)
     - 1.53%

Taking the tile's worse rail (0.27%) on both rails gives 1.02% on VDD. The percentages are of the
TT supply, 0.70 V. The bound leaves out the following, or rests on it.

* The top's worst points on both rails are at the weight buffer in the south band, at (204.06, 10.8)
  and (204.06, 10.42) um, and the tile's are at a clock buffer inside the tile. They do not coincide,
  so the sum is an upper bound for the currents modelled.
* The tile's drop was computed with ideal supplies on its 13 M6 pin shapes per rail, and the top's
  with ideal supplies at its 756 feed points per rail (84 bumps). Bump, package and board resistance
  are not included.
* Both drops are static, at the workload's mean power at TT. No dynamic drop was computed.
* Each tile is counted at 10.21 mW in the top and in its own analysis. At full load tile 0 draws
  12.7 mW (run 008), so its drop inside the tile would be about a quarter above the tile's figure if
  it scales with current.
* Where the top's analysis takes each tile's current in (at its supply pins or over its area) is not
  stated by the sign-off report and was not established.
* Each SRAM is counted at about 7.4 mW (its Liberty power plus the 5 mW of the specification's limits).
  The sign-off report calls this part an estimate, and how the current is spread over each SRAM was
  not established.
* The current density in the straps and vias was not judged, because ASAP7 states no limit.
* No timing run includes the drop. Every corner is timed at its library voltage.


How the figures were made
=========================

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 40

   * - Figure
     - Run
     - Commit
     - Made by
   * - tile sign-off, power 10.21 mW, drop 0.20% and 0.27%
     - 003, 010
     - 67d9a39, b3d347a
     - ``signoff run signoff/qrd_tile.toml``
   * - top sign-off, power 184.78 mW, drop 0.75% and 1.26%
     - 008, 010
     - e3a3c1b, b3d347a
     - ``signoff run signoff/qrd_top.toml``
   * - idle power 4.2%, gated flops 97.9%
     - 008, 010
     - e3a3c1b, b3d347a
     - ``make own-power``, ``make own-gating``
   * - tile Liberty accuracy
     - 008, 010
     - e3a3c1b, b3d347a
     - ``make own-liberty``

The layouts are those of commits 67d9a39 (tile) and e3a3c1b (top); later commits changed no layout,
and the final DEFs of a rebuild are byte for byte the same. Run 010 ran the project's checks again on
them and gave the same figures.


What was not checked
====================

* The sign-off DRC deck runs on a random draw of 10 um windows in each run, 36 of the tile's 91 and
  314 of the top's 1,566. Further draws with other seeds found no marker (run 009, *Further DRC
  draws*). Together the draws covered 90 of the tile's 91 windows and 668 of the top's 1,566.
  Windows in no draw were not checked, except for V0.M1.AUX.3, which ran over the whole tile (run
  003) and over the whole top of run 005 (*Static drop at the top*). Markers of the rules that stock
  blocks also break (about 14,000 in a tile draw, about 300,000 in a top draw) are not judged.
* The SRAMs are black boxes in DRC and LVS, taken as their LEF pins. At the top, LVS traces the tiles
  to their pins and not inside.
* LVS extracts no devices, since ASAP7 has no LVS deck. The metal and vias of the GDS were traced to
  the cells' pins.
* The SRAMs have typical timing views only, so paths through them are estimates. The constraints give
  them 10% OCV against 5% for the cells.
* The top is timed with the tile's views, not flat. The project's flat timing check of run 008 times
  the tile's netlist inside the top.
* One set of RC rules serves the slow and the fast corner.
* Power and the drop rest on the workload run, without glitches, and on estimated SRAM power.
* The kit has no antenna rules, and neither Liberty nor the constraints limit fanout.
* Equivalence was checked with ``scan_en`` (and at the top ``test_mode``) held at 0, and the scan
  outputs were not compared. In the tile's RTL equivalence 1,440 of 14,262 compare points rest on
  20,000 random cycles, not on a proof (run 003). The scan chains are checked by the project's scan
  flush on the netlists (run 008).
* The crossing check did not search mode ``shift``, and at the top it checks structure only.
* Nets with a non-default rule were held to the LEF's spacing.
* ``rst_n`` and ``axi_rst_n`` are timed by ``set_max_delay`` alone.
* The testbench catches 26 of 30 drawn mutants at the tile and 28 of 30 at the top (run 004,
  *Mutants and coverage at both levels*).
* The known weaknesses of the project overview (*CABASA-QRD*, section Known weaknesses) also apply.
  The four-state reset check passes with a 3-cycle reset as well as with 8, on the RTL and on the
  final netlists, the flat check leaves
  ``scan_en`` free in shift mode, the skew across the hierarchy is 88.1 ps against 100 ps (run 008),
  the stream port gates stay open while their ready is high, and the tile's boundary cell holds two
  clamps that never act (a checker in the project's testbench builds fails any run in which one
  does).
