Further DRC draws at the top
============================

Run 012, 2026-12-23 and 24, on the final layouts of release 1.0 (top DEF SHA-256 4009d8d8..., top
GDS 6b1e9816..., tile GDS 2db9dacd..., the same files as in runs 008 and 009). Sign-off's deck checks
314 of the top's 1,566 windows of 10 um in each run, and the draws of runs 008 and 009 (the default
and seeds 1 and 2) covered 668 of them. This run drew the default again and seeds 3 to 14::

    signoff run signoff/qrd_top.toml --only drc --seed K -j 2 --out build/signoff/top_drc_seedK

The default draw went to ``build/signoff/top_drc_default``. Seed 3 ran first and alone with ``-j 4``
to measure a draw, and the other twelve ran four at a time with ``-j 2`` each while other work went
on. They started from commits 9034ba6 to f3d3391. None of the commits in between touched the
layouts, and the configuration still gives the deck the same DEF, GDS and tile.

Results
-------

Every draw passed with no marker judged, so there is no cause or fix to report. Seed 3 printed::

    PASS  drc          3 of 3 items passed, 2814 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 314 of the die's 1566 windows; --seed draws others
            note: 292251 markers lie in 14 rules that stock blocks break too, and are not judged

and the other draws differ only in their time and count of markers not judged. Own windows are those
that hold the top's cells or signal wiring (see Coverage).

=======  =======  ===========  =====================  ========
Seed     Windows  Own windows  Markers not judged     Time (s)
=======  =======  ===========  =====================  ========
none     314      212          347,329                5,285
3        314      203          292,251                2,814
4        314      211          315,048                5,320
5        314      204          308,466                5,372
6        314      197          314,890                5,392
7        314      207          311,864                5,080
8        314      207          321,880                4,980
9        314      202          328,836                4,864
10       314      208          322,761                4,990
11       314      199          315,000                5,228
12       314      201          305,379                5,356
13       314      200          336,167                5,394
14       314      190          330,508                5,431
=======  =======  ===========  =====================  ========

The time is the drc check's own, as sign-off prints it. Seed 3 alone took 47 minutes from start to
end, and the others 81 to 91 minutes each, four side by side. The largest process of every draw,
sign-off's own, peaked at 3.4 GB. With its KLayout jobs (sampled every 15 s) a draw held at most
4.4 GB with ``-j 4`` and 3.6 GB with ``-j 2``, and four draws together at most 14.2 GB. The default
draw has the same 347,329 markers not judged as run 008's, so it is the same draw of windows.

Coverage
--------

``checks/drc_windows.py`` places each window of a draw by its via shapes, as in run 009. Given the
top's DEF and the LEFs of its cells, SRAMs and tile, it also sorts the die's windows into two
classes. A window is the top's own when one of the top's standard cells (filler and tap cells too)
or a wire or via of one of its routed nets lies in it. Every other window lies over tiles only. The
supply grid is not counted, because its M7 to M9 straps cross all 1,566 windows. The top's own
windows are the south band with the SRAMs, the channels, the strip above the columns, and a few
columns of windows over each tile that carry the top's M7 wires. No window is empty or over an SRAM
alone::

    python3 checks/drc_windows.py --def build/qrd_top/final/qrd_top.def \
        build/signoff/top_drc_{default,seed{3..14}} \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
        $FLOW_HOME/platforms/asap7/lef/{fakeram_256x128,fakeram7_128x64,fakeram7_64x256}.lef \
        build/qrd_top/views/qrd_tile.lef
    distinct windows over 13 draws: 1356 of 1566
    own: 670 of 754 drawn
    over qrd_tile only: 686 of 812 drawn
    own windows in no draw: 84 (columns of 9.81 um from x = 0)

=================  =======  =====  ===========
Class              Windows  Drawn  Not drawn
=================  =======  =====  ===========
Top's own          754      670    84
Over tiles only    812      686    126
All                1,566    1,356  210
=================  =======  =====  ===========

The draws favour the top's own windows, which make up 48% of the die but 65% of a draw (190 to 212
of its 314). Within that class they reached sparse windows less often, so twelve more seeds did not
reach every own window (see Not checked).

The draws of runs 008 and 009 are not on this machine, so seeds 1 and 2 could not be counted with
these. Run 009 gave 668 of 1,566 windows over the default draw and seeds 1 and 2. Given a folder
without window files, the count prints ``FAIL ... 0 window files gave 0 windows`` and exits with 1.

Not checked
-----------

84 of the top's own windows are in none of these draws. 75 of them hold no logic cell of the top,
only filler and tap cells and wires, and the other 9 hold 13 logic cells between them. 22 lie
wholly over a tile with only the top's M7 wires, 43 lie partly over a tile in the channels and at
the die's edges, and 19 are clear of the tiles. They are, by row of 9.88 um from y = 0 and column
of 9.81 um from x = 0:

===  ===================  ===  ===================  ===  ===================  ===  ===================
Row  Columns              Row  Columns              Row  Columns              Row  Columns
===  ===================  ===  ===================  ===  ===================  ===  ===================
0    10, 20               14   6                    26   9, 21, 25            42   2, 3, 7, 13, 15, 17
2    12, 13               15   9                    27   0, 19, 20            43   13
3    4                    18   0, 3, 5, 17          30   6, 20                44   6
4    10, 25               19   0, 4, 15             31   19, 20               46   19
6    4, 6, 15             20   13                   32   13                   49   2, 3, 22, 23, 26
7    13, 15, 24           21   1                    33   11, 12, 15, 17, 19   50   19
9    0, 14                22   20                   34   25                   51   13
10   17, 19, 20, 24       23   1                    35   6, 20                52   19, 20
11   7, 9, 19             24   1                    36   6, 20                54   13
13   13                   25   20                   41   0, 8, 12, 15         56   12, 13
===  ===================  ===  ===================  ===  ===================  ===  ===================

The 126 windows over tiles only that no draw reached hold the tile's layout and the top's grid.
The tile's inside is checked by the tile's own draws, which covered 90 of its 91 windows (run 009).
The SRAMs are black boxes in every draw, taken as their LEF pins, so nothing inside them was
checked.
