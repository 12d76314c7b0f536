The 900 MHz grade: measurement and closure
==========================================

Run 014, 2026-12-24, commits 79a3a53 (measurement) and 7ee2c77 (closure). The faster bin runs the core
clock at 1,111 ps and the AXI clock at 2,222 ps on the same silicon, so one layout of each level must
meet both grades. The run first timed the layouts of release 1.0 against the grade's constraints, then
rebuilt both levels with the flow closed at 1,111 ps and timed the result at both grades with
sign-off's timing checks (``--only`` runs; the whole runs are run 015).

Measurement on the release 1.0 layouts
--------------------------------------

The final layouts of release 1.0 (tile DEF b2090354..., top DEF 4009d8d8...) were timed by sign-off
with the 900 MHz configurations, pointed at those files::

    fail setup/func/SS: -0.017691 ns (at least 0), u_boundary.a2_normal[19]$_DFFE_PP_/QN to
         u_boundary.u_scaled.low[24]$_DFF_P_/D; 38 of 9407 endpoints miss, by 0.2451 ns in all
    fail min_period/func/SS: -0.022083 ns (at least 0), g_tile[0].u_tile/clk; 12 of 12 endpoints miss

The tile missed by 17.7 ps on the boundary cell's scaled product, a ripple of full adders from
``a2_normal`` into ``u_scaled``, as the 850 MHz slack of +47.3 ps predicted (47.3 - 65 = -17.7). The
top's own paths kept +8.3 ps, but its view of the tile gave a minimum period of 1,133.1 ps, 22.1 ps
over the grade's period. Hold was unchanged at +12.6 ps (tile) and +13.3 ps (top) at FF, since hold
does not depend on the period.

The cause is plain: synthesis and every repair step of the flow aimed at 1,176 ps, so nothing in the
netlist was built for a shorter period. The flow already repairs setup with 25 ps of margin after the
tree and 15 ps after global routing, so only the target changed.

Closure at 1,111 ps
-------------------

The SDCs now take the core period from ``CORE_PERIOD_PS``, and the flow sets it to the grade's
1,111 ps (commit ddf7c66). Synthesis at 1,111 ps gave 33,050 cells for the tile, 268 more than at
1,176 ps, with 14.5% SLVT against 13.0%.

The first tile floorplan at the new netlist came out 122.80 x 69.66 um, because the floorplan sized
the core from the synthesized area. That would have moved every pin and the top's floorplan, and
broken the outline goal of 8,506 um2. The floorplan now builds the frozen core of 249 rows of 2,230
sites whatever synthesis gives (commit 6de4c67), and the rebuilt tile has the outline of release 1.0
and its pins on the same tracks (the abstract's pin shapes are unchanged).

.. list-table::
   :header-rows: 1

   * - Tile stage
     - WNS at SS (ps)
     - Hold WNS (ps)
     - Cell area (um2)
     - Utilization
   * - global placement (ideal clock)
     - +26.3
     - +20.9
     - 5,010
     - 62%
   * - scan stitching, legal placement
     - -5.4
     - +15.9
     - 5,010
     - 62%
   * - clock tree and repair
     - +41.1
     - +12.0 (FF)
     - 5,121
     - 63%
   * - routed, extracted
     - +32.0
     - +12.8 (FF)
     - -
     - -

Placed timing was within 0.5% of the period before the tree, well inside the 5% aimed for before
routing, and the routed tile kept 32 ps. The top was rebuilt on the new tile's views with its
floorplan, grid and clock structure unchanged.

Sign-off's timing on the new layouts, at both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 layouts at 900 MHz
     - New layouts at 900 MHz
   * - tile setup, func SS
     - -17.7 ps
     - +35.8 ps
   * - tile hold, FF
     - +12.6 ps
     - +12.0 ps
   * - tile view minimum period at SS (top)
     - 1,133.1 ps (-22.1 ps)
     - 1,079.0 ps (+32.0 ps)
   * - top setup, func SS
     - +8.3 ps
     - +90.0 ps
   * - top hold, FF
     - +13.3 ps
     - +14.5 ps
   * - tile clock pin to flop, SS
     - 200.0 to 214.1 ps
     - 196.3 to 207.4 ps

The tile closes with 35.8 ps at SS, above the 5 ps that the top's view needs (row G1 of the design
review), and the view's minimum period leaves 32.0 ps at the top, so the view reads 3.8 ps more
pessimistically than the tile's own timing.

The tile model check
--------------------

The first run of the Liberty accuracy check at 900 MHz failed at SS: ``dn_out_tag[3]`` read 317.4 ps
in the view against 345.6 ps in the tile, 28.2 ps against a bar of 22.2 ps. The error was not in the
view. An output's tables in the view are indexed by the whole net's capacitance, and the timer adds
the pin's own capacitance (the tile's wire behind the pin, 4.47 fF here) to the load. A one-cell
netlist with the view and a 5 fF load showed it::

    9.47   60.52  132.27  132.27 ^ u/dn_out_tag[3] (qrd_tile)

The check read every output table at 5 fF instead of 9.47 fF, so it reported every clock-to-output
arc too early by the slope of its table. Read at the pin's capacitance plus 5 fF, the view gives
329.2 ps, the tile's own timing without derates gives 329.1 ps, and the remaining 16.4 ps is the 5%
late derate that the tile's own timing carries and the view leaves to the top. With the same derate
at the top, the view's arc reads 345.7 ps. The check now reads the view at the pin's capacitance plus
5 fF (commit 7ee2c77), which makes the reported errors smaller by up to about 12 ps. The bad input
that moves one arc by 30 ps is still caught.

======  ===============================  ===============================
Corner  Before the fix (900 MHz layout)  After the fix
======  ===============================  ===============================
SS      -28.2 ps, 16 arcs over 22.2 ps   -16.4 ps (``dn_out_tag[3]``)
TT      -19.9 ps                         -11.6 ps
FF      -15.3 ps                         -8.7 ps
======  ===============================  ===============================

The worst clock-to-output arc of the tile is 345.6 ps at SS, under the 355 ps aim of row G4.

Whole runs on the working build
-------------------------------

The same layouts were then checked in the working build at commit f3d3391, with ``--record``. The
tile ran whole under both configurations, and the top under both with the checks that give the
recorded figures (``--only bench,size,placement,sdc,constrained,exceptions,slack,power,routing``),
since the top's DRC draw takes about an hour on a loaded machine::

    SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PASS qrd_tile_900: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
    SIGNOFF PARTIAL qrd_top (not signed off): 9 passed; not applicable: record; not run: ...
    SIGNOFF PARTIAL qrd_top_900 (not signed off): 9 passed; not applicable: record; not run: ...

The first partial run of the top at 850 MHz counted each tile at 10.86 mW, the power of the 900 MHz
tile run, which had finished just before: the configuration named no run, and sign-off took the
newest. Both top configurations now name the tile run of their own grade, and the power check was run
again at 850 MHz (185.574 mW with each tile at 10.27 mW, against 192.634 mW before).

======================  ==================  ==================
Figure                  850 MHz             900 MHz
======================  ==================  ==================
tile setup, SS          +55.7 ps (port)     +35.8 ps
tile hold, FF           +12.0 ps            +12.0 ps
tile power, TT          10.27 mW            10.86 mW
tile drop VDD, VSS      0.227%, 0.216%      0.240%, 0.228%
top setup, SS           +152.6 ps           +90.0 ps
top hold, FF            +14.5 ps            +14.5 ps
top power, TT           185.57 mW           193.86 mW
tile utilization        63.3%               63.3%
======================  ==================  ==================

At 850 MHz the tile's worst setup path is an output port (``dn_out_data[31]``, +55.7 ps), whose
budget scales with the period, so it reads the same at both grades; the boundary cell's product has
+100.8 ps there.

The project's checks ran on the same build at both grades (``make own-checks OWN_GRADE=850`` and the
timing, power and model checks at 900), and every bad input of ``make own-faults`` was caught on the
new layouts (``OWN FAULTS CAUGHT``, eleven cases):

=======================================  ==============================  ============================
Check                                    850 MHz                         900 MHz
=======================================  ==============================  ============================
Flat setup, func SS                      +97.2 ps                        +32.2 ps
Flat hold, func FF; shift FF             +12.8 ps; +5.9 ps               +12.8 ps; +5.9 ps
Root to tile flop; hierarchy skew        515.0 ps; 88.6 ps               the same
Tile clock pin to flop; skew             196.3 to 207.4 ps; 44.8 ps      the same
Idle power                               4.0% (4.967 of 125.590 mW)      3.9% (5.196 of 132.781 mW)
Tile Liberty, SS, TT, FF                 16.4, 11.6, 8.7 ps (bar 23.5)   the same (bar 22.2)
SLVT share, tile, top, design            15.8%, 2.8%, 15.1%              the same
Gated flops, tile, top, design           98.0%, 96.4%, 97.9%             the same
Scan flush; four-state reset             8 chains; 12 outputs known      run at 850 MHz
=======================================  ==============================  ============================

The first idle-power run at 900 MHz stopped: ``a net is high for 444801 ps, longer than the window of
444800 ps``. The check passed its window ends to the simulator with three decimals in ns but restated
the activity over a window computed from the unrounded ends, so the two could differ by a
picosecond. The ends are now rounded to whole picoseconds first (commit aac3e1c).

The flat timing check now runs in the place-and-route tool's timer. By default it times inputs of a
gate that carry one signal as switching together, which put tile 11's worst path 39 ps below the
other tiles' (+4.3 ps against +43.1 ps on the release 1.0 layouts). The sign-off timer times such
inputs one by one, and with the tool set to do the same (``tools/flat_timer.tcl``) the two timers
agree to 0.1 ps on that path.
