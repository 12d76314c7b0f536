Further DRC draws
=================

Run 009, 2026-12-23, on the final layouts of runs 003 and 008 (tile DEF SHA-256 b2090354..., top DEF
4009d8d8..., unchanged since). Sign-off's deck checks a draw of 10 um windows in each run, 36 of the
tile's 91 and 314 of the top's 1,566, so a whole run leaves most of each die unchecked. Further
draws ran (seeds 1 to 13 at the tile, 1 and 2 at the top) with ``signoff run signoff/qrd_tile.toml --only drc --seed K -j 4 --out
build/signoff/tile_drc_seedK`` (and the same for the top), each into its own folder, from a copy of
commit 3bd257e whose build folder held copies of the final DEF and GDS files, while other work went
on.

Results
-------

Every draw passed: no marker outside the rules that stock blocks break too.

=====  =====  =======  =====================  ===========
Level  Seed   Windows  Markers not judged     Time (s)
=====  =====  =======  =====================  ===========
tile   none   36       14,648 (run 003)       1,548
tile   1      36       14,359                 570
tile   2      36       13,907                 412
tile   3      36       13,897                 396
tile   4      36       14,190                 394
tile   5      36       14,126                 538
tile   6      36       14,816                 606
tile   7      36       15,127                 1,159
tile   8      36       14,076                 690
tile   9      36       13,956                 517
tile   10     36       14,641                 505
tile   11     36       14,003                 830
tile   12     36       14,539                 679
tile   13     36       14,237                 570
top    none   314      347,329 (run 008)      2,954
top    1      314      294,942                3,115
top    2      314      307,726                2,651
=====  =====  =======  =====================  ===========

The first draw of seed 6 at the tile did not finish: the machine ran out of memory during it, from a
runaway build of the project's scan check (fixed in commit 42a8c10). It was drawn again and passed.

The reports do not name the windows they checked. ``checks/drc_windows.py`` places each window by the
via shapes of its GDS, which the deck clips to the window, on the die's even grid (13 x 7 windows of
9.43 x 9.91 um at the tile, 27 x 58 of 9.81 x 9.88 um at the top). Every draw resolves to as many
windows as it has files, and the default draws of runs 008 and 010 give the same 314 windows. Over
all 14 draws the tile's windows were covered 90 of 91, and over the top's 3 draws 668 of 1,566 (43%)::

    python3 checks/drc_windows.py --die 122.58 69.39 build/signoff/qrd_tile build/signoff/tile_drc_seed{1..13}
    distinct windows over 14 draws: 90 of 91
    python3 checks/drc_windows.py --die 264.816 572.94 build/signoff/qrd_top build/signoff/top_drc_seed{1,2}
    distinct windows over 3 draws: 668 of 1566

What was not checked: the windows in no draw, one at the tile (its north-east corner, x 113.2 to
122.6 um and y 59.5 to 69.4 um) and 898 at the top, and the SRAMs, which are black boxes in every
draw.
