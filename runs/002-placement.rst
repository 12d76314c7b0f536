Placement at N = 12
===================

Run 002, 2026-12-23, commit 8f7cff7. Both levels through synthesis, floorplan, scan swap, power
grid, timing-driven global placement and scan stitching with legal placement (``make tile-stitch``
and ``make top-stitch``, six threads). The tile's views for the top were written from the stitched
tile with an ideal clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Die (um)
     - Utilization
     - WNS / TNS after global placement (ps)
     - WNS / TNS after stitching (ps)
     - Hold WNS (ps)
   * - ``qrd_tile``
     - 32,782 (synthesis), 33,937 placed
     - 4,724
     - 122.58 x 69.39
     - 61.1%
     - +34.0 / 0
     - -3.5 / -3.5
     - +15.6
   * - ``qrd_top``
     - 12,645 (synthesis), 17,323 placed
     - 3,211
     - 264.82 x 572.94
     - 8.8% of the band's rows
     - +116.8 / 0
     - +110.8 / 0
     - +45.1

Both levels are within 5% of the 1,176 ps period at the slow corner. The tile's worst path after
stitching starts at the rotator's row-mode register and fans out to the operand selects of the
rotator's products (``lane_row_mode`` to ``u_rotator.u_p5.high``), so it is a buffering path that the
clock-tree stage's repair will take up. The top's worst path is the sequencer's read select.

Floorplan check
---------------

The first top floorplan placed the four snapshot banks side by side, all facing east, 19 um apart.
The floorplan check failed it::

    FAIL sram_pins ... (u_sram_snapshot.u_macro_3 faces east (MY) with its logic 24.986 um behind its centre)

The placer had put bank 3's logic in the gap to its west, so its pin wires would cross the macro.
The floorplan now places the banks as two mirrored pairs, each pair facing one shared 19 um channel, with only
the two halos between the pairs. The check then passed at both levels, and the band got 14.7 um
narrower::

    FLOORPLAN PASS qrd_tile
    FLOORPLAN PASS qrd_top

Not checked in this run: clock trees, routing, parasitics, the fast corner and the shift mode's
timing (``tile-check`` and ``top-check`` read both modes' constraints, but only for gaps).
