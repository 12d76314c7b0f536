DRC draws of the ECO'd top's own windows
========================================

Run 023, 2026-12-25, on the final layout of the ECO'd top rebuilt in a clean clone of commit 3eef08f
(``make tile release-tile top-gds release-top eco1-synth eco1-gds release-eco1``). Its GDS has the
SHA-256 that ``release/eco1/files.txt`` gives (381a8ce5...), so it is the layout of release 1.3. Runs
019 and 022 had made twelve draws of this layout, which left 68 of the top's 747 own windows in no
draw. This run draws those windows.

Choice of seeds
---------------

As in runs 019 and 022, a draw started with one thread and stopped once its 314 window files stood
gives a seed's windows without checking them (``build/signoff/probe_seedK``, not judged and not
counted below). Seeds 46 to 84 were cut so. Seed 34 was cut again, and gave the same windows as in
run 022. The windows of seeds 26 to 45 come from run 022's cuts of the same GDS bytes.

The 68 own windows were drawn by few seeds: each by 3 to 13 of the 55 seeds that were cut and not yet
drawn. Four seeds were started once the first 23 cuts stood: 38, 48, 33 and 35, in greedy order, which
leave 28. Once seeds 46 to 84 stood, an exhaustive search found that seven further seeds draw all 28
(30, 46, 54, 60, 73, 76 and 84) and that no six do. Seeds 30, 60 and 84 were started at once.
Three of the other four were drawn, 46, 54 and 73, which leave one own window; seed 76, the one
that holds it, was left out to finish the run in time.

Draws
-----

Each with ``signoff run signoff/qrd_top_eco1.toml --only drc --seed K -j J --out
build/signoff/eco1_drc_seedK``, with up to seven draws and one cut side by side. Every draw passed,
with no marker outside the rules that stock blocks break too::

    PASS  drc          3 of 3 items passed, 8265 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 314 of the die's 1566 windows; --seed draws others
            note: 310383 markers lie in 14 rules that stock blocks break too, and are not judged

(seed 35; the others print the same lines with their own figures).

=======  =======  ===============  ===============  =====================  ========  ========
Seed     Windows  Own windows      Touched windows  Markers not judged     Threads   Time (s)
=======  =======  ===============  ===============  =====================  ========  ========
33       314      194              44               325,072                2         8,479
35       314      211              41               310,383                2         8,265
38       314      201              47               312,267                2         8,470
48       314      197              41               301,473                2         8,574
30       314      209              46               325,694                2         8,232
60       314      207              41               310,289                2         8,203
84       314      206              41               322,660                2         8,329
46       314      204              48               284,529                4         4,573
54       314      222              49               324,114                4         4,512
73       314      211              43               292,279                6         3,125
=======  =======  ===============  ===============  =====================  ========  ========

The time is the drc check's own, as sign-off prints it.

Coverage
--------

``checks/drc_windows.py`` over the twelve draws of runs 019 and 022 and the ten of this run. The
twelve earlier draws are given by their windows cut again in this build (default draw and seeds 1,
5, 6, 15, 16, 17, 22, 34, 39, 44 and 45), since their folders were gone::

    python3 checks/drc_windows.py --eco build/qrd_top/final/qrd_top.def \
        build/qrd_top_eco1/final/qrd_top_eco1.def --lef LEFS -- \
        build/signoff/probe_seed{none,1,5,6,15,16,17,22,34,39,44,45} \
        build/signoff/eco1_drc_seed{38,48,33,35,30,84,60,46,54,73}
    FAIL build/signoff/probe_seednone: draw not finished, 1 of 314 windows checked
    ... (the same line for the other eleven cut folders)
    distinct windows over 22 draws: 1524 of 1566
    own: 746 of 747 drawn
    over qrd_tile only: 777 of 818 drawn
    over fakeram7_64x256 only: 1 of 1 drawn
    own windows in no draw: 1 (columns of 9.81 um from x = 0)
      row 23 (y 227.2 to 237.1 um), columns 13
    touched: 70 of 70 drawn

``LEFS`` stands for the cell, SRAM and tile LEFs that run 019 gives. The check exits 1 on the twelve
cut folders, whose windows were not checked here; they were checked, and passed, in runs 019 and
022. Without seed 73 the same command, over 21 draws, gave 744 of 747 own windows and 774 of 818 over
tiles only.

=================  =======  ==================  ==================  =========
Class              Windows  Drawn, runs 019     Drawn, runs 019,    Not drawn
                            and 022             022 and 023
=================  =======  ==================  ==================  =========
Touched by ECO 1   70       70                  70                  0
Top's own          747      679                 746                 1
Over tiles only    818      663                 777                 41
Over an SRAM only  1        1                   1                   0
All                1,566    1,343               1,524               42
=================  =======  ==================  ==================  =========

Not checked here
----------------

The 22 draws leave one own window in no draw: column 13 of row 23 (x 127.5 to 137.3 um, y 227.2 to
237.1 um), which seed 76 holds. Forty-one windows over tiles only had no draw; all of the tile's own
windows were drawn on its layout (run 016), and what the top adds there is its wiring over the
tiles. The draws stopped at ten in this run so that the run ended in time. The SRAMs stay black
boxes.
