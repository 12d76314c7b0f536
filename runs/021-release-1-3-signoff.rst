Release 1.3 sign-off from a clean clone
=======================================

Run 021, 2026-12-24 to 25, commit 6ab83ad (release 1.3). Its design, scripts, configurations and
checksum lists are those of commit 224bb4f, which run 020 had started from; the commits between
change only the README, the hand-off note, the release notes and the run records. A clean clone
beside the locked files, with an empty build folder and an empty home folder, ran::

    make signoff THREADS=6 OWN_THREADS=5 "SIGNOFF_OPTIONS=--release -j 4"

It started at 23:01:54 and ended at 01:37:37 with exit status 0: **2 hours 36 minutes** from an
empty build folder to both release manifests. Beside it ran the window cuts and, from 00:36, two of
the DRC draws of run 022, at a lower priority.

What the run did
----------------

===========  ==========================================================================
Time         Step
===========  ==========================================================================
23:02:36     tile synthesized (33,050 cells)
23:03:44     tile at GDS
23:06:56     release 1.2's top at GDS, the ECO's start
23:07:21     ``release/files.txt`` rebuilt and equal
23:08:13     ECO 1 applied to the routed top (``flow/top/eco1.tcl``), ECO'd top at GDS
23:36:53     ``qrd_tile_900`` SIGNOFF PASS, release bars
23:38:26     ``qrd_tile`` SIGNOFF PASS, release bars
01:32:51     ``qrd_top_eco1`` SIGNOFF PASS, release bars (6,852 s)
01:35:08     ``qrd_top_eco1_900`` SIGNOFF PASS, release bars (6,990 s)
01:37:37     project checks at both grades passed, both manifests written
===========  ==========================================================================

The tile's two runs went side by side beside the top's build, and the ECO'd top's two side by side
with the project's checks. The ECO'd top's ``drc`` check, the last, took most of its run.

Sign-off
--------

The verdict lines, as printed::

    SIGNOFF PASS qrd_tile_900: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS qrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS qrd_top_eco1: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS qrd_top_eco1_900: 32 passed; not applicable: antenna, faults

Figures from the four ``report.json`` files:

=====================================  ==============  ==============  ==============  ==============
Figure                                 qrd_tile        qrd_tile_900    qrd_top_eco1    qrd_top_eco1
                                                                                       _900
=====================================  ==============  ==============  ==============  ==============
period (ns)                            1.176           1.111           1.176           1.111
setup slack at SS (ps)                 +55.7           +35.8           +145.0          +80.0
hold slack (ps)                        +12.0           +12.0           +14.2           +14.2
power, workload at TT (mW)             10.27           10.86           185.59          193.87
static drop VDD, VSS                   0.227%, 0.216%  0.240%, 0.228%  0.747%, 1.257%  0.765%, 1.280%
mutants caught, all and control        26/30, 16/20    26/30, 16/20    28/30, 19/20    28/30, 19/20
line, branch coverage                  100%, 99.7%     100%, 99.7%     99.5%, 99.0%    99.5%, 99.0%
DRC markers judged; not judged         0; 15,211       0; 15,211       0; 342,663      0; 342,663
=====================================  ==============  ==============  ==============  ==============

The ECO'd top's ``frozen`` check found no change of ports, pins, pin order, outline, placement or
clock tree beyond the nine new flops that its ``except`` list names, and counted the change::

    cells_added 104, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 231

Its ``goals`` check passed with 104 added (at most 104), none removed, moved or resized (at most 0)
and 231 nets rerouted (at most 240). Its ``record`` check found every recorded figure within its bar
of ``runs/signoff.csv``, as run 018 recorded them, and its ``rebuilt`` check held the ECO'd views to
``release/eco1/files.txt``. The ECO'd top's own mutant draw caught 28 of 30; the survivors lie in the
input stage's queue count, a tile's wake counter and a tile's readout flag, none on a line that
ECO 1 adds (the new logic's mutants are run 018's).

Project checks
--------------

``make own-checks-eco1`` printed ``OWN CHECKS PASS on qrd_top_eco1 at 850 MHz`` and ``OWN CHECKS PASS
on qrd_top_eco1 at 900 MHz``:

=========================================  ===========================  ===========================
Check                                      850 MHz                      900 MHz
=========================================  ===========================  ===========================
scan flush, tile                           8 chains, 4,724 flops        the same
scan flush, top                            8 chains, 59,880 flops,      the same
                                           longest 7,491
four-state reset, RTL and final netlists   12 control outputs known     the same
                                           after an 8-cycle reset
SLVT share, tile, top, design              15.8%, 2.8%, 15.0%           the same
gated flops, tile, top, design             98.0%, 96.2%, 97.9%          the same
tile clock pin to flop, SS                 196.3 to 207.4 ps            the same
tile skew with derates                     44.8 ps                      the same
flat setup at SS, hold at FF (func)        +97.2 ps, +12.8 ps           +32.2 ps, +12.8 ps
flat hold at FF (shift)                    +6.2 ps                      +6.2 ps
root to any tile flop; hierarchy skew      515.0 ps; 88.6 ps            the same
idle against full load, standard cells     4.0% (4.981 of 125.604 mW)   3.9% (5.211 of 132.795 mW)
tile Liberty against the tile, worst       16.4 ps at SS                16.4 ps at SS
=========================================  ===========================  ===========================

Release manifests
-----------------

``make release`` printed ``views equal to release/files.txt`` and ``views equal to
release/eco1/files.txt``. The manifests name commit 6ab83ad and the verdicts::

    signoff qrd_tile PASS (release, signoff 1.6d)
    signoff qrd_tile_900 PASS (release, signoff 1.6d)
    signoff qrd_top not run (no build/signoff/qrd_top/report.json)
    signoff qrd_top_900 not run (no build/signoff/qrd_top_900/report.json)

    signoff qrd_top_eco1 PASS (release, signoff 1.6d)
    signoff qrd_top_eco1_900 PASS (release, signoff 1.6d)

The first manifest is that of release 1.2's views. Its top lines read "not run" because ``make
signoff`` signs off what release 1.3 ships, and release 1.2's top is signed off by ``make
signoff-1.2`` (run 015 on the same bytes).

Not run here
------------

``make signoff-1.2`` was not run in this clone; release 1.2's top is byte for byte that of run 015,
as ``release/files.txt`` shows. The DRC draws beyond each configuration's default draw are those of
runs 016, 019 and 022.
