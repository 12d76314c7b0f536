Closure runs
============

Run 010, 2026-12-23, commit b3d347a, on the layouts of runs 003 (tile) and 008 (top). Between those
runs and this commit no layout changed: the GDS files were streamed again without time stamps, the
hand-off views gained their ``[[rebuilt]]`` entries, and the tile's limits gained the outline goal.
Both whole runs were made from a clone of b3d347a whose build folder was the signed-off one::

    signoff run signoff/qrd_tile.toml --record -j 6 --out build/signoff/qrd_tile
    signoff run signoff/qrd_top.toml --record -j 8 --out build/signoff/qrd_top

That clone lay outside the project's usual place, so sign-off found no locked limits beside it and
printed the lock check as not applicable; the same commit passes the lock check in CI.

Sign-off
--------

Both levels give SIGNOFF PASS, the tile with 27 checks and the top with 29. The recorded figures are
those of runs 003 and 008 to the last digit, so ``runs/signoff.csv`` did not change::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 833 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS qrd_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1780 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS qrd_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

======================  =========================  =========================
Figure                  Tile                       Top
======================  =========================  =========================
setup, func SS          +47.3 ps                   +73.3 ps
hold, FF                +12.6 ps                   +13.3 ps
outline                 8,505.8 um2 (goal 8,506)   151,724 um2
cell area               5,054 um2                  3,283 um2
static drop VDD, VSS    0.20%, 0.27%               0.75%, 1.26%
power (workload, TT)    10.21 mW                   184.78 mW
======================  =========================  =========================

The tile's new goal passes with 0.2 um2 to spare, because the outline is the one the goal was derived
from. The rebuilt check held the committed LEF, the three Liberty views and the top's netlist to the
ones just written, and the checksum list to both GDS files.

Project checks
--------------

The project's checks ran on the same layouts, ``make own-checks OWN_THREADS=8`` in the same clone,
and ``make own-faults OWN_THREADS=8`` afterwards in the project's own checkout.

==================================  ===========================================================
Check                               Result
==================================  ===========================================================
Tile scan flush                     8 chains, 4,724 flops, longest 591
Top scan flush                      8 chains, 59,871 flops, longest 7,490 (run again, below)
Four-state reset, RTL and netlists  12 control outputs known for 200 cycles after 8 cycles
Tile clock pin to flop, SS          200.0 to 214.1 ps (window 180 to 240); skew 44.1 ps (80)
Flat timing, worst setup (func SS)  +43.1 ps; shift SS +590.6 ps
Flat timing, worst hold             +13.1 ps at FF in both modes; +37.5 ps at SS
Root to any tile flop               516.6 ps (limit 595)
Skew across the hierarchy           88.1 ps over 59,879 flops (limit 100)
Idle power                          5.259 mW against 124.918 mW of standard cells, 4.2% (15%)
Gated flops, SLVT share             97.9%, 11.7% of the design
Tile Liberty against the tile       worst 20.7 ps at SS, 14.5 at TT, 10.9 at FF (limit 23.5)
==================================  ===========================================================

Every figure equals that of run 008.

The first top scan flush of this run failed: it ran from a second checkout of the same build folder,
and the simulator's hierarchical makefiles, which keep the checkout's path, called each other without
end until the memory was full. The tile clock check ran out of memory at the same time, and a tile
DRC draw of run 009 died with them. The scan check now removes its object folder before each build
(commit 42a8c10), and both checks ran again in the project's checkout on the same layouts.

All twelve bad inputs of ``make own-faults`` made their checks fail. In its first pass the top's cut
scan chain counted as caught although the simulator's hierarchical build had failed to link; such a
failure now counts as a miss (commit 9722aca), and the case run again was caught by the flush itself::

    caught scan_cut_top: FAIL qrd_top_scan_shift chain 7: scan_out[7] does not follow scan_in[7] at any delay
    caught fourstate_netlist_short_reset: FAIL qrd_top_fourstate_reset_netlist 6 of 12 control outputs unknown after a 2-cycle reset
    caught flat_slow_cell: FAIL qrd_flat_setup_func_ss worst slack -983.9 ps, total negative -983.9 ps, 1 failing endpoints
    caught power_idle_busy: FAIL qrd_idle_power idle 124.918 mW against full load 124.918 mW of standard cells, 100.0% (limit 15%)

The four-state reset check now also runs on the final netlists. Both the RTL and the netlists pass
from a 3-cycle reset and fail at 2, where 6 of 12 control outputs (the AXI handshakes and ``irq``)
stay unknown:

=============  ===========  ===========
Reset cycles   RTL          Netlists
=============  ===========  ===========
1              12 unknown   12 unknown
2              6 unknown    6 unknown
3 to 8         pass         pass
=============  ===========  ===========

The testbench checks of the schedule and the clamps (``make tile-array``, ``make bench-assertions``)
pass: element hop 19 cycles, down vector delay 20, up delay 11, recurrence 13 at every tile-array
case, and neither clamp acted on any of the live slots, from 156 in the shortest top run to 6,480 in
the workload. ``make bench-faults`` caught all seven deliberate bugs.

Pictures
--------

``make pictures`` drew the final layouts of this run and sign-off's drop maps from its outputs:

* ``qrd_tile_routed.png``: the routed tile with its cells and wiring on M1 to M6, and a close-up of
  12 x 3.5 um in its middle where single wires and cells can be seen.
* ``qrd_top_routed.png``: the routed top with the tiles, the SRAMs and the top's wiring on M2 to M7.
* ``qrd_top_clock.png``: the top's clock tree, 500 nets from the ``clk`` port through 499 buffers and
  gates to 3,183 register clock pins, with the 12 tile and 8 SRAM clock pins marked. The trunk climbs
  the central channel and taps each pair of tiles.
* ``qrd_top_ir.png`` and ``qrd_tile_ir.png``: the static drop of VDD and VSS at each level, with the
  bump feed points at the top and the M6 supply pins at the tile.

What was not checked: the lock check in the two whole runs (see above), the DRC windows outside the
draws of run 009, and the SRAMs' layout.
