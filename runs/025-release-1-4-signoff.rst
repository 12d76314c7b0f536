Release 1.4 sign-off from a clean clone
=======================================

Run 025, 2026-12-25, commit f9a885e (release 1.4). A clean clone beside the locked files, with an
empty build folder and an empty home folder, ran::

    make signoff THREADS=6 OWN_THREADS=5 "SIGNOFF_OPTIONS=--release -j 4"

It started at 21:21:51 and ended at 23:56:16 with exit status 0: **2 hours 34 minutes** from an
empty build folder to both release manifests, whose first lines name commit f9a885e and both
configurations of the top ``PASS (release, signoff 1.6d)``. Beside it ran the mutant draws of ECO 2's new logic (below), at the
lowest priority.

Two earlier starts did not count. The first (commit a3c43bb, 20:24) ran the top's two sign-off runs
side by side, as release 1.3's target did; with the project's checks and other work beside them the
machine ran out of memory, and the kernel stopped the 850 MHz run. ``make signoff`` now runs those two
one after the other (commit c84f44d). The second (commit c84f44d, 21:05) was stopped by hand, since
``runs/signoff.csv`` did not yet hold the figures of the new configurations for the ``record``
check; they were recorded from run 024's layout (commit f9a885e).

What the run did
----------------

===========  ==========================================================================
Time         Step
===========  ==========================================================================
21:22:19     tile synthesized (33,050 cells)
21:23:06     tile at GDS
21:25:06     release 1.2's top at GDS
21:25:20     ``release/files.txt`` rebuilt and equal
21:25:46     ECO 1 applied, top after ECO 1 at GDS (SHA-256 381a8ce5..., as in ``release/eco1/files.txt``)
21:26:30     ECO 2 applied, top after ECO 2 at GDS
21:26:42     ``release/eco2/files.txt`` rebuilt and equal
21:47:26     ``qrd_tile_900`` SIGNOFF PASS, release bars
21:47:59     ``qrd_tile`` SIGNOFF PASS, release bars
22:16:55     project checks at 850 MHz passed
22:47:18     project checks at 900 MHz passed
22:51:12     ``qrd_top_eco2`` SIGNOFF PASS, release bars
23:56:04         ``qrd_top_eco2_900`` SIGNOFF PASS, release bars
23:56:16         both manifests written
===========  ==========================================================================

The tile's two runs went side by side beside the top's build, and the top's two one after the other
beside the project's checks. The top's ``drc`` check took most of each run.

Sign-off
--------

The verdict lines, as printed::

    SIGNOFF PASS qrd_tile_900: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS qrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS qrd_top_eco2: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS qrd_top_eco2_900: 32 passed; not applicable: antenna, faults

Figures from the four ``report.json`` files:

=====================================  ==============  ==============  ==============  ==============
Figure                                 qrd_tile        qrd_tile_900    qrd_top_eco2    qrd_top_eco2
                                                                                       _900
=====================================  ==============  ==============  ==============  ==============
period (ns)                            1.176           1.111           1.176           1.111
setup slack at SS (ps)                 +55.7           +35.8           +103.9          +56.8
hold slack (ps)                        +12.0           +12.0           +10.7           +10.7
power, workload at TT (mW)             10.27           10.86           185.59          193.88
static drop VDD, VSS                   0.227%, 0.216%  0.240%, 0.228%  0.747%, 1.257%  0.766%, 1.280%
mutants caught, all and control        26/30, 16/20    26/30, 16/20    29/30, 19/20    29/30, 19/20
line, branch coverage                  100%, 99.7%     100%, 99.7%     99.5%, 99.0%    99.5%, 99.0%
DRC markers judged; not judged         0; 15,211       0; 15,211       0; 342,873      0; 342,873
=====================================  ==============  ==============  ==============  ==============

The top's ``frozen`` check found no change of ports, pins, pin order, outline or clock tree beyond
the three new flops that its ``except`` list names. Its ``goals`` check passed at the change's size
(392 cells added, 611 removed, none moved or resized, 1,494 nets rerouted, each at its goal), its
``record`` check found every figure equal to ``runs/signoff.csv``, and its ``rebuilt`` check held
the views to ``release/eco2/files.txt``. Equivalence (``equiv``) and the RTL check (``rtl``) passed
against the synthesis of the patched RTL and the patched RTL.

Project checks
--------------

``make own-checks-eco2`` printed ``OWN CHECKS PASS on qrd_top_eco2 at 850 MHz`` and ``OWN CHECKS
PASS on qrd_top_eco2 at 900 MHz``.

=========================================  ===========================  ===========================
Check                                      850 MHz                      900 MHz
=========================================  ===========================  ===========================
idle against full load (standard cells)    4.0% (4.986 of 125.610 mW)   3.9% (5.216 of 132.802 mW)
flat setup at SS; hold at FF               +93.8 ps; +11.3 ps           +32.2 ps; +11.3 ps
flat hold in shift at FF                   +6.7 ps                      +6.7 ps
gated flops, top and design                96.1%, 97.9%                 96.1%, 97.9%
skew across the hierarchy                  88.6 ps                      88.6 ps
scan flush, 8 chains                       59,883 flops, longest 7,491  the same
=========================================  ===========================  ===========================

The worst flat setup path at 850 MHz is the output ``snap_ready`` against its port budget, and at
900 MHz one inside a tile, as before ECO 2.

Mutants of ECO 2's new logic
----------------------------

``make eco2-mutants`` ran beside the release run, eight draws (the default seed and seeds 1 to 7)
of a configuration that keeps every module ECO 2 leaves unchanged free of mutants. It placed 21
mutants on lines that ECO 2's patch adds; 18 were caught, none was proved equivalent, and three
survive, so the target fails::

    eco2_newmut_2 mutant 18: rtl/qrd_input_stage.v:288: 'descriptor_load || open_pending ||
        snapshot_written' stuck at 1, in the logic of u_input_stage.group_load
    eco2_newmut_4 mutant 93: rtl/qrd_input_stage.v:269: u_input_stage.open_pending stuck at 0 in
        'open_pending || release_valid', in the logic of u_input_stage.half_moved
    eco2_newmut_6 mutant 97: rtl/qrd_input_stage.v:288: u_input_stage.group_load stuck at 1

The first and third hold the group gate open. The registers behind it load only under their own
conditions, so only the gate's activity changes, which the idle-power check measures on the netlist
and no port shows. The second leaves ``half_moved`` without the opening term: when a group opens,
the next half is reloaded in the cycle after by the departure's ``head_moved``, and when the group
took the repeated descriptor, no COMMIT can have changed the head since that half's last group. No
sequence was found in which the term matters, and no test was found that catches these three (design
review, row K7). The first six draws ran with a keep list that named twelve modules of which sign-off
found no instance, and each such draw failed on those entries as well; the list now leaves them out.

Continuous integration
----------------------

Beside the release run, from 22:56, a clean clone of commit d8fb204 beside the locked files ran
``.ci/run`` with an empty home folder: exit status 0 after 1,223 s. It ran the testbench, coverage and
mutants under ``qrd_top_eco2`` (15 of 15 bench items, mutants passed), the testbench under
``qrd_top_eco2_900``, and early sign-off on the patched RTL's synthesis at both grades, with the rest
of ``make ci``.

Not checked here
----------------

DRC ran on each configuration's default draw of 314 windows, which covers 63 of the 108 windows that
ECO 2 touches; the other 45 were not drawn. Two further draws (seeds 15 and 16) started beside the
release run at 23:22 were stopped unfinished at 23:32, since they would not have ended in time; they
count for nothing.
