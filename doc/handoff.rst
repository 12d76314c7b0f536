====================
CABASA-QRD hand-off
====================

CABASA-QRD is delivered as two hardened levels on ASAP7, the rotation tile (``qrd_tile``) and the
top (``qrd_top``), which places it twelve times beside eight SRAMs. The same silicon is sold at 850
MHz (``clk`` at 1,176 ps) and at 900 MHz (``clk`` at 1,111 ps). Both levels were closed at the
shorter period (run 014, *The 900 MHz grade: measurement and closure*), so one layout of each level
meets both grades. Release 1.4 is the tile of release 1.2 and the top of release 1.2 with ECO 1, the
input saturation flag, and ECO 2, the repair of the group mark and the group opening (*CABASA-QRD
specification*, sections ECO 1 and ECO 2). The tile and the top after ECO 2 gave SIGNOFF PASS at both
grades (``qrd_tile``, ``qrd_tile_900``, ``qrd_top_eco2``, ``qrd_top_eco2_900``) with the release bars
in a clean clone of commit f9a885e (run 025, *Release 1.4 sign-off from a clean clone*). The tile's
layout is byte for byte that of release 1.2 (run 015, *Release 1.2 run from a clean clone*). The chip
team receives the layout, netlists, parasitics and constraints of
both levels, the tile's abstract and timing views, and the idle-power, model-accuracy and
static-drop figures below. How the block is placed and connected is given in *CABASA-QRD
integration*.

Release 1.4 replaces the top of release 1.3 (after ECO 1), whose views ``make release-1.3`` still
builds and holds to ``release/eco1/files.txt``, and release 1.2's top views stay in
``release/files.txt``. Each figure names its run and, where the grades differ, its grade. The commits
of the runs are given with them in section How the figures were made, and the table of runs lists every
run.


Deliverables
============

The LEF, Liberty and SDC views are committed under ``release/``, those of the top after ECO 2 under
``release/eco2/``. The GDS files, the netlists and the SPEF files are not committed. The LEF and the
Liberty views serve both grades, and the constraints come once for each grade. ``make release`` builds
every view into ``build/release/`` (the top's after ECO 2 into ``build/release/eco2/``), each folder with a
``files.txt`` (SHA-256 and size of every view) and a ``manifest.txt`` (the commit, the verdicts of the
last sign-off runs and the same list). ``make release`` fails when the views just built differ from
the committed lists ``release/files.txt`` and ``release/eco2/files.txt``, so the views that are not
committed are held to their checksums. Release 1.4 ships the tile's views and those of the top after
ECO 2.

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
       run 015.
   * - tile abstract
     - ``release/qrd_tile.lef``
     - Outline, 200 signal pins on M5, VDD and VSS as 13 M6 straps each, and an obstruction over
       the whole outline on M1 to M6.
     - ``flow/views/tile_views.tcl`` (``make tile-views``) on run 015's tile, written in the SS
       session.
   * - tile timing
     - ``release/qrd_tile_ss.lib``, ``release/qrd_tile_tt.lib``, ``release/qrd_tile_ff.lib``
     - Setup and hold of every input, clock to output of every output, clock tree paths, minimum
       pulse width and minimum period, pin capacitances. The views hold no power data, and their
       area is the cell area (5,097 um\ :sup:`2`), not the outline.
     - ``flow/views/tile_views.tcl`` on run 015's tile, one session a corner, extracted wires,
       propagated clock, 5% OCV. SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C.
   * - top layout
     - ``build/release/eco2/qrd_top_eco2.gds``
     - The top after ECO 1 and ECO 2, 264.82 x 572.94 um, with the tile's GDS merged in twelve times. The SRAMs
       are empty cells, since the kit has no layout for them. The top cell is ``qrd_top``.
     - Stage ``eco2-gds`` (``flow/common/gds.py``) from the final DEF of ``flow/top/finish.tcl`` on the
       database of ``flow/top/eco2.tcl``, run 025.
   * - tile netlist
     - ``build/release/qrd_tile.v``
     - The final netlist of the tile. Tap and filler cells are left out, and supplies are not
       connected in it.
     - ``flow/tile/finish.tcl``, run 015.
   * - top netlist
     - ``build/release/eco2/qrd_top_eco2.v``
     - The final netlist of the top after ECO 2, module ``qrd_top``, with ``qrd_tile`` and the three SRAM
       types as cells. Tap and filler cells are left out, and supplies are not connected in it.
     - ``flow/top/finish.tcl`` after ``flow/top/eco2.tcl``, run 025.
   * - netlists with supplies
     - ``build/release/qrd_tile_pg.v``, ``build/release/eco2/qrd_top_eco2_pg.v``
     - The same cells as the two netlists above, with ``VDD`` and ``VSS`` as ports and connected on
       every cell, the tiles and SRAMs included. They serve LVS and power-aware simulation.
     - ``flow/views/supply_netlist.tcl`` on the final databases of run 025.
   * - parasitics
     - ``build/release/qrd_tile_rcx_patterns.spef``, ``build/release/eco2/qrd_top_eco2_rcx_patterns.spef``
     - Resistance and capacitance of every routed net of the level. The top's file ends at the tile
       and SRAM pins. One file per level serves SS, TT and FF: the kit has one set of RC rules
       (``rcx_patterns``), which sign-off uses at every corner, and each file is named for it.
     - The final stage's extraction (``flow/tile/finish.tcl``, ``flow/top/finish.tcl``), run 025.
   * - constraints, 850 MHz
     - ``release/qrd_tile_func.sdc``, ``release/qrd_tile_shift.sdc``,
       ``release/eco2/qrd_top_eco2_func.sdc``, ``release/eco2/qrd_top_eco2_shift.sdc``
     - Clocks, uncertainty, case analysis, derates, drivers, loads, port delays and exceptions of one
       level in one mode, with every port delay resolved against a register's clock pin.
     - ``flow/views/handoff_sdc.tcl`` on the final databases and parasitics of run 015, timed at SS
       and FF, with ``CORE_PERIOD_PS`` at 1176.
   * - constraints, 900 MHz
     - ``release/qrd_tile_900_func.sdc``, ``release/qrd_tile_900_shift.sdc``,
       ``release/eco2/qrd_top_eco2_900_func.sdc``, ``release/eco2/qrd_top_eco2_900_shift.sdc``
     - The same at the 900 MHz grade's periods and budgets, resolved against the same registers.
     - As above, with ``CORE_PERIOD_PS`` at 1111.

The GDS files are streamed from the DEFs that run 015 judged, without time stamps, so that the same
DEF always gives the same bytes. In run 015 sign-off's rebuilt check found every view just built
equal to the committed checksum list. A SPEF file records the time it was written on its ``*DATE``
line, so the copies hold a fixed text there, and two builds give the same bytes.

The SDCs under ``constraints/`` are the source of the handed-over ones. They count every port budget
from the mean clock arrival at the registers of the layout at hand, which they measure with a Tcl file
of the sign-off command's installation. That file is not delivered. ``make release`` therefore reads
each level's final database and parasitics with its committed SDC, one session per mode and grade,
with ``CORE_PERIOD_PS`` set to the grade's period, the clock tree taken as built and the clocks
propagated, and writes the constraints back out. Each ``set_input_delay`` and ``set_output_delay``
then names as ``-reference_pin`` the clock pin of the register whose arrival lies nearest the mean at
SS and FF, and the file needs nothing beside the design. Both grades name the same registers, which
*CABASA-QRD integration* lists in section Budgets. The writer states the same constraints in its own
form. For example, the separate cell and net derates of 0.95 and 1.05 become one derate on each side,
and each SRAM derate is written twice, because the session reads the SRAMs' one library for each of
its two corners. The handed-over SDCs also propagate the clocks, since they describe the finished
layout. Sign-off picks the reference register afresh at each of SS, TT and FF, so its register can
differ from the one named in the handed-over file, though both lie near the mean.


The top after ECO 2
===================

Release 1.4's top is release 1.2's with ECO 1 (104 cells added, 231 nets rerouted) and then ECO 2
(392 cells added, 611 removed, 1,494 nets rerouted). Its own figures from run 025 are below (run 024
gave the same in the working build); the sections after this one give the breakdowns and the tile's
figures as run 015 measured them on release 1.2, whose tile release 1.4 keeps byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of the top after ECO 2 (run 025)
     - 850 MHz
     - 900 MHz
   * - setup at SS, hold at FF (sign-off)
     - +103.9 ps, +10.7 ps
     - +56.8 ps, +10.7 ps
   * - power, workload at TT (sign-off)
     - 185.60 mW
     - 193.88 mW
   * - static drop VDD, VSS (sign-off)
     - 0.747%, 1.257%
     - 0.766%, 1.280%
   * - idle against full load, standard cells at TT (project check)
     - 4.0% (4.986 of 125.610 mW)
     - 3.9% (5.216 of 132.802 mW)
   * - flat timing, setup at SS, hold at FF (project check)
     - +93.8 ps, +11.3 ps
     - +32.2 ps, +11.3 ps
   * - gated flops, top and design (project check)
     - 96.1%, 97.9%
     - the same

The worst setup path of the top at 850 MHz runs from ``snap_valid`` into ``u_input_stage.snap_ready``,
through the opening decision that ECO 2 put into the cycle of the queue's departure, and at 900 MHz
from ``snap_ready`` into the snapshot capture register. The worst hold path ends at a queue entry
that ECO 2 rebuilt. ECO 1's nine and ECO 2's three new flops take ungated clocks (*CABASA-QRD
specification*, sections ECO 1 and ECO 2), so the top's gated share is 96.1% against release 1.2's
96.4%.


Idle power
==========

Idle means no group in flight with ``clk`` running (*CABASA-QRD specification*, section Clock gating
and idle power). The project's check runs at each grade's period, on the final netlists, at the
typical corner (TT 0.70 V 25 C), and idle standard-cell power is far under the limit of 15% of full
load at both grades (run 015).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (standard cells, TT)
     - 850 MHz
     - 900 MHz
   * - idle
     - 4.967 mW
     - 5.196 mW
   * - full load
     - 125.590 mW
     - 132.781 mW
   * - idle against full load
     - 4.0%
     - 3.9%
   * - twelve tiles at full load
     - 123.2 mW
     - 130.3 mW
   * - tile 0 and tile 11 at full load
     - 12.8 and 7.6 mW
     - 13.6 and 8.0 mW
   * - top's own cells at full load
     - 2.4 mW
     - 2.5 mW
   * - full-load window
     - 6,253.7 to 6,724.1 ns
     - 5,913.4 to 6,358.2 ns
   * - idle window
     - 12,977.9 to 13,448.3 ns
     - 12,271.6 to 12,716.4 ns

Both figures rise with the clock, but idle power holds 1.05 mW of leakage that does not, so the share
is a little lower at 900 MHz. Of the design's flops 97.9% are behind clock gates, 98.0% in the
tile and 96.4% in the top, which does not depend on the grade (run 015).

``checks/power.py`` (``make own-power OWN_GRADE=850`` or ``900``) makes the figures. It runs the top
testbench's workload (five groups of 96 snapshots and 4 layers) at the grade's period on the final
netlists of the top and the tile, with zero-delay models of the kit cells. At 900 MHz the testbench's
clock runs at 1.112 ns, because its half period is rounded to a whole picosecond, and sign-off's
power check reports the same period. The testbench reports the idle window after the last group as
``FIGURE idle_start_ns`` and ``idle_end_ns`` (400 cycles). The full-load window is as long and is
centred halfway to the idle start, where groups follow each other. The check rounds both windows to
whole picoseconds, as the simulator takes them. The simulator writes the activity of each window,
which the check restates over the window alone. The timer then reads the TT libraries, the extracted
parasitics of both levels, the functional constraints with propagated clocks and the activity of
every pin (1,906,777 pins, none left to the default), and reports power for each window. The SRAMs'
row is taken off, so both figures are standard cells only. With the full-load activity taken as idle,
the check gives 100.0% at 850 MHz and fails (``make own-faults`` on these layouts, run 014, commit
f3d3391).

The sign-off command gives 185.57 mW at the top at 850 MHz and 193.86 mW at 900 MHz (run 015). It
counts the parts of the design in another way, as the table shows. Each top configuration takes the
tiles' power from the tile's sign-off run at the same grade.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Part
     - Project check (run 015)
     - Sign-off power check (run 015)
   * - time
     - two windows of 400 cycles, full load and idle
     - the mean over the whole workload run (13,504.7 ns at 850 MHz, 12,769.8 ns at 900 MHz)
   * - tiles
     - each of the twelve from its own activity in the whole netlist, 123.2 mW at 850 MHz and
       130.3 mW at 900 MHz at full load
     - each counted at the tile's figure from its own sign-off, 10.27 mW at 850 MHz (123.3 mW in
       all) and 10.86 mW at 900 MHz (130.4 mW)
   * - SRAMs
     - left out
     - 59.4 mW at 850 MHz and 60.4 mW at 900 MHz. Of these, 40 mW are the 5 mW each that the
       specification's limits add, and the rest comes from their Liberty at the run's activity
       (2.42 and 2.55 mW each).
   * - top's own cells
     - 2.4 mW at 850 MHz and 2.5 mW at 900 MHz at full load
     - 2.9 mW at 850 MHz and 3.1 mW at 900 MHz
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
clock tree errors are both on the falling edge. The longest clock-to-output arc, 345.9 ps at
``dn_out_data[31]``, stays under the 355 ps that the specification aims at (section Speed grades).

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
top (*CABASA-QRD specification*, section Power grid). The drop at a tile cell is bounded by the sum of
the top's worst drop and the tile's own worst drop on the same rail. Each grade's sign-off computes
the drop at the workload's mean power at that grade's period, so the drop is a little higher at
900 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Grade, rail
     - Top (run 015)
     - Tile (run 015)
     - Bound
   * - 850 MHz, VDD
     - 0.747% (5.23 mV)
     - 0.227% (1.59 mV)
     - 0.97%
   * - 850 MHz, VSS
     - 1.257% (8.80 mV)
     - 0.216% (1.51 mV)
     - 1.47%
   * - 900 MHz, VDD
     - 0.765% (5.36 mV)
     - 0.240% (1.68 mV)
     - 1.01%
   * - 900 MHz, VSS
     - 1.280% (8.96 mV)
     - 0.228% (1.60 mV)
     - 1.51%

The worst bound, 1.51% on VSS at 900 MHz, is about half of the 3% allowed. The tile's worse rail is
VDD at both grades, and taking it on both rails raises the VSS bound to 1.48% at 850 MHz and 1.52% at
900 MHz. The percentages are of
the TT supply, 0.70 V. The bound leaves out the following, or rests on it.

* The top's worst point on VSS is at the weight buffer in the south band, at (204.06, 10.42) um, at
  both grades. On VDD it is at the weight buffer, at (204.06, 10.80) um, at 850 MHz, and at the clock
  buffer ``clock_memory_4`` in the band, at (19.04, 83.97) um, at 900 MHz. The tile's worst points are
  at a clock buffer inside the tile, at (30.29, 48.33) um on VDD and (30.29, 48.06) um on VSS. The
  top's and the tile's do not coincide, so the sum is an upper bound for the currents modelled.
* The tile's drop was computed with ideal supplies on its 13 M6 pin shapes per rail, and the top's
  with ideal supplies at its 756 feed points per rail (84 bumps). Bump, package and board resistance
  are not included.
* Both drops are static, at the workload's mean power at TT and the grade's period. No dynamic drop
  was computed.
* Each tile is counted at the power of its own sign-off at the same grade, 10.27 mW at 850 MHz and
  10.86 mW at 900 MHz, in the top and in its own analysis. At full load tile 0 draws 12.8 mW and
  13.6 mW (run 015), a quarter more, so its drop inside the tile would be about a quarter above the
  tile's figure if it scales with current.
* Where the top's analysis takes each tile's current in (at its supply pins or over its area) is not
  stated by the sign-off report and was not established.
* Each SRAM is counted at about 7.4 mW at 850 MHz and 7.6 mW at 900 MHz (its Liberty power plus the
  5 mW of the specification's limits). The sign-off report calls this part an estimate, and how the
  current is spread over each SRAM was not established.
* The current density in the straps and vias was not judged, because ASAP7 states no limit.
* No timing run includes the drop. Every corner is timed at its library voltage.


How the figures were made
=========================

.. list-table::
   :header-rows: 1
   :widths: 40 8 12 40

   * - Figure
     - Run
     - Commit
     - Made by
   * - tile at 850 MHz, power 10.27 mW, drop 0.227% and 0.216%
     - 015
     - 5c6c82d
     - ``signoff run signoff/qrd_tile.toml``
   * - tile at 900 MHz, power 10.86 mW, drop 0.240% and 0.228%
     - 015
     - 5c6c82d
     - ``signoff run signoff/qrd_tile_900.toml``
   * - top at 850 MHz, power 185.57 mW, drop 0.747% and 1.257%
     - 015
     - 5c6c82d
     - ``signoff run signoff/qrd_top.toml``
   * - top at 900 MHz, power 193.86 mW, drop 0.765% and 1.280%
     - 015
     - 5c6c82d
     - ``signoff run signoff/qrd_top_900.toml``
   * - idle power 4.0% and 3.9%, gated flops 97.9%
     - 015
     - 5c6c82d
     - ``make own-power`` and ``make own-gating``, with ``OWN_GRADE=850`` and ``900``
   * - tile Liberty accuracy
     - 015
     - 5c6c82d
     - ``make own-liberty``, with ``OWN_GRADE=850`` and ``900``
   * - top after ECO 2 at 850 MHz and 900 MHz: timing, power, drop, mutants
     - 025 (024 in the working build)
     - f9a885e (9c44e12)
     - ``signoff run signoff/qrd_top_eco2.toml`` and ``signoff/qrd_top_eco2_900.toml``
   * - top after ECO 2: idle power, gated flops, flat timing, scan flush, skew
     - 025 (024 in the working build)
     - f9a885e (9c44e12)
     - ``make own-checks-eco2``, with ``OWN_GRADE=850`` and ``900``

The layouts were closed at 1,111 ps in run 014. Run 015 rebuilt them from a clean clone of commit
5c6c82d, ran the four sign-off configurations and the project's checks at both grades, and wrote the
hand-off views, which agreed with the checksums in ``release/files.txt``. The tile's and the top's
figures of releases 1.0 and 1.1 (runs 003, 008, 010, 011 and 013) belong to the earlier layouts and
are not carried over.


What was not checked
====================

* The sign-off DRC deck checks a draw of 10 um windows in each run, 36 of the tile's 91 and 314 of
  the top's 1,566. On the tile of release 1.2, which releases 1.3 and 1.4 keep, thirteen draws cover all 91
  windows (run 016, *Tile DRC draws on release 1.2*). On the top after ECO 1, 22 draws cover all 70
  windows that ECO 1 touches, 746 of the top's 747 own windows and 777 of the 818 over tiles only
  (run 019, *DRC draws of the ECO'd top*, run 022, *Further DRC draws of the ECO'd top*, and run 023,
  *DRC draws of the ECO'd top's own windows*); 42 windows had no draw. ECO 2 touches 108 windows, of
  which its layout's one draw covers 63 (runs 024 and 025); the other 45 were not drawn since ECO 2. Markers of the rules that stock blocks also break (15,211 in the tile's
  default draw, 289,427 to 342,663 in the top's) are not judged. The runs of rule V0.M1.AUX.3 over
  the whole tile (run 003) and the whole top (run 005, *Static drop at the top*) were on the layouts
  of release 1.0.
* The SRAMs are black boxes in DRC and LVS, taken as their LEF pins. At the top, LVS traces the tiles
  to their pins and not inside.
* LVS extracts no devices, since ASAP7 has no LVS deck. The metal and vias of the GDS were traced to
  the cells' pins.
* The SRAMs have typical timing views only, so paths through them are estimates. The constraints give
  them 10% OCV against 5% for the cells.
* The top is timed with the tile's views, not flat. The project's flat timing check times the tile's
  netlist inside the top at both grades, in the place-and-route tool's timer with a gate's inputs
  timed one by one. It finds +93.8 ps of setup at SS at 850 MHz and +32.2 ps at 900 MHz, and +11.3 ps
  of hold at FF (run 025). Its worst hold, +6.7 ps at FF in mode ``shift``, is at the output
  ``s_axi_rdata[28]``, where sign-off gives +51.5 ps. The difference between the two timers at this
  port was not traced.
* One set of RC rules serves the slow and the fast corner.
* Power and the drop rest on the workload run, without glitches, and on estimated SRAM power.
* The kit has no antenna rules, and neither Liberty nor the constraints limit fanout.
* Equivalence was checked with ``scan_en`` (and at the top ``test_mode``) held at 0, and the scan
  outputs were not compared. In the tile's RTL equivalence 1,439 of 14,262 compare points rest on
  20,000 random cycles, not on a proof (run 015). The scan chains are checked by the project's scan
  flush on the netlists (run 015).
* The crossing check did not search mode ``shift``, and at the top it checks structure only.
* Nets with a non-default rule were held to the LEF's spacing.
* ``rst_n`` and ``axi_rst_n`` are timed by ``set_max_delay`` alone.
* The testbench catches 26 of 30 drawn mutants at the tile (run 015) and 29 of 30 at the top after
  ECO 2 (run 025). Every one of the 25 mutants drawn on ECO 1's new lines in thirteen further draws is
  caught (run 018, *ECO 1 sign-off in the working build*). Of the 21 mutants that eight draws placed on
  ECO 2's new lines, 19 are caught and 2 survive (run 026; design review, row K7).
* The known weaknesses of the project overview (*CABASA-QRD*, section Known weaknesses) also apply.
  The four-state reset check passes with a 3-cycle reset as well as with 8, on the RTL and on the
  final netlists, the flat check leaves ``scan_en`` free in shift mode, the skew across the hierarchy
  is 88.6 ps against 100 ps (run 015), the stream port gates stay open while their ready is high, and
  the tile's boundary cell holds two clamps that never act (a checker in the project's testbench
  builds fails any run in which one does).
