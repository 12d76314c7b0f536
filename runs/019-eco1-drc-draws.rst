DRC draws of the ECO'd top
==========================

Run 019, 2026-12-24, on the final layout of the ECO'd top (``build/qrd_top_eco1/final``), GDS and DEF
as listed in ``release/eco1/files.txt``. The layout was rebuilt in a clean clone of commit 56721a2,
whose checksum list equalled the committed one, and every draw below read that build. Sign-off's
deck checks 314 of the top's 1,566 windows of 10 um in a draw (row E7 of the design review).

Touched windows
---------------

``checks/drc_windows.py --eco`` compares the final DEFs of release 1.2 and of the ECO'd top. A window
is touched when a cell that is new, gone, moved or of another master lies in it, at its old or new
place, or a wire or via of a net whose wiring differs, old or new::

    ECO cells: 143 new, 416 gone, 0 moved, 34 of another master
    ECO nets with other wiring: 231 of 28810
    touched windows: 70 (29 by cells, 70 by wiring)

The cells count fillers and taps, which the ECO's gates replaced. The 70 windows lie in rows 0 to 8
(y = 0 to 89 um), the south band with the SRAMs, the sequencer, the register block and the input and
output stages.

Choice of seeds
---------------

A draw first cuts its windows out of the GDS, which takes about nine minutes, and then checks them,
which took two to two and a half hours a draw here with other runs beside it. So the windows of the
default draw and of seeds 1 to 25 were cut first, each by a draw started with one thread and
stopped once its 314 window files stood (``build/signoff/probe_seedK``, not judged and not counted
below). Each draw held 39 to 48 of the 70 touched windows, against 314 of 1,566 of all windows. The
seeds to draw in full were then chosen so that the draws of this run cover every touched window:
seeds 15, 16, 17 and 22 by the windows that they added, and seeds 5 and 6 for the five left. Seed 1
was drawn as well. Three of the draws were held stopped for about forty minutes, while the release run
needed the machine, and then went on.

Seeds 1 to 8 had already been drawn in full on the same layout (the same GDS bytes) in the working
build of run 018, and all eight passed with no marker outside the rules that stock blocks break; their
logs went with that build when the machine was replaced, so they are not counted here. With seeds 2,
3, 4, 7 and 8 from there, the ECO'd top has had thirteen distinct draws; the counts below are this
run's eight alone.

Draws
-----

Each with ``signoff run signoff/qrd_top_eco1.toml --only drc --seed K -j 3 --out
build/signoff/eco1_drc_seedK``, several side by side at a lower priority than the release run (run 020).

The default draw is that of the first whole run of ``qrd_top_eco1`` in the clean clone of run 020
(its ``drc`` check passed there, 4,391 s; the run failed on the missing patched sources, as run 020
says). Every draw passed, with no marker outside the rules that stock blocks break too.

=======  =======  ===============  =====================  ========
Seed     Windows  Touched windows  Markers not judged     Time (s)
=======  =======  ===============  =====================  ========
none     314      41               342,663                4,391
1        314      42               301,872                8,690
5        314      43               303,743                10,275
6        314      42               319,724                9,251
15       314      46               297,659                8,576
16       314      45               328,502                8,546
17       314      46               311,877                8,372
22       314      44               315,091                10,449
=======  =======  ===============  =====================  ========

The time is the drc check's own, as sign-off prints it, with up to seven draws and a sign-off run on
the machine at once.

Coverage
--------

``checks/drc_windows.py`` places each window of a draw by its via shapes and sorts the die's windows
into the top's own (a standard cell, or a wire or via of a routed net of the top, lies in it) and
those over tiles only, as in run 012::

    python3 checks/drc_windows.py --eco build/qrd_top/final/qrd_top.def \
        build/qrd_top_eco1/final/qrd_top_eco1.def DEFAULT_DRAW build/signoff/eco1_drc_seed{1,5,6,15,16,17,22} \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
        $FLOW_HOME/platforms/asap7/lef/{fakeram_256x128,fakeram7_128x64,fakeram7_64x256}.lef \
        build/qrd_top/views/qrd_tile.lef
    distinct windows over 8 draws: 1148 of 1566
    own: 594 of 747 drawn
    over qrd_tile only: 553 of 818 drawn
    over fakeram7_64x256 only: 1 of 1 drawn
    own windows in no draw: 153 (columns of 9.81 um from x = 0)
    touched windows: 70 (29 by cells, 70 by wiring)
    touched: 70 of 70 drawn

=================  =======  =====  =========
Class              Windows  Drawn  Not drawn
=================  =======  =====  =========
Touched by ECO 1   70       70     0
Top's own          747      594    153
Over tiles only    818      553    265
Over an SRAM only  1        1      0
All                1,566    1,148  418
=================  =======  =====  =========

The touched windows are a part of the top's own. The check exits 0 because every touched window is
drawn; it fails on a touched window that no draw reached, as it did with the seven seeded draws
alone (68 of 70, the two left being in the default draw). Of the 153 own windows in no draw, 36 lie in
the south band (rows 0 to 11) and the rest in the channels between the tiles and the rows between
tile pairs; the check lists them by row. ``DEFAULT_DRAW`` stands for the copy of that run's
``drc`` folder, kept outside the repository.

Not checked here
----------------

The draws check the windows they hold and nothing between them: 153 of the top's own windows and
265 over tiles only had no draw in this run. The top's own windows are not all covered, and the
draws stopped at eight in this run (thirteen in all with the working build's), since each took over
two hours beside the release run; run 022 adds four. The SRAMs stay black boxes.
