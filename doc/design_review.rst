==============
Design review
==============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives a
case in which the plan failed, its severity, the fix made in the plan (or the reason for none), and the
test or run that covers it. Rows R1 to R19 come from the first review and rows R20 to R23 from a second
review of the fixed plan. The cases were worked at the plan's N = 16. Bare names such as workload are
runs of the top testbench (``tests/qrd_top_tb.sv``), numbered runs are given with the titles of their
records, and the tile-array testbench is the one in ``tests/tile/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The rotation unit was one complex multiply-add, four real products a cycle, while rotating one
       element needs twelve. Tile 0 rotates 15 elements per row, so a row would take 45 cycles
       instead of 16.
     - high
     - A full rotator that takes one element per cycle (twelve real products, or ten with the
       three-multiplier form). The specification's tile schedules show the recurrence and the hop.
     - tile-array testbench (rows 16 cycles apart, bit-exact, recurrence 13 cycles), workload
   * - R2
     - With the next group already buffered, its first row would reach tile 0 near cycle 1,870 and
       clear row 0 while the current group's back-substitution reads it until about cycle 2,380.
     - high
     - The next group starts only after every vector of the current group has been sent and its last
       weight has left tile 0.
     - workload, mixed
   * - R3
     - Measured from a group's first beat to its last weight, the throughput figure includes the wait
       behind the previous group and comes to 3,400 to 4,300 cycles in the sustained run.
     - high
     - ``group_cycles`` is the mean interval between the last weight beats of successive groups, at
       most 2,500. The lone-group latency is checked on its own against the specification's figure.
     - workload (``group_cycles`` 2,162), lone (2,182 exactly)
   * - R4
     - With one interferer 30 dB above the noise, r_kk on the noise beams is near 0.02 and w = h /
       r_kk\ :sup:`2` is about 400 times \|h\|, so Q1.15 weights clip for any usable h. A bit-exact
       model clips the same way.
     - high
     - y and w are complex floats with an exponent, and each weight vector leaves with a header
       exponent. R21 places the exponent.
     - interferer, ``model/check_accuracy.py``
   * - R5
     - One register set served the running group and the next, so programming S, L, the shift or the
       noise during a group changed the running group. An AXI reset alone did the same.
     - high
     - Each group works from its own descriptor, held per buffer half, and an AXI reset leaves
       descriptors alone. R23 changes how descriptors are made.
     - reprogram, resets (AXI reset alone in mid-group)
   * - R6
     - With both resets low the divider is cleared and ``axi_clk`` stops, so the AXI registers, whose
       resets are synchronous, see no edge in reset and start unknown.
     - high
     - Both synchronizers run on ``clk``, and the AXI-domain reset is held until ``axi_clk`` has given
       two rising edges with the divider running. The minimum reset length counts these edges.
     - resets (both together from a random start, at minimum length), four-state reset simulation
       (``make own-fourstate``, ``tests/fourstate/reset_tb.sv``), which passes at the 8-cycle minimum.
       It also passes with a 3-cycle reset, because RTL simulation resolves unknowns optimistically.
   * - R7
     - The tile's entry gate opened only on chain activity, so about 1,900 gated flops per tile saw no
       edge in reset, and stale valid bits reached the buffer write enables as unknowns. The top's
       bank gates had the same fault.
     - high
     - Every gate's enable is ORed with its domain's reset. Reset registers and wake controllers are
       ungated, and the gate's latch cycle counts in the minimum reset length.
     - resets (random start state), four-state reset simulation (``make own-fourstate``) as for R6
   * - R8
     - A trunk balanced branch by branch with tile pins within 30 ps, plus the 180 to 240 ps window and
       5% derate on about 385 ps of unshared path, gives about 128 ps between neighbouring tiles, over
       the 100 ps limit.
     - medium
     - One tap point at mid-height, equal branches, padding only on the shared trunk, and tile pins
       within 20 ps.
     - runs 007 (*Clock ECO and the second whole sign-off of the top*) and 008 (*Top grid within
       the deck's widths and the top's sign-off*), tile pins within 5.2 ps. Flat timing,
       root-latency and hierarchy-skew script (``make own-flat``) on the layouts of run 003 (*Tile
       sign-off*) and run 008, skew 88.1 ps, and every tile-to-tile hop meets hold at SS and FF.
   * - R9
     - At 100 x 42 um and 60% the tile leaves about 0.07 um\ :sup:`2` per non-flop cell after the scan
       flops, below the smallest datapath cells. At 0.12 um\ :sup:`2` a cell it needs about
       100 x 54 um.
     - medium
     - The floorplan sizes the tile from its synthesized area, 122.58 x 69.39 um, where the placed
       cells fill 61% of the rows, and the die is 264.8 x 572.9 um. Root latency is rechecked on the
       longer trunk.
     - run 001 (*Trial synthesis and the beam count*), floorplan check (utilization), root-latency
       script (``make own-flat``, 516.6 ps against 595)
   * - R10
     - The sizing rule could choose 13 or 15 tiles, which the two mirrored columns and the two-sample
       beat cannot hold.
     - medium
     - N is one of 12, 14 and 16. Trial synthesis chose 12.
     - run 001 (*Trial synthesis and the beam count*), model (refuses an odd N)
   * - R11
     - The locked cell ceilings are twice the estimates, so the size check passes a design much larger
       than planned.
     - low
     - No change. The ceiling guards against runaway synthesis, since settings alone move the count by
       half. The trial synthesis record compares the measured counts with the estimates, and N is
       set from them.
     - run 001 (*Trial synthesis and the beam count*)
   * - R12
     - Every tile below tile 0 starts the loading rows with r_kk = 0 and x = 0, where 1/sqrt(0) is
       undefined.
     - medium
     - A zero vector gives c = 1, s = 0, r_kk = 0 and the largest reciprocal.
     - model self-test, tile-array testbench, every top testbench run
   * - R13
     - On a forward hop of about 10 cycles, a forward vector would reach tile 1 at T+26 after the last
       row entered tile 0 at T, while r_11 is final only near T+38 and r_1j near T+57. Tile 1's down
       port would also carry two vectors at once.
     - high
     - Forward and readout vectors follow the rows on the row schedule with the same latency, 16
       cycles apart. The down port carries a kind field and a start mark.
     - tile-array testbench, small, workload
   * - R14
     - With L = 4, tile 13 near cycle 2,153 needs the rotation unit for layer 3's forward step and for
       layer 0's back-substitution in one cycle. With L = 8 tiles 11 to 13 clash.
     - high
     - In the solves the rotator's multipliers form two lanes, one per direction, and the reciprocal
       multiplies use the boundary cell's multipliers.
     - full (L = 8 back to back), tile-array testbench
   * - R15
     - Passing elements straight up while w_k waits for its sum spreads a vector over 15 d cycles at
       tile 0. With d = 8, layer 1's w_15 and layer 0's w_13 leave tile 0 together, and a tile would
       need L open sums.
     - high
     - Passing elements are delayed by the tile's compute latency, so a vector stays contiguous and one
       accumulator serves.
     - full, tile-array testbench
   * - R16
     - The shipped model of ``fakeram_256x128`` ORs each write into the old word, so the snapshot
       buffer reads garbage from the second group on.
     - high
     - The project's own simulation models for all three SRAM types, tested through their wrappers.
     - workload, mixed (three or more groups through each half)
   * - R17
     - With ``out_ready`` low, two groups fill both weight halves, and the chain, which cannot stall,
       overwrites the first with a third.
     - medium
     - A group starts only when a weight half and a factor slot are free.
     - pressure
   * - R18
     - A one-cycle group-done pulse reaches an AXI-clock status register only if it falls on an AXI
       edge, and an AXI write pulse lasts two core cycles and acts twice.
     - medium
     - Pending and status bits live on ``clk``, and AXI-side actions are qualified by the AXI phase.
     - registers (group done on each core phase, actions counted), workload
   * - R19
     - A wake controller that registers chain activity opens the gate two edges after the element is
       launched, so the first element of a row or an up vector is lost.
     - medium
     - The wake controller and the chain input registers are on the ungated clock, 96 flops a tile, so
       98% of the tile's flops are gated by the RTL count.
     - lone (first row after idle), tile-array testbench with idle gaps, gating check on the final
       netlists (``make own-gating``, 98.0% of the tile's flops)
   * - R20
     - With unconjugated snapshot rows R\ :sup:`H` R is the conjugate covariance. For an interferer
       along (1, j) and h = (1, -j), orthogonal to it, the weights come out suppressed, while
       h = (1, j) keeps full gain. A model from the same equations agrees, and real-valued tests pass.
     - high
     - The input stage conjugates each snapshot sample with a saturating negation. Channel vectors are
       left as they are.
     - interferer (complex interferer), ``model/check_accuracy.py`` against a double-precision solve
   * - R21
     - With one exponent per weight vector, tile 0 sends w_15 to w_1 before w_0 exists. If w_0 needs
       exponent 4 and the others used 0, w_0 saturates or the vector mixes two scales. Holding each
       vector until its exponent is known costs 120 cycles and about 2,520 per group, over 2,500.
     - high
     - Every element carries its own exponent on the chain, and the weight aligner ahead of the weight
       buffer aligns each vector to its largest exponent, outside the tile-to-tile path.
     - interferer, full, ``model/check_accuracy.py``
   * - R22
     - Reading behind the writes relied on the full stream rate. If the source sends 10 snapshots and
       pauses for 500 cycles, the array reads snapshot 11 near cycle 424, before it arrives, and uses
       an old group's word without any error. Late channel vectors do the same.
     - high
     - A snapshot row or forward vector is sent only when it is completely written. Otherwise its slot
       stays empty, and an empty slot is a no-operation in the tiles.
     - pressure (long input pauses, late channel vectors), tile-array testbench with empty slots
   * - R23
     - With settings copied at the first beat, a beat accepted between the host's writes of S and L
       gives a group S = 64 and L = 4, and the channel stream stays misaligned for every later group.
       An AXI reset alone makes the next group copy reset values.
     - high
     - COMMIT queues all settings as one descriptor in a two-entry queue, CTRL.REPEAT reuses the last
       one, and each group's first beat on either stream is held until its descriptor is queued.
     - reprogram, registers (COMMIT when full or out of range), resets (a descriptor queued before an
       AXI reset serves the next group)

All ten top testbench runs, the tile-array testbench, the model self-test, ``model/check_accuracy.py``
and the four-state reset simulation pass on the design as it stands, as do the root-latency and gating
checks, and the flat timing and hierarchy-skew script of R8.

Findings on the first full pass
-------------------------------

A reading of the first signed-off layouts and their checks found the weaknesses below. Rows F1 to F7
give each one, what was done, and what covers it now. None needed a change of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The tile-array testbench printed the hop and the recurrence and failed only when a figure
       varied, so a hop of 23 cycles or a recurrence of 17 that stayed the same on every row passed.
       A recurrence of 17 also read as 1, because the next row head overwrote the one measured.
     - medium
     - The testbench fails when the element hop exceeds 22 cycles, the down vector delay exceeds 23,
       the up delay differs from 11, the recurrence exceeds 16, or any of them was never measured.
       The recurrence is measured from a queue of row heads.
     - ``make tile-array`` in CI (hop 19, delay 20 and 11, recurrence 13); ``make bench-faults``
       catches a hop of 23, an up delay of 12, a recurrence of 17 and a run with no rows
   * - F2
     - The four-state reset check ran on the RTL only and also passed with a 3-cycle reset, against
       the specified 8, which was read as RTL optimism about unknowns.
     - medium
     - The same check runs on the final netlists with the cell models, where unknowns pass through
       the gates. Both pass from 3 cycles and fail at 2, because the two synchronizer stages hold the
       internal reset two edges past the pins. The check shows that 8 cycles clear every control
       output; the cycles above 3 are the margin that the specification keeps for a late first stage
       and for the reset to reach every register while the pin is still low, which a simulation
       without delays cannot show.
     - ``make own-fourstate-netlist`` (run 010); bad input: a 2-cycle reset on the netlists
   * - F3
     - The boundary cell's two clamps (t3 and y1) were stated never to act, and nothing checked it.
     - low
     - A checker bound into the boundary cell fails a run in which either clamp acts on a live row
       slot, and fails one that saw no live slot. The specification gives the argument.
     - ``make bench-assertions`` in CI: every tile-array case and all ten top testbench runs;
       ``make bench-faults`` catches either clamp acting
   * - F4
     - The committed picture of the top showed the macros only: no cells, wires or clock tree, so the
       floorplan could not be judged from it.
     - low
     - Pictures of the routed tile and top with cells and routing, of the top's clock tree from the
       root to the tile and SRAM clock pins, and of the static drop at the top, each rebuilt by
       ``make pictures``.
     - run 010 (pictures)
   * - F5
     - Sign-off's DRC deck ran on 36 of the tile's 91 windows and 314 of the top's 1,566, one draw each.
     - medium
     - Further draws with other seeds on the same layouts: thirteen at the tile and two at the top,
       none with a marker. Together they covered 90 of the tile's 91 windows and 668 of the top's.
     - run 009 (``checks/drc_windows.py`` counts the windows)
   * - F6
     - The static drop was reported per level, while the 3% limit runs from the bump to the cell.
     - low
     - The README states the bound per rail, the top's worst drop plus the tile's own, and what it
       leaves out.
     - runs 003 and 008 (README, Targets and results)
   * - F7
     - Flow code repeated itself: two GDS merge scripts, and a smoke harness of the top beside the
       testbench.
     - low
     - One merge script for both levels, which also writes no time stamps. The smoke harness is
       removed, since the top testbench runs everything it did. The two ``fakeram7_128x64`` wrappers
       are frozen RTL and stay.
     - ``make top-gds``; the release manifest (run 011)

Findings on release 1.0
-----------------------

A reading of release 1.0 (commit 89cbd5b), and a second clean-clone run of ``make signoff`` with the
release bars at commit 4c13827, found the points below. Rows H1 to H6 give each one. No layout, RTL or
testbench changed for them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The hand-off set had no SPEF, no SDC and no netlist of the tile. A chip team that times the
       tile flat, or simulates it at gate level, had nothing to do it with.
     - medium
     - ``make release`` also writes both levels' netlists with and without supply connections, SPEF
       of each level for SS, TT and FF from the final extraction, and each level's SDC for ``func``
       and ``shift`` written on the final layout with the port delays resolved. Every view stands in
       ``release/files.txt``.
     - run 013 (the release run reproduces every checksum); ``rebuilt`` in both sign-off runs
   * - H2
     - The top's netlist was committed under ``release/``, and committed netlists are out of scope.
     - low
     - The netlist is no longer committed. Netlists, SPEF and GDS are held by their checksums in
       ``release/files.txt``, which sign-off's ``rebuilt`` check holds to the built list.
     - run 013
   * - H3
     - A script of the project ran one rule of the flow's DRC deck over the whole GDS, a second DRC
       beside sign-off's.
     - low
     - The script is removed. Sign-off's draws are the project's only DRC.
     - run 003 (record notes the removal)
   * - H4
     - The top's DRC draws covered 668 of its 1,566 windows, and the windows holding the top's own
       cells and wires were not counted apart from those over tiles.
     - medium
     - Twelve further draws at the top, with the windows counted separately for the top's own cells
       and wiring and for the area over tiles only (``checks/drc_windows.py``).
     - run 012
   * - H5
     - The README and the release notes named release 1.0 by a tag that a clone of main does not
       carry.
     - low
     - Every release is named by its commit.
     - README, release notes
   * - H6
     - The README gave the top's SLVT share as 2.3%, a figure that no run gave; the clean-clone run
       measured 2.5% (672 of 26,906 cells).
     - low
     - Every figure in the README's table of targets is taken from a named run and was checked
       against it.
     - run 013 (README, Targets and results)

Review of the 900 MHz grade
---------------------------

The plan to close the same layouts at 900 MHz (1,111 ps, section Speed grades of the specification)
was worked through at both periods with the locked limits of both grades. Rows G1 to G4 give the
faults found and how each is covered, and row G5 a fault of a project check found while the grade was
measured.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top sees the tile about 4.4 ps more pessimistically than the tile's own timing: at
       850 MHz the tile's view gave a minimum period of 1,133.1 ps against the tile's +47.3 ps, and
       the flat check +43.1 ps. A tile closed to +2 ps at 1,111 ps passes ``qrd_tile_900`` and fails
       ``qrd_top_900`` and the flat check.
     - high
     - The tile closes with at least +5 ps of setup slack at SS, and its view's minimum period is
       held to 1,111 ps.
     - sign-off of ``qrd_tile_900`` (+35.8 ps) and ``qrd_top_900`` (view's minimum period 1,079.0 ps);
       flat timing at 900 MHz, +32.2 ps (runs 014, 015)
   * - G2
     - With the design files at 1.176 ns, sign-off's workload runs 5.9% slower than the grade's SDC,
       so the grade's power and static drop report 850 MHz power, and the top counts each tile at
       the 850 MHz run's power.
     - high
     - Design files of the grade at 1.111 ns, so that the testbench and the power workload run at the
       grade's period. The top's grade takes each tile's power from the tile's grade run.
     - power and ir of ``qrd_tile_900`` and ``qrd_top_900``; idle power at 1,111 ps, 3.9% (run 015)
   * - G3
     - Scaling the tile's 180 to 240 ps latency window by the period (170 to 227 ps) would pass a
       tile at 175 ps that fails the 850 MHz window on the same layout, and would relax a target.
     - medium
     - Latencies and skews stay in picoseconds at both grades: the 180 to 240 ps window, 595 ps to
       any tile flop, 20 ps between tile pins and 100 ps across the hierarchy.
     - the project's clock checks, one set of bounds for both grades: 196.3 to 207.4 ps, 515.0 ps,
       88.6 ps (run 015)
   * - G4
     - The tile view's error has run at about 6% of the arc (20.7 ps of 333 ps at SS), and the
       grade's bar is 22.2 ps, so a closure that lengthens ``dn_out_exp[0]`` by 25 ps stays inside
       its port budget and fails the bar.
     - medium
     - The tile's worst clock-to-output arc is held to about 355 ps at SS.
     - Liberty accuracy check at 22.2 ps: worst arc 345.6 ps, error 16.4 ps at SS (runs 014, 015)
   * - G5
     - Found while measuring the grade: the Liberty accuracy check read every output table of the view at
       a 5 fF load, but the timer adds the output pin's own capacitance (the tile's wire behind the
       pin) to the load, so each clock-to-output arc read up to 12 ps early. At 900 MHz it failed
       ``dn_out_tag[3]`` by 28.2 ps against 22.2 ps.
     - medium
     - The check reads an output's tables at the pin's capacitance plus 5 fF. The view then agrees with
       the tile's own timing but for the 5% late derate, which the top applies to it.
     - run 014; ``make own-faults`` (an arc moved by 30 ps is caught)


Findings on release 1.2
-----------------------

A reading of release 1.2 (commit 5c6c82d) found the points below, two of them in what is released.
Rows J1 to J3 give each one. No layout, RTL or testbench changed for them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - Release 1.2 rebuilt the tile from a new netlist and the top around it, and run 015 drew each
       layout only with its whole run's default DRC draw. The fourteen tile draws of run 009 and the
       top draws of runs 009 and 012 were on the layouts of releases 1.0 and 1.1.
     - medium
     - Further draws on the tile of release 1.2, which release 1.3 keeps, until every window is
       drawn. The top's draws go on the ECO'd top, which release 1.3 ships (row E7).
     - run 016: twelve more tile draws, all passed, 91 of 91 windows drawn with the default draw
   * - J2
     - ``qrd_tile_ss.spef``, ``_tt`` and ``_ff`` share one checksum, as do the top's. SPEF belongs to an
       RC corner, not a PVT corner, and three copies under PVT names tell an integrator that they
       differ.
     - low
     - From release 1.3 on, ``make release`` writes one SPEF per level, named for the kit's one RC
       rule set (``qrd_tile_rcx_patterns.spef``), and the hand-off note says that it serves SS, TT and
       FF.
     - ``release/files.txt`` and ``release/eco1/files.txt``; ``rebuilt`` of every configuration
   * - J3
     - The README's utilization row set the specification's 60% beside 63.3% routed without saying
       what the 60% is, so it read as a miss.
     - low
     - The row says that the core is sized so that the synthesized netlist with its scan flops fills
       60% of it, that the floorplan check holds placed utilization to 55 to 65%, and gives the placed
       and routed figures with their run.
     - README, section Targets and results; floorplan check in CI


Review of ECO 1
---------------

The plan of ECO 1 (specification, section ECO 1), then with two flags, one for the input shift and one
for R at full scale, was worked through ordinary operation, the error and mode cases and the budgets,
against the released interface, RTL and flow. Rows E1 to E7 give the faults found. The plan was
rewritten before the ECO was built. Test names are runs of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The new flops hung on a leaf of the register block's write-gated clock, which runs only in an
       AXI write and every second core edge. A one-cycle event outside a write was lost, the core
       reset could not clear the bit, and equivalence saw another clock source. The enable and the
       clear pulse need flops of their own.
     - high
     - Each new flop takes the clock of the RTL registers beside it: the status bit on ``clk`` with the
       core reset only, its enable on ``config_clk``, its clear pulse on ``axi_clk`` qualified by
       ``axi_phase``.
     - equivalence with the patched RTL and its synthesis (run 017); clip_irq, clip_resets
   * - E2
     - With REPEAT and groups back to back, group g+1 fills the half that g-1 released near cycle
       1,790 and clips by 2,375, before g-1's GROUP_DONE near 2,500. Software takes the flag as g-1's,
       drops a clean group, clears the bit, and takes g+1's clipped weights as clean.
     - high
     - A mark per snapshot half, copied into the group's record at the half's release. The group's
       headers carry it in bit 17, and IRQ_STATUS[3] is set at that group's GROUP_DONE.
     - clip_repeat, clip_collide; clip_stall, which holds the output port while the group after next
       takes the clean group's half and clips; every header of every test checked against the model
   * - E3
     - A full-scale check on R misses overflow inside the rotations: with r_kk = 0.3, r_kj = -0.75
       meeting x_k = 0.3 and x_j = 0.75, x_j' = 1.06 clips inside the tile, r_(k+1)j comes out 0.707
       instead of 0.75, and every entry read out is below full scale.
     - high
     - No R flag in ECO 1, since catching this needs a tile change or about 1,500 cells at the top.
       The interface says that the flag covers the input shift only and keeps the column-energy rule.
     - *CABASA-QRD interface*, section Input saturation; array_range (flag clear, R equal to the model)
   * - E4
     - The top's ``[[rebuilt]]`` held ``release/files.txt`` and ``release/qrd_top_*.sdc``. With the
       ECO'd checksums in that list release 1.2 no longer rebuilds, with release 1.2's nothing holds the
       ECO'd views, and the glob would match ``qrd_top_eco1_*.sdc`` too.
     - high
     - The ECO'd top's views are named ``qrd_top_eco1*`` under ``release/eco1/`` with their own
       checksum list, held by the ECO configurations' ``[[rebuilt]]``.
     - ``rebuilt`` of all six configurations; a clean clone rebuilt both lists byte for byte (runs 020 and 021)
   * - E5
     - The detectors hold their last value between beats, so a clip on a group's last beat left an
       unqualified detector high through the idle gap: writing 1 could not clear the bit, and an
       enabled ``irq`` stayed high.
     - medium
     - The detectors are qualified by the round stage's valid.
     - clip_last
   * - E6
     - ``flow/top/eco.tcl`` only swaps the threshold voltage of the placed clock buffers, with no repair
       and no period, so a long new net has no fix, and rerunning it swaps the whole tree again.
     - medium
     - The ECO has a script of its own, which places each cell beside its logic and each flop on its
       nearest clock leaf and reports the slack of the ECO's endpoints. They met setup and hold with
       margin, so it needed no repair step. The clock ECO is not rerun.
     - flow timing of the ECO's endpoints (run 017); sign-off timing of both ECO configurations and
       ``frozen`` (runs 018 and 021)
   * - E7
     - A draw covers about a fifth of the top's windows, so a window that the ECO touches has about a
       one-in-five chance of being drawn.
     - medium
     - The windows that the new cells and rerouted nets touch are listed (``checks/drc_windows.py
       --eco``), and draws are run until every one is drawn, and then on to twelve draws in all.
       Ten further draws, chosen by their windows, drew all but one of the top's own windows.
     - runs 019, 022 and 023

Review of ECO 2
---------------

The repair of ECO 2 (specification, section ECO 2) was worked cycle by cycle through each fault case,
every other reader of the queue head, the fill level, the opening flags and the group record, and
the documented timing, against the released interface and the patched RTL. Its netlist edits and
layout were then taken through sign-off. Rows K1 to K7 give what was found. Test names are runs of the
patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The waiting half first copied the queue head in every cycle, so the group gate was open in every
       idle cycle, against the rule that an idle core leaves every gate but the stream port gates
       closed.
     - medium
     - The copy is made only in the cycle after the head or the waiting half changed (``head_moved``
       of the queue, ``half_moved`` of the input stage), which still gives the head that a first beat
       sees.
     - commit_edge, queue_edge, repeat_edge, commit_counts; the idle-power check at both grades
   * - K2
     - ``repeat_next`` puts the AXI write decode in front of the single-cycle path into the ready
       flops.
     - low
     - None needed. The path is timed in both modes at both grades.
     - sign-off timing of ``qrd_top_eco2`` and ``qrd_top_eco2_900`` (run 024)
   * - K3
     - The fill level ``count - departing`` and the head are right only because two pops never come in
       consecutive cycles. Nothing stated that.
     - low
     - The queue says why: the beat that pops holds both streams for a cycle. No testbench assertion
       checks it (README, section Known weaknesses).
     - queue_edge
   * - K4
     - Values equal on every random draw do not make two nets equal. An early layout took a routed
       net for a new one on that ground and failed equivalence on the readies' next state.
     - high
     - Every reused net, every endpoint that the draws find unchanged and every nearer copy that the
       layout may take is proved equal by SAT. Two of 224 copies were refused.
     - ``equiv`` and ``rtl`` at both grades (run 024)
   * - K5
     - The edits put new gates straight on ``snap_valid`` and ``chan_valid``, ahead of their input
       buffers, which sign-off's electrical check fails.
     - medium
     - An input port is taken behind its input buffer.
     - ``electrical`` at both grades (run 024)
   * - K6
     - A COMMIT into an empty queue raises the readies one cycle after the queue holds it, which the
       list of holds in Input ready did not allow.
     - low
     - None in the RTL. The list now allows the cycle after a hold ends (*CABASA-QRD interface*,
       section Input ready).
     - no test measures that cycle
   * - K7
     - Two mutants on ECO 2's added lines survive the eight draws of ``make eco2-mutants``: the group
       gate's enable held at 1, in two draws. A third, ``open_pending`` dropped from ``half_moved``,
       leaves the next group's half with the repeated descriptor's counts when a COMMIT acts at a
       first beat that takes the repeated descriptor and the next group's first beat comes before
       the first group has released its half.
     - low
     - None in the RTL. The gate's enable changes only which cycles clock registers that hold their
       value, so no port shows the two survivors, and they stay listed (README, section Known
       weaknesses). The third case is the test commit_counts.
     - commit_counts; 19 of the 21 mutants on added lines caught (run 026)
