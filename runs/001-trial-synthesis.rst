Trial synthesis and the beam count
==================================

Run 001, 2026-12-23, RTL of commit 5ed9d55 (tile) and the top RTL of the same day, N = 16.

Both levels were synthesized at full size with the flow's settings (``make tile-synth`` and
``make top-synth``, six threads, slow-corner libraries, registers kept by name) to price the tile
before fixing the beam count N.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT share
     - Estimate in the plan
   * - ``qrd_tile``
     - 33,094
     - 4,852
     - 4,585
     - 11.1%
     - 25,000 cells, 2,000 flops
   * - ``qrd_top`` (own logic, tiles and SRAMs as black boxes)
     - 12,966
     - 3,226
     - (not counted)
     - 0.3%
     - 12,000 cells

The tile is 1.3 times the estimate in cells and 2.4 times in flops. The flops are spread over the
row store (480), the y store (296), the down pipeline that holds a row while the boundary cell
works (754), the up delay line (368), the normalizer stages (366) and the registers between the
two halves of each of the 22 multipliers (1,056). The last group is what pipelining a 16 by 16
product for 1.176 ns at the slow corner costs, so it was kept.

N tiles plus the top come to:

======  ===========  ======================
N       Cells        Distance from 410,000
======  ===========  ======================
12      410,094      +94
14      476,282      +66,282
16      542,470      +132,470
======  ===========  ======================

The rule of the plan sets N to the even value that brings the total nearest to 410,000, so
**N = 12**. The snapshot interval stays at 16 cycles and every memory keeps its size. A snapshot is
then 12 samples (six stream beats), and a group of 96 snapshots and four layers needs about
16 x (12 + 96 + 4) = 1,792 cycles of array feed, which leaves room under the 2,500-cycle goal.

At 60% utilization with the scan flops in, the tile outline grows from the planned 100 x 55 um to
about 121 x 68 um (the floorplan script sizes it from the synthesized area). This is recorded in
the specification's floorplan section.
