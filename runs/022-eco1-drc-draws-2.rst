Further DRC draws of the ECO'd top
==================================

Run 022, 2026-12-24 to 25, on the final layout of the ECO'd top in the build of run 020 (commit
224bb4f), whose GDS has the SHA-256 of ``release/eco1/files.txt`` (381a8ce5...) and whose final DEFs
of release 1.2's top and of the ECO'd top are byte for byte those of run 021. Run 019 had drawn eight
of the ECO'd top's draws and all 70 windows that the ECO touches, but only 594 of the top's 747 own
windows. This run adds four draws, so that the top has twelve recorded draws in all (design review,
row E7).

Choice of seeds
---------------

As in run 019, a draw started with one thread and stopped once its 314 window files stood gives the
windows of a seed without checking them (``build/signoff/probe_seedK``, not judged and not counted
below). Seeds 26 to 45 were cut so, and so were run 019's seeds 1, 5, 6, 15, 16, 17 and 22, whose
window folders had been deleted with that build. The default draw's windows came from the ``drc``
folder of run 020's ``qrd_top_eco1`` run. The recut windows of run 019's eight draws leave 153 own
windows undrawn, the count that run 019 gives, so the cuts repeat those draws' windows.

Among seeds 26 to 45, the four that leave the fewest own windows undrawn beside run 019's draws were
found by trying every set of four: seeds 34, 39, 44 and 45, which leave 68.

Draws
-----

Each with ``signoff run signoff/qrd_top_eco1.toml --only drc --seed K -j J --out
build/signoff/eco1_drc_seedK``: seeds 39 and 44 at three threads from 00:36, beside the release run of
run 021, and seeds 34 and 45 at four threads from 01:39. Every draw passed, with no marker outside
the rules that stock blocks break too::

    PASS  drc          3 of 3 items passed, 6681 s
            note: the deck ran on 314 of the die's 1566 windows; --seed draws others
            note: 317464 markers lie in 14 rules that stock blocks break too, and are not judged

(seed 39; the other three print the same lines with their own figures).

=======  =======  ===============  =====================  ========
Seed     Windows  Touched windows  Markers not judged     Time (s)
=======  =======  ===============  =====================  ========
34       314      42               289,427                4,724
39       314      46               317,464                6,681
44       314      44               292,710                6,790
45       314      41               312,130                4,530
=======  =======  ===============  =====================  ========

Coverage
--------

``checks/drc_windows.py`` on the four draws of this run alone::

    python3 checks/drc_windows.py --eco build/qrd_top/final/qrd_top.def \
        build/qrd_top_eco1/final/qrd_top_eco1.def --lef LEFS -- build/signoff/eco1_drc_seed{34,39,44,45}
    distinct windows over 4 draws: 795 of 1566
    own: 446 of 747 drawn
    over qrd_tile only: 349 of 818 drawn
    touched: 55 of 70 drawn
    FAIL touched windows in no draw: 15 (columns of 9.81 um from x = 0)

It exits 1, since these four alone miss 15 touched windows; run 019's draws hold them. With run
019's eight draws, given by their recut window folders, the same command prints::

    FAIL build/signoff/qrd_top_eco1: draw not finished, 226 of 314 windows checked
    FAIL build/signoff/probe_seed1: draw not finished, 1 of 314 windows checked
    ... (the same line for seeds 5, 6, 15, 16, 17 and 22)
    distinct windows over 12 draws: 1343 of 1566
    own: 679 of 747 drawn
    over qrd_tile only: 663 of 818 drawn
    over fakeram7_64x256 only: 1 of 1 drawn
    own windows in no draw: 68 (columns of 9.81 um from x = 0)
    touched: 70 of 70 drawn

The check fails on those eight folders, because their windows were cut again and not checked here;
the windows were checked, and passed, in run 019's draws.

=================  =======  ==================  ==================  =========
Class              Windows  Drawn, run 019      Drawn, runs 019     Not drawn
                                                and 022
=================  =======  ==================  ==================  =========
Touched by ECO 1   70       70                  70                  0
Top's own          747      594                 679                 68
Over tiles only    818      553                 663                 155
Over an SRAM only  1        1                   1                   0
All                1,566    1,148               1,343               223
=================  =======  ==================  ==================  =========

Not checked here
----------------

The twelve draws do not reach every own window of the top: 68 own windows are in no draw, 12 of them
in the south band (rows 0 to 11) and 56 scattered over the rest of the die, mostly one window at a
place, and 155 windows over tiles only. The draws stopped at twelve: the best four further seeds
among 26 to 45 would still have left 31 own windows undrawn, for over an hour more of checking. The
SRAMs stay black boxes.
