=========================
CABASA-QRD release notes
=========================

Release 1.4
===========

Release 1.4 repairs two faults of release 1.3's top as ECO 2 on the routed top after ECO 1
(*CABASA-QRD specification*, section ECO 2). Header bit 17 of every weight header is now the group's
own mark also when a later channel vector of the group is late, and a group's first beat, its
descriptor and the queue's departure are decided at the same edge, so a COMMIT or a CTRL write acting
at a first beat no longer gives a group two descriptors, and STATUS and the COMMIT check see a
departure at the next edge. The tile, its layout and its views are those of release 1.2, and the
interface and the registers are those of release 1.3 (ID version 2). The interface and the
specification also state eleven timings and cases more exactly, with no change to the design. The
release commit is f9a885e. In a clean clone of it ``make signoff`` rebuilt release 1.2's layouts,
applied both ECOs, reproduced both checksum lists and gave SIGNOFF PASS with the release bars under
``qrd_tile``, ``qrd_tile_900``, ``qrd_top_eco2`` and ``qrd_top_eco2_900``, with every project check
passed on the top after ECO 2 at both grades, in 2 hours 34 minutes (run 025, *Release 1.4 sign-off from a clean
clone*).

What changed
------------

* ``eco/eco2_rtl.patch`` on top of ECO 1's patches: the group record takes its half's mark while the
  group's forward vectors are sent, and the queue pops, the half's descriptor is fixed and the fill
  level drops at the edge of a group's first beat, with three new flops (``departing``,
  ``head_moved``, ``half_moved``).
* ``flow/top/eco2.tcl`` applies netlist edits that ``flow/common/eco_cones.py`` derives from ECO 1's
  final netlist and the patched RTL's synthesis, with every reused net proved equal by SAT. It adds 392
  cells, of which 3 are scan flops, removes the 611 gates that they replace, moves no cell, and
  routes the 860 nets that it touches (run 024). Sign-off counts 392 cells added, 611 removed, none
  moved or resized, and 1,494 nets rerouted.
* Sign-off configurations ``qrd_top_eco2`` and ``qrd_top_eco2_900`` with their locked limits, a
  ``[frozen]`` table whose start is the top after ECO 1, and goals on the change's size.
* The patched testbench adds six tests (late_mark, late_clean, commit_edge, queue_edge,
  repeat_edge, commit_counts), each of which fails on release 1.3's RTL. The release commit holds the
  first five, and commit_counts followed it with no change to the RTL or the layout. Of the 21
  mutants that eight draws placed on ECO 2's new lines, 19 are caught and 2 survive (``make
  eco2-mutants``, run 026; design review, row K7).
* The top's setup slack falls to +103.9 ps at 850 MHz and +56.8 ps at 900 MHz, on the new path from
  ``snap_valid`` through the opening decision, and its hold slack to +10.7 ps (run 025).
* ``make signoff`` signs off what release 1.4 ships, ``make signoff-1.3`` release 1.3's top, and
  ``make own-checks-eco2`` runs the project's checks on the top after ECO 2.

Deliverables
------------

The tile's views are those of release 1.2, listed in ``release/files.txt``. The views of the top
after ECO 2 (its GDS, the netlists without and with supplies, its SPEF and the SDCs of both grades)
stand in ``release/eco2/files.txt``, and its SDCs are committed under ``release/eco2/``. Release 1.3's
top views stay in ``release/eco1/files.txt`` for ``make signoff-1.3``.


Release 1.3
===========

Release 1.3 adds the input saturation flag as ECO 1 on the routed top of release 1.2 (*CABASA-QRD
specification*, section ECO 1): header bit 17, IRQ_STATUS[3] INPUT_SATURATED, IRQ_ENABLE[3] and ID
version 2 (*CABASA-QRD interface*, section Input saturation). The tile, its layout and its views are
those of release 1.2. The frozen RTL, testbench and scripts are unchanged, so ``make`` still builds
release 1.2, and the ECO's RTL, testbench and model changes are patches under ``eco/``. The release
commit is 6ab83ad. In a clean clone of it ``make signoff`` rebuilt release 1.2's layouts, applied the
ECO, reproduced both checksum lists and gave SIGNOFF PASS with the release bars under ``qrd_tile``,
``qrd_tile_900``, ``qrd_top_eco1`` and ``qrd_top_eco1_900``, with every project check passed on the
ECO'd top at both grades, in 2 hours 36 minutes (run 021, *Release 1.3 sign-off from a clean clone*).

What changed
------------

* ``flow/top/eco1.tcl`` adds 95 gates and 9 scan flops to the final top database of release 1.2 in free
  sites beside their logic, moves no cell, and routes only the 228 nets that it creates or whose pins
  change (run 017). Sign-off counts 104 cells added, none removed, moved or resized, and 231 nets
  rerouted. Equivalence holds the result to the patched RTL and to its synthesis.
* Sign-off configurations ``qrd_top_eco1`` and ``qrd_top_eco1_900`` with locked limits equal to the
  base top's, a ``[frozen]`` table whose start is the top of release 1.2, and goals on the change's size
  (runs 018 and 021).
* The patched testbench adds ten tests of the flag and checks header bit 17 of every header in every
  test against the patched model. Every mutant that sign-off drew on a line the patch adds, in thirteen
  draws over the five touched modules, is caught (``make eco1-mutants``, run 018).
* The ECO'd top's views are ``release/eco1/qrd_top_eco1*`` with their own checksum list, which no entry
  of release 1.2 matches (design review, row E4).
* Each level has one SPEF, named for the kit's one RC rule set (``*_rcx_patterns.spef``), in place of
  three equal copies under corner names (design review, row J2).
* Twelve more DRC draws on the tile of release 1.2 drew all its windows (run 016), and 22 draws
  of the ECO'd top drew every window that the ECO touches and 746 of the top's 747 own windows (runs
  019, 022 and 023).
* ``make signoff`` signs off what release 1.3 ships, and ``make signoff-1.2`` the top of release 1.2.
  The project's checks run on the ECO'd top with ``make own-checks-eco1``.

Deliverables
------------

The tile's views are those of release 1.2, listed in ``release/files.txt``. The ECO'd top's views
(its GDS, the netlists without and with supplies, its SPEF and the SDCs of both grades) stand in
``release/eco1/files.txt``, and its SDCs are committed under ``release/eco1/``. Release 1.2's top views
stay in ``release/files.txt`` for ``make signoff-1.2``.


Release 1.2
===========

Release 1.2 adds the faster bin: the solver at 900 MHz (``clk`` at 1,111 ps, ``axi_clk`` at 2,222 ps)
on the same silicon as at 850 MHz. One layout of each level meets both grades. The RTL, the testbench,
the tile's outline and pins and the top's floorplan are those of release 1.1. The release commit is
5c6c82d. A clean clone of it rebuilt both levels, passed sign-off with the release bars under all four
configurations (``qrd_tile``, ``qrd_tile_900``, ``qrd_top``, ``qrd_top_900``) and reproduced every view
in ``release/files.txt`` (run 015, *Release 1.2 run from a clean clone*). Every project check passed
there at both grades.

What changed
------------

* The SDCs take the core period from ``CORE_PERIOD_PS``, and the flow closes both levels at the
  900 MHz grade's 1,111 ps. Synthesis and the repair steps aimed at 1,176 ps before, which left the
  tile 17.7 ps short at 1,111 ps (run 014). The tile now has +35.8 ps at 900 MHz and the top +90.0 ps.
* The tile's floorplan builds the frozen core of 249 rows of 2,230 sites instead of sizing it from
  synthesis, so a larger netlist can no longer move the outline, the pins or the top's floorplan.
* Configurations of the 900 MHz grade include its locked limits and share the layout's settings with
  the 850 MHz ones. Their design files run the testbench and the power workload at 1,111 ps, and the
  top counts each tile at the power of the tile's own run at the same grade (design review, rows G1
  to G4).
* ``make signoff`` runs all four configurations and the project's checks at both grades, and CI runs
  the testbench and early sign-off at the 900 MHz grade too.
* The handed-over SDCs come for both grades (``release/qrd_{tile,top}_900_{func,shift}.sdc`` beside
  the 850 MHz ones). The LEF and the Liberty views serve both grades.
* The Liberty accuracy check reads an output's tables at the pin's capacitance plus the 5 fF load, as
  the timer does. It read them at 5 fF before, which made the views look up to 12 ps early.
* The flat timing check runs in the place-and-route tool's timer, set to time a gate's inputs one by
  one as the sign-off timer does, in about 20 s a session instead of nine minutes.
* The idle-power check rounds its windows to whole picoseconds. At 1,111 ps a window came out a
  picosecond longer than the activity was restated over, and the check stopped.

Deliverables
------------

The views are those of release 1.1, rebuilt from the new layouts, with the SDCs of both grades. Every
view stands in ``release/files.txt``; the LEF, Liberty and SDC files are committed under ``release/``.

Release 1.1
===========

Release 1.1 completes the hand-off set on the layouts of release 1.0. No layout, RTL or testbench
changed. The release commit is 9d526a4. A clean clone of it rebuilt both levels, passed sign-off with
the release bars at both levels and every project check, and reproduced every view in
``release/files.txt`` (run 013, *Release 1.1 run from a clean clone*).

What changed
------------

* ``make release`` now writes the netlists of both levels, each with and without supply connections,
  SPEF of both levels for SS, TT and FF, and the SDC of both levels for modes ``func`` and ``shift``,
  written on the final layout with every port budget resolved against a named register. A chip team
  can now time the tile flat or simulate it at gate level (design review, row H1).
* The top's netlist is no longer committed. Netlists, SPEF and GDS are held by their checksums in
  ``release/files.txt``, and the LEF, Liberty and SDC files stay under ``release/`` (row H2).
* The script that ran one rule of the flow's deck over the whole GDS is removed, so sign-off's draws
  are the only DRC (row H3).
* Twelve further DRC draws at the top, with the windows that hold the top's own cells and wires
  counted apart from those over tiles (run 012, row H4).
* Releases are named by commit, not by tag (row H5), and every figure in the README's table of
  targets names the run it comes from (row H6).
* The top's scan flush verilates the tile once and then compiles in a single make, where two makes
  had archived the tile's library at once and the link now and then failed.

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - View
     - File
     - Note
   * - layouts
     - ``build/release/qrd_tile.gds``, ``qrd_top.gds``
     - SHA-256 in ``release/files.txt``; the SRAMs are empty cells
   * - tile abstract and timing
     - ``release/qrd_tile.lef``, ``release/qrd_tile_{ss,tt,ff}.lib``
     - pins on M5, supply straps on M6; one corner a session
   * - netlists
     - ``build/release/qrd_{tile,top}.v``, ``qrd_{tile,top}_pg.v``
     - without and with supply connections; SHA-256 in ``release/files.txt``
   * - parasitics
     - ``build/release/qrd_{tile,top}_{ss,tt,ff}.spef``
     - the kit's one set of RC rules, so the three files of a level are the same
   * - constraints
     - ``release/qrd_{tile,top}_{func,shift}.sdc``
     - written on the final layout; port budgets against a named register
   * - notes
     - *CABASA-QRD hand-off*, *CABASA-QRD integration*
     - idle power, model accuracy, static drop, pins, clocks, resets, scan

Release 1.0
===========

Release 1.0 hands CABASA-QRD over to chip integration: the rotation tile (``qrd_tile``), hardened
once, and the top (``qrd_top``), which places it twelve times beside eight SRAMs, on ASAP7 at
850 MHz. The RTL is frozen at N = 12. Both levels give SIGNOFF PASS in whole runs with the release
bars, nothing is open in ``signoff/pending``, and every project check passes on the same layouts.
The release commit is 89cbd5b. A clean clone of it rebuilt both levels, passed
sign-off with the release bars and every project check, and reproduced every view (run 011, *Release
run from a clean clone*).

Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File
     - Note
   * - tile layout
     - ``build/release/qrd_tile.gds``
     - built by ``make release``; SHA-256 in ``release/files.txt``
   * - tile abstract
     - ``release/qrd_tile.lef``
     - pins on M5, supply straps on M6
   * - tile timing
     - ``release/qrd_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one corner a session, extracted wires, propagated clock
   * - top layout
     - ``build/release/qrd_top.gds``
     - built by ``make release``; SHA-256 in ``release/files.txt``; the SRAMs are empty cells
   * - top netlist
     - ``release/qrd_top.v``
     - tiles and SRAMs as cells
   * - notes
     - *CABASA-QRD hand-off*, *CABASA-QRD integration*
     - idle power, model accuracy, static drop, pins, clocks, resets, scan

``make release`` rebuilds every view from a clean checkout and fails when one differs from
``release/files.txt``. Sign-off's rebuilt check holds the committed text views and the checksum list
to the ones just built.

Figures against the targets
---------------------------

The README's table of targets gives every figure with its run. The main ones are these.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Specification
     - Release 1.0
   * - setup at SS, 850 MHz, with OCV
     - slack at least 0
     - tile +47.3 ps, top +73.3 ps (run 010)
   * - hold at FF
     - slack at least 0
     - tile +12.6 ps, top +13.3 ps (run 010)
   * - group interval, 96 snapshots, 4 layers
     - at most 2,500 cycles
     - 2,162 cycles
   * - static drop, bump to cell
     - 3% per rail
     - VDD 0.95%, VSS 1.53% (bound)
   * - idle power
     - at most 15% of full load
     - 4.2% (run 010)
   * - tile Liberty against the tile
     - every arc within 23.5 ps
     - worst 20.7 ps at SS (run 010)
   * - skew across the hierarchy
     - at most 100 ps
     - 88.1 ps (run 010)
   * - tile outline
     - at most 8,506 um\ :sup:`2`
     - 8,505.8 um\ :sup:`2`

Known weaknesses
----------------

Each is described in the README, section Known weaknesses.

* The four-state reset check shows that 8 cycles clear the control outputs, not the margin above 3.
* The flat timing check leaves ``scan_en`` free in shift mode.
* The skew across the hierarchy is 12 ps inside its limit.
* The stream port gates stay open while their ready is high.
* The tile's testbench catches 26 of 30 drawn mutants.
* The boundary cell keeps two clamps that never act.
* DRC ran on a sample of windows, and the SRAMs are black boxes in DRC and LVS with typical timing
  views only.
* The two ``fakeram7_128x64`` wrappers repeat each other.
