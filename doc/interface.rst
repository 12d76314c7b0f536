======================
CABASA-QRD interface
======================

CABASA-QRD takes beam-domain snapshots and channel vectors on two input streams, is programmed through
an AXI4-Lite slave, and returns each group's combining weights and factor rows on one output stream.
The streams and the core run on ``clk`` (850 MHz). The AXI4-Lite slave runs on ``axi_clk``, which is
``clk`` divided by two inside the block, and the block gives the interconnect the phase of that clock
as ``s_axi_aclken``. How the results are computed is described in *CABASA-QRD specification*.

In this document N is the beam count, which is 12 (*CABASA-QRD specification*, section Beam count),
S the snapshot count and L the layer count of a group.


Ports
=====

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF for timing. The
column Outside gives the share of the clock period taken outside the block.

.. list-table::
   :header-rows: 1
   :widths: 24 7 6 10 10 43

   * - Port
     - Width
     - Dir
     - Clock
     - Outside
     - Function
   * - ``clk``
     - 1
     - in
     -
     -
     - Core clock, 850 MHz (1.176 ns). 100 MHz in scan shift.
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - Core-domain reset, active low.
   * - ``axi_rst_n``
     - 1
     - in
     - async
     -
     - AXI-domain reset, active low.
   * - ``snap_valid``, ``snap_ready``
     - 1, 1
     - in, out
     - ``clk``
     - 50%
     - Snapshot stream handshake.
   * - ``snap_data``
     - 64
     - in
     - ``clk``
     - 50%
     - Two samples per beat.
   * - ``snap_last``
     - 1
     - in
     - ``clk``
     - 50%
     - Last beat of the group's last snapshot.
   * - ``chan_valid``, ``chan_ready``
     - 1, 1
     - in, out
     - ``clk``
     - 50%
     - Channel-vector stream handshake.
   * - ``chan_data``
     - 64
     - in
     - ``clk``
     - 50%
     - Two elements per beat.
   * - ``chan_last``
     - 1
     - in
     - ``clk``
     - 50%
     - Last beat of the group's last channel vector.
   * - ``out_valid``, ``out_ready``
     - 1, 1
     - out, in
     - ``clk``
     - 45%
     - Output stream handshake.
   * - ``out_data``
     - 64
     - out
     - ``clk``
     - 45%
     - Header or data beat.
   * - ``out_kind``
     - 1
     - out
     - ``clk``
     - 45%
     - 1 header beat, 0 data beat.
   * - ``out_last``
     - 1
     - out
     - ``clk``
     - 45%
     - Last beat of a group.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - 1, 1, 12
     - in, out, in
     - ``axi_clk``
     - 55%
     - Write address.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - 1, 1, 32, 4
     - in, out, in, in
     - ``axi_clk``
     - 55%
     - Write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - 1, 1, 2
     - out, in, out
     - ``axi_clk``
     - 55%
     - Write response, always OKAY.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - 1, 1, 12
     - in, out, in
     - ``axi_clk``
     - 55%
     - Read address.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - 1, 1, 32, 2
     - out, in, out, out
     - ``axi_clk``
     - 55%
     - Read data, always OKAY.
   * - ``s_axi_aclken``
     - 1
     - out
     - ``clk``
     - 55%
     - High in the ``clk`` cycle that ends at a rising edge of ``axi_clk``.
   * - ``irq``
     - 1
     - out
     - ``axi_clk``
     - 55%
     - Level interrupt, high while any IRQ_STATUS bit is set with its IRQ_ENABLE bit.
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - ``clk``
     -
     - Scan shift enable and test mode, both 0 in operation.
   * - ``scan_in``, ``scan_out``
     - 8, 8
     - in, out
     - ``clk``
     - 50%
     - Eight scan chains.

The AXI budget is 55% of the ``axi_clk`` period (2.352 ns), and that of ``s_axi_aclken`` 55% of the
``clk`` period. ``axi_clk`` is not a port. Its rising edges are the rising edges of ``clk`` that end a
cycle in which ``s_axi_aclken`` is high, and the AXI ports change and are sampled only at those edges.


Streams
=======

Handshake
---------

A beat transfers at a rising edge of ``clk`` at which valid and ready are both high. Ready never
depends combinationally on valid. An input source may lower valid in any cycle, also while its beat waits for ready. The block
holds ``out_valid``, once high, together with stable ``out_data``, ``out_kind`` and ``out_last`` until
``out_ready`` is high, so no beat is lost or repeated. A core reset is the only exception (section
Resets). While ``out_valid`` is low, ``out_kind`` and ``out_last`` are 0.

Input beats
-----------

A 64-bit beat carries two complex Q1.15 values, element 2b in [31:0] and element 2b+1 in [63:32] for
beat b, with the real part in the low 16 bits of each half.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Content
   * - [15:0]
     - element 2b, real part
   * - [31:16]
     - element 2b, imaginary part
   * - [47:32]
     - element 2b+1, real part
   * - [63:48]
     - element 2b+1, imaginary part

A snapshot or a channel vector is N/2 = 6 beats, element 0 first. A group sends S snapshots on the
snapshot stream and L channel vectors (layer 0 first) on the channel stream. Samples are sent as
received. The block shifts and conjugates them, and uses channel vectors as they are. The two streams
are independent and may be interleaved in any way, except that neither stream can begin group g+2
before group g has released its half, which needs all of group g's snapshots and channel vectors.

The counts S and L of the group's descriptor are authoritative. A group's snapshot stream ends after
S N/2 beats and its channel stream after L N/2 beats. ``snap_last`` must be high on the last of these
snapshot beats and low on every other, and ``chan_last`` likewise. A last flag out of place sets
IRQ_STATUS.STREAM_ERROR at the second rising edge of ``clk`` after that beat's transfer, and the data are
used as if the flag were correct.

Input ready
-----------

A stream holds a beat (ready low) only while one of the following applies, or in the cycle after it
ends.

* The beat is the first of a group on either stream and no descriptor is available for the group
  (none queued, and CTRL.REPEAT cannot supply one).
* The group uses buffer half g mod 2, and group g-2 has not yet released that half.
* The beat that attached a group's descriptor was accepted on either stream in the cycle before, or
  this stream's last beat of a group was.
* The core domain is in reset.
* On the channel stream only, two accepted beats still wait to be written to the channel buffer,
  where the array's reads have priority. At full rate this holds the stream one cycle in three.

A descriptor is attached to a group when the group's first beat on either stream is accepted. If both
streams offer a group's first beat in the same cycle, one descriptor is attached to that group.

Output stream
-------------

Groups leave in the order in which their first input beat was accepted. Each group sends the
following beats, and no beat of another group comes between them.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Beats
     - ``out_kind``
     - Content
   * - weight header of layer l
     - 1
     - Exponent E of the layer and the fields below.
   * - N/2 weight beats of layer l
     - 0
     - Beat b carries out_2b and out_2b+1, packed as the input beats.
   * - factor header
     - 1
     - Fields below, with exponent and layer 0.
   * - N x N/2 factor beats
     - 0
     - Row 0 first. Beat b of row k carries elements 2b and 2b+1 of row k of R.

The weight header and weight beats are sent for each layer in turn (l = 0 to L-1) before the factor
header. ``out_last`` is high on the last factor beat of the group and low on every other beat. A group has
L (1 + N/2) + 1 + N\ :sup:`2`/2 beats, 101 for L = 4.

Weight element j has the value out_j 2\ :sup:`E-15`, with out_j a complex Q1.15 pair and E from the
layer's header. Factor elements are Q1.15. In row k, element j < k is 0, element k is (r_kk, 0) with
r_kk from 0 to 32767, and element j > k is r_kj.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Header bits
     - Field
   * - [4:0]
     - Exponent E of the layer's weights (0 in the factor header).
   * - [10:8]
     - Layer l (0 in the factor header).
   * - [16]
     - 0 weights, 1 factor.
   * - [17]
     - INPUT_SATURATED, 1 in every header of a group marked as clipped by the input shift (section
       Input saturation). Version 2 only, 0 in version 1.
   * - [31:24]
     - Group sequence number, counting groups from 0 after the core reset, modulo 256.
   * - [39:32]
     - S of the group.
   * - [43:40]
     - L of the group.
   * - all others
     - 0


Registers
=========

Register map
------------

The registers are 32 bits wide at word-aligned byte addresses. Address bits [1:0] are ignored. Bits not
listed read 0 and ignore writes. An unmapped address reads 0 and ignores writes. Every response is
OKAY (``bresp`` and ``rresp`` = 0).

.. list-table::
   :header-rows: 1
   :widths: 9 14 10 14 53

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5152_0C02
     - [31:16] 0x5152, [15:8] N, [7:0] version: 2 from release 1.3, 1 in releases 1.0 to 1.2.
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] REPEAT. With the queue empty, every later group uses the last committed descriptor again.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, [3:2] QUEUED, [15:8] DONE_COUNT.
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0
     - [0] GROUP_DONE, [1] STREAM_ERROR, [2] COMMIT_ERROR, [3] INPUT_SATURATED (version 2).
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [3:0] enables, one for each IRQ_STATUS bit ([2:0] in version 1).
   * - 0x020
     - NOISE
     - RW
     - 0
     - [14:0] noise amplitude, unsigned Q1.15.
   * - 0x024
     - SHIFT
     - RW
     - 0
     - [4:0] input shift, two's complement, -15 to 15. The code 0x10 (-16) is refused at commit.
   * - 0x028
     - SNAPSHOTS
     - RW
     - 0
     - [7:0] S, 1 to 128.
   * - 0x02C
     - LAYERS
     - RW
     - 0
     - [3:0] L, 1 to 8.
   * - 0x030
     - COMMIT
     - WO
     - reads 0
     - [0] writing 1 queues {NOISE, SHIFT, SNAPSHOTS, LAYERS} as one descriptor. Writing 0 does nothing.

Status and interrupt fields
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - STATUS.BUSY
     - High while any group is between the acceptance of its first input beat and the transfer of its
       last output beat.
   * - STATUS.QUEUED
     - Committed descriptors not yet attached to a group, 0 to 2. The descriptor that REPEAT supplies is
       not counted.
   * - STATUS.DONE_COUNT
     - Groups whose last output beat has been transferred, modulo 256.
   * - IRQ_STATUS.GROUP_DONE
     - Set at the rising edge of ``clk`` after the one at which a group's last output beat is
       transferred.
   * - IRQ_STATUS.STREAM_ERROR
     - Set at the second rising edge of ``clk`` after the transfer of an input beat whose last flag is
       out of place.
   * - IRQ_STATUS.COMMIT_ERROR
     - Set when a COMMIT is refused.
   * - IRQ_STATUS.INPUT_SATURATED
     - Set together with GROUP_DONE, at the same edge, when the group whose last output beat was
       transferred is marked as clipped by the input shift (section Input saturation).

A bit of IRQ_STATUS is cleared by writing 1 to it. ``irq`` is registered on ``axi_clk`` and follows
IRQ_STATUS and IRQ_ENABLE within one ``axi_clk`` cycle. STATUS and IRQ_STATUS belong to the core
domain, the other registers to the AXI domain.

Input saturation
----------------

Version 2 marks every group in which the input shift clipped a snapshot sample, so that software and
the consumer of the weights can tell which group's weights rest on clipped data. The mark is decided
for each snapshot component (the real and the imaginary part of every element) in the input shift and
conjugation of *CABASA-QRD specification*, section Input stage. With v the component at the stream and
sh the group's SHIFT, a component clips when either holds:

* sh is positive and v 2\ :sup:`sh` lies outside -32768 to 32767, so the shift saturated it to 0x7FFF
  or 0x8000. A right shift (sh of 0 or less) never saturates.
* It is an imaginary part and its shifted value is -32768, which the conjugation saturates to 32767.
  With sh = 0 this is an imaginary part of 0x8000 at the stream.

A group is marked when at least one component of its S snapshots clips. Channel vectors are not shifted
and never mark a group. The mark belongs to the group and not to a moment in time: with groups back to
back, a clip in the next group's snapshots, which arrive while the current group's weights are still
being sent, leaves the current group's headers and its interrupt clean.

A marked group has header bit [17] set in each of its L weight headers and in its factor header, and
IRQ_STATUS.INPUT_SATURATED is set at the transfer of its last output beat. The bit stays set until it is
cleared by writing 1 to it, across later clean groups, and ``irq`` follows it through IRQ_ENABLE[3].

The mark covers the input shift only. Saturation inside the array, on elements of the rotations that
never become entries of R, is not flagged: an element clipped at 1.06 can leave R a few percent wrong
with every entry below full scale. Software keeps R in range with the column-energy rule of section
Input shift and noise value, and a group whose headers are clean has not been clipped at the input only.

COMMIT
------

A COMMIT copies NOISE, SHIFT, SNAPSHOTS and LAYERS as they are when it acts. It is refused when any of
the following holds, and a refused COMMIT sets COMMIT_ERROR and leaves the queue unchanged.

* Two descriptors are queued. The check uses the queue before a descriptor leaves it in the same cycle.
* S is outside 1 to 128, L is outside 1 to 8, or SHIFT is 0x10 (-16).
* The core domain is in reset.

The reset values of SNAPSHOTS and LAYERS are 0, so a COMMIT before programming is refused. Each
accepted COMMIT also becomes the descriptor that CTRL.REPEAT supplies. Queued descriptors are always
used before the repeated one.

AXI4-Lite transfers
-------------------

Cycles below are ``axi_clk`` cycles, and an edge is a rising edge of ``axi_clk``.

* AW and W are accepted independently, in either order or together. AW and W are each accepted when
  none is held and no write response is pending. When both are held, the write acts
  at the next edge, at which ``bvalid`` rises. No new AW or W is accepted until the B handshake has
  completed.
* AR is accepted when no read is held and no read response is pending. The register is sampled at the
  next edge, at which ``rvalid`` rises with ``rdata``. A read therefore returns the value just before
  that edge.
* A write to CTRL, IRQ_ENABLE, NOISE, SHIFT, SNAPSHOTS or LAYERS acts at the edge at which ``bvalid``
  rises. A write to COMMIT, and the clearing of IRQ_STATUS bits, act one edge later, in the core domain.
  For example, a group whose last beat is transferred at the ``clk`` edge just before that later edge
  sets GROUP_DONE at it, in the same cycle as a clear, and the bit stays set.
* A byte lane whose ``wstrb`` bit is low is not written. COMMIT and IRQ_STATUS act only with
  ``wstrb[0]`` high.
* Reads and writes are independent, and their order is free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - A read sampled at the edge at which a write to the same register acts.
     - The read returns the value from before the write.
   * - AW before W, W before AW, or both together.
     - The order is free. The write acts once both are held.
   * - A new AW or W while a write response is pending.
     - Not accepted (ready low) until the B handshake completes.
   * - Clearing an IRQ_STATUS bit in the ``clk`` cycle in which its event occurs.
     - The bit stays set. Writing 0 to a bit leaves it unchanged.
   * - COMMIT with two descriptors queued, or with a setting out of range.
     - Refused, COMMIT_ERROR set, queue unchanged, response OKAY.
   * - COMMIT while the core domain is in reset.
     - Refused and COMMIT_ERROR set (section Resets).
   * - Writing NOISE, SHIFT, SNAPSHOTS or LAYERS while groups are queued or in flight.
     - Only descriptors committed afterwards change. Groups queued or in flight keep their own.
   * - Clearing CTRL.REPEAT.
     - Groups that already have a descriptor keep it. A later first beat waits for a COMMIT when the
       queue is empty.
   * - A COMMIT, or a write to CTRL, acting at the edge that accepts a group's first beat.
     - The beat takes the queue and CTRL.REPEAT as they stood before that edge. With REPEAT set and the
       queue empty, the group runs wholly on the repeated descriptor and the COMMIT's descriptor is
       queued for the next group. A STATUS read sampled at the next edge already counts the group as
       busy and the departed descriptor as gone from QUEUED.
   * - ``out_ready`` held low.
     - The output holds its beat. Groups in flight complete into the buffers, a new group starts only
       when a weight half and a factor slot are free, and when both input halves are occupied the input
       streams hold. No data are lost.
   * - An input stream pauses (valid low) within a group.
     - The array leaves the slot of the missing snapshot or channel vector empty and goes on when it is
       complete. Results are identical to those without the pause, and only the timing changes.
   * - A last flag out of place.
     - STREAM_ERROR set. The counts decide where the group ends.
   * - A group's first beat while the group's buffer half is still in use.
     - Held until group g-2 releases the half.
   * - A snapshot sample of group g+1 clips while group g is still being sent (version 2).
     - Only group g+1 is marked. Group g's headers and its INPUT_SATURATED stay as its own samples
       decide.


Resets
======

Both resets are asynchronous at the pins and active low. Each must be held low for the minimum length
given in *CABASA-QRD specification*, section Resets, alone or together. Cycles in this section are
``clk`` cycles counted from the pin's change.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Seen at the ports
   * - ``rst_n`` alone
     - ``snap_ready``, ``chan_ready`` and ``out_valid`` are low from at most 3 cycles after ``rst_n``
       falls until the reset has ended. A beat offered on the output is withdrawn, and the group has no
       ``out_last``. Groups in flight and partly received groups are dropped with their
       input-saturation marks, the descriptor queue and the repeated descriptor are emptied, STATUS
       reads 0, IRQ_STATUS is cleared when the reset takes effect, and the sequence number restarts
       at 0. A COMMIT during the reset is refused, and its
       COMMIT_ERROR is set at the third rising edge of ``clk`` after ``rst_n`` rises, or the fourth if
       the synchronizer resolves late. The AXI registers keep their values, and AXI
       transfers go on being served.
   * - ``axi_rst_n`` alone
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
       are low from at most 6 cycles after ``axi_rst_n`` falls until the reset has ended. A transfer in
       progress is abandoned without a response, and a write that has not acted has no effect. CTRL,
       IRQ_ENABLE, NOISE, SHIFT, SNAPSHOTS and LAYERS return to 0, so ``irq`` is low. Queued
       descriptors, groups in flight, STATUS, IRQ_STATUS and the streams are untouched, and
       ``s_axi_aclken`` keeps toggling.
   * - both
     - All of the above. ``s_axi_aclken`` stays low while both resets are in effect and starts toggling
       again when either ends.

Until its first reset the AXI domain runs from its power-up state, so a power-on in which ``rst_n``
alone comes first can end with IRQ_STATUS.COMMIT_ERROR set. A four-state simulation sees ``axi_clk``
unknown until both resets have been asserted together.

After a reset every port serves its first access correctly. A transfer offered in the first cycle
after the reset waits for its ready and then completes normally.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - After
     - First access
   * - ``rst_n``
     - A COMMIT acting 4 or more cycles after ``rst_n`` rises is queued. ``snap_ready`` and
       ``chan_ready`` rise at most 4 cycles after the later of that point and the COMMIT's action, and
       the first beat of the new group is then accepted. A COMMIT acting up to 3 cycles after ``rst_n``
       falls can be queued and then emptied by the reset, without COMMIT_ERROR, and one acting 1 to 3
       cycles after it rises is refused or queued.
   * - ``axi_rst_n``
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are high at most 10 cycles after
       ``axi_rst_n`` rises, also when both resets were asserted. Registers read their reset values.
       Streams are unaffected, but CTRL.REPEAT is now 0, so a group that finds the queue empty waits
       for a COMMIT.


Integration notes
=================

AXI clock enable
----------------

The interconnect runs on ``clk`` and uses ``s_axi_aclken`` as its clock enable for this slave. It
samples the ``s_axi_*`` outputs and ``irq``, and changes its own ``s_axi_*`` outputs, only at rising
edges of ``clk`` that end a cycle in which ``s_axi_aclken`` is high. ``s_axi_aclken`` comes from a
register, and it must not be used to gate a clock. The interconnect's reset should be asserted together
with ``axi_rst_n``, because a transfer in progress during an AXI reset gets no response.

Programming a group
-------------------

For each group, write NOISE, SHIFT, SNAPSHOTS and LAYERS, then write 1 to COMMIT, and check that
COMMIT_ERROR stayed clear (or that STATUS.QUEUED went up). Two descriptors can wait ahead of the groups
in flight. Then send the group's S snapshots and L channel vectors. For a run of identical groups,
commit once and set CTRL.REPEAT. An example for S = 96 and L = 4:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Address
     - Register
     - Value
     - Note
   * - 0x020
     - NOISE
     - 2450
     - noise amplitude for the example below
   * - 0x024
     - SHIFT
     - 0x1E
     - -2
   * - 0x028
     - SNAPSHOTS
     - 96
     -
   * - 0x02C
     - LAYERS
     - 4
     -
   * - 0x030
     - COMMIT
     - 1
     -

Input shift and noise value
---------------------------

R is held in Q1.15, and the input shift scales the snapshots so that R stays in range. The array builds
R with R\ :sup:`H` R = sum x x\ :sup:`H` + NOISE\ :sup:`2` I over the group's shifted snapshots x, so
for every beam k the column energy r_kk\ :sup:`2` + sum over i < k of \|r_ik\|\ :sup:`2` equals
NOISE\ :sup:`2` + sum over the snapshots of \|x_k\|\ :sup:`2`, in Q1.15 units. An entry of R saturates
when this approaches 1. With A the RMS magnitude of a sample after the shift, S A\ :sup:`2` +
NOISE\ :sup:`2` should stay below about 0.5.

NOISE loads the diagonal. To load the sample covariance (1/S) sum x x\ :sup:`H` with a noise variance
sigma\ :sup:`2` (sigma measured after the shift, in Q1.15), NOISE = sqrt(S) sigma.

For example, with S = 96, samples at an RMS of 6,500 LSB (0.198) at the stream give
96 x 0.198\ :sup:`2` = 3.8 and would saturate R. SHIFT = -2 brings them to 1,625 LSB (0.0496), and
96 x 0.0496\ :sup:`2` = 0.236. A noise RMS of 1,000 LSB at the stream becomes 250 LSB after the shift,
so NOISE = sqrt(96) x 250 = 2,450 LSB, and NOISE\ :sup:`2` adds 0.006. The column energy is then 0.24,
so r_kk is at most about 0.5.

Channel vectors are not shifted, so the weights solve (sum x x\ :sup:`H` + NOISE\ :sup:`2` I) w = h
with the shifted x, and a shift of sh scales w by 2\ :sup:`-2 sh`. The header exponent carries this
scale.

Output sink
-----------

The sink should keep ``out_ready`` high. When it is held low, the block stops starting groups once both
weight halves are waiting, and the input streams then hold, but nothing is lost. After a core reset the
sink should discard a group that ended without ``out_last``.
