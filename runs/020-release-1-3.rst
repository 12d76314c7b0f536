Release 1.3 run from a clean clone
==================================

Run 020, 2026-12-24, commit 224bb4f (release 1.3). A clean clone beside the locked files, with an
empty build folder and an empty home folder, first ran at commit 8eabcdb::

    make signoff THREADS=6 OWN_THREADS=5 "SIGNOFF_OPTIONS=--release -j 4"

That run rebuilt both levels of release 1.2 from the RTL to GDS, applied ECO 1 to the routed top,
wrote every hand-off view of the tile and of the ECO'd top, equal to both committed checksum lists,
and gave SIGNOFF PASS for ``qrd_tile`` and ``qrd_tile_900`` with the release bars. Both ECO
configurations then failed at once on ``design``: the patched sources and their synthesis, which
they read, did not exist, because the ECO's layout does not depend on them and make signoff did not
build them (the working builds had them from ``make eco1-sources``). The ``drc`` check of that first
``qrd_top_eco1`` run still ran and passed; it is the default draw of run 019.

Commit 5c2e351 adds ``eco1-synth`` (with the sources it needs) to make signoff and runs the ECO'd
top's two configurations side by side, and commit 224bb4f the tile's two as well. The clone pulled
224bb4f, which also holds the final testbench patch of run 018, and ran the same command again in its
build folder. Every stage is keyed by the content of its inputs, so the layouts and views of the
first run stood and only the patched sources and their synthesis were made anew.

Two earlier clean clones of this day, of commits 56721a2 and e7b5d8a, were stopped when the ECO's
testbench changed (run 018). The first had rebuilt both checksum lists byte for byte, and its build
served the DRC draws of run 019. The second run at commit 224bb4f was also stopped, three minutes in,
to run the tile's two configurations side by side, and started again.

Sign-off
--------

The second run started at 20:41. The tile's two configurations gave SIGNOFF PASS with the release
bars by 21:22::

    SIGNOFF PASS qrd_tile_900: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS qrd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The ECO'd top's two configurations then ran side by side. By 22:10 each had passed every check it
had reached, its drc check (the last) still running, among them ``frozen``, ``equiv``, ``rtl``,
``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``. Their verdicts, and the
manifests, were not in when this record was written.


Project checks
--------------

``make own-checks-eco1 OWN_GRADE=850`` printed ``OWN CHECKS PASS on qrd_top_eco1 at 850 MHz``:
scan flush of 8 chains of 4,724 flops at the tile and 8 chains of 59,880 flops at the top, the
four-state reset on the RTL and the netlists, SLVT 15.0% of the design, 97.9% of the flops gated
(96.2% at the top), tile clock pin to flop 196.3 to 207.4 ps, flat setup +97.2 ps at SS and hold
+12.8 ps at FF (+6.2 ps in shift), root to any tile flop 515.0 ps, skew across the hierarchy 88.6 ps,
and idle power 4.981 mW against 125.604 mW at full load (4.0%). The checks at 900 MHz were running.
The static drop of the ECO'd top in the ir check's logs is 5.23 mV (0.75%) on VDD and 8.80 mV
(1.26%) on VSS at 850 MHz, and 5.36 mV and 8.96 mV at 900 MHz, the figures of release 1.2's top.

Release manifests
-----------------

``make release`` had already written both checksum lists in the first run, equal to
``release/files.txt`` and ``release/eco1/files.txt``; the manifests with the verdicts come at the end
of the run.
