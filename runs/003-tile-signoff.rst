Tile sign-off
=============

Run 003, 2026-12-23, commit 67d9a39. The rotation tile was taken from the clock tree through
routing, fill and GDS (``make tile-final tile-gds THREADS=4``) and then through the whole sign-off
with its figures recorded (``signoff run signoff/qrd_tile.toml -j 4 --record --out
build/signoff/qrd_tile``, 28 minutes). The routing-stage ECO stays off (``TILE_ECO = 0``).

Failure
-------

The sign-off run before this one failed on two checks::

    rule/V0.M1.AUX.3  1 of 'V0 must exactly be the same width as M1 along the direction
                      perpendicular to the M1 length' at (66.36, 50.35) in qrd_tile; stock blocks have none
    record/run        runs/signoff.csv has no row for qrd_tile: run once with --record, and commit it

The deck runs on 36 of the die's 91 windows of 10 um. Run over the whole GDS, the same rule found
a second marker (``checks/drc_rule.py``)::

    V0.M1.AUX.3 marker at (66.348, 50.346) - (66.366, 50.364) um
    V0.M1.AUX.3 marker at (97.308, 13.626) - (97.326, 13.644) um

``checks/drc_rule.py`` has since been removed, and sign-off's draws are now the project's only DRC.

Cause
-----

Both markers are the V0 under the short horizontal arm of pin B of an OR2x2 cell (``_42638_`` on
net ``net326`` and ``_52626_`` on net ``_04585_``). The arm is 18 nm tall, so its V0 is flush with
the M1 at top and bottom and the rule is met inside the cell. In both places the router used the
pin as a feed-through for a net with several sinks (``net326`` has 22 pins, ``_04585_`` has 7). The
net came down from an M2 track to one side of the arm, ran 36 nm vertically on M1 across the arm,
and went back up to the next M2 track. That M1 piece covers the V0's top and bottom edges, so the
merged M1 encloses the V0 on every side. The cells' LEF views hold no V0 shapes and the technology
LEF has no such rule, so the router's own check cannot see it.

The routing stage allowed the detailed router down to M1, although the global routes use M2 to M6
only and the platform's stock flow keeps signal routing at M2 and above. The routed tile had
184 um of router M1 wire.

Fix
---

The detailed router now routes from M2 (``-bottom_routing_layer M2`` in the routing stage and in
the ECO). Cells are still entered by VIA12 on their M1 pins, but the router lays no M1 wire or
patch of its own. The router reached no violations at its sixth iteration, as before. The tile
needs no ECO, so the ECO's marker list is empty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - V0.M1.AUX.3 markers, whole die
     - 2
     - 0
   * - drc markers judged (36 windows)
     - 1
     - 0
   * - Stock markers, not judged
     - 14,761
     - 14,648
   * - Router violations
     - 0
     - 0
   * - Router M1 wire (um)
     - 184
     - 0
   * - Wire length (um), vias
     - 157,641, 335,590
     - 157,696, 341,059
   * - Setup WNS, sign-off (ps)
     - +47.3 (SS)
     - +47.3 (SS)
   * - Hold WNS, sign-off (ps)
     - +12.2 (FF)
     - +12.6 (FF)
   * - Clock latency, sign-off (ps)
     - 202.5
     - 204.4
   * - Clock latency at SS, flow (ps)
     - 212.5 to 226.5
     - 200.0 to 214.1
   * - Worst slack after routing, SS setup / FF hold (ps)
     - +30.9 / +13.1
     - +34.2 / +13.0
   * - Power (mW), IR drop
     - 10.20, 0.27%
     - 10.21, 0.27%

Setup and hold are positive at SS, TT and FF in both modes (the shift mode's setup WNS is
+54.3 ps at SS). Cell area (5,054 um2) and utilization (62.8%) are unchanged, since only wires
moved. The sign-off verdict is PASS, with frozen, macros, antenna, rebuilt, levels, goals, faults
and record not applicable, and runs/signoff.csv now holds the tile's 16 figures.

Not checked
-----------

Only V0.M1.AUX.3 was run over the whole die. The other rules of the deck were judged on the 36
windows that sign-off draws, and on another draw of 36 in a drc-only run (``--only drc --seed 1``),
which passed with no judged marker. Windows in neither draw were not checked for those rules.

The top's sign-off reads the tile's GDS and its views, so it must be run again on this GDS. The
tile's views must be written again first (``make tile-views``), because the tile's clock latency
at SS moved from 217 to 205 ps on average in the flow's own report.
