Release run from a clean clone
==============================

Run 011, 2026-12-23, commit 89cbd5b. A clean clone of the release commit, with an empty
build folder and an empty home folder, ran::

    make signoff THREADS=6 OWN_THREADS=5 SIGNOFF_OPTIONS=--release

It rebuilt both levels from the RTL to GDS, wrote the hand-off views, ran the sign-off command with the
release bars on the tile and then the top, ran the project's checks, and wrote the release manifest.
It took 113 minutes, while other runs shared the machine.

Result
------

Both levels give SIGNOFF PASS with the release bars and nothing open. The lock check compared the
locked limits, the record check found every figure equal to ``runs/signoff.csv``, and the rebuilt check
found every committed view equal to the one just built::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS qrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS qrd_top: 31 passed; not applicable: frozen, antenna, faults

Every project check passed on the rebuilt layouts (``OWN CHECKS PASS``), with the figures of run 010:
scan flush of 8 chains and 59,871 flops at the top, four-state reset on the RTL and the netlists,
flat timing +43.1 ps setup at SS and +13.1 ps hold at FF, root to tile flop 516.6 ps, skew across the
hierarchy 88.1 ps, idle power 5.259 mW against 124.918 mW (4.2%), gated flops 97.9%, SLVT 11.7%, and
the tile Liberty within 20.7 ps at SS, 14.5 ps at TT and 10.9 ps at FF.

The final DEFs are byte for byte those of runs 003 and 008 (SHA-256 b2090354... for the tile,
4009d8d8... for the top), and the checksum list of the views equals ``release/files.txt``, so both GDS
files, the LEF, the three Liberty views and the netlist were reproduced exactly::

    commit 89cbd5b0038109643f6e952efc566dce8c4bdda9
    signoff qrd_tile PASS (release, signoff 1.6d)
    signoff qrd_top PASS (release, signoff 1.6d)
    views equal to release/files.txt

The figures agree with the README's table of targets: setup +47.3 ps (tile) and +73.3 ps (top) at SS,
hold +12.6 ps and +13.3 ps at FF, the tile outline 8,505.8 um2 against the 8,506 um2 goal, idle power
4.2% of full load, skew across the hierarchy 88.1 ps and the tile Liberty within 20.7 ps.

What was not checked: the DRC windows outside the draws of run 009 (one draw a level in this run), the
SRAMs' layout, and the bad inputs of the project checks, which ran on the same layouts in run 010.
