Release 1.2 run from a clean clone
==================================

Run 015, 2026-12-24, commit 5c6c82d (release 1.2). A clean clone of the release commit in the
project's usual place, with an empty build folder and an empty home folder, ran::

    make signoff THREADS=6 OWN_THREADS=5 "SIGNOFF_OPTIONS=--release -j 4"

It rebuilt both levels from the RTL to GDS with the flow closed at 1,111 ps, wrote every hand-off
view, and ran the sign-off command with the release bars under all four configurations (the tile at
850 MHz and 900 MHz, then the top at both). It then ran the project's checks at both grades and wrote the
release manifest. From its start at 02:23 to the last sign-off verdict at 05:27 it took 3 h 4 min,
while the DRC draws of run 012 shared the machine throughout, and the release run 013 and a CI run for
its first hour. The top's DRC draw took about an hour at each grade.

The figures in ``runs/signoff.csv`` were recorded before this run on the same layouts in the working
build (run 014). There the top at 850 MHz first took each tile's power from the 900 MHz tile's run,
the newest one, because its configuration named no run. Both top configurations now name the tile
run of their own grade, and the top's power at 850 MHz was recorded again. This run compared every
figure with that file.

Sign-off
--------

All four configurations give SIGNOFF PASS with the release bars and nothing open::

    SIGNOFF PASS qrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS qrd_tile_900: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS qrd_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS qrd_top_900: 31 passed; not applicable: frozen, antenna, faults

======================  ====================  ====================  ====================  ====================
Figure                  tile, 850 MHz         tile, 900 MHz         top, 850 MHz          top, 900 MHz
======================  ====================  ====================  ====================  ====================
setup, SS               +55.7 ps (port)       +35.8 ps              +152.6 ps             +90.0 ps
hold, FF                +12.0 ps              +12.0 ps              +14.5 ps              +14.5 ps
power (workload, TT)    10.27 mW              10.86 mW              185.57 mW             193.86 mW
static drop VDD, VSS    0.227%, 0.216%        0.240%, 0.228%        0.747%, 1.257%        0.765%, 1.280%
======================  ====================  ====================  ====================  ====================

The tile's worst setup at 850 MHz is an output port (``dn_out_data[31]``), whose budget scales with the
period, so it reads +55.7 ps at both grades, while the boundary cell's product has +100.8 ps at
850 MHz and +35.8 ps at 900 MHz. The top's view of the tile gives a minimum period of 1,079.0 ps at
SS, 32.0 ps inside 1,111 ps. The top counts each tile at the power of the tile's run of the same
grade (10.27 mW and 10.86 mW).

Project checks
--------------

The project's checks then ran in the clone. At 850 MHz every check passed (``OWN CHECKS PASS at
850 MHz``) with the figures of run 014's working build:

==================================  ===========================================================
Check                               Result at 850 MHz
==================================  ===========================================================
Scan flush                          tile 8 chains, 4,724 flops; top 8 chains, 59,871 flops
Four-state reset, RTL and netlists  12 control outputs known for 200 cycles after 8 cycles
SLVT share                          tile 15.8%, top 2.8%, design 15.1%
Gated flops                         tile 98.0%, top 96.4%, design 97.9%
Tile clock pin to flop, SS          196.3 to 207.4 ps; skew 44.8 ps with derates
Flat timing                         setup +97.2 ps at SS, hold +12.8 ps at FF, +5.9 ps in shift
Root to tile flop; hierarchy skew   515.0 ps; 88.6 ps
Idle power                          4.0% of full load
Tile Liberty, SS, TT, FF            16.4, 11.6 and 8.7 ps, within 23.5 ps
==================================  ===========================================================

At 900 MHz every check passed too (``OWN CHECKS PASS at 900 MHz``): flat setup +32.2 ps at SS and hold
+12.8 ps at FF, idle power 3.9% (5.196 mW against 132.781 mW), and the tile Liberty within 16.4 ps
against 22.2 ps. The run ended with exit 0 after 15,242 s (4 h 14 min), and its manifest reads::

    commit 5c6c82d...
    signoff qrd_tile PASS (release, signoff 1.6d)
    signoff qrd_tile_900 PASS (release, signoff 1.6d)
    signoff qrd_top PASS (release, signoff 1.6d)
    signoff qrd_top_900 PASS (release, signoff 1.6d)
    views equal to release/files.txt

Hand-off views
--------------

The rebuilt check of each configuration passed, so the committed LEF, Liberty views, the SDCs of both
grades and the checksum list of all 24 views (GDS, netlists and SPEF included) equal the ones this
clone built.

What was not checked
--------------------

* The DRC windows outside the default draw of each whole run. The further draws of run 012 were made
  on the layouts of release 1.1.
* The SRAMs, which are black boxes in DRC and LVS, with typical timing views only.
* The project checks' bad inputs, which ran on the same layouts in run 014's working build
  (``OWN FAULTS CAUGHT``), not in this clone.
