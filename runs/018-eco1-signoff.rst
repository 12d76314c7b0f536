ECO 1 sign-off in the working build
===================================

Run 018, 2026-12-24, commits 5876298 (configurations) to 06036b2 (record), on the layout of run 017.
Each ECO configuration ran once as a whole run with ``--record`` in the working build::

    signoff run signoff/qrd_top_eco1.toml -j 6 --record --out build/signoff/qrd_top_eco1
    signoff run signoff/qrd_top_eco1_900.toml -j 6 --record --out build/signoff/qrd_top_eco1_900

The first run of ``frozen`` after run 017 still failed on three of the nine new sinks, because the
patterns ``u_regs.irq_status?3?*`` and the like did not match the names as the check prints them;
commit 5876298 names them ``u_regs.irq_status*3*`` and so on. Then ``qrd_top_eco1`` gave SIGNOFF
PASS with 31 checks passed in 2,670 s, and both runs wrote their figures to ``runs/signoff.csv``
(commit 06036b2):

=====================  ====================  ====================
Figure                 850 MHz               900 MHz
=====================  ====================  ====================
setup, SS              +145.0 ps             +80.0 ps
hold, FF               +14.2 ps              +14.2 ps
power (workload, TT)   185.59 mW             193.87 mW
cells after synthesis  12,686                12,686
timed endpoints        17,508                17,508
wire length            209,564 um            209,564 um
=====================  ====================  ====================

At 850 MHz the run also gave a static drop of 1.257% on VSS, DRC clean in the default draw (342,663
markers of the rules that stock blocks break, not judged), the change's size of 104 cells added, none
removed, moved or resized, and 231 nets rerouted, coverage of 99.5% of lines and 99.0% of branches,
and 28 of 30 drawn mutants and 19 of 20 in control logic caught. The log of the 900 MHz run was lost
with the working build when the machine was replaced, so its verdict is not restated here; run 021
gives both verdicts from a clean clone.

Against release 1.2 (run 015) setup at 850 MHz moved from +152.6 ps to +145.0 ps, hold stayed
within 0.3 ps, and power rose by 0.02 mW.

Project checks
--------------

``make own-checks-eco1 OWN_GRADE=850`` and ``OWN_GRADE=900`` ran every project check on the ECO'd
top with the tile of the release and printed ``OWN CHECKS PASS on qrd_top_eco1`` at both grades. The
figures that the ECO could move:

==================================  ============================  ============================
Check                               850 MHz                       900 MHz
==================================  ============================  ============================
flat timing, setup at SS            +97.2 ps                      +32.2 ps
flat timing, hold at FF             +12.8 ps (func),              the same
                                    +6.2 ps (shift)
root to any tile flop; skew         515.0 ps; 88.6 ps             the same
idle power against full load, TT    4.0% (4.981 of 125.604 mW)    3.9% (5.211 of 132.795 mW)
gated flops                         97.9% (top 96.2%)             the same
SLVT share, design                  15.0%                         the same
scan flush, four-state reset        pass                          pass
==================================  ============================  ============================

The top's gated share fell from 96.4% to 96.2%, since the nine new flops take ungated clocks
(specification, section ECO 1). The flat hold in shift mode moved from +5.9 ps to +6.2 ps.

Tests of the flag
-----------------

The patched testbench (``eco/eco1_bench.patch``) runs ten tests of the flag in two of the bench's
runs, and checks bit 17 of every header of every test against the patched model:

=============  ===========================================================================
Test           Case
=============  ===========================================================================
version        the ID's version 2, IRQ_ENABLE[3:0] and its write strobes
clip_shift     groups clipping at a positive shift, high and low in each of the four lanes
               alone, beside clean groups with components at the edge of the range
clip_negate    -32768 in an imaginary part at shift 0 and after a left shift, beside clean
               groups with -32768 in real parts
clip_repeat    groups back to back with REPEAT, only the later ones clipping (row E2)
clip_last      a clip on a group's last beat, then clears by each write form (row E5)
clip_collide   a clear one cycle after the set, and one in the cycle of the set
clip_irq       ``irq`` through IRQ_ENABLE[3] with and without the other bits
clip_resets    a marked group ending with the AXI port idle, an AXI reset alone and a core
               reset alone (row E1)
array_range    the case of row E3: R at full scale with the flag clear, R equal to the model's
clip_stall     the output port held while the group after next takes a clean group's half and
               clips, so that the clean group's record and header copy must hold its mark
=============  ===========================================================================

Mutants of the new logic
------------------------

Sign-off's mutant draws over the whole top fell on none of the lines that the patch adds in the
default draw (``--only mutants``, 30 over all modules and 20 in control logic). ``make eco1-mutants``
therefore runs thirteen draws (the default and seeds 1 to 12) under ``signoff/qrd_top_eco1_mutants.toml``,
which keeps every module that the ECO leaves unchanged free of mutants, and ``checks/eco_mutants.py``
picks the mutants placed on an added line, or without a line in the logic of a register that the
patch assigns. Each draw's own verdict is sign-off's bar over the five touched modules, old logic
included, and fails on survivors there; it is not the verdict of the new logic.

The first campaign, on the testbench of commit 2671e20, ran the default and seeds 1 to 5, and seed
5 drew a survivor: ``'saturate_high || saturate_low' stuck at 0`` in the imaginary lane 0's
``clipped``. The only imaginary clip in the shift then landed on -32768, so the negation marked the
group too. Commit 7fbd42c added six groups to clip_shift, each with one component clipping alone,
high and low in each lane, the imaginary ones off -32768. The second campaign, on that testbench,
drew 25 mutants of the new logic in thirteen draws and caught 23; two survived, both in the output
stage's copy of the mark:

* ``'state == STATE_WEIGHT_HEADER' stuck at 1`` as the load of ``saturated``, which then follows the
  record after the last weight header;
* the record's bit 1 loaded at every release, of either half.

Each changes a header only when a half is released, by the group after next or by the other half's
group, between a clean group's release and its factor header. No earlier test held the output that
long. Commit 8eabcdb adds clip_stall, which holds the port twice for 1,500 cycles, in the factor data of
launch 0 and after two beats of launch 1, with launch 3 clipping on its first beat. With each of the
two mutants written into a copy of the patched RTL, clip_stall failed on launch 1's headers (the
factor header with the first mutant, the weight header with the second), and it passed on the
unmutated RTL. In the first form of clip_stall, which the release run used (run 020), launch 2
was clean, and sign-off's second mutant still survived: its record bit takes the releasing half's
mark, not the other half's, as the copy written by hand had it. Commit dd90086 makes launch 2 clip
too.

The third campaign (``make eco1-mutants`` on the testbench of commit dd90086) drew 25 mutants of
the new logic in thirteen draws and caught all 25 (``PASS eco1_new_logic_mutants``):

=====================================================  =======  ==========================================
Logic of                                               Mutants  Caught by the runs
=====================================================  =======  ==========================================
``u_input_stage.saturated``, the mark of each half     7        mixed, small, registers
``u_input_stage.u_scale_*.clipped``, the detectors     3        small, and the run holding clip_shift
``u_output_stage.record_saturated``, the record        8        mixed, small, registers, and the run
                                                                holding clip_stall
``u_output_stage.saturated``, the header bit           4        mixed, small, and the run holding
                                                                clip_stall
``u_output_stage.port_saturated``, the group's mark    1        small
``u_regs.irq_status`` and ``irq_events``                2        registers, resets
=====================================================  =======  ==========================================

Each of the thirteen draws ended in SIGNOFF FAIL on sign-off's own bar, with 4 to 11 survivors in
50 in the frozen logic of the touched modules, where the base testbench reaches less; that bar is
not the new logic's. ``make eco1-mutants-fault`` turns the first caught mutant of the new logic into
a survivor in a copy of its list, and the check then fails (``caught eco1_mutant_survives: FAIL
eco1_new_logic_mutants``).

Not checked here
----------------

The DRC draws of the touched windows are in runs 019 and 022, and the clean clone and the release
bars in runs 020 and 021.
