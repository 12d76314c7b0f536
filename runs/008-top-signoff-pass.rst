Top grid within the deck's widths and the top's sign-off
========================================================

Run 008, 2026-12-23, commit e3a3c1b. The top was rebuilt from its power grid stage with ``make
top-gds THREADS=6`` (the tile's final database and GDS as they stand), the drop was checked with
``signoff run signoff/qrd_top.toml --only ir,grid,routing,macros`` and then the whole run was made
with ``signoff run signoff/qrd_top.toml -j 4 --record --out build/signoff/qrd_top`` (50 minutes of
DRC in a run of about 52). The project's checks ran on the same layouts with ``make own-checks
OWN_THREADS=5`` and their bad inputs with ``make own-faults OWN_THREADS=6``.

Fix
---

Run 007 found the grid's straps wider than the deck allows (M7 at most 0.64 um, M9 at most 2 um),
and the technology LEF lists 0.544 um as M7's widest width. The metal per rail was kept and split
into more straps:

=====================  =======================  =======================
Layer                  Before (runs 005, 007)   After
=====================  =======================  =======================
M9                     8 um every 20 um         2 um every 6 um, 1 um apart
M7                     1.184 um every 10.8 um   0.544 um every 5.4 um
M7 over each SRAM      1.056 um every 4.32 um   0.544 um every 2.16 um
=====================  =======================  =======================

A bump now stands over three straps of its rail, every seventh strap in x (about 40 um), and feeds
all three. ``signoff/qrd_top.toml`` takes the feed points from the power grid stage.

Result
------

Verdict: **SIGNOFF PASS**, 29 checks passed, and antenna (no rules in the kit), frozen, rebuilt,
faults and record (first figures written) had nothing to judge::

    PASS  drc          3 of 3 items passed, 2954 s
          note: the deck ran on 314 of the die's 1566 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 676 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS qrd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============  ==========  ==========
Mode, corner  Setup (ps)  Hold (ps)
============  ==========  ==========
func, SS      +73.3       +38.5
func, TT      +278.1      +25.1
func, FF      +348.0      +13.3
shift, SS     +597.4      +38.5
shift, FF     +847.8      +13.3
============  ==========  ==========

The drop is 0.75% on VDD and 1.26% on VSS (limit 2%), worst under the weight buffer. The top's
registers arrive at 471.1 ps on average at SS, clock skew at its port registers is 22.7 ps, and its
standard cells take 3,283 um2 on the 264.8 x 572.9 um die. Coverage is 99.5% of lines and 99.0% of
branches, and 93.3% of the drawn mutants are caught (95.0% in control logic).

The project's checks all pass on these layouts:

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
Flat timing, worst setup (func SS)  +43.1 ps (inside a tile); between tiles +521.0 ps
Flat timing, worst hold (FF)        +13.1 ps (inside a tile); between tiles +49.5 ps
Skew across the hierarchy           88.1 ps (limit 100)
Root to any tile flop               516.6 ps (limit 595)
Top scan flush                      8 chains, 59,871 flops, longest 7,490
Idle power                          5.26 mW against 124.9 mW of standard cells, 4.2% (limit 15%)
Gated flops, SLVT share             97.9%, 11.7% of the design
Tile Liberty against the tile       worst 20.7 ps at SS, 14.5 at TT, 10.9 at FF (limit 23.5)
==================================  ===========================================================

Each of the eleven bad inputs of ``make own-faults`` made its check fail, among them a cut scan chain
at the top (chain 7 no longer follows its input), a tile cell 1 ns slower in the flat timing
(-983.9 ps) and the full-load activity taken as idle (100.0%).

A clean clone at commit 2f248c3 rebuilt both levels to GDS with ``make top-gds THREADS=6`` in
under two minutes, and its final DEFs and the top's netlist equal these byte for byte. The GDS files
differ only in their time stamps (same size, 1,296 bytes apart in the tile's). In the same clone
``make signoff THREADS=6 OWN_THREADS=5`` then ran to the end in 75 minutes: SIGNOFF PASS for the
tile (26 checks, record matched) and for the top (29 checks, record matched), and OWN CHECKS PASS.

What was not checked: the DRC deck ran on a fifth of the die's windows, which sign-off draws, and the
SRAMs are black boxes there and in LVS. Timing through the SRAMs rests on their typical views.
Power and the drop rest on the workload run on the netlist.
