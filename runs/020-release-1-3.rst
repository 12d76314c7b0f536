First release 1.3 run from a clean clone
========================================

Run 020, 2026-12-24, commit 224bb4f. A clean clone beside the locked files, with an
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
had reached, among them ``frozen``, ``equiv``, ``rtl``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``power`` and ``ir``. Their ``drc`` checks, the last, had checked 226 and 230 of their
314 windows when the run was ended at 22:31, so neither gave a verdict. The project's checks at
900 MHz had passed up to the idle power check, which was running, and ``make release`` wrote no
manifest. Release 1.3 was signed off whole in the next clean clone (run 021, *Release 1.3 sign-off
from a clean clone*).

Project checks
--------------

``make own-checks-eco1 OWN_GRADE=850`` printed ``OWN CHECKS PASS on qrd_top_eco1 at 850 MHz``, with
the figures that run 021 repeats.
