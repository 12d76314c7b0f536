Clock ECO and the second whole sign-off of the top
==================================================

Run 007, 2026-12-23, commit 006a9f1, the top rebuilt from its clock tree with ``make top-gds
THREADS=6`` (the tile's final database and GDS as they stand), then ``signoff run
signoff/qrd_top.toml -j 4 --record --out build/signoff/qrd_top`` (70 minutes, most of it DRC). The
flat figures come from the project's script (``make own-flat``) on the layout of run 008, which has
the same tree and ECO on the corrected grid; on run 007's own layout a first probe gave a skew of
88.3 ps.

Failure
-------

The flat check on the layouts of runs 003 and 006 gave a skew across the hierarchy of 116.2 ps
against 100. The latest flop was a register of the descriptor queue in the band and the earliest a
tile flop::

    FAIL qrd_hierarchy_skew 116.2 ps over 59879 flops, late 529.3 against early 413.1 (limit 100 ps)

Cause
-----

The top's tree builds its register groups on estimated wires. Extraction then moved each group by
its own amount, 10 to 35 ps, and the tile pins by about 31 ps, so the descriptor queue's group ended
36 ps behind the tiles' flops and others 10 to 20 ps behind. The aim itself was low as well. It was
taken midway between the view's shortest and longest clock tree paths at an ideal edge (186.7 ps),
while the tile's flops sit 195.6 ps behind a pin that sees a 32 ps edge.

The definition leaves little room, because it sets the latest late arrival against the earliest
early arrival over all flops. Each flop's own late and early arrivals lie 65 to 70 ps apart, nearly
all of it the 5% derates on some 470 ps of path, so only about 30 ps is left for real spread.

Fix
---

* The tile's views now carry the flops' mean latency at an ideal edge (``qrd_tile_latency_*.txt``),
  and the top adds what the view's clock tree tables give for the edge at its tile pins.
* The chain, branch and tile-pin buffers of the top's tree are LVT, so that each can move either way.
* A new stage after routing (``top-eco``) times the top on extracted wires and sets each of them to
  RVT, LVT or SLVT, whichever brings its tile pin or its group nearest the aim. A swap keeps the
  footprint and the pins, so no wire changes.

============================  ==============  ==============
Figure (SS)                   Before (006)    After (008)
============================  ==============  ==============
Tile pins, spread             11.1 ps         5.2 ps
Top registers, mid arrival    448 to 495 ps   465 to 476 ps
Skew across the hierarchy     116.2 ps        88.1 ps
Root to any tile flop         504.1 ps        516.6 ps
Buffers swapped by the ECO    -               99
============================  ==============  ==============

With the band on the tiles, the skew is the tiles' own: the earliest and the latest flop are now
both tile flops (mid arrivals 463.5 and 484.2 ps). The flat check passes every mode and corner, and
its worst hold between tiles is +49.5 ps at FF.

The whole run
-------------

Verdict: **SIGNOFF FAIL**, 27 checks passed and three failed. Timing passed with +118.8 ps of setup
and +8.8 ps of hold (FF), and the drop, LVS, routing and every function check passed::

    drc     rule/M7.W.2: 117 of 'Max. horizontal width of M7 : 640nm' at (223.40, 284.38) in qrd_top ...
            rule/M9.W.5: 25 of 'Max. width of M9 : 2000nm' at (222.00, 286.47) in qrd_top ...
    levels  nothing fails under the pending row qrd_top:levels: remove the row
    record  nothing fails under the pending row qrd_top:record: remove the row

The DRC markers are the power grid of run 005, whose 1.184 um M7 and 8 um M9 straps exceed the
deck's widths. Run 005 checked the drop, the grid and the routing but not DRC. levels and record passed in substance and failed on open items that no longer applied. The
grid is reworked in run 008.
