ECO 2 testbench: a COMMIT at a first beat with other counts
===========================================================

Run 026, 2026-12-26, commit 4e70022. The testbench of the top after ECO 2 gained the test
commit_counts, and the three targets that read that testbench ran again::

    make bench-qrd_top_eco2
    make grade-bench-qrd_top_eco2_900
    make eco2-mutants

The RTL, the layout and its sign-off are those of release 1.4 and did not run again.

Cause
-----

In run 025 the mutant that drops ``open_pending`` from ``half_moved`` in the input stage survived
``make eco2-mutants``, and we had argued that the term was redundant. It is not. When REPEAT supplies
group g's descriptor A and a COMMIT of B acts at g's first beat, g takes A and no descriptor departs,
so the queue gives no ``head_moved`` after that edge. The head changed at the COMMIT itself, in the
one cycle in which ``open_pending`` masks the waiting half's copy. Without the opening term in
``half_moved`` the next copy comes only at g's release, so a group g+1 that opens earlier on the
channel stream keeps A's counts while the queue gives up B.

Test
----

commit_counts runs g on A = {1858, -1, 3, 1} with the COMMIT of B = {2951, 0, 2, 2} acting at g's
first beat, and sends g+1's first channel beat straight after g's one channel vector. The case
``descriptor_counts`` comes from the case generator (seed 119). The test checks the edges that it
intends, STATUS before and after g+1's first beat, the error bits, and both groups beat for beat
against the model. On ECO 2's RTL::

    COMMIT of B acting at X: bvalid rose at edge 832, COMMIT acting at edge 834, group g's first beats taken at edges 834 (snapshot) and 834 (channel)
    COMMIT of B acting at X: group g+1's first beats taken at X+10 (channel) and X+21 (snapshot), group g's last snapshot beat at X+17 or later
    COMMIT of B acting at X: STATUS sampled at X+4 reads 00000105, at X+16 reads 00000101
    BENCH PASS

With the mutant, in a scratch copy of the patched RTL, g+1's stream ends after one channel vector and
its misplaced last flag sets STREAM_ERROR::

    BENCH FAIL: commit_counts: register 00c COMMIT of B acting at X: STREAM_ERROR and COMMIT_ERROR after the streams reads 00000003, expected 00000000 (mask 00000006)

On release 1.3's RTL (ECO 1's patches only) g takes B at its first beat, so the test fails at the
first STATUS read::

    BENCH FAIL: commit_counts: COMMIT of B acting at X: STATUS reads 00000101 with B queued, expected 00000105

The testbench's own script (``tests/bench/run.sh``) ran all 26 tests on ECO 2's RTL, and all passed.
Its build compiles one 16 MB C++ file at -O1 and took 51 minutes, against under 3 minutes for the
sign-off command's build of the same sources. The release 1.3 check above was
compiled at -O0 by hand.

Results
-------

The bench allows at most twelve runs, so commit_counts joins the first combined run of both designs
of the top after ECO 2.

=====================================  ===================  ===================
Item                                   run 025              run 026
=====================================  ===================  ===================
bench, ``qrd_top_eco2``                15 of 15 items       15 of 15 items
bench, ``qrd_top_eco2_900``            15 of 15 items       15 of 15 items
group cycles, lone latency             2,162, 2,182         2,162, 2,182
line, branch coverage                  99.5%, 99.0%         99.5%, 99.0%
mutants caught, all and control        29/30, 19/20         29/30, 19/20
ECO 2's added lines (8 draws)          18 of 21 caught      19 of 21 caught
=====================================  ===================  ===================

The recorded bench figures did not move, so ``runs/signoff.csv`` stays as it is. The sign-off
command's own draw of the whole top keeps its two survivors in the tile (``qrd_tile_wake.v:19`` and
``qrd_tile.v:471``), which run 004 argues.

``make eco2-mutants`` drew the same 21 mutants on added lines as in run 025. The one on
``half_moved`` is now caught by the combined run that holds commit_counts::

    eco2_newmut_4 mutant 93 (control): caught by test=version,clip_shift,clip_negate,clip_repeat,array_range,late_mark,late_clean,commit_counts: rtl/qrd_input_stage.v:269: u_input_stage.open_pending stuck at 0 in 'open_pending || release_valid', in the logic of u_input_stage.half_moved
    mutants of the new logic: 21 in 8 runs, 19 caught, 0 proved equivalent
    FAIL eco2_new_logic_mutants: build/signoff/eco2_newmut_2 mutant 18 survived; build/signoff/eco2_newmut_6 mutant 97 survived

The target still fails. Both survivors hold the group gate's enable (``group_load``) at 1, which only
clocks registers that hold their value (design review, row K7). Six of the eight draws now pass the
sign-off command's bar over the six touched modules (26 to 29 of 30 caught). The default draw (24 of
30) and seed 7 (25 of 30) fail it on survivors in frozen logic.

Not run
-------

The layout, the full sign-off and the project's checks did not run, since no input of theirs
changed. The test's wait for the AXI write to be taken has no bound of its own and relies on the
test's cycle limit, as the other first-beat tests do.
