Tile DRC draws on release 1.2
=============================

Run 016, 2026-12-24, on the final tile of release 1.2 (commit 5c6c82d; DEF SHA-256 c4032026..., GDS
1dbb4199..., the same bytes as run 015), which release 1.3 keeps. Release 1.2 rebuilt the tile from a
new netlist, and run 015 gave its layout only the whole run's default draw: the fourteen tile draws of
run 009 were on the layout of release 1.0. Sign-off's deck checks 36 of the tile's 91 windows of
10 um in a draw, so draws went on until every window had been drawn.

Draws
-----

Seeds 1 to 12, four side by side with two threads each, each with ``signoff run
signoff/qrd_tile.toml --only drc --seed K -j 2 --out build/signoff/tile_drc_seedK``, while the ECO work
went on. Every draw passed, with no marker outside the rules that stock blocks break too.

=====  =======  =====================  ========
Seed   Windows  Markers not judged     Time (s)
=====  =======  =====================  ========
none   36       15,211 (run 015)       in run 015
1      36       14,700                 667
2      36       14,390                 658
3      36       14,548                 664
4      36       14,476                 659
5      36       14,293                 681
6      36       15,231                 705
7      36       15,397                 694
8      36       14,572                 710
9      36       14,031                 851
10     36       15,183                 848
11     36       14,422                 848
12     36       14,983                 887
=====  =======  =====================  ========

Coverage
--------

``checks/drc_windows.py`` places each draw's windows on the die's grid of 13 x 7 windows of 9.43 x
9.91 um. The default draw and seeds 1 to 5 reached 88 of 91; the three left (row 4 column 6, row 6
columns 6 and 12) fell to seeds 6 to 12, and the 13 draws cover all 91::

    $PYTHON_EXE checks/drc_windows.py --def build/qrd_tile/final/qrd_tile.def --lef TECH_LEF CELL_LEFS -- \
        RUN015/signoff/qrd_tile build/signoff/tile_drc_seed1 ... build/signoff/tile_drc_seed12
    distinct windows over 13 draws: 91 of 91
    own: 91 of 91 drawn

No window is left undrawn, so no draw past the twelfth seed was needed. What was not checked: the SRAMs
are not in the tile, and every draw treats the kit's cells as the deck finds them in the GDS. The
default draw's window files (RUN015 above) are those of run 015's clean-clone build folder.
