ECO 1 on the routed top
=======================

Run 017, 2026-12-24, commits 899b171 (patched sources and synthesis) and b5cc34c (layout script). ECO
1 adds the input saturation flag (specification, section ECO 1) to the final top database of
release 1.2 (``build/qrd_top/final/qrd_top.odb``, DEF SHA-256 of release 1.2) without touching the tile.
The script's gates are written out from the patched RTL and its synthesis; it places them in free
sites and routes only the touched nets, and equivalence then proved the result against the patched RTL before any whole sign-off run.

Netlist and placement
---------------------

Synthesis of the patched RTL gave 12,706 cells and 9 more registers than release 1.2 (12,642), and no
register of release 1.2 lost or changed its name::

    > \u_input_stage.saturated[0]$_DFFE_PP_          > \u_output_stage.saturated$_DFFE_PP_
    > \u_input_stage.saturated[1]$_DFFE_PP_          > \u_regs.clear_pulse[3]$_DFF_P_
    > \u_output_stage.port_saturated$_DFFE_PP_       > \u_regs.irq_enable[3]$_DFFE_PP_
    > \u_output_stage.record_saturated[0]$_DFFE_PP_  > \u_regs.irq_status[3]$_DFF_P_
    > \u_output_stage.record_saturated[1]$_DFFE_PP_

The script adds 95 gates and 9 ``SDFHx1`` flops (11.8 um\ :sup:`2`) and redirects the D inputs of
eight registers. The cells landed where their logic is: the clip detectors at x = 21 to 32 um,
y = 60 to 65 um beside the scale stages, the half marks near the input stage's group control
(x = 76 to 111 um), the records between the sequencer and the output stage, the group mark and the
header bit by the output queue (x = 177 to 221 um), and the register bits in the register block
(x = 112 to 135 um, y = 3 to 8 um). They took the place of 450 filler cells.

Scan and hold
-------------

The first version stitched each new flop ahead of the nearest scan flop of any clock. The flow's
hold check at FF then failed two shift paths into new flops::

    u_weight_align.sram_write_data[34]$_DFFE_PP_/QN to u_output_stage.saturated$_DFFE_PP_/SI   -7.3 ps
    u_input_stage.channel_count[1][2]$_DFFE_PP_/QN to u_input_stage.saturated[0]$_DFFE_PP_/SI  -1.6 ps

The senders sat on gated leaves that arrive 29 to 37 ps before the new flops' leaves, and a direct
QN-to-SI connection has too little delay to cover that. It also put two new flops ahead of the core
reset synchronizer's stages. Each new flop now goes ahead of the nearest scan flop on its own clock
leaf, synchronizer stages excluded, so that the path into it is the one its successor had before
(with that path's hold buffers) and the path out of it has no skew. Both misses went away without a
buffer, and the ECO's endpoints then had, in the flow's timing of the 1,111 ps constraints::

    ECO endpoints SS max slack 475.2     ECO endpoints SS min slack 64.9
    ECO endpoints FF max slack 786.9     ECO endpoints FF min slack 21.8

The flow's total negative slack stayed 0 for setup and hold, as on release 1.2.

Routing
-------

228 nets lost their wiring and were routed again: the 95 gates' own nets, the QN nets that gained a
new load, the old D nets, the scan nets around the nine insertions, the nine clock leaves that gained
a sink, and the reset tree nets. The incremental global route reported no congestion message (it
writes no congestion report), and the detailed router ended with no violation after four passes (12, 2, 1 and 0 markers, all metal spacing on M2). The run takes 8
seconds.

Proof and frozen layout
-----------------------

``signoff run signoff/qrd_top_eco1.toml --only equiv,rtl`` passed on the first layout: the ECO'd
netlist equals the synthesis of the patched RTL (``equiv``, every register proved) and the patched
RTL (``rtl``), with scan held off. The first run of ``frozen`` failed only on the clock tree::

    fail clock_tree: 9 changes: u_input_stage.saturated[0]$_DFFE_PP_ (added), ... and 4 more

These are the nine new sinks, which the configuration now names under ``except`` with the reason.
Ports, pins, pin order, outline and placement were unchanged. Sign-off counted 104 cells added and
none removed, moved or resized (it does not count fillers), and 231 nets rerouted, three more than
the script's list, which the detailed router ripped up beside them. The goals are set from these:
104 cells added, 0 removed, moved or resized, and 240 nets rerouted at most.

An earlier run of the script stopped when a new gate and its output net had the same name, which a
Verilog netlist cannot hold; gates are now named ``eco1_g_*``.

Not checked here
----------------

Timing at sign-off, power, drop, DRC and LVS are in the whole runs (run 018), and the draws of the
touched windows in run 019.
