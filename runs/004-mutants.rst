Mutants and coverage at both levels
===================================

Run 004, 2026-12-23, sign-off's ``--only lock,design,bench,mutants,coverage`` at both levels, on the
testbench of commit 970de35 and the RTL of commit e971140.

The first CI run caught 24 of the 30 mutants drawn over all modules at the tile level (80%, bar 85%)
and 27 of 30 at the top. Each survivor was read against the RTL, stimulus was added where a port could
see it, and the rest are argued below.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Lines
     - Branches
   * - tile, before
     - 24 of 30 (80%)
     - 16 of 20
     - 100%
     - 99.73%
   * - tile, after
     - 26 of 30 (86.7%)
     - 16 of 20
     - 100%
     - 99.73%
   * - top, before
     - 27 of 30 (90%)
     - 17 of 20
     - 99.41%
     - 99.11%
   * - top, after
     - 28 of 30 (93.3%)
     - 19 of 20
     - 99.50%
     - 98.99%

Caught by new tests
-------------------

* Bit 1 of the back-substitution difference (``qrd_tile_back``) and bit 5 of the forward difference
  (``qrd_tile_forward``) decide a rounding only for weight exponents of 0 or 1, which random data never
  gave. A directed group in the ``mixed`` case picks channel vectors, with the model, whose output
  changes when such a bit changes.
* The rounding mask of r_kk in the boundary cell matters only on a tie. A directed group puts tile 0's
  magnitude into [2^29, 2^29 + 2^14), where the product lands exactly on a tie.
* ``out_kind`` left high after a header with no beat behind it. The monitor now fails when
  ``out_kind`` or ``out_last`` is high while ``out_valid`` is low, and ``mixed`` holds the output back
  after each header so that weight-buffer reads meet the aligner's writes.

Survivors that no port can see
------------------------------

These stay listed survivors, which the bars allow. The configurations hold no ``[[mutants.keep]]`` entry for them,
since that would also hide faults that the tests do catch in the same modules.

* ``qrd_tile_wake``: the hold count stuck non-zero keeps the entry gate open. It only adds clock
  edges at least 24 cycles after the tile's last input, when every gated register either has a
  valid-qualified enable or is a pipeline stage that the next element rewrites before it is read.
  It costs idle power, which the idle-power script measures, not function.
* ``qrd_input_stage``: the channel queue count reset to 2 makes two extra pops after a core reset.
  They rewrite stale queue entries into the channel buffer, but every group was dropped by the
  reset, and a group opens its half (clearing its count) only after the pops are over.
* ``qrd_tile`` (tiles 7 and 0): ``dn_out_kind`` loaded while invalid, ``head_kind`` and
  ``vector_start`` for invalid inputs, ``m_r`` updated every cycle, and the up delay line's lost
  reset. Each changes only values that the next tile or the next vector ignores or overwrites
  before use.
* The seed square's bit 7 (``qrd_tile_product`` in the boundary cell): all 192 seed values were
  checked, and a change of 128 in the low product never moves t1.
* At tile 0, whose mutants the tile level draws, the forward normalizer's saturation selects can
  never act, because h has exponent 0 there and ``|D|`` stays below 2^48.

Not covered
-----------

Four branches no input reaches: the never-binding clamp of y1 in the boundary cell, lane 7 of the
factor word at N = 12, and two enable conditions that repeat their clock gate's own enable
(``qrd_sequencer``, ``qrd_regs``). They are left in the coverage count, which is above 90% without
exclusions.
