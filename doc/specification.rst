=========================
CABASA-QRD specification
=========================

.. Cycle numbers of the tile and the top, set from the RTL

.. |recurrence_cycles| replace:: 14
.. |hop_cycles| replace:: 18
.. |down_latency| replace:: 19
.. |up_delay| replace:: 11
.. |turn_cycles| replace:: 12
.. |wake_hold| replace:: 20

.. |bc_input| replace:: 1
.. |bc_square| replace:: 1 to 2
.. |bc_sum| replace:: 3
.. |bc_lzc| replace:: 4
.. |bc_shift| replace:: 5
.. |bc_seed| replace:: 6
.. |bc_t1| replace:: 7 to 8
.. |bc_t2| replace:: 9 to 10
.. |bc_y1| replace:: 11 to 12
.. |bc_out| replace:: 13 to 14
.. |bc_ready| replace:: 15
.. |bc_next| replace:: 17

.. |rot_input| replace:: 2
.. |rot_wait| replace:: 2 to 14
.. |rot_products| replace:: 15 to 16
.. |rot_sums| replace:: 17
.. |rot_round| replace:: 18
.. |rot_out| replace:: 19

.. |fw_recip| replace:: 1 to 2
.. |fw_norm| replace:: 3 to 4
.. |fw_store| replace:: 5
.. |fw_products| replace:: i + 5 to i + 6
.. |fw_subtract| replace:: i + 7
.. |fw_renorm| replace:: i + 8 to i + 9
.. |fw_pad| replace:: i + 10 to i + 18
.. |fw_out| replace:: i + 19

.. |up_products| replace:: u + 1 to u + 2
.. |up_shift| replace:: u + 3
.. |up_acc| replace:: u + 4
.. |up_subtract| replace:: n + 4
.. |up_norm| replace:: n + 5 to n + 6
.. |up_recip| replace:: n + 7 to n + 8
.. |up_renorm| replace:: n + 9 to n + 10
.. |up_out| replace:: n + 11

.. |seq_start| replace:: 3
.. |weight_tail| replace:: 12
.. |restart| replace:: 2
.. |lone_latency| replace:: 2,332
.. |group_interval| replace:: 2,319


Design
======

CABASA-QRD computes the uplink interference-rejection combining weights of one carrier. For each
resource-block group it stacks N diagonal-loading rows and S beam-domain snapshots, factors the stack
with complex Givens rotations into the upper-triangular R, for which
R\ :sup:`H` R = sum x x\ :sup:`H` + NOISE\ :sup:`2` I is the loaded covariance, and then solves
R\ :sup:`H` y = h and R w = y for the channel vector h of each of L layers. The weights w and the rows
of R leave on one output stream.

The factor is computed on a linear array of N rotation tiles (``qrd_tile``). Tile k holds row k of R
in flops, so the array needs no memory for R. Vectors travel one element per cycle down the chain from
tile 0 to tile N-1 (rows, forward-solve vectors and factor readout), and back-substitution results
travel up the chain from tile N-1 to tile 0. Every tile is the same hardened block, placed N times.

The top (``qrd_top``) contains the following units.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - input stage
     - Snapshot and channel stream ports, input shift and conjugation of snapshots, buffer writes.
   * - snapshot buffer
     - Four ``fakeram_256x128`` side by side. A 512-bit word is one snapshot, and the 256 words hold
       two halves of 128 snapshots.
   * - channel buffer
     - One ``fakeram7_128x64``. A vector is eight words, and the buffer holds two halves of eight
       vectors.
   * - descriptor queue
     - Two committed descriptors {NOISE, SHIFT, S, L} waiting for their groups, and one descriptor per
       buffer half for the groups in flight.
   * - sequencer
     - Loading-row generation, the group schedule and the feed into tile 0.
   * - weight aligner
     - One-vector buffer on tile 0's up output. It aligns each weight vector to its largest exponent.
   * - weight buffer
     - One ``fakeram7_128x64`` with two halves of eight aligned weight vectors.
   * - factor collector and buffer
     - Collects tile N-1's readout vectors into two ``fakeram7_64x256`` side by side. A 512-bit word is
       one row of R, and the 64 words hold four group slots of 16 rows.
   * - output stage
     - The output stream. For each group it sends the weights, then the factor rows.
   * - register block
     - AXI4-Lite slave on ``axi_clk`` with configuration, status and interrupt.
   * - clock and reset
     - The ``axi_clk`` divider and its clock gate, the reset synchronizers and the AXI reset hold.

What is seen at the ports and registers is given in *CABASA-QRD interface*. The Python model
``model/qrd_model.py`` is the bit-exact reference for every value in this document, and the RTL must
agree with it bit for bit.

Size parameter
--------------

The beam count N is the tile count, the vector length at tile 0 and the number of loading rows. It is
set in ``rtl/qrd_params.vh`` (```define QRD_N 16``), which the top and the tile both include, and the
tile is instantiated with no parameter override. N may be 12, 14 or 16. It must be even, because the
array has two columns of N/2 tiles and a stream beat carries two samples. The snapshot interval is 16
cycles for every N, and the memories keep the sizes above. Widths below are for N up to 16.


Group schedule
==============

Slots and vector order
----------------------

The sequencer sends one down vector into tile 0 per slot of 16 cycles, one element per cycle, with
valid high from the first element to the last. A group consists of the following vectors, in this
order.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 12 52

   * - Vectors
     - Kind
     - Tag
     - Length at tile 0
     - Content
   * - N loading rows
     - 0
     - 0
     - N
     - Row i has element i = (NOISE, 0) and all other elements 0. The first carries the start mark.
   * - S snapshot rows
     - 0
     - 0
     - N
     - Snapshot after the input stage, element 0 first.
   * - L forward vectors
     - 1
     - layer
     - N
     - Channel vector of the layer, unshifted and unconjugated, exponent 0.
   * - N readout vectors
     - 2
     - row i
     - N
     - N zero elements. Tile i fills in its row of R.

A tile delays all down vectors by the same fixed |down_latency| cycles, so vectors that enter tile 0
at least 16 cycles apart stay at least 16 cycles apart at every tile and never overlap. Rows and
forward vectors lose one element per tile (tile k receives N-k elements), while readout vectors keep N
elements at every tile.

Empty slots
-----------

A snapshot row is sent only when its snapshot is completely written into the snapshot buffer, and a
forward vector only when its channel vector is completely written into the channel buffer. When the
next vector in order is not ready, its slot stays empty and the order is kept. The following slot
tries the same vector again. An empty slot reaches the tiles as 16 cycles with valid low, which is a
no-operation at every tile. The results of a group therefore do not depend on pauses in the input
streams, only its timing does.

Loading rows need no buffer data, so the first N slots (256 cycles for N = 16) give the snapshot
stream a head start. The stream fills a snapshot every N/2 cycles at full rate and the array takes one
every 16, so at full rate no slot stays empty.

Starting the next group
-----------------------

The sequencer starts group g (sends its first loading row) when all of the following hold.

* The first snapshot beat of group g has been accepted.
* A weight-buffer half and a factor-buffer slot are free.
* Every vector of group g-1 has been sent, and the last weight of group g-1 has left tile 0.

The last condition protects R. Each tile clears its row at the start mark, and the back-substitution of
group g-1 reads R at every tile until its last weight has left tile 0. The second condition exists
because the chain cannot stall. Output back-pressure can therefore hold the next group, but never a
group in flight. A weight half is freed when the last weight beat of its group has been sent, and a
factor slot when the last factor beat has been sent.

Why the readout follows the forward vectors
-------------------------------------------

Forward vectors and readout vectors both need R final at each tile, and both follow the last row on the
row schedule, so R is final when they arrive. The forward vectors go first because they start the
back-substitution, whose round trip up the chain decides when the next group can start. The N readout
slots then overlap with the back-substitution climbing the chain and cost no group time. Sending the
readout first would delay every forward vector by N slots (256 cycles for N = 16) and lengthen the
group interval by as much.

Latency and throughput
----------------------

With both input streams at full rate and the output always ready, the schedule fixes the timing. Let
T\ :sub:`0` be the cycle in which a lone group's first snapshot beat is accepted. The first element of
its first loading row is on tile 0's down input |seq_start| cycles later, and vector s of the group
(counting from 0, no empty slots) enters tile 0 at T\ :sub:`0` + |seq_start| + 16 s. The cycle in
which the last weight data beat of the group is on the output stream is::

   T_last_weight = T0 + seq_start + 16 (N + S + L - 1) + (N - 1) V + turn + (N - 1) D + (N - 1) + tail

where V = |down_latency| is the down latency of a tile, D = |up_delay| its up latency, turn =
|turn_cycles| the latency at tile N-1 from the last forward vector to the first weight, and tail =
|weight_tail| the time from w\ :sub:`0` on tile 0's up output to the last weight data beat on the
output stream, with seq_start = |seq_start|. For N = 16, S = 96 and L = 4 the lone-group latency
T_last_weight - T0 is |lone_latency| cycles, and the lone run of the top testbench checks this figure
exactly.

Back-to-back groups start |restart| cycles after the previous group's last weight has left tile 0, so
the interval between groups is 16 (N + S + L - 1) + (N - 1) V + turn + (N - 1) D + (N - 1) + restart.
For N = 16, S = 96 and L = 4 this is |group_interval| cycles. It is the figure ``group_cycles`` of
the sustained workload run, whose limit is 2,500 cycles. The input streams deliver such a group in
8 x 96 = 768 cycles, so they never limit the rate.


Number formats and arithmetic
=============================

The formulas in this section define every value bit for bit. Every product is exact, and rounding and
saturation happen only where a formula says ``rne`` or ``sat16``.

Formats
-------

Q1.15
   A signed 16-bit integer v with the value v / 2\ :sup:`15`. A complex Q1.15 value on a 32-bit bus has
   the real part in [15:0] and the imaginary part in [31:16].

CF (complex float)
   Two Q1.15 mantissas m_re and m_im and one unsigned 5-bit exponent e in 0 to 31, with the value
   (m_re + j m_im) 2\ :sup:`e-15`. The exponent belongs to one element, so each element on the chain
   carries its own. On the chain, data[31:0] carries the mantissas and exp[4:0] carries e. Forward
   results y, the forward vectors below tile 0 and the weights w are CF. Rows, readout vectors and
   channel vectors entering tile 0 have e = 0.

Rounding, saturation and the normaliser::

   rne(v, s)    integer v divided by 2^s, rounded to nearest, ties to even.
                s = 0 is the identity, s < 0 is the exact left shift v * 2^-s.
   sat16(v)     clamp to [-32768, 32767]

   normalize(D_re, D_im, b) -> CF
     D_re, D_im are exact integers whose value is D * 2^(b-30), b any integer.
     for e = 0, 1, ..., 31 in turn:
       m_re = rne(D_re, 15 + e - b)
       m_im = rne(D_im, 15 + e - b)
       the first e for which both lie in [-32768, 32767] gives the result (m_re, m_im, e)
     if none fits: (sat16(rne(D_re, 46 - b)), sat16(rne(D_im, 46 - b)), 31)

Zero gives e = 0, and a result with e > 0 has max(\|m_re\|, \|m_im\|) >= 16383.

Input stage
-----------

Each component v (int16) of a snapshot sample is shifted by the group's SHIFT sh in -15 to 15, and the
sample is then conjugated::

   v1     = sat16(rne(v, -sh))          sh > 0: left shift, saturated; sh < 0: rounded right shift
   re_out = v1(re)
   im_out = sat16(-v1(im))

Channel vectors are neither shifted nor conjugated. The conjugation makes R\ :sup:`H` R equal to
sum x x\ :sup:`H` + NOISE\ :sup:`2` I, the covariance of the shifted samples x, rather than its complex
conjugate. Without it the array would solve with the conjugate covariance and null the mirror image of
each interferer.

Rows
----

A group's rows are N loading rows followed by S snapshot rows. Loading row i (i = 0 to N-1) has
element i = (NOISE, 0) and every other element 0, where NOISE is an unsigned 15-bit Q1.15 value. A
snapshot row is the snapshot after the input stage, N complex Q1.15 elements, element 0 first.

Row update at tile k
--------------------

Tile k holds r_kk (unsigned, 0 to 32767), r_kj for j = k+1 to N-1 (complex Q1.15), the reciprocal
(m_r, f) of r_kk, and y_k[l] for l = 0 to 7 (CF). A row reaching tile k has the N-k elements
x_k to x_(N-1). If the row carries the start mark, r_kk and every r_kj are taken as 0 before the update,
which clears the row.

The boundary cell works from r = r_kk and x = x_k = (xr, xi)::

   a2 = r*r + xr*xr + xi*xi                    exact, 0 <= a2 < 2^32
   if a2 == 0:                                 zero vector
     c = 32768, s = (0, 0), r_kk' = 0, (m_r, f) = (65535, 15)
   else:
     e   = floor(lzc32(a2) / 2)                lzc32: leading zeros of a2 as a 32-bit word, e in 0..15
     m   = (a2 << 2e) mod 2^32                 bit 31 or bit 30 is set
     idx = m >> 24                             64..255
     y0  = SEED[idx] = floor(2^15 / sqrt((idx + 0.5) / 256) + 0.5)       UQ1.15
     mn  = m >> 16                             UQ0.16
     t1  = rne(y0*y0, 15)                      UQ2.15
     t2  = rne(mn*t1, 16)                      UQ2.15
     t3  = max(0, 3*2^15 - t2)
     y1  = min(rne(y0*t3, 16), 65535)          UQ1.15, about 1/sqrt(mn)
     r_kk' = min(rne(mn*y1, 15 + e), 32767)
     c     = min(rne(r*y1, 16 - e), 32768)     unsigned, 0..32768, value c/2^15
     s_re  = sat16(rne(xr*y1, 16 - e))
     s_im  = sat16(rne(xi*y1, 16 - e))
     (m_r, f) = (y1, e - 1)                    1/r_kk' ~ m_r * 2^(f-15), f in -1..14

The new r_kk, m_r and f replace the old ones. The rotator then updates each j = k+1 to N-1, with
r = r_kj (old, or 0 after a start mark) and x = x_j::

   r'_re = sat16(rne(c*r_re + s_re*x_re + s_im*x_im, 15))
   r'_im = sat16(rne(c*r_im + s_re*x_im - s_im*x_re, 15))
   x'_re = sat16(rne(c*x_re - s_re*r_re + s_im*r_im, 15))
   x'_im = sat16(rne(c*x_im - s_re*r_im - s_im*r_re, 15))
   r_kj := r'

The tile sends the row x'_(k+1) to x'_(N-1) (N-1-k elements) down, and tile N-1 sends nothing. The
start mark travels on the first element of the output row.

Forward solve at tile k
-----------------------

A forward vector of layer l reaching tile k has the N-k CF elements h_k to h_(N-1). At tile 0 it is
the channel vector with e = 0::

   y_k = normalize(h_k.m_re * m_r, h_k.m_im * m_r, h_k.e + f)           stored as y_k[l]
   for j = k+1 .. N-1, with r = r_kj and y = y_k:
     p_re = r_re*y.m_re + r_im*y.m_im                                  conj(r_kj) * y_k, exact
     p_im = r_re*y.m_im - r_im*y.m_re
     D_re = h_j.m_re * 2^(15 + h_j.e) - p_re * 2^(y.e)
     D_im = h_j.m_im * 2^(15 + h_j.e) - p_im * 2^(y.e)
     h'_j = normalize(D_re, D_im, 0)

The tile sends h'_(k+1) to h'_(N-1) down with tag l. A forward vector of length 1 (first and last on
one element, so the tile is tile N-1) also starts the back-substitution of layer l at this tile, with
an empty incoming vector.

Back-substitution at tile k
---------------------------

The up vector reaching tile k from tile k+1 carries w_(N-1), w_(N-2), ..., w_(k+1) (CF, in that order),
N-1-k elements. Tile N-1 starts from an empty vector::

   acc_re = sum over j of (r_re*w_j.m_re - r_im*w_j.m_im) * 2^(w_j.e)     r = r_kj, r_kj * w_j exact
   acc_im = sum over j of (r_re*w_j.m_im + r_im*w_j.m_re) * 2^(w_j.e)
   D_re   = y_k[l].m_re * 2^(15 + y_k[l].e) - acc_re
   D_im   = y_k[l].m_im * 2^(15 + y_k[l].e) - acc_im
   t      = normalize(D_re, D_im, 0)
   w_k    = normalize(t.m_re * m_r, t.m_im * m_r, t.e + f)

The tile sends w_(N-1) to w_(k+1) unchanged, delayed by a fixed number of cycles so that the vector
stays contiguous, and then w_k directly after them. The output has N-k elements, with the first flag on
w_(N-1) and the last flag on w_k. Tile 0's up output (w_(N-1) to w_0) goes to the weight aligner.

Readout
-------

The sequencer sends N readout vectors with tag i = 0 to N-1, each of N zero elements. Tile k replaces
the contents of readout vector i = k with its row, element j < k = 0, element k = (r_kk, 0) and element
j > k = r_kj, all with e = 0. Other readout vectors pass unchanged. Tile N-1's down output therefore
carries row i of R as readout vector i, which the factor collector writes to the factor buffer.

Weight alignment
----------------

For each layer vector w_0 to w_(N-1) out of tile 0::

   E     = max over j of w_j.e
   out_j = (rne(w_j.m_re, E - w_j.e), rne(w_j.m_im, E - w_j.e))        value out_j * 2^(E-15)

E goes into the layer's header beat, and out_j into its data beats.


Tile microarchitecture
======================

Chain ports
-----------

Every tile port is registered inside the tile, so each hop between tiles is flop to flop.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - Synchronous core reset, active low, synchronized by the top. The tile registers it once.
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - Scan shift enable and test mode.
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - Scan chains, stitched by the flow. ``scan_out`` is tied to 0 in the RTL.
   * - ``dn_in_valid``
     - 1
     - in
     - Element valid.
   * - ``dn_in_kind``
     - 2
     - in
     - 0 row, 1 forward, 2 readout. Code 3 is not sent.
   * - ``dn_in_start``
     - 1
     - in
     - Group start mark, on the first element of the group's first row only.
   * - ``dn_in_first``, ``dn_in_last``
     - 1 each
     - in
     - First and last element of a vector.
   * - ``dn_in_tag``
     - 4
     - in
     - Layer (0 to 7) for forward vectors, row index (0 to N-1) for readout vectors, 0 for rows.
   * - ``dn_in_data``
     - 32
     - in
     - Complex Q1.15 element or CF mantissas.
   * - ``dn_in_exp``
     - 5
     - in
     - CF exponent, 0 for rows and readout vectors.
   * - ``dn_out_*``
     - as ``dn_in_*``
     - out
     - The same fields to tile k+1. Tile N-1 drives the factor collector.
   * - ``up_in_valid``, ``up_in_first``, ``up_in_last``
     - 1 each
     - in
     - From tile k+1. Tied to 0 at tile N-1.
   * - ``up_in_layer``
     - 3
     - in
     - Layer.
   * - ``up_in_data``, ``up_in_exp``
     - 32, 5
     - in
     - CF mantissas and exponent.
   * - ``up_out_*``
     - as ``up_in_*``
     - out
     - The same fields to tile k-1. Tile 0 drives the weight aligner.

A vector is contiguous, one element per cycle from first to last. A tile learns its index as
k = N - (length of the row vectors it receives), counting each row from its first to its last flag, so
it needs no index port. Every group begins with N rows, so the index is known before any forward or
readout vector arrives.

Boundary cell and reciprocal square root
----------------------------------------

The boundary cell forms a2 from three squarers, normalises it by an even shift 2e so that the square
root shifts by e, and reads the seed y0 from a 192-entry table indexed by the top eight bits of m (64
to 255, because m >= 2\ :sup:`30`). The table is generated by ``model/gen_seed_rom.py`` into
``rtl/qrd_rsqrt_seed.v``. Its entries run from 65,281 at index 64 down to 32,800 at index 255. One
Newton step y1 = y0 (3 - mn y0\ :sup:`2`) / 2 follows as three serial multiplies (t1, t2, y1), and four
multipliers then form r_kk', c, s_re and s_im in parallel.

The seed alone is within 3.9 x 10\ :sup:`-3` (relative) of 2\ :sup:`15` / sqrt(m / 2\ :sup:`32`). After
the Newton step, y1 is within 4.6 x 10\ :sup:`-5` of it for every m, including the truncation of m to
mn. r_kk', c and s are therefore within 3 LSB of their exact values. These bounds describe accuracy
only. Verification compares with the model bit for bit.

A zero vector (r_kk = 0 and x_k = 0) gives c = 1 (32768), s = 0, r_kk' = 0 and the largest reciprocal
(65535, 15), so the rotation is the identity and nothing is divided by zero. Every tile below tile 0
meets this case at the first loading rows of every group, because their cleared row and the incoming
element are both zero. c = 32768 needs one bit more than Q1.15, so c is an unsigned 17-bit value.

In the solves the boundary cell is otherwise idle, and two of its output multipliers serve the
reciprocal multiplies. The s_re and s_im multipliers form y_k for the forward solve, and the r_kk' and c
multipliers form w_k for the back-substitution, so the two never compete for a cycle.

Rotator and solve lanes
-----------------------

The rotator takes one element per cycle. It has twelve real multipliers (ten if the three-multiplier
complex product is used) and the three-term sums of the four formulas. r_kj is read when its element
enters the rotator and written when the rounded result leaves, and the next row's element j arrives 16
cycles later.

In the solves, the rotator's multipliers form two complex multiply lanes.

* The forward lane forms p = conj(r_kj) y_k for each element of a forward vector, aligns and subtracts
  it from h_j (64 bits), and normalises the difference into h'_j.
* The back lane forms r_kj w_j for each element of an up vector, shifts it left by w_j.e and adds it to
  a 68-bit accumulator. This width holds 15 terms of up to 2\ :sup:`62` and the subtraction from
  y_k 2\ :sup:`15+e`.

A forward vector of one layer and an up vector of an earlier layer can pass a tile at the same time,
and the separate lanes let them. One accumulator serves, because up vectors arrive at least 16 cycles
apart and a vector's sum is finished before the next vector's first product reaches it.

A normaliser can take its exponent from a leading-sign count of D, but its result must equal the
definition in two edge cases. A part that rounds up to 32768 needs the next exponent, and a part just
below -32768 can round to -32768 and fit one exponent lower than its leading-sign count suggests.
Every candidate is rounded from D itself, not from another candidate, to avoid double rounding.

y store, up delay line and readout
----------------------------------

The y store holds y_k[l] for the eight layers (8 x 37 bits). A forward vector with tag l writes entry
l, and the back lane reads entry l when the up vector of layer l finishes its sum.

The up delay line passes w_(N-1) to w_(k+1) from ``up_in`` to ``up_out`` in |up_delay| cycles, which
is the time the back lane needs from the last incoming element to w_k. w_k therefore leaves in the
cycle after w_(k+1), and the vector stays contiguous (N-k elements in N-k cycles). The delay line moves
the last flag from w_(k+1) to w_k. At tile N-1 the output is w_(N-1) alone, with first and last both
set.

For a readout vector whose tag equals k, the tile replaces element j at the down output by 0, (r_kk, 0)
or r_kj. Other readout vectors pass through the same delay as every down vector.

Schedules
---------

Cycle 0 is the cycle in which the vector's first element is on the tile's input port. A stage listed at
cycle c does its work in cycle c, with its inputs held in registers, and its result is held from cycle
c + 1. Rows, forward vectors and readout vectors all leave with the same down latency V =
|down_latency| (first element on ``dn_in`` to first element on ``dn_out``), and the forward path pads
to it.

**Diagonal recurrence.** The loop from r_kk to the next row's a2 must close within the 16-cycle
interval between rows.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Stage
     - Work
     - Cycle
   * - input register
     - x_k and the start mark held
     - |bc_input|
   * - square
     - r\ :sup:`2`, xr\ :sup:`2`, xi\ :sup:`2` (r is 0 after a start mark)
     - |bc_square|
   * - sum
     - a2 and its zero test
     - |bc_sum|
   * - count
     - lzc32 and e
     - |bc_lzc|
   * - shift
     - m, idx and mn
     - |bc_shift|
   * - seed
     - y0 from the table
     - |bc_seed|
   * - Newton t1
     - rne(y0 y0, 15)
     - |bc_t1|
   * - Newton t2
     - rne(mn t1, 16) and t3
     - |bc_t2|
   * - Newton y1
     - rne(y0 t3, 16), limited to 65535
     - |bc_y1|
   * - outputs
     - r_kk', c, s_re, s_im, (m_r, f), zero-vector override
     - |bc_out|
   * - written
     - r_kk', m_r, f, c and s held
     - |bc_ready|
   * - next row
     - square stage reads r_kk
     - |bc_next|

The recurrence occupies |recurrence_cycles| cycles, from the square stage reading r_kk to r_kk' being
written, against the limit of 16.

**Hop.** Element x_j with j = k+1+i is on the input port at cycle 1 + i. The table is for i = 0.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Stage
     - Work
     - Cycle
   * - input register
     - x_(k+1) held
     - |rot_input|
   * - delay line
     - x_(k+1) waits for c and s
     - |rot_wait|
   * - products
     - twelve real products, r_k(k+1) read
     - |rot_products|
   * - sums
     - the four three-term sums
     - |rot_sums|
   * - round
     - rne 15 and sat16, r_k(k+1) written, x'_(k+1) into the output register
     - |rot_round|
   * - output
     - x'_(k+1) on ``dn_out``
     - |rot_out|

The hop, from x_(k+1) on the input port to x'_(k+1) on the output port, is |hop_cycles| cycles against
the limit of 22, and V = |down_latency| against the limit of 23.

**Forward solve.** h_k is on the input port at cycle 0, and h_j with j = k+1+i at cycle 1 + i.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Stage
     - Work
     - Cycle
   * - reciprocal
     - h_k.m times m_r on the s multipliers
     - |fw_recip|
   * - normalise
     - y_k
     - |fw_norm|
   * - store
     - y_k held and written to y_k[l]
     - |fw_store|
   * - products
     - conj(r_kj) y_k in the forward lane
     - |fw_products|
   * - subtract
     - alignment and D
     - |fw_subtract|
   * - normalise
     - h'_j
     - |fw_renorm|
   * - pad
     - delay to the common down latency
     - |fw_pad|
   * - output
     - h'_j on ``dn_out``
     - |fw_out|

**Back-substitution.** The up vector has n = N-1-k elements, and element u (u = 0 to n-1) is on
``up_in`` at cycle u.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Stage
     - Work
     - Cycle
   * - products
     - r_kj w_j.m in the back lane
     - |up_products|
   * - shift
     - by w_j.e
     - |up_shift|
   * - accumulate
     - acc
     - |up_acc|
   * - subtract
     - D from y_k[l] and acc
     - |up_subtract|
   * - normalise
     - t
     - |up_norm|
   * - reciprocal
     - t.m times m_r on the r_kk' and c multipliers
     - |up_recip|
   * - normalise
     - w_k
     - |up_renorm|
   * - output
     - w_k on ``up_out``
     - |up_out|

Element u passes the delay line and is on ``up_out`` at cycle u + D with D = |up_delay|, so w_(k+1)
leaves at n - 1 + D and w_k directly after it. At tile N-1, w_(N-1) is on ``up_out`` |turn_cycles|
cycles after h_(N-1) is on ``dn_in``.

Wake controller and entry clock gate
------------------------------------

One integrated clock gate at the tile's clock entry clocks everything except the reset register, the
chain input registers (``dn_in_*`` and ``up_in_*``) and the wake controller, which stay on the ungated
clock. The gate's enable is the controller's activity output ORed with the tile's reset register, and
its test enable is ``scan_en``.

The controller raises activity while either input register holds a valid element and keeps it for
|wake_hold| cycles after the last one, which covers the longest path from an input register to an
output register, including the cycle that clears the output valid. Because the input registers are
ungated, the first element of a row or an up vector is captured on the free-running clock while the
gate opens, and the gated stages see it in the next cycle. An empty slot lets the gate close once the
previous vector has drained. R, the reciprocal and the y store hold their values while the gate is
closed.


Top
===

Descriptors and the COMMIT queue
--------------------------------

The host programs NOISE, SHIFT, SNAPSHOTS and LAYERS and then writes COMMIT, which checks the settings
and queues them as one descriptor. The queue holds two descriptors. A descriptor leaves the queue and is
attached to a group when the group's first beat on either input stream is accepted, and it stays in the
descriptor register of the group's buffer half until the group is done. Every unit works from its own
group's descriptor, so programming for later groups does not affect a group in flight.

A group's first beat on either input stream is held (ready low) until a descriptor for it is available.
With CTRL.REPEAT set and the queue empty, the last committed descriptor is used again, for as many
groups as arrive. A queued descriptor is always used before the repeated one. The register-level rules
(refusal, COMMIT_ERROR, reset values) are given in *CABASA-QRD interface*, section Registers.

Buffers and port priorities
---------------------------

Group g uses snapshot and channel half g mod 2. A stream accepts a group's beats only when the group
has a descriptor and group g-2 has released that half. The snapshot half is released when the
sequencer has sent the group's last snapshot row, and the channel half when it has sent the last forward
vector. Weight halves and factor slots are taken in turn by starting groups.

Each SRAM has one port, so each buffer has a fixed priority.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 18 16 18

   * - Buffer
     - SRAMs
     - Words x bits
     - Written by
     - Read by
     - Same cycle
   * - snapshot
     - 4 x ``fakeram_256x128``
     - 256 x 512
     - input stage
     - sequencer
     - the read wins, the stream waits
   * - channel
     - 1 x ``fakeram7_128x64``
     - 128 x 64
     - input stage
     - sequencer
     - the read wins, the stream waits
   * - weight
     - 1 x ``fakeram7_128x64``
     - 128 x 64
     - weight aligner
     - output stage
     - the write wins, the output waits
   * - factor
     - 2 x ``fakeram7_64x256``
     - 64 x 512
     - factor collector
     - output stage
     - the write wins, the output waits

The sequencer's reads follow the chain schedule, and the weight and factor writes come from the chain,
which cannot stall. The streams and the output stage have valid/ready handshakes and absorb the wait.
The SRAMs are simulated with models of their own in the testbench tree, because the shipped model of
``fakeram_256x128`` ORs each write into the old word.

Weight path and output stage
----------------------------

The weight aligner collects each up vector from tile 0 (w_(N-1) first) in a one-vector register buffer,
forms E and the aligned elements, and writes them to the weight buffer as N/2 words in element order.
Tile 0 is at the west end of the band and the weight buffer at the east end, so the up output crosses
the band through one pipeline register. The factor collector assembles each readout vector from tile
N-1 into one 512-bit word and writes it to word 16 x slot + i of the factor buffer.

The output stage sends the groups in order. For each group it sends the layers' headers and weights,
then the factor header and rows, as given in *CABASA-QRD interface*, section Output stream. It can start
a group's weights as soon as the first layer is aligned.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Clock
     - Source
     - Period
   * - ``clk``
     - port ``clk``
     - 1.176 ns (850 MHz) in mode ``func``, 10 ns in mode ``shift``
   * - ``axi_clk``
     - clock gate on ``clk``, enabled every other cycle by a toggle register
     - 2.352 ns in mode ``func``

``axi_clk`` is ``clk`` gated every other cycle. A toggle register on ``clk`` drives the enable of an
integrated clock gate, and the generated clock is defined on the gate's output with edges {1 2 5} of
``clk``, so its rising edges coincide with rising edges of ``clk``. The two clocks are synchronous and
exchange data without synchronizers. Pending and status bits live on ``clk``, so a one-cycle event is
not lost between AXI edges, and actions from the AXI side are qualified by the toggle phase, so each
acts in one ``clk`` cycle. ``s_axi_aclken`` is a registered copy of the toggle phase, high in the ``clk``
cycle that ends at a rising edge of ``axi_clk``.

In mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) the test enable of the divider's clock gate is
held high by ``test_mode``, so ``axi_clk`` equals ``clk`` and every register shifts on ``clk``. Every
other clock gate has ``scan_en`` on its test enable. Uncertainty is 35 ps for setup and 8 ps for hold on
every clock, with 5% OCV on cells and nets. Setup is timed at SS (0.63 V, 100 C), hold at SS and FF.


Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and asynchronous
at the pins, pass two-stage synchronizers clocked by ``clk`` (which always runs) and then act
synchronously, because ASAP7's scan flops have no asynchronous reset. The top drives every tile's
``rst_n`` from one register after the synchronizer, and each tile registers it once more.

* The toggle register of the divider is cleared only while both synchronized resets are asserted, so a
  reset of one domain does not stop the other domain's clock.
* The AXI-domain reset is held until ``axi_clk`` has given two rising edges with the divider running,
  so every AXI register sees an edge in reset, also when both resets were asserted.
* Every clock gate's enable is ORed with its domain's synchronized reset (in a tile, with the tile's
  reset register), so gated registers are clocked during reset. The reset registers and the wake
  controllers are ungated.

Minimum length
--------------

Each reset must be held low for at least 8 ``clk`` cycles, alone or together with the other. The reset
must still be asserted at the pin when it has reached every register it clears, so that at its release
the whole domain is in its reset state and the release then travels the same path in the same order.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Core (cycles)
     - AXI (cycles)
   * - first synchronizer stage resolving a metastable sample
     - 1
     - 1
   * - two synchronizer stages
     - 2
     - 2
   * - distribution register (core) or AXI reset hold register (AXI)
     - 1
     - 1
   * - tile reset register
     - 1
     -
   * - clock gate latch opening on the reset
     - 1
     -
   * - gated flops and SRAM wrapper controls taking the reset
     - 1
     -
   * - two rising edges of ``axi_clk``
     -
     - 4
   * - total
     - 7
     - 8

Both resets use the larger figure, so one rule serves both and its test.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Returns to reset
     - Untouched
   * - ``rst_n`` alone
     - Within a few cycles of the synchronized reset every core unit is idle. Groups in flight and
       partly received groups are dropped, the descriptor queue and the repeated descriptor are
       emptied, IRQ_STATUS, DONE_COUNT and the group sequence number clear, and the tiles' valid bits
       clear. The stream handshakes drop as given in *CABASA-QRD interface*, section Resets.
     - AXI registers (CTRL, IRQ_ENABLE, NOISE, SHIFT, SNAPSHOTS, LAYERS) and AXI transfers, which go on
       being served. ``axi_clk`` keeps running.
   * - ``axi_rst_n`` alone
     - CTRL, IRQ_ENABLE, NOISE, SHIFT, SNAPSHOTS and LAYERS return to their reset values. A transfer in
       progress is abandoned without a response, and the AXI ready outputs are low during the reset.
     - Queued descriptors, groups in flight, IRQ_STATUS, STATUS and the streams. ``clk`` keeps running.
   * - both
     - Everything above. ``axi_clk`` stops while both synchronized resets are asserted and restarts when
       either ends.
     -

R, the y store and the buffer contents need no reset, because the start mark clears R at the next group
and nothing reads a buffer word before its group has written it.


Floorplan
=========

The top is two columns of N/2 tiles over a south band that holds the SRAMs and control. The chain runs
up the west column (tile 0 at the bottom) and down the east column, whose tiles are mirrored about the
x axis, so tile N-1 sits at the bottom of the east column. A strip above the columns carries the turn
from tile N/2-1 to tile N/2. Input streams enter on the west edge, the output stream leaves on the east
edge, and AXI, clock, resets and test pins are on the south edge.

Tile
----

The tile is about 25,000 cells at an average of about 0.12 um\ :sup:`2` (with its flops counted as scan
flops), which is 3,000 um\ :sup:`2`. Placement buffering and the clock tree add about 8%, giving
3,240 um\ :sup:`2`, and at 60% utilization the tile needs 5,400 um\ :sup:`2`. It is planned at
100 x 55 um (5,500 um\ :sup:`2`, 59% utilization) on M1 to M6, to be revised after trial synthesis.

The tile is wide and short, so the chain crosses its 55 um height and the 100 um edges have room for
the pins. All chain and scan pins are on the north and south edges on M5. The south edge carries ``dn_in_*`` (47 pins), ``up_out_*`` (43),
``scan_in`` (8), ``clk``, ``rst_n``, ``scan_en`` and ``test_mode``, 102 pins in all. The north edge
carries ``dn_out_*``, ``up_in_*`` and ``scan_out``, 98 pins. Every south chain pin has its north partner
at the same x on the same M5 track, so wires run straight across the channel. At a pitch of 0.48 um
(ten M5 tracks) the pins of one edge take about 50 um of the 100 um. The clock pin is at the middle of
the south edge, so both columns see it at the same distance from the central channel.

Die
---

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Width
     - um
   * - west margin, for the input pins' wiring and the power ring
     - 10
   * - west tile column
     - 100
   * - central channel, for the clock trunk
     - 10
   * - east tile column
     - 100
   * - east margin
     - 10
   * - die width
     - 230

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Height
     - um
   * - south band
     - 90
   * - channel between the band and the first tile row
     - 10
   * - eight tile rows
     - 8 x 55 = 440
   * - seven channels between tile rows (the limit is 10 um)
     - 7 x 10 = 70
   * - north strip for the turn and the top clock branches
     - 10
   * - die height
     - 620

South band
----------

The SRAM pins are all on one edge of each macro (the west edge in R0), so macros are paired with their
pins facing a shared channel of 15 um, which holds the logic against the pins and rows for the tap
cells. Backs of neighbouring pairs abut. The band is as tall as a snapshot bank plus a 3 um keep-out
above and below (84 + 2 x 3 = 90 um).

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Part
     - Contents
     - Width (um)
   * - west group
     - Four snapshot banks (16.72 x 84 um) in two pairs, each pair mirrored about its 15 um pin channel,
       and the channel buffer (16.72 x 21.6 um) with its pins facing the middle. The input stage sits in
       the pin channels.
     - 5 x 16.72 + 2 x 15 = 113.6
   * - middle
     - Sequencer, descriptor queue, register block, weight-path register, clock root and reset logic.
     - 30.9
   * - halos beside the middle
     - 2 um on each side
     - 4
   * - east group
     - Two factor banks (33.25 x 46.8 um) facing a 15 um pin channel, with the weight buffer
       (16.72 x 21.6 um) stacked on one of them (46.8 + 21.6 = 68.4 um of 84). The output stage and
       the factor collector sit in the pin channel.
     - 2 x 33.25 + 15 = 81.5
   * - band width
     -
     - 230

The middle (about 2,780 um\ :sup:`2`) and the three pin channels (about 2,300 um\ :sup:`2` of rows)
together exceed the 2,400 um\ :sup:`2` that the top's 12,000 cells need at 60%. The west group lies
under tile 0 and beside the west-edge input pins, and the east group under tile N-1 and beside the
east-edge output pins.


Clock tree
==========

The clock root is the ``clk`` pin at the middle of the south edge. A trunk climbs the central channel
to one tap point at mid-height of the tile array (about 355 um above the south edge). From the tap,
equal branches form an H-tree over the two columns and run along the inter-tile channels and the north
strip to the 16 tile clock pins, so neighbouring tiles share most of their path and on-chip variation on
the unshared part stays small. Padding that equalizes near and far tiles is placed on the shared trunk,
never in a single tile's branch.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget (slow corner)
     - Limit
   * - tile clock pin to flop, including the entry gate
     - 180 to 240 ps
   * - root to tile clock pin
     - at most 355 ps, every pin within 20 ps of the others
   * - root to any tile flop
     - at most 595 ps
   * - skew inside a tile
     - 80 ps
   * - skew across the hierarchy
     - 100 ps

Flops in two tiles differ by at most the 60 ps window plus 20 ps between pins, 80 ps in all, which
leaves 20 ps of the 100 ps for variation. The top's own registers and SRAM clock pins are balanced to
the tiles' flops (515 to 595 ps from the root), not to the tile pins. The chain ports' hold is closed
with the derated difference between neighbouring tiles, which the flat timing run measures.


Power grid
==========

The tile's grid has M1 and M2 rails under the cell rows and straps on M5 and M6, and its supply pins are
its M6 straps. The top's grid carries M8 and M9 straps fed from a bump array, and reaches the tile pins
and the SRAMs' supply pins through via stacks on M7. The 3% static drop per rail is split into 1%
inside the tile and 2% at the top, because the two drops add. The analysis counts 5 mW for each SRAM
and takes the cells' power from the activity of the workload run.


Scan
====

The design has full scan with eight chains per tile. At the top, chain c enters at ``scan_in[c]``,
passes through chain c of tile 0, tile 1 and so on to tile N-1, then through segment c of the top's own
registers, and leaves at ``scan_out[c]``. Each tile's ``scan_in`` pins are on its south edge and its
``scan_out`` pins on its north edge at the same x, so the chains follow the data chain through the
mirrored east column. Every clock gate takes ``scan_en`` on its test enable, and ``test_mode`` puts
``axi_clk`` on ``clk``. Shift runs at 100 MHz. A scan shift simulation flushes every chain.


Clock gating and idle power
===========================

At least 95% of flops must be behind clock gates, and idle standard-cell power must be at most 15% of
full load. Each tile has its entry gate, and register banks in the tile and the top have their own gates
on their load enables. In a tile about 100 flops stay on the ungated clock (the reset register, 47
down-input flops, 43 up-input flops and the wake controller), which is under 5% of the tile's flops
once the tile has more than 2,000. The gated-flop share is measured on the netlist.

Idle means no group in flight with ``clk`` running. Every tile gate is then closed, and what remains is
the tree up to the gates, the ungated flops, the top's synchronizers and divider, and leakage. Full load
is the activity of the sustained workload run.


Tile port budgets
=================

Every tile port is registered inside the tile, so a tile-to-tile path runs from a flop in tile k through
its output pin, across a channel of at most 10 um, to a flop behind the input pin of tile k+1. The
budgets are measured from the mean clock arrival at the tile's registers, so each tile's own clock
spread is inside its own timing.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Setup along one hop
     - ps
   * - clock period
     - 1,176
   * - setup uncertainty
     - -35
   * - sending tile, register clock to output pin (clock-to-Q and output buffer, about 100 ps)
     - -200
   * - channel wire and the difference between neighbouring tiles' clock pins (20 ps)
     - -35
   * - receiving tile, input pin to register setup
     - 906

The output budget of 200 ps is the one that matters, since each output is driven straight from a flop.
The receiving side gets the rest because its input registers sit close to the pins. The turn between
tile N/2-1 and tile N/2 runs about 130 um in the north strip and is buffered in the top. Its wire delay
exceeds the 35 ps of a channel, which the receiving tile's input paths, far shorter than 906 ps, absorb.

For hold, each tile stands alone. An input port's data is taken to arrive at the mean register clock
(0 ps), and each input path must meet hold against its own capturing flop without credit for the
sending tile's clock-to-output. This is safe because the sender's clock-to-output at the fast corner is
longer than the 20 ps by which a neighbour's clock pin can lead.
