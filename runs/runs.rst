Runs
====

Every run that decided something, newest last. Slacks are at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 35 ps setup uncertainty; before the clock tree they use ideal clocks and estimated
wires. Cell area is that of the placed standard cells, macros excluded. A dash means the run did
not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 5ed9d55
     - tile, N = 16
     - synthesis
     - (met on the estimate)
     - 0
     - -
     - -
     - -
     - 4,585
     - `Trial synthesis and the beam count <001-trial-synthesis.rst>`_
   * - 002
     - 8f7cff7
     - tile, N = 12
     - global placement
     - +34.0
     - 0
     - +20.2
     - -
     - -
     - 4,973
     - `Placement at N = 12 <002-placement.rst>`_
   * - 002
     - 8f7cff7
     - tile, N = 12
     - scan stitching, legal placement
     - -3.5
     - -3.5
     - +15.6
     - -
     - -
     - 4,974
     - `Placement at N = 12 <002-placement.rst>`_
   * - 002
     - 8f7cff7
     - top, N = 12
     - scan stitching, legal placement
     - +110.8
     - 0
     - +45.1
     - -
     - -
     - 2,533 (17,323 cells)
     - `Placement at N = 12 <002-placement.rst>`_
   * - 003
     - 67d9a39
     - tile, N = 12
     - sign-off (PASS)
     - +47.3
     - 0
     - +43.6 (+12.6 at FF)
     - 14 tracks
     - 0
     - 5,054
     - `Tile sign-off <003-tile-signoff.rst>`_
   * - 004
     - 970de35
     - tile and top
     - testbench, mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
     - `Mutants and coverage at both levels <004-mutants.rst>`_
   * - 006
     - 9e5816a
     - top, N = 12
     - sign-off (FAIL: ir, drc, levels, record, structure)
     - +130.8
     - 0
     - +35.8 (+13.7 at FF)
     - 0
     - 4 (V0.M1.AUX.3)
     - 3,120
     - `First whole sign-off of the top <006-top-signoff.rst>`_
   * - 005
     - b7ca911
     - top, N = 12
     - power grid rebuilt, ir, power, grid and routing checked
     - +581.5 (flow)
     - 0
     - +37.2 (+12.3 at FF, flow)
     - 0
     - 0 (router)
     - 3,120
     - `Static drop at the top <005-top-ir-drop.rst>`_
   * - 007
     - 006a9f1
     - top, N = 12
     - clock ECO, sign-off (FAIL: drc, levels, record)
     - +118.8
     - 0
     - +8.8 at FF
     - 0
     - 142 (M7.W.2, M9.W.5)
     - 3,269
     - `Clock ECO and the second whole sign-off of the top <007-top-clock-eco.rst>`_
   * - 008
     - e3a3c1b
     - top, N = 12
     - sign-off (PASS)
     - +73.3
     - 0
     - +38.5 (+13.3 at FF)
     - 0
     - 0
     - 3,283
     - `Top grid within the deck's widths and the top's sign-off <008-top-signoff-pass.rst>`_
   * - 009
     - 3bd257e
     - tile and top, N = 12
     - further DRC draws (tile seeds 1 to 13, top seeds 1 and 2)
     - -
     - -
     - -
     - -
     - 0
     - -
     - `Further DRC draws <009-drc-draws.rst>`_
   * - 010
     - b3d347a
     - tile and top, N = 12
     - sign-off of both levels (PASS), project checks
     - +47.3 tile, +73.3 top
     - 0
     - +12.6 tile, +13.3 top at FF
     - 0
     - 0
     - 5,054 tile, 3,283 top
     - `Closure runs <010-closure.rst>`_
   * - 011
     - 89cbd5b
     - tile and top, N = 12
     - release: make signoff from a clean clone, both levels SIGNOFF PASS with the release bars
     - +47.3 tile, +73.3 top
     - 0
     - +12.6 tile, +13.3 top at FF
     - 0
     - 0
     - 5,054 tile, 3,283 top
     - `Release run from a clean clone <011-release.rst>`_
   * - 012
     - 9034ba6 to f3d3391
     - top, N = 12
     - further DRC draws (top seeds 3 to 14 and the default)
     - -
     - -
     - -
     - -
     - 0
     - -
     - `Further DRC draws at the top <012-top-drc-draws.rst>`_
   * - 013
     - 9d526a4
     - tile and top, N = 12
     - release 1.1: make signoff from a clean clone, both levels SIGNOFF PASS with the release bars
     - +47.3 tile, +73.3 top
     - 0
     - +12.6 tile, +13.3 top at FF
     - 0
     - 0
     - 5,054 tile, 3,283 top
     - `Release 1.1 run from a clean clone <013-release-1-1.rst>`_
   * - 014
     - 79a3a53, 7ee2c77, f3d3391
     - tile and top, N = 12, 900 MHz
     - release 1.0 layouts timed at 1,111 ps; both levels closed at 1,111 ps, timing checks of sign-off
     - -17.7 tile (1.0 layout); +35.8 tile, +90.0 top (new)
     - -245.1 tile (1.0 layout); 0 (new)
     - +12.0 tile, +14.5 top at FF
     - 0
     - 0 (router)
     - 5,097 tile, 3,223 top
     - `The 900 MHz grade: measurement and closure <014-grade-900-closure.rst>`_
   * - 015
     - 5c6c82d
     - tile and top, N = 12, both grades
     - release 1.2: make signoff from a clean clone, four configurations SIGNOFF PASS with the release
       bars
     - 850 MHz: +55.7 tile, +152.6 top; 900 MHz: +35.8 tile, +90.0 top
     - 0
     - +12.0 tile, +14.5 top at FF
     - 0
     - 0
     - 5,097 tile, 3,223 top
     - `Release 1.2 run from a clean clone <015-release-1-2.rst>`_
   * - 016
     - 636600b
     - tile, N = 12
     - release 1.2 tile: twelve more DRC draws, all passed, all 91 windows drawn
     - -
     - -
     - -
     - -
     - 0
     - 5,097 tile
     - `Tile DRC draws on release 1.2 <016-tile-drc-draws.rst>`_
   * - 017
     - 899b171, b5cc34c
     - top, N = 12
     - ECO 1 on the routed top of release 1.2: 95 gates and 9 scan flops, 228 nets routed again;
       equivalence and the frozen check
     - ECO endpoints +475.2 at SS (flow, 1,111 ps)
     - 0 (flow)
     - ECO endpoints +21.8 at FF (flow)
     - 0
     - 0 (router)
     - 3,234 top
     - `ECO 1 on the routed top <017-eco1-layout.rst>`_
   * - 018
     - 5876298 to 8eabcdb
     - top, N = 12, both grades
     - ECO 1 sign-off in the working build, recorded; project checks on the ECO'd top; the tests and
       mutants of the new logic
     - 850 MHz: +145.0 top; 900 MHz: +80.0 top
     - 0
     - +14.2 top at FF
     - 0
     - 0
     - 3,234 top
     - `ECO 1 sign-off in the working build <018-eco1-signoff.rst>`_
   * - 019
     - 56721a2 (layout)
     - top, N = 12
     - ECO'd top: eight DRC draws, all passed; all 70 touched windows drawn, 594 of 747 own
     - -
     - -
     - -
     - -
     - 0
     - 3,234 top
     - `DRC draws of the ECO'd top <019-eco1-drc-draws.rst>`_
   * - 020
     - 224bb4f
     - tile and ECO'd top, N = 12, both grades
     - first release 1.3 run from a clean clone: both checksum lists rebuilt, tile SIGNOFF PASS at
       both grades with the release bars, the ECO'd top's project checks passed at 850 MHz; ended
       during the ECO'd top's drc checks, with no verdict for the top
     - 850 MHz: +55.7 tile; 900 MHz: +35.8 tile
     - 0
     - +12.0 tile at FF
     - 0
     - 0
     - 5,097 tile, 3,234 top
     - `First release 1.3 run from a clean clone <020-release-1-3.rst>`_
   * - 021
     - 6ab83ad
     - tile and ECO'd top, N = 12, both grades
     - release 1.3: make signoff from a clean clone in 2 h 36 min, four configurations SIGNOFF PASS
       with the release bars, the project checks passed at both grades, both checksum lists rebuilt
     - 850 MHz: +55.7 tile, +145.0 top; 900 MHz: +35.8 tile, +80.0 top
     - 0
     - +12.0 tile, +14.2 top at FF
     - 0
     - 0
     - 5,097 tile, 3,234 top
     - `Release 1.3 sign-off from a clean clone <021-release-1-3-signoff.rst>`_
   * - 022
     - 224bb4f (layout)
     - top, N = 12
     - ECO'd top: four more DRC draws, all passed; with run 019's, twelve draws, 679 of 747 own
       windows and all 70 touched drawn
     - -
     - -
     - -
     - -
     - 0
     - 3,234 top
     - `Further DRC draws of the ECO'd top <022-eco1-drc-draws-2.rst>`_
   * - 023
     - 3eef08f (layout)
     - top, N = 12
     - ECO'd top: ten more DRC draws chosen by their windows, all passed; 22 draws in all, 746 of
       747 own windows, 777 of 818 over tiles and all 70 touched drawn
     - -
     - -
     - -
     - -
     - 0
     - 3,234 top
     - `DRC draws of the ECO'd top's own windows <023-eco1-drc-draws-3.rst>`_
   * - 024
     - 22bcef1, 9c44e12 (layout)
     - top, N = 12
     - ECO 2 on the top after ECO 1: 392 cells added, 611 removed, 860 nets routed again; every
       layout check of sign-off passed at both grades
     - +103.9 (850 MHz), +56.8 (900 MHz)
     - 0
     - +10.7
     - -
     - 0
     - 3,218 top
     - `ECO 2 on the top after ECO 1 <024-eco2-layout.rst>`_
   * - 025
     - f9a885e
     - tile and top, N = 12
     - release 1.4 from a clean clone: make signoff in 2 hours 34 minutes, SIGNOFF PASS with the release bars
       under all four configurations, project checks passed at both grades, both checksum lists
       rebuilt
     - +103.9 (850 MHz), +56.8 (900 MHz)
     - 0
     - +10.7
     - -
     - 0
     - 3,218 top
     - `Release 1.4 sign-off from a clean clone <025-release-1-4-signoff.rst>`_
   * - 026
     - 4e70022
     - top after ECO 2
     - testbench only: commit_counts added, bench at both grades, coverage, mutants and make
       eco2-mutants (19 of the 21 mutants on ECO 2's added lines caught); layout unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - `ECO 2 testbench: a COMMIT at a first beat with other counts <026-eco2-commit-counts.rst>`_
