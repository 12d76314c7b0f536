Static drop at the top
======================

Run 005, 2026-12-23, commit b7ca911 (the new power grid on the flow of commit 10d7847). The top was rebuilt from the power
grid stage to GDS (``make top-gds THREADS=4``, with the tile's final database and GDS taken as they
stand) and checked with ``signoff run signoff/qrd_top.toml --only power,ir,grid,routing --out
build/signoff/top_ir``. The tile was not touched.

Failure
-------

The last whole sign-off of the top failed the drop check on both rails::

    drop/VDD  11.874 % (at most 2), 83.1 mV at u_sram_weight.u_macro (204.056, 10.8)
    drop/VSS  7.3467 % (at most 2), 51.4 mV at u_sram_weight.u_macro (204.056, 10.416)

The analysis ran at 184 mW, of which the 12 tiles draw 10.2 mW each and the 8 SRAMs about 7.4 mW
each. The whole south band was 40 to 80 mV low on VDD, and the tiles 27 to 37 mV (4 to 6%).

Cause
-----

Sign-off gives M7 to M9 0.4 ohm a square, and every via of V4 to V8 6 to 12 ohm a cut. The old grid
had one 1.6 um M9 and one 1.6 um M8 strap per rail every 25 um, so each strap had 0.25 ohm per um. A
bump every 50 um had to spread about 4 mA along such a strap, which accounts for most of the tiles'
30 mV. An SRAM draws nearly three quarters of a tile's current on a sixth to a twentieth of its
area, and it was fed from the core's M6 straps (0.288 um every 10.8 um) through M5 straps 0.12 um
wide. Over the weight buffer that leaves two M6 straps per rail for 10.6 mA, which is where the
worst drop sat.

Fix
---

The grid in the power grid stage now has the following straps per rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - M9
     - 1.6 um every 25 um
     - 8 um every 20 um, to the die edges
   * - M8
     - 1.6 um every 25 um
     - 2 um (the layer's width limit) every 10 um
   * - M7
     - 0.544 um every 10.8 um
     - 1.184 um every 10.8 um
   * - M7 over each SRAM
     - none
     - 1.056 um every 4.32 um
   * - M6 over each SRAM
     - none (core straps only)
     - 0.544 um every 2.16 um
   * - M5 over each SRAM
     - 0.12 um every 2.16 um
     - 0.312 um every 1.44 um

The M7 to M8 and M8 to M9 via arrays have cut pitches of 0.24 and 0.456 um, which keeps the via
count down and leaves dozens of cuts at every crossing. The SRAMs' M6 straps and their vias stop
2 um short of the west and east die edges, where the stream pins sit on M6. The bump array now has
a 16 um bump every 40 um in x and y for each rail, on every other M9 strap of its net, with the VSS
bumps half a pitch above the VDD bumps (98 VDD and 84 VSS bumps). Each bump is an M9 pin of its net,
and the stage writes three feed points 4 um apart along the strap under each pad. The power sources
of the sign-off configuration are these points, one line a bump.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop VDD
     - 11.87% (83.1 mV)
     - 0.85% (5.97 mV), at tile 3
   * - Drop VSS
     - 7.35% (51.4 mV)
     - 1.45% (10.1 mV), at the channel buffer
   * - Power in the analysis
     - 184.3 mW
     - 184.5 mW
   * - Router violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Signal wire length
     - 199,277 um
     - 202,179 um

After the change the flow's final timing report gives a worst setup and hold slack of +581.5 and
+37.2 ps at SS, and +855.9 and +12.3 ps at FF, with no negative slack. Detailed routing ended with
no violations, and the same three control pins as before were moved off the M5 straps. The worst
VSS drop now sits at the channel buffer on the west edge, which has a VDD bump right above it,
while its nearest VSS bumps stand east of it, on the strap at x = 22 um.

Not checked
-----------

Only the power, drop, grid and routing checks were run. The drc deck, LVS, timing at sign-off and
the rest of the sign-off were not run on the new layout. The current density in the new straps and
vias was not looked at (ASAP7 states no limit). The tile's own drop comes on top of these figures
and was not measured again.
