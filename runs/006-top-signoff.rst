First whole sign-off of the top
===============================

Run 006, 2026-12-23, commit 9e5816a (flow) on the RTL of commit e971140, ``signoff run
signoff/qrd_top.toml -j 4 --out build/signoff/qrd_top`` on the routed top with the routed tile's
views, after the tile's own whole run. The run took 70.5 minutes, nearly all of it in DRC.

Verdict: **SIGNOFF FAIL**, 25 checks passed and five failed::

    structure  constant_output: s_axi_bresp[0], s_axi_bresp[1], s_axi_rresp[0], s_axi_rresp[1]
               unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wdata[15] and 18 more
    ir         drop/VDD: 11.874 % (at most 2), 83.1 mV at u_sram_weight.u_macro (204.056, 10.8)
               drop/VSS: 7.3467 % (at most 2), 51.4 mV at u_sram_weight.u_macro (204.056, 10.416)
    drc        rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 ...' at (220.19, 12.29),
               (234.26, 320.89), (234.26, 397.03) and 1 more; stock blocks have none
    levels     qrd_tile: build/signoff/qrd_tile/report.json says FAIL
    record     runs/signoff.csv has no row for qrd_top

Timing, clocks, electrical rules, routing, LVS, equivalence, gate-level simulation, crossings and
the bench all passed:

============  ==========  ==========
Mode, corner  Setup (ps)  Hold (ps)
============  ==========  ==========
func, SS      +130.8      +35.8
func, TT      +296.6      +27.2
func, FF      +362.4      +13.7
shift, SS     +594.1      +37.6
shift, FF     (met)       +13.7
============  ==========  ==========

The tile pins arrive 274.7 to 285.8 ps from the root at the slow corner (within 11.1 ps of each
other, against 20), and the top's 3,073 register clock pins 448 to 495 ps. Router violations 0,
overflow 0 in both global routes, signal wire 199,280 um, die 264.8 x 572.9 um, standard-cell area
3,120 um2. Power at the workload is 184 mW, of which the twelve tiles take 12 x 10.2 mW.

Causes and what follows
-----------------------

* The structure items are by design: every AXI response is OKAY, the registers are word aligned
  and no register has a writable bit above bit 14. They are now listed under ``[[allow]]`` with
  those reasons; the check has not been run again since.
* The drop is worst under the weight buffer, and the whole south band sits 40 to 80 mV low. Only
  about ten VDD bumps lie over the band, and the SRAMs are fed through 0.12 um M5 straps. The grid
  over the band and the SRAMs is being redesigned (run 005).
* V0.M1.AUX.3 is the rule that the tile's own run also fails: three of the four markers lie inside
  tiles, and one is in a cell of the band. It comes from the router's short M1 pieces over a cell
  pin's via.
* levels follows from the tile's verdict, and record needs a ``--record`` run once the rest passes.

Not run: the project's flat timing across the hierarchy on these layouts was started separately,
and the scan shift through the whole top did not build in the simulator in time.
