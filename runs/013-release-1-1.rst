Release 1.1 run from a clean clone
==================================

Run 013, 2026-12-24, commit 9d526a4 (release 1.1). A clean clone of the release commit in the
project's usual place, with an empty build folder and an empty home folder, ran::

    make signoff THREADS=6 OWN_THREADS=5 "SIGNOFF_OPTIONS=--release -j 4"

It rebuilt both levels from the RTL to GDS, wrote every hand-off view, ran the sign-off command with
the release bars on the tile and then the top, ran the project's checks, and wrote the release
manifest. A first attempt at 23:56 was stopped when the machine ran out of memory during the top's
sign-off, with several draws of run 012 and other checks running beside it (the kernel ended the
sign-off process). The run was started again at 00:41 with four cores for each sign-off run, and is
the one recorded here. It took 9,513 s (2 h 39 min), while the draws of run 012 and the runs of the
900 MHz grade shared the machine; the top's DRC draw alone took 64 minutes.

Result
------

Both levels give SIGNOFF PASS with the release bars and nothing open. The lock check compared the
locked limits, the record check found every figure within its bar of ``runs/signoff.csv``, and the
rebuilt check found every committed view equal to the one just built::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  drc          3 of 3 items passed, 1300 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3851 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qrd_top: 31 passed; not applicable: frozen, antenna, faults

The tile's rebuilt check now holds the LEF, the three Liberty views and the two SDCs, and the top's
its two SDCs and the checksum list of every view, GDS, netlists and SPEF included.

The figures are those of runs 010 and 011 on the same layouts:

======================  =========================  =========================
Figure                  Tile                       Top
======================  =========================  =========================
setup, func SS          +47.3 ps                   +73.3 ps
hold, FF                +12.6 ps                   +13.3 ps
static drop VDD, VSS    0.20%, 0.27%               0.75%, 1.26%
power (workload, TT)    10.21 mW                   184.78 mW
utilization             62.8%                      -
======================  =========================  =========================

Every project check passed on the rebuilt layouts (``OWN CHECKS PASS``) with the figures of run 010:

==================================  =========================================================
Check                               Result
==================================  =========================================================
Tile scan flush                     8 chains, 4,724 flops, longest 591
Top scan flush                      8 chains, 59,871 flops, longest 7,490, built at the first try
Four-state reset, RTL and netlists  12 control outputs known for 200 cycles after 8 cycles
SLVT share                          tile 12.3%, top 2.5%, design 11.7%
Gated flops                         tile 98.0%, top 96.4%, design 97.9%
Tile clock pin to flop, SS          200.0 to 214.1 ps; skew 44.1 ps with derates
Flat timing, func SS and FF         setup +43.1 ps, hold +13.1 ps at FF
Root to tile flop; hierarchy skew   516.6 ps; 88.1 ps
Idle power                          5.259 mW against 124.918 mW, 4.2%
Tile Liberty, SS, TT, FF            20.7, 14.5 and 10.9 ps (``dn_out_exp[0]``)
==================================  =========================================================

The top's SLVT share is 2.5% (672 of 26,906 cells), as the clean clone before this release found.
The README gave 2.3%, a figure that no run had given, and now takes every figure from this run.

The manifest::

    commit 9d526a445a60626020f641125d902a97211f5de1
    signoff qrd_tile PASS (release, signoff 1.6d)
    signoff qrd_top PASS (release, signoff 1.6d)
    views equal to release/files.txt

The final DEFs are those of runs 003 and 008, and the checksum list of all 20 views equals
``release/files.txt``, so both GDS files, the netlists with and without supplies, the SPEF files of
both levels, the LEF, the Liberty views and the four SDCs were reproduced exactly.

What was not checked here: the project checks' bad inputs, which ran on the same layouts in run 010
and, for the changed scan flush and flat timing, in their own commits; and the DRC windows outside
the draws of runs 009 and 012.
