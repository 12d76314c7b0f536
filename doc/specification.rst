=========================
CABASA-QRD specification
=========================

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
     - Four ``fakeram_256x128`` side by side, 256 words of 512 bits. A word holds one snapshot, and
       the two halves hold 128 snapshots each.
   * - channel buffer
     - One ``fakeram7_128x64``. Each half has eight slots of eight words, one slot per channel vector.
   * - descriptor queue
     - Two committed descriptors {NOISE, SHIFT, S, L} waiting for their groups, and one descriptor per
       buffer half for the groups in flight.
   * - sequencer
     - Loading-row generation, the group schedule and the feed into tile 0.
   * - weight aligner
     - One-vector buffer on tile 0's up output. It aligns each weight vector to its largest exponent.
   * - weight buffer
     - One ``fakeram7_128x64`` with two halves of eight slots of eight words.
   * - factor collector and buffer
     - Collects tile N-1's readout vectors into two ``fakeram7_64x256`` side by side. A 512-bit word
       holds one row of R, and the 64 words form four group slots of 16 words.
   * - output stage
     - The output stream. For each group it sends the weights, then the factor rows.
   * - register block
     - AXI4-Lite slave on ``axi_clk`` with configuration, status and interrupt.
   * - clock and reset
     - The ``axi_clk`` divider and its clock gate, the reset synchronizers and the AXI reset hold.

What is seen at the ports and registers is given in *CABASA-QRD interface*. The Python model
``model/qrd_model.py`` is the bit-exact reference for every value in this document, and the RTL must
agree with it bit for bit.

Status
------

The RTL is frozen at N = 12, as it stands in ``rtl/`` in the revision that carries this statement.
Later changes are made only as ECOs. An ECO is a script that acts on the frozen database and a patch
under ``eco/``, which ``make`` applies to a copy, and it is signed off with a configuration of its own.
The tile's area and outline at this N are given in section Floorplan.

Beam count
----------

The beam count N is the tile count, the vector length at tile 0 and the number of loading rows. It is
set in ``rtl/qrd_params.vh`` (```define QRD_N 12``), which the top and the tile both include, and the
tile is instantiated with no parameter override. The RTL and the model are written for N up to 16,
and N must be 12, 14 or 16. It must be even, because the array has two columns of N/2 tiles and a
stream beat carries two samples.

N = 12 was chosen from trial synthesis at N = 16, recorded in *Trial synthesis and the beam count*.
The tile came to 33,094 cells and 4,852 flops and the top's own logic to 12,966 cells, so 12 tiles
and the top come to 410,094 cells, nearest the planned 410,000 of the three even values. The snapshot
interval stays at 16 cycles and every memory keeps its size, so the buffers are only partly used (see
Buffers and port priorities). Widths below hold for N up to 16.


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

Every tile delays every down vector by the same V = 20 cycles, so vectors that enter tile 0 at least
16 cycles apart stay at least 16 cycles apart at every tile and never overlap. Rows and forward
vectors lose one element per tile (tile k receives N-k elements), while readout vectors keep N
elements at every tile.

Within a slot the sequencer reads snapshot macro m in slot cycle 3m + 2 (each macro holds N/4 samples)
and channel word w in slot cycle 2w + 2, and the vector's elements are on tile 0's down input from
slot cycle 6 on.

Empty slots
-----------

A snapshot row is sent only when its snapshot is completely written into the snapshot buffer, and a
forward vector only when its channel vector is completely written into the channel buffer. When the
next vector in order is not ready, its slot stays empty and the order is kept. The following slot
tries the same vector again. An empty slot reaches the tiles as 16 cycles with valid low, which is a
no-operation at every tile. The results of a group therefore do not depend on pauses in the input
streams, only its timing does.

Loading rows need no buffer data, so the first N slots (192 cycles) give the snapshot stream a head
start. At full rate the stream fills a snapshot every 6 cycles and the array takes one every 16, so
no slot stays empty.

Starting the next group
-----------------------

The sequencer starts group g (sends its first loading row) when all of the following hold.

* The first snapshot beat of group g has been accepted.
* A weight-buffer half and a factor-buffer slot are free.
* Every vector of group g-1 has been sent, and the last weight of group g-1 has left tile 0.

The last condition protects R. Each tile clears its row at the start mark, and the back-substitution of
group g-1 reads R at every tile until its last weight has left tile 0. The second condition exists
because the chain cannot stall. Output back-pressure can therefore hold the next group, but never a
group in flight. A weight half is freed when the output stage has read the last weight word of its
group, and a factor slot when it has read the last factor word.

Why the readout follows the forward vectors
-------------------------------------------

Forward vectors and readout vectors both need R final at each tile, and both follow the last row on the
row schedule, so R is final when they arrive. The forward vectors go first because they start the
back-substitution, whose round trip up the chain decides when the next group can start. The N readout
slots then overlap with the back-substitution climbing the chain and cost no group time. Sending the
readout first would delay every forward vector by N slots (192 cycles) and lengthen the group
interval by as much.

Latency and throughput
----------------------

With both input streams at full rate and the output always ready, a lone group of S = 96 and L = 4
has its last weight beat on the output stream 2,182 cycles after its first snapshot beat is accepted,
and 2,280 cycles at N = 14 or 2,381 at N = 16 (the lone run built at those beam counts, run 024).
The lone run of the top testbench checks the figure at N = 12 exactly, and at most 2,450.

When the next group's data are already buffered, groups follow each other at the interval::

   16 (N + S + L - 1) + (N - 1) (V + D) + 24 + (N - 1) + 10

The first term brings the last forward vector to tile 0, counted from the group's first loading row,
and (N - 1) V brings it to tile N-1. There the first weight leaves after 24 cycles, (N - 1) D brings
it up to tile 0, and w_0 follows N - 1 cycles later. The next group's first row is on tile 0's down
input 10 cycles after w_0 is on tile 0's up output. With V = 20 and D = 11 (section Schedules) and
N = 12, S = 96 and L = 4 this is 2,162 cycles. It is the figure ``group_cycles`` of the sustained
workload run, the mean interval between last weight beats, whose goal is at most 2,500 cycles. The
input streams deliver such a group in 6 x 96 = 576 cycles, so they never limit the rate.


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
multipliers then form r_kk', c, s_re and s_im in parallel. Every multiplier in the tile is split in
two registered half products (the low eight bits of one operand and the rest), which are added in
the next stage.

The seed alone is within 3.9 x 10\ :sup:`-3` (relative) of 2\ :sup:`15` / sqrt(m / 2\ :sup:`32`). After
the Newton step, y1 is within 4.6 x 10\ :sup:`-5` of it for every m, including the truncation of m to
mn. r_kk', c and s are therefore within 3 LSB of their exact values. These bounds describe accuracy
only. Verification compares with the model bit for bit.

The clamps min(., 65535) on y1 and max(0, .) on t3 never bind for a normalised input. After the even
shift, bit 31 or bit 30 of m is set, so mn lies in 16,384 to 65,535, the index in 64 to 255 and y0
is at most 65,281. Each seed is rounded at the middle of its interval of mn and is within 3.9 x
10\ :sup:`-3` anywhere in it, so mn y0\ :sup:`2` / 2\ :sup:`31` stays within 0.8% of 2\ :sup:`15` and t2 is at most 33,020,
about a third of 3 x 2\ :sup:`15`. In exact arithmetic the Newton step from y0 = y (1 + d), with y =
2\ :sup:`15` / sqrt(mn / 2\ :sup:`16`) at most 65,536, gives y (1 - 3d\ :sup:`2`/2 - d\ :sup:`3`/2), which never exceeds y.
At mn = 16,384, where y = 65,536, the seed's error keeps the step 1.5 units below 65,536, so only
the roundings of t1, t2 and y1 could reach the clamp, and the evaluation below shows that they do
not. A zero vector reads index 0, for which the table gives 0, so t2 and y1 are 0 before the
override replaces the results. Evaluated over all 49,152 values of mn (16,384 to 65,535), the
model's boundary cell gives at most 65,534 for y1 and at least 65,284 for t3. The clamps are kept in
the formulas as bounds. The RTL still holds both comparisons. They never act, cost a few cells and
leave two coverage branches unreached. A checker bound into the boundary cell fails every testbench
run in which either clamp acts on a live row slot.

A zero vector (r_kk = 0 and x_k = 0) gives c = 1 (32768), s = 0, r_kk' = 0 and the largest reciprocal
(65535, 15), so the rotation is the identity and nothing is divided by zero. Every tile below tile 0
meets this case at the first loading rows of every group, because their cleared row and the incoming
element are both zero. c = 32768 needs one bit more than Q1.15, so c is an unsigned 17-bit value.

In the solves the boundary cell is otherwise idle, and its multipliers serve the reciprocal
multiplies. The xr\ :sup:`2` and xi\ :sup:`2` squarers form h_k m_r for the forward solve, and the
s_re and s_im multipliers form t m_r for the back-substitution. A row mode, set by a row head and
cleared by the next forward or readout head, hands the s multipliers over. Rows and the
back-substitution never meet in a tile, because the next group starts only after the last weight has
left tile 0.

Rotator and solve lanes
-----------------------

The rotator takes one element per cycle. It has twelve real multipliers and the three-term sums of the
four formulas. r_kj is read from the row store one stage before its products and written when the
rounded result is formed, and the next row's element j arrives 16 cycles later.

In the solves, the rotator's multipliers form two complex multiply lanes.

* The forward lane uses the products of s with r, with y_k in place of s. It forms
  p = conj(r_kj) y_k for each element of a forward vector, aligns and subtracts it from h_j (64 bits),
  and normalises the difference into h'_j.
* The back lane uses the products of s with x, with r_kj in place of s and w_j in place of x. It forms
  r_kj w_j for each element of an up vector, shifts it left by w_j.e and subtracts it from a 68-bit
  accumulator that starts at y_k 2\ :sup:`15+e`. This width holds 15 terms of up to 2\ :sup:`62`
  and y_k 2\ :sup:`15+e`.

A forward vector of one layer and an up vector of an earlier layer can pass a tile at the same time,
and the separate lanes let them. Readout vectors pass the rotator with constant coefficients, c = 1 and
s = 0 to keep the element, or c = 0 and s = -1 to put r_kj in its place.

A normaliser takes its exponent from the bit length of the larger component, but its result must equal
the definition in two edge cases. A part that rounds up to 32768 needs the next exponent, and a part
just below -32768 can round to -32768 and fit one exponent lower. The normaliser therefore rounds at
the three candidate positions from one window of D with guard and sticky bits, to avoid double
rounding, and keeps the smallest exponent that fits. It takes three stages, the last one
combinational into the next register.

y store, up delay line and readout
----------------------------------

The y store holds y_k[l] for the eight layers (8 x 37 bits). A forward vector with tag l writes entry
l, and the back lane reads entry l with the first element of the up vector of layer l.

The up delay line passes w_(N-1) to w_(k+1) from ``up_in`` to ``up_out`` in D = 11 cycles, which is
the time the back lane needs from the last incoming element to w_k. w_k therefore leaves in the cycle
after w_(k+1), and the vector stays contiguous (N-k elements in N-k cycles). The last flag moves from
w_(k+1) to w_k. At tile N-1 the output is w_(N-1) alone, with first and last both set.

For a readout vector whose tag equals k, the tile replaces element j at the down output by 0, (r_kk, 0)
or r_kj. Other readout vectors pass through the same delay as every down vector.

Schedules
---------

Stages are counted from the input register. The first element of a vector is in the input register
(stage 0) in the cycle after it was on the input port, and element p of the vector is in stage t in
cycle t + p. A stage does its work with its inputs held in registers, and its result is held in the
next stage. Every down vector leaves V = 20 cycles after it entered, from first element on ``dn_in``
to first element on ``dn_out``. Rows and forward vectors load the output register in stage 17, and
their first output element is their element 1. Readout vectors pass one stage later and load it in
stage 18, because they keep their element 0.

**Diagonal recurrence.** The loop from r_kk to the next row's a2 must close within the 16-cycle
interval between rows. Stages of the row's element x_k:

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Stage
     - Work
     - Unit
   * - 0
     - x_k and the start mark held, r_kk read, r\ :sup:`2`, xr\ :sup:`2` and xi\ :sup:`2` as half
       products
     - squarers
   * - 1
     - a2, with r\ :sup:`2` dropped after a start mark
     - sum
   * - 2
     - even shift 2e, e and the zero test
     - count and shift
   * - 3
     - y0 from the table at idx, mn
     - seed
   * - 4 to 5
     - t1 = rne(y0 y0, 15)
     - Newton
   * - 6 to 7
     - t2 = rne(mn t1, 16) and t3
     - Newton
   * - 8 to 9
     - y1 = rne(y0 t3, 16)
     - Newton
   * - 10
     - products for r_kk', c, s_re and s_im (x_k taken again from the element line)
     - scale
   * - 11
     - sums with half a unit at the rounding place
     - scale
   * - 12
     - shift, ties to even, clamps and zero-vector override. r_kk', m_r and f written, c and s
       loaded into the rotator
     - scale
   * - 16
     - the next row's stage 0 reads r_kk
     -

The recurrence takes 13 cycles (stages 0 to 12) against the limit of 16.

**Rotation.** Stages of element x_j, j = k+p, p >= 1:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - 0
     - x_j held in the input register
   * - 1 to 11
     - element line, while the boundary cell forms c and s
   * - 12
     - r_kj read into the lane register (0 after a start mark)
   * - 13
     - twelve real products
   * - 14
     - the four three-term sums, rne 15 and sat16, r_kj written, x'_j held
   * - 15 to 16
     - hold
   * - 17
     - x'_j into the output register
   * - 18
     - x'_j on ``dn_out``

The hop, from x_j on the input port to x'_j on the output port, is 19 cycles against the limit of 22,
and V = 20 against the limit of 23.

**Forward solve.** Stages of h_k, then of each later element h_j:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Element
     - Stage
     - Work
   * - h_k
     - 7
     - h_k.m times m_r on the squarers
   * - h_k
     - 8
     - sums
   * - h_k
     - 9 to 11
     - normalise into y_k
   * - h_k
     - 12
     - y_k held, written to y_k[l] and loaded into the forward lane
   * - h_j
     - 11
     - r_kj read
   * - h_j
     - 12
     - conj(r_kj) y_k products in the forward lane
   * - h_j
     - 13
     - sums
   * - h_j
     - 14
     - alignment and D
   * - h_j
     - 15 to 17
     - normalise into h'_j, into the output register
   * - h_j
     - 18
     - h'_j on ``dn_out``

The forward path has the latency of the row path without padding.

**Back-substitution.** The up vector has n = N-1-k elements, and element u (u = 0 to n-1) is on
``up_in`` in cycle u, so its stage t is in cycle u + 1 + t.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Element
     - Stage
     - Work
   * - every u
     - 0
     - r_kj w_j.m half products in the back lane (r_kj loaded one cycle ahead)
   * - every u
     - 1
     - lane sums
   * - every u
     - 2
     - shift by w_j.e and subtract from the accumulator
   * - every u
     - 9
     - passing element into the output register from the delay line
   * - last
     - 3 to 5
     - normalise into t
   * - last
     - 6
     - t.m times m_r on the s multipliers
   * - last
     - 7
     - sums
   * - last
     - 8 to 10
     - normalise into w_k, into the output register

Element u is on ``up_out`` in cycle u + D with D = 11, so w_(k+1) leaves in cycle n + 10 and w_k in
cycle n + 11, directly after it. At tile N-1 the forward vector of length 1 starts the back lane
with an empty element in stage 12 of h_(N-1), and w_(N-1) is on ``up_out`` 24 cycles after h_(N-1)
was on ``dn_in``.

Wake controller and entry clock gate
------------------------------------

One integrated clock gate at the tile's clock entry clocks everything except the reset register, the
chain input registers (``dn_in_*`` and ``up_in_*``) and the wake controller, which stay on the ungated
clock. The gate's enable is the controller's activity output ORed with the tile's reset register, and
its test enable is ``scan_en``.

The controller raises activity while either input register holds a valid element and keeps it for 24
cycles after the last one. This covers the longest path from an input register, the turn at tile N-1,
whose up output register is loaded in stage 22 of h_(N-1) and its valid cleared in stage 23. Because
the input registers are ungated, the first element of a row or an up vector is captured on the
free-running clock while the gate opens, and the gated stages see it in the next cycle. An empty slot
lets the gate close once the previous vector has drained. R, the reciprocal and the y store hold their
values while the gate is closed.


Top
===

Descriptors and the COMMIT queue
--------------------------------

The host programs NOISE, SHIFT, SNAPSHOTS and LAYERS and then writes COMMIT, which checks the settings
and queues them as one descriptor. The queue holds two descriptors. A descriptor leaves the queue and is
attached to a group when the group's first beat on either input stream is accepted, and it stays in the
descriptor register of the group's buffer half until the group is done. The first beat, the departure
and the group's descriptor are decided at the same ``clk`` edge, from the queue and CTRL.REPEAT as they
stood before it. While the half waits for its group, its descriptor register copies the queue head in
the cycle after the head or the half changes, so it holds what the first beat sees, and the queue's
fill level drops at the edge that accepts the beat. Every unit works from its own
group's descriptor, so programming for later groups does not affect a group in flight.

A group's first beat on either input stream is held (ready low) until a descriptor for it is available.
With CTRL.REPEAT set and the queue empty, the last committed descriptor is used again, for as many
groups as arrive. A queued descriptor is always used before the repeated one. The register-level rules
(refusal, COMMIT_ERROR, reset values) are given in *CABASA-QRD interface*, section Registers.

Buffers and port priorities
---------------------------

Group g uses snapshot and channel half g mod 2. A stream accepts a group's beats only when the group
has a descriptor and group g-2 has released that half. Both buffers' halves are released together, at
the start of the slot after the group's last forward vector, once its buffer reads have been issued.
Weight halves and factor slots are taken in turn by starting groups.

The words are laid out for N up to 16, so with N = 12 part of each buffer is unused.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Buffer
     - Layout with N = 12
   * - snapshot
     - Snapshot i of half h is word 128 h + i in all four macros. Macro m holds elements 3m to 3m+2
       in bits [95:0], and bits [127:96] are written as 0. For other N each macro holds
       P = (N + 3) / 4 elements, macro m from element Pm on, so at N = 14 macro 3 holds the last two.
   * - channel
     - Word 64 h + 8 l + w holds elements 2w and 2w+1 of layer l. Words 0 to 5 of each eight-word
       slot are used.
   * - weight
     - Word 64 h + 8 l + w holds aligned weights 2w and 2w+1 of layer l, as the channel buffer. Words
       0 to 5 of each slot are used.
   * - factor
     - Row i of slot s is word 16 s + i. Macro 0 holds elements 0 to 7 and bits [127:0] of macro 1
       elements 8 to 11. Bits [255:128] of macro 1 carry no data, and words 12 to 15 of a slot are
       not used.

Each SRAM has one port, so each buffer has a fixed priority.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 16 14 24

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
     - The read wins, and the write waits one cycle in a holding register. The stream never waits.
   * - channel
     - 1 x ``fakeram7_128x64``
     - 128 x 64
     - input stage
     - sequencer
     - The read wins, and the beat waits in a two-entry queue, which holds the stream when full.
   * - weight
     - 1 x ``fakeram7_128x64``
     - 128 x 64
     - weight aligner
     - output stage
     - The write wins, and the output waits.
   * - factor
     - 2 x ``fakeram7_64x256``
     - 64 x 512
     - factor collector
     - output stage
     - The write wins, and the output waits.

A macro word of three samples spans two stream beats, so the input stage keeps the previous beat and
writes one word at beats 1, 2, 4 and 5 of each snapshot. The sequencer reads macro m in slot cycle
3m + 2, so its reads are at least three cycles apart, and the input stage writes at most two macro
words in a row, so one holding register is enough for the snapshot writes. The weight and factor
writes come from the chain, which cannot stall, and the output stage absorbs the wait. The SRAMs are
simulated with models of their own in the testbench tree, because the shipped model of
``fakeram_256x128`` ORs each write into the old word.

Weight path and output stage
----------------------------

The weight aligner collects each up vector from tile 0 (w_(N-1) first) in a one-vector register buffer
while it tracks E, and then writes the aligned elements to the weight buffer as N/2 words, the highest
word first, so that every word is read before the next vector, which may follow directly, overwrites
it. Tile 0 is at the west end of the band and the weight buffer near the east end, so the up output
crosses the band through one pipeline register. The factor collector assembles each readout vector
from tile N-1 and writes it to the group's factor slot as the row given by its tag.

The output stage sends the groups in order. For each group it sends the layers' headers and weights,
then the factor header and rows, as given in *CABASA-QRD interface*, section Output stream. It starts a
layer's weights as soon as that layer's vector is written, and keeps at most four beats between its
buffer reads and the output register, so ``out_ready`` back-pressure never loses one.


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
     - 1.176 ns (850 MHz) or 1.111 ns (900 MHz) in mode ``func``, 10 ns in mode ``shift``
   * - ``axi_clk``
     - clock gate on ``clk``, enabled every other cycle by a toggle register
     - 2.352 ns or 2.222 ns in mode ``func``

``axi_clk`` is ``clk`` gated every other cycle. A toggle register on ``clk`` drives the enable of an
integrated clock gate, and the generated clock is defined on the gate's output with edges {1 2 5} of
``clk``, so its rising edges coincide with rising edges of ``clk``. The two clocks are synchronous and
exchange data without synchronizers. Pending and status bits live on ``clk``, so a one-cycle event is
not lost between AXI edges, and actions from the AXI side are qualified by the toggle phase, so each
acts in one ``clk`` cycle. ``s_axi_aclken`` is a registered copy of the toggle phase, high in the ``clk``
cycle that ends at a rising edge of ``axi_clk``.

In mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1) the test enable of the divider's clock gate is
held high by ``test_mode``, so ``axi_clk`` equals ``clk`` and every register shifts on ``clk``. The
tile's entry gate has ``scan_en`` on its test enable. Uncertainty is 35 ps for setup and 8 ps for hold
on every clock, with 5% OCV on cells and nets and 10% on the SRAMs, whose timing views are typical
only. Setup is timed at SS (0.63 V, 100 C), hold at SS and FF.

The top's port budgets are the shares of the period given in *CABASA-QRD interface*, section Ports,
taken as ``-max`` and counted from the mean clock arrival at the registers, with ``-min`` 0. In mode
``shift`` every data port gets 50% of the 10 ns period.


Speed grades
------------

The chip is binned at two core clocks, 850 MHz and 900 MHz, on the same silicon, so one layout of each
level must meet both. The flow closes every level at the shorter period (1,111 ps), and sign-off runs
each level at both grades on that layout (configurations ``qrd_tile`` and ``qrd_tile_900``,
``qrd_top`` and ``qrd_top_900``). The SDCs take the core period from the variable
``CORE_PERIOD_PS``, which the flow and each sign-off configuration set, and derive every other figure
from it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 850 MHz
     - 900 MHz
   * - ``clk`` period, mode ``func``
     - 1,176 ps
     - 1,111 ps
   * - ``axi_clk`` period
     - 2,352 ps
     - 2,222 ps
   * - ``clk`` period, mode ``shift``
     - 10,000 ps
     - 10,000 ps
   * - reset pins to the first synchronizer stage, both modes
     - 1,176 ps
     - 1,111 ps
   * - tile output ports, ``-max`` in mode ``func``
     - 941 ps
     - 876 ps
   * - tile input ports, ``-max``
     - 235 ps
     - 235 ps
   * - tile Liberty against the tile's own timing (2% of the period)
     - 23.5 ps
     - 22.2 ps

Port budgets are shares of the period, so they shrink with it. Clock latencies and skews are not, and
stay in picoseconds at both grades: the tile's 180 to 240 ps window, 20 ps between tile clock pins,
595 ps from the root to any tile flop, 80 ps of skew inside a tile and 100 ps across the hierarchy
(section Clock tree). Scaling the window with the period would pass a tile at 175 ps that fails at
850 MHz on the same layout.

Two aims keep the top's view of the tile honest at 900 MHz. The tile closes with at least 5 ps of
setup slack at SS, because the top times the tile by its Liberty view, whose minimum period reads
about 4 ps more than the tile's own timing, and the flat check agrees with the view. The worst
clock-to-output arc of the tile is held to about 355 ps at SS, because the view's error has run at
about 6% of the arc, and 6% of 355 ps is just inside the 22.2 ps bar.

Resets
======

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Both are active low and asynchronous
at the pins, pass two-stage synchronizers clocked by ``clk`` (which always runs) and then act
synchronously, because ASAP7's scan flops have no asynchronous reset. The synchronized core reset goes
to the top's core units and to every tile's ``rst_n``, and each tile registers it once more. The
synchronized AXI reset goes through a hold register, which resets the AXI registers.

* The toggle register of the divider is cleared only while both synchronized resets are asserted, so a
  reset of one domain does not stop the other domain's clock.
* The AXI clock gate's enable is the toggle phase ORed with the held AXI reset, so ``axi_clk`` pulses
  on every ``clk`` edge while the AXI domain is in reset, also when both resets are asserted. The hold
  register releases the AXI reset at the second divider edge after the synchronizer has let go.
* The tile's entry gate enable is ORed with the tile's reset register, so its gated registers are
  clocked during reset. The reset registers and the wake controllers are ungated.

At the pins the resets have no clocked budget. The wire to the first synchronizer stage is bounded by
``set_max_delay`` of one core period (1,176 ps, or 1,111 ps at 900 MHz), and its hold checks are false paths, because the
synchronizer takes any arrival.

Minimum length
--------------

Each reset must be held low for at least 8 ``clk`` cycles, alone or together with the other. Each acts
at every register it clears from the fourth rising edge of ``clk`` with the pin low.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Core
     - AXI
   * - 1
     - first synchronizer stage
     - first synchronizer stage
   * - 2
     - second synchronizer stage
     - second synchronizer stage
   * - 3
     - the top's core units and every tile's reset register
     - AXI reset hold register
   * - 4
     - the tile's gated registers, through the entry gate
     - the AXI registers, on ``axi_clk``

A first stage that resolves a metastable sample late moves this by one edge, and the 8 cycles leave
three more. The reset is then still asserted at the pin when it has reached every register it clears,
so at its release the whole domain is in its reset state and the release travels the same path in the
same order.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Returns to reset
     - Untouched
   * - ``rst_n`` alone
     - Every core unit is idle. Groups in flight and partly received groups are dropped, the
       descriptor queue and the repeated descriptor are emptied, IRQ_STATUS, DONE_COUNT and the group
       sequence number clear, and the tiles' valid bits clear. A COMMIT during the reset is refused,
       and its COMMIT_ERROR is set at the third rising edge of ``clk`` after ``rst_n`` rises, or the
       fourth if the synchronizer resolves late. The stream handshakes drop as given in
       *CABASA-QRD interface*, section Resets.
     - AXI registers (CTRL, IRQ_ENABLE, NOISE, SHIFT, SNAPSHOTS, LAYERS) and AXI transfers, which go on
       being served. ``axi_clk`` keeps running.
   * - ``axi_rst_n`` alone
     - CTRL, IRQ_ENABLE, NOISE, SHIFT, SNAPSHOTS and LAYERS return to their reset values. A transfer in
       progress is abandoned without a response, and the AXI ready outputs are low during the reset.
     - Queued descriptors, groups in flight, IRQ_STATUS, STATUS and the streams. The divider keeps
       toggling.
   * - both
     - Everything above. The divider and ``s_axi_aclken`` stay low while both synchronized resets are
       asserted and start toggling again when either ends.
     -

R, the y store and the buffer contents need no reset, because the start mark clears R at the next group
and nothing reads a buffer word before its group has written it.


Floorplan
=========

The top is two columns of six tiles over a south band that holds the SRAMs and control. The chain runs
up the west column (tile 0 at the bottom) and down the east column, whose tiles are mirrored about the
x axis, so tile 11 sits at the bottom of the east column. A strip above the columns carries the turn
from tile 5 to tile 6. Input streams enter on the west edge, the output stream leaves on the east
edge, and AXI, clock, resets and test pins are on the south edge.

Tile
----

The floorplan script sizes the tile from its synthesized netlist. At N = 12 the cells take
4,512 um\ :sup:`2`, and replacing every flop by its scan twin adds 344 um\ :sup:`2`, so
4,856 um\ :sup:`2` at 60% needs 8,094 um\ :sup:`2` of core. At an aspect of about 1.8 this gives 249
rows of 0.27 um and 2,230 sites of 0.054 um, a core of 120.42 x 67.23 um. Four rows of margin on every
side (1.08 um) keep the pins clear of the outer rows, so the tile is 122.58 x 69.39 um on M1 to M6.
After placement the cells, buffering included, fill 61% of the rows, and in the routed tile they take
5,054 um\ :sup:`2`.

The plan estimated 100 x 55 um from 25,000 cells at about 0.12 um\ :sup:`2` each. The tile grew to
the size above because trial synthesis found 1.3 times the cells and 2.4 times the flops of that
estimate.

The tile is wide and short, so the chain crosses its 69 um height and the long edges have room for the
pins. All chain and scan pins are on the north and south edges on M5. The south edge carries
``dn_in_*`` (47 pins), ``up_out_*`` (43), ``scan_in`` (8), ``clk``, ``rst_n``, ``scan_en`` and
``test_mode``, 102 pins in all. The north edge carries ``dn_out_*``, ``up_in_*`` and ``scan_out``, 98
pins. Every south chain pin has its north partner at the same x on the same M5 track, so wires run
straight across the channel. Each scan chain's pins sit in the middle of its eighth of the width, and
the chain pins are spread over the rest of the core width, the down path to the west and the up path
to the east. A 12 um gap in the middle holds the clock pin at the middle of the south edge, so both
columns see it at the same distance from the central channel, with the reset and test pins beside it.

Die
---

The die is 264.8 x 572.9 um. Its width is set by the tile columns, and the band needs less.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Width
     - um
   * - west margin, for the input pins' wiring
     - 4.75
   * - west tile column
     - 122.58
   * - central channel, for the clock trunk (9.5 um on the 0.432 um placement grid)
     - 9.61
   * - east tile column
     - 122.58
   * - east margin
     - 5.29
   * - die width, 2 x (122.58 + 5) + 9.5 rounded up to the grid
     - 264.82

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Height
     - um
   * - south band
     - 106.92
   * - channel between the band and the first tile row
     - 6.48
   * - six tile rows with a channel above each but the last
     - 6 x 69.39 + 5 x 6.48 = 448.74
   * - north strip for the turn and the top clock branches
     - 10.80
   * - die height
     - 572.94

The channels between stacked tiles are 6.48 um on average. Tile rows sit on the 0.54 um row grid, so
a channel comes out at 6.21 or 6.75 um, under the limit of 10 um. Tile k of the west column is at
y = 113.40 + 75.87 k um, rounded to the grid, and the east column mirrors it.

South band
----------

The SRAM pins are all on one edge of each macro (the west edge in R0). Macros whose pins face each
other keep 19.0 um apart, 15 um of rows for the logic against the pins and for tap cells plus a 2 um
halo on either side. Macros that stand back to back keep only their halos apart (4.32 um). The band is
as tall as a snapshot bank with the channel buffer stacked on it, 84 + 1.08 + 21.6 um on the M4 pitch,
which the row grid rounds to 106.92 um.

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Part
     - Contents
     - Width (um)
   * - west group
     - Four snapshot banks (16.72 x 84 um) in two mirrored pairs (MY and R0), each pair's pins facing
       one shared 19 um pin channel, and the channel buffer (16.72 x 21.6 um, MY) stacked on bank 0,
       facing the first channel. The input stage's write path and the sequencer's read path sit in the
       pin channels.
     - 4 x 16.72 + 2 x 19.01 + 4.32, and 19.01 to the middle: 128.2
   * - middle
     - Sequencer, descriptor queue, register block, clock root and reset logic.
     - at least 21.6
   * - east group
     - Two factor banks (33.25 x 46.8 um, R0) stacked on the east edge with their pins to the west, and
       the weight buffer (16.72 x 21.6 um, MY) facing them across a 19 um channel, which holds the
       output stage and the factor collector.
     - 16.72 + 19.01 + 33.25 = 69.0
   * - band width needed
     -
     - 218.8

The die gives the band 46 um more than it needs, and the middle takes it (86 um between bank 3 and the
weight buffer). Outside the SRAMs the band has about 18,900 um\ :sup:`2`, far more than the top's own
12,966 cells need (about 3,200 um\ :sup:`2` at 60% and the tile's average cell size). The west
group lies under tile 0 and beside the west-edge input pins, and the east group under tile 11 and
beside the east-edge output pins.


Clock tree
==========

The clock root is the ``clk`` pin at the middle of the south edge. A trunk climbs the central channel
to one tap point in the tile channel nearest mid-height of the tile array. From the tap, branches run
up and down the central channel with a buffer at every channel they cross, and each tile clock pin has
its own driver where its channel meets the central channel. Neighbouring tiles therefore share most
of their path, and on-chip variation on the unshared part stays small. Padding that equalizes near
and far tiles is placed at the tap, on the shared part of the tree, never in a single tile's branch.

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
the tiles' flops, not to the tile pins. The chain ports' hold is closed with the derated difference
between neighbouring tiles, which the flat timing run measures.

Skew is measured conservatively, as the latest late arrival against the earliest early arrival over
every flop, so the 5% derates on the whole path from the root count in full. At about 470 ps of
latency they alone take some 70 ps of the 100 ps.

The band's registers sit next to the root, so a chain of buffers in the middle of the band delays them
to the tiles' flops. Each clock gate and each SRAM takes its clock from the start of that chain through
a branch of its own, with as many delay buffers as it needs. The tree is built on estimated wires,
which miss the extracted delays by 10 to 35 ps a group. A clock ECO after routing therefore times the
top on extracted wires and sets each tile-pin driver and each chain and branch buffer to RVT, LVT or
SLVT, whichever brings its tile pin or its group closest to the aim. A swap keeps the footprint and
the pins, so no wire moves. The aim is the tile pins' mean arrival plus the tile flops' mean latency,
which the tile's views give for an ideal edge and the view's clock tree tables correct for the edge
at the pin (about 32 ps, which adds 9 ps).


Power grid
==========

The tile's grid has M1 and M2 rails under the cell rows and straps on M5 and M6, and its supply pins are
its M6 straps. The top's grid carries M8 and M9 straps fed from a bump array, and reaches the tile pins
and the SRAMs' supply pins through via stacks on M7. The 3% static drop per rail is split into 1%
inside the tile and 2% at the top, because the two drops add. The analysis counts 5 mW for each SRAM
and takes the cells' power from the activity of the workload run.


Scan
====

The design has full scan with eight chains per tile, stitched by the flow after placement. At the top,
chain c enters at ``scan_in[c]``, passes through chain c of tile 0, tile 1 and so on to tile 11, then
through segment c of the top's own registers, and leaves at ``scan_out[c]``. Each tile's ``scan_in``
pins are on its south edge and its ``scan_out`` pins on its north edge at the same x, so the chains
follow the data chain through the mirrored east column. The tile's entry gate takes ``scan_en`` on its
test enable, and ``test_mode`` puts ``axi_clk`` on ``clk``. Shift runs at 100 MHz.


Clock gating and idle power
===========================

At least 95% of flops must be behind clock gates, and idle standard-cell power must be at most 15% of
full load. Each tile has one gate at its clock entry. The 96 flops that stay on the ungated clock are
the reset register, the 47 down-input flops, the 43 up-input flops and the 5 of the wake controller,
so 98% of the tile's flops are behind the gate.

The top's register banks have gates of their own, instances of ``qrd_clock_gate``. Each gate's enable
is the bank's load condition ORed with its domain's synchronized reset, so the bank is clocked in
reset, and its test enable is ``scan_en``. The registers keep their own load conditions, so a bank
loads in exactly the cycles in which it would load without the gate. The two gates of the register
block take ``axi_clk`` after the divider's gate.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Gate
     - Bank
     - Open while
   * - ``u_input_stage.u_snap_port_gate``
     - snapshot port register, stream position
     - ``snap_ready`` is high
   * - ``u_input_stage.u_chan_port_gate``
     - channel port register, stream position
     - ``chan_ready`` is high
   * - ``u_input_stage.u_snap_write_gate``
     - input shift, beat hold, deferred write, snapshot buffer address and write data
     - a beat is in the shift stages, a write is deferred or the sequencer reads
   * - ``u_input_stage.u_chan_queue_gate``
     - channel queue, channel buffer address and write data
     - a beat enters or leaves the queue, or the sequencer reads
   * - ``u_input_stage.u_group_gate``
     - descriptors of the halves, completed snapshot and vector counts
     - a group opens, the queue head or the waiting half has changed, or a snapshot or channel vector
       is complete
   * - ``u_descriptor_queue.u_entry_gate``
     - queued and repeated descriptors
     - a COMMIT acts, or a descriptor leaves the queue
   * - ``u_sequencer.u_schedule_gate``
     - slot grid, group information, feed counters
     - a group starts, and while it is fed
   * - ``u_sequencer.u_feed_gate``
     - snapshot word and channel pair read hold, tile 0 down fields other than valid
     - read data arrives, and while elements are fed
   * - ``u_weight_align.u_vector_gate``
     - tile 0 up capture, vector buffer, layer exponents
     - a weight element is on tile 0's up output or in the capture register
   * - ``u_weight_align.u_drain_gate``
     - drain, rounding, weight buffer port, vector counts
     - a vector ends, drains or is written, the output stage reads, or a group starts
   * - ``u_factor_collect.u_assembly_gate``
     - readout capture, assembly register, row counts
     - a readout element arrives or is captured, or a group starts
   * - ``u_output_stage.u_issue_gate``
     - output state, group information, read pipeline
     - a beat is issued or in the pipeline, a group waits, or a group starts
   * - ``u_output_stage.u_queue_gate``
     - output queue, ``out_data``, completed group counts
     - a beat is queued or on the port
   * - ``u_regs.u_transfer_gate``
     - AXI address and data holding registers, read data
     - an AW, W or AR transfer or a read acts
   * - ``u_regs.u_config_gate``
     - CTRL, IRQ_ENABLE, NOISE, SHIFT, SNAPSHOTS, LAYERS
     - a write acts

``out_ready`` arrives late, so the queue gate opens for any queued beat or beat on the port rather than
for the pop itself. The flops left on ``clk`` are the reset synchronizers and the divider, the valid
bits, ready and status flags, the SRAM enables and the small counters that change in most cycles.
After synthesis 3,068 of the top's 3,183 flops (96.4%) are behind a gate, and with 12 tiles of 4,724
flops the whole design has 97.9% of its flops behind a gate.

Idle means no group in flight with ``clk`` running. Every tile gate is then closed, and in the top every
gate is closed except the two stream port gates while their ready is high (a descriptor is available).
What remains is the tree up to the gates, the ungated flops, the AXI domain on its divider, and
leakage. Full load is the activity of the sustained workload run.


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
   * - sending tile, register clock to output pin (clock-to-Q and output buffer)
     - -200
   * - channel wire and the difference between neighbouring tiles' clock pins (20 ps)
     - -35
   * - receiving tile, input pin to register setup
     - 906

The tile constraints therefore give inputs ``-max`` 235 ps (200 + 35) and outputs ``-max`` 941 ps
(1,176 - 35 - 200) in mode ``func`` and 9,765 ps in mode ``shift``, with ``-min`` 0 on both. At
900 MHz the output budget is 876 ps (1,111 - 35 - 200) and the receiving tile keeps 841 ps. The output
budget of 200 ps is the one that matters, since each output is driven straight from a flop. The
receiving side gets the rest because its input registers sit close to the pins. The turn between tile 5
and tile 6 runs about 130 um in the north strip and is buffered in the top. Its wire delay exceeds the
35 ps of a channel, which the receiving tile's input paths, far shorter than 906 ps, absorb.

For hold, each tile stands alone. An input port's data is taken to arrive at the mean register clock
(0 ps), and each input path must meet hold against its own capturing flop without credit for the
sending tile's clock-to-output. This is safe because the sender's clock-to-output at the fast corner is
longer than the 20 ps by which a neighbour's clock pin can lead.


ECO 1: input saturation flag
============================

Release 1.3 adds the input saturation flag of *CABASA-QRD interface*, section Input saturation, as a
functional ECO on the routed top of release 1.2. The tile, its layout and its views do not change.
The RTL change is ``eco/eco1_rtl.patch``, the testbench and model changes are the other patches in
``eco/``, and ``make`` applies them to a copy in ``build/qrd_top_eco1/src``. The layout change is the
script ``flow/top/eco1.tcl``, which edits the release 1.2 top database. The frozen files stay as
they are, so ``make`` still rebuilds release 1.2.

Design
------

The mark follows the group from the input shift to its last output beat in four steps, each a
register of the RTL below.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Register
     - Clock, reset
     - Function
   * - ``u_input_stage.saturated[1:0]``
     - ``clk``, core
     - Mark of each snapshot half. Cleared when a group opens the half (``open_pending``), set in a
       cycle in which a snapshot beat is in the round stage (``shifted_valid``) and one of its four
       components clipped. A set wins over a clear.
   * - ``u_output_stage.record_saturated[1:0]``
     - ``clk``, core
     - The group's record. In every cycle in which the sequencer sends one of the group's forward
       vectors, the mark of the group's half is copied into the record of that half.
   * - ``u_output_stage.saturated``
     - issue clock, none
     - Mark of the group being sent, loaded from the record of its half in every cycle in which the
       output stage waits at a weight header, and held for the factor header.
   * - ``u_output_stage.port_saturated``
     - ``clk``, core
     - Bit 17 of each header transferred at the output port, so that at the group's GROUP_DONE it
       holds the mark of the group whose last beat left.
   * - ``u_regs.irq_status[3]``
     - ``clk``, core
     - INPUT_SATURATED, set by GROUP_DONE with ``port_saturated`` and cleared by its AXI-qualified
       clear pulse, as bits [2:0] are.
   * - ``u_regs.irq_enable[3]``
     - ``config_clk``, AXI
     - Its enable, written as bits [2:0] are.
   * - ``u_regs.clear_pulse[3]``
     - ``axi_clk``, AXI
     - Its clear pulse, one AXI cycle long, acting only in the core cycle in which ``axi_phase`` is high.

A component clips when its scale stage set ``saturate_high`` or ``saturate_low``, or when it is an
imaginary part whose shifted quotient is -32768. The detector reads the scale stage's own registers,
which hold their last value between beats, so it is qualified by ``shifted_valid``. Without that, a clip
on a group's last beat would stay visible through the idle gap and set the next group's mark.

Two timings make the record and the group mark necessary. The sequencer releases a group's snapshot
half at the start of the slot after its last forward vector, and the next group but one may then fill
the half, so the half's mark must be copied before that. A half's mark is final once the group's last
snapshot has passed the shift, which is before the group's first forward vector is sent, and layer
0's weights can leave as soon as layer 0's forward vector has been solved, before the release when a
later channel vector is late. So the record is written while the group's forward vectors are sent.
The group mark is read from the record at each weight header, but the factor header can be held by
``out_ready`` until the group after next has sent its forward vectors, so the factor header takes the
copy. The record of a half is overwritten only by the group after next, whose forward vectors cannot
start before the current group's last weight beat has been issued.

Header bit 17 is the group mark in every header. The ID register's version field reads 2. The
interrupt output ``irq`` now ORs IRQ_STATUS[3] with IRQ_ENABLE[3] into its term. The read data of
IRQ_STATUS and IRQ_ENABLE gain bit 3.

Netlist change
--------------

The ECO adds 95 gates (11.8 um\ :sup:`2` with the flops) and 9 scan flops (``SDFHx1``) to the
release 1.2 netlist and changes the D input of eight registers, each by one gate placed in front of
its old D net.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Part
     - Cells
     - Placed beside
   * - Clip detectors
     - 13
     - the four scale stages of the input stage, at the west end of the band
   * - Half marks
     - 13
     - the input stage's group control, including 2 flops
   * - Records
     - 11
     - the sequencer, including 2 flops
   * - Group mark and header bit 17 of the four queue entries
     - 18
     - the output stage, including 1 flop
   * - Port mark
     - 6
     - the output register, including 1 flop
   * - IRQ_STATUS[3], IRQ_ENABLE[3], clear pulse, ``irq``, read data bits 0, 1 and 3
     - 43
     - the register block, including 3 flops

A register's value is taken from its flop's QN, since the scan flops have no Q output, and the gates
are chosen so that each function needs no more than one inverter. Equivalence of the ECO'd netlist
with the patched RTL and with its synthesis (``build/qrd_top_eco1/synth/synth.v``) pairs the nine
new flops by name, so they carry the names that synthesis gives the new registers.

Layout change
-------------

Each new cell aims at the mean position of the cells that drive its inputs and take its output, and
takes the nearest run of filler cells in a row that is wide enough. The fillers under it are removed,
and the finishing stage fills the rest of the gap, so no start cell moves. Each new flop is connected to
the leaf of its neighbours' clock whose driver is nearest, and the clock tree gains nine sinks without a
new clock cell. It is stitched into the scan chain just ahead of the nearest scan flop on the same
leaf, so that both shift paths keep the clock skew of the path they replace. Resets come from the
nearest net of each reset's buffer tree with the right polarity. The 228 nets that the ECO created or
whose pins changed lose their wiring and are routed again, globally and then by the detailed router.
No timing repair was needed, and ``flow/top/eco.tcl``, which balances the top's clock buffers, is not
run again.


ECO 2: group mark and group opening
===================================

Release 1.4 repairs two faults of release 1.3's top as a second functional ECO, on the routed top
after ECO 1. The first gave a group's layer 0 weight header the mark of the previous group in the
same half when a later channel vector of the group was late. The second decided a group's first beat,
its descriptor and the queue's departure one edge apart, so a COMMIT or a CTRL write acting at a first
beat could give the group a mixture of two descriptors, and STATUS and the COMMIT check were one cycle
late. The tile and its views do not change. The RTL change is ``eco/eco2_rtl.patch``, the testbench
change ``eco/eco2_bench.patch`` and the case generator's ``eco/eco2_model.patch``, which ``make``
applies after ECO 1's patches to a copy in ``build/qrd_top_eco2/src``. The layout change is ``flow/top/eco2.tcl`` on ECO 1's final database.

Design
------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Signal or register
     - Change
   * - ``u_output_stage.record_saturated[1:0]``
     - Takes the half's mark while the sequencer sends the group's forward vectors (``forward_slot``
       of the sequencer) rather than at the release (section ECO 1, Design).
   * - ``u_descriptor_queue.departing``
     - New flop, high in the cycle after a pop that takes a queued descriptor. The fill level that
       STATUS.QUEUED and the COMMIT check see is ``count - departing``, so it drops at the edge of the
       first beat, and the entries move and ``count`` follows one edge later.
   * - ``u_descriptor_queue.head_moved``
     - New flop, high in the cycle after the queue head changed (a COMMIT queued, or a departure).
   * - ``u_input_stage.half_moved``
     - New flop, high in the cycle after a group opened or a half was released, and after the reset.
   * - ``u_input_stage.descriptor[1:0]``, ``final_snapshot``, ``final_layer``
     - The half that opens next copies the queue head while it is free and in the cycle after
       ``head_moved`` or ``half_moved``. The copy is then the head that a first beat sees, and the
       descriptor is fixed at that beat's edge, where the queue pops (``descriptor_pop`` is the opening
       beat itself).
   * - ``u_input_stage`` readies
     - Stay registered. A group counts as open in the cycle after its first beat, so the stream is not
       held twice, and the queue's offer uses CTRL.REPEAT as it stands after the coming edge
       (``u_regs.repeat_next``), so that a CTRL write acting at an edge also decides whether a first
       beat is taken at the next.
   * - STATUS.BUSY
     - Also high in the cycle after a first beat (``group_opening``), before ``open_count`` moves.

The three new flops are on ``clk`` without a gate. The group gate now also opens in the cycle after the
head or the waiting half changed, and the entry gate for every COMMIT and every departure, so an idle
core still leaves every gate but the stream port gates closed.

Netlist change
--------------

The ECO's netlist edits are derived by ``flow/common/eco_cones.py`` from ECO 1's final netlist and the
synthesis of the patched RTL. Both are evaluated on the same random values at their registers, macro
outputs and inputs, matched by name, and every endpoint whose value differs is rebuilt from the new
netlist's cone. Inside a cone, a routed net whose values match a new net, or their inverse, stands in
for it only once ABC's SAT sweeping has proved the two equal, and the same proof holds every endpoint
that the values leave unchanged and every nearer copy of a reused net that the layout may take. The
read data of STATUS is named to be rebuilt, because the read decode masks the change on nearly every
random draw.

196 endpoints change: the two halves' descriptor registers (84 flops), the queue's entries and the
repeated descriptor (96), its count, ``last_valid`` and ``commit_error``, the enables of the group and
entry gates, the two readies, the two record flops, three read data bits of STATUS and the three new
flops. The entries change because their writes now follow the fill level, not ``count``. The ECO adds
392 cells, of which 3 are scan flops (``SDFHx1``) and the rest gates and fanout buffers, and removes
the 611 gates of the cones that they replace. No start cell that stays is moved or resized. An input
port is taken behind its input buffer, as the rest of the layout takes it.

Layout change
-------------

The new cells are placed in filler gaps and the new flops join the clock tree and the scan chain as in
ECO 1 (section ECO 1, Layout change). An input of a new gate on a reused net moves to the proved copy
of that net whose driver is nearest, but never to one behind the hold repair's delay buffers. The 860
nets that the ECO created or whose pins changed are routed again. At the 900 MHz period the ECO's
endpoints have 354.8 ps of setup slack at SS and 23.2 ps of hold slack at FF in the flow's timing, so
no repair was needed (run 024).
