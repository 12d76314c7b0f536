# qrd_top ECO 1: the input saturation flag, added to the routed top of release 1.2
source $::env(FLOW_DIR)/top/read_views.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

set eco_name eco1
source $::env(FLOW_DIR)/top/eco_netlist.tcl

# Placeholders stand for a reset net until the cells are placed; then each is replaced by its tree's
# nearest net.
set core_reset_tree [tree [qn u_clock_reset.u_core_reset_sync.stage_2] 0]
set axi_reset_tree [tree [qn u_clock_reset.axi_reset_n] 0]

# Detectors beside the input stage
# A component clipped when its scale stage set a saturate flag, or when an imaginary part's quotient
# is -32768, which the conjugation saturates. clip_n is high when no component of the beat clipped.
set scale u_input_stage.u_scale
cell eco1_saturate_0 AND4x1_ASAP7_75t_R [list A [qn ${scale}_re_0.saturate_high] B [qn ${scale}_re_0.saturate_low] \
    C [qn ${scale}_im_0.saturate_high] D [qn ${scale}_im_0.saturate_low] Y eco1_no_saturate_0]
cell eco1_saturate_1 AND4x1_ASAP7_75t_R [list A [qn ${scale}_re_1.saturate_high] B [qn ${scale}_re_1.saturate_low] \
    C [qn ${scale}_im_1.saturate_high] D [qn ${scale}_im_1.saturate_low] Y eco1_no_saturate_1]
foreach lane {0 1} {
    set quotient ${scale}_im_$lane.quotient
    foreach group {0 1 2} {
        set bits {}
        foreach pin {A B C D E} bit [lmap step {0 1 2 3 4} { expr {5 * $group + $step} }] {
            lappend bits $pin [qn "$quotient\[$bit\]"]
        }
        cell eco1_quotient_${lane}_zero_$group AND5x1_ASAP7_75t_R [concat $bits [list Y eco1_quotient_${lane}_zero_$group]]
    }
    cell eco1_quotient_${lane}_low NAND3x1_ASAP7_75t_R [list A eco1_quotient_${lane}_zero_0 B eco1_quotient_${lane}_zero_1 \
        C eco1_quotient_${lane}_zero_2 Y eco1_quotient_${lane}_low_nonzero]
    cell eco1_negate_$lane OR2x2_ASAP7_75t_R [list A eco1_quotient_${lane}_low_nonzero B [qn "$quotient\[15\]"] \
        Y eco1_negate_${lane}_clean]
}
cell eco1_clip AND4x1_ASAP7_75t_R {A eco1_no_saturate_0 B eco1_no_saturate_1 C eco1_negate_0_clean D eco1_negate_1_clean
    Y eco1_clip_n}

# Input saturation mark of each half, on the ungated clock
# clear_h and set_h come from the RTL's open and shifted-beat conditions; the set wins.
set stage u_input_stage
cell eco1_beat_clip NOR2x1_ASAP7_75t_R [list A [qn $stage.shifted_valid] B eco1_clip_n Y eco1_beat_clipped]
cell eco1_shifted_half INVx1_ASAP7_75t_R [list A [qn $stage.shifted_half] Y eco1_shifted_half]
cell eco1_set_0 AND2x2_ASAP7_75t_R [list A eco1_beat_clipped B [qn $stage.shifted_half] Y eco1_set_0]
cell eco1_set_1 AND2x2_ASAP7_75t_R {A eco1_beat_clipped B eco1_shifted_half Y eco1_set_1}
cell eco1_open_half INVx1_ASAP7_75t_R [list A [qn "$stage.open_count\[0\]"] Y eco1_open_half]
cell eco1_clear_0 NOR2x1_ASAP7_75t_R [list A [qn $stage.open_pending] B eco1_open_half Y eco1_clear_0]
cell eco1_clear_1 NOR2x1_ASAP7_75t_R [list A [qn $stage.open_pending] B [qn "$stage.open_count\[0\]"] Y eco1_clear_1]
foreach half {0 1} {
    cell eco1_half_keep_$half NOR2x1_ASAP7_75t_R [list A eco1_half_saturated_n_$half B eco1_clear_$half Y eco1_half_keep_$half]
    cell eco1_half_next_$half OA21x2_ASAP7_75t_R [list A1 eco1_set_$half A2 eco1_half_keep_$half B eco1_core_reset_ok \
        Y eco1_half_next_$half]
    flop "$stage.saturated\\\[$half\\\]\$_DFFE_PP_" $stage.open_pending [list D eco1_half_next_$half QN eco1_half_saturated_n_$half]
}

# Group records beside the output stage, on the ungated clock
# The sequencer's release copies the half's mark into the record of that half.
set sequencer u_sequencer
set output u_output_stage
cell eco1_release_half INVx1_ASAP7_75t_R [list A [qn $sequencer.group_half] Y eco1_release_half]
cell eco1_record_load_0 NOR2x1_ASAP7_75t_R [list A [qn $sequencer.release_valid] B eco1_release_half Y eco1_record_load_0]
cell eco1_record_load_1 NOR2x1_ASAP7_75t_R [list A [qn $sequencer.release_valid] B [qn $sequencer.group_half] Y eco1_record_load_1]
cell eco1_record_hold_0 OR2x2_ASAP7_75t_R [list A [qn $sequencer.release_valid] B eco1_release_half Y eco1_record_hold_0]
cell eco1_record_hold_1 OR2x2_ASAP7_75t_R [list A [qn $sequencer.release_valid] B [qn $sequencer.group_half] Y eco1_record_hold_1]
foreach half {0 1} {
    cell eco1_record_select_$half AOI22x1_ASAP7_75t_R [list A1 eco1_record_load_$half A2 eco1_half_saturated_n_$half \
        B1 eco1_record_hold_$half B2 eco1_record_saturated_n_$half Y eco1_record_select_$half]
    cell eco1_record_next_$half AND2x2_ASAP7_75t_R [list A eco1_record_select_$half B eco1_core_reset_ok Y eco1_record_next_$half]
    flop "$output.record_saturated\\\[$half\\\]\$_DFFE_PP_" "$output.weight_count\[0\]" \
        [list D eco1_record_next_$half QN eco1_record_saturated_n_$half]
}

# Mark of the group being sent, on the issue clock
# It follows the record of the group's half while the stage waits at a weight header, state 1.
cell eco1_state_0 INVx1_ASAP7_75t_R [list A [qn "$output.state\[0\]"] Y eco1_state_0]
cell eco1_weight_header AND3x1_ASAP7_75t_R [list A eco1_state_0 B [qn "$output.state\[1\]"] C [qn "$output.state\[2\]"] \
    Y eco1_weight_header]
cell eco1_weight_header_n NAND3x1_ASAP7_75t_R [list A eco1_state_0 B [qn "$output.state\[1\]"] C [qn "$output.state\[2\]"] \
    Y eco1_weight_header_n]
cell eco1_send_half INVx1_ASAP7_75t_R [list A [qn "$output.factor_groups_sent\[0\]"] Y eco1_send_half]
cell eco1_record_n AO22x1_ASAP7_75t_R [list A1 eco1_send_half A2 eco1_record_saturated_n_1 \
    B1 [qn "$output.factor_groups_sent\[0\]"] B2 eco1_record_saturated_n_0 Y eco1_record_n]
cell eco1_group_next AOI22x1_ASAP7_75t_R {A1 eco1_weight_header A2 eco1_record_n B1 eco1_weight_header_n
    B2 eco1_group_saturated_n Y eco1_group_next}
flop "$output.saturated\$_DFFE_PP_" "$output.layers\[0\]" {D eco1_group_next QN eco1_group_saturated_n}

# Header bit 17
# A header pushed into queue entry k takes the group's mark, ORed into the entry's old D input, which is
# 0 for a header.
cell eco1_marked_header NOR3x1_ASAP7_75t_R [list A [qn $output.stage_2_valid] B [qn $output.stage_2_header] \
    C eco1_group_saturated_n Y eco1_marked_header]
cell eco1_queue_write_0 INVx1_ASAP7_75t_R [list A [qn "$output.queue_write\[0\]"] Y eco1_queue_write_0]
cell eco1_queue_write_1 INVx1_ASAP7_75t_R [list A [qn "$output.queue_write\[1\]"] Y eco1_queue_write_1]
foreach entry {0 1 2 3} {
    set low [expr {$entry & 1 ? "eco1_queue_write_0" : [qn "$output.queue_write\[0\]"]}]
    set high [expr {$entry & 2 ? "eco1_queue_write_1" : [qn "$output.queue_write\[1\]"]}]
    cell eco1_mark_entry_$entry AND3x1_ASAP7_75t_R [list A eco1_marked_header B $low C $high Y eco1_mark_entry_$entry]
    set old [redirect_d "$output.queue\[$entry\]\[17\]" eco1_queue_${entry}_17_next]
    cell eco1_queue_${entry}_17 OR2x2_ASAP7_75t_R [list A $old B eco1_mark_entry_$entry Y eco1_queue_${entry}_17_next]
}

# Mark of the group at the output port, taken from each header as it leaves
set port_buffer [[lindex [[[$block findBTerm out_ready] getNet] getITerms] 0] getInst]
cell eco1_out_ready_n INVx1_ASAP7_75t_R [list A [pin_net $port_buffer Y] Y eco1_out_ready_n]
cell eco1_header_taken NOR3x1_ASAP7_75t_R [list A [qn $output.out_valid] B [qn $output.out_kind] C eco1_out_ready_n \
    Y eco1_header_taken]
cell eco1_header_taken_n OR3x1_ASAP7_75t_R [list A [qn $output.out_valid] B [qn $output.out_kind] C eco1_out_ready_n \
    Y eco1_header_taken_n]
cell eco1_port_select AOI22x1_ASAP7_75t_R [list A1 eco1_header_taken A2 [qn "$output.out_data\[17\]"] \
    B1 eco1_header_taken_n B2 eco1_port_saturated_n Y eco1_port_select]
cell eco1_port_next AND2x2_ASAP7_75t_R {A eco1_port_select B eco1_core_reset_ok Y eco1_port_next}
flop "$output.port_saturated\$_DFFE_PP_" $output.out_valid {D eco1_port_next QN eco1_port_saturated_n}

# IRQ_STATUS[3] beside the register block, on the ungated clock with the core reset
set regs u_regs
cell eco1_status_clear NOR2x1_ASAP7_75t_R [list A eco1_clear_pulse_n B [qn u_clock_reset.axi_phase] Y eco1_status_clear]
cell eco1_status_keep NOR2x1_ASAP7_75t_R {A eco1_irq_status_n B eco1_status_clear Y eco1_status_keep}
cell eco1_status_event NOR2x1_ASAP7_75t_R [list A [qn $output.group_done] B eco1_port_saturated_n Y eco1_status_event]
cell eco1_status_next OA21x2_ASAP7_75t_R {A1 eco1_status_keep A2 eco1_status_event B eco1_core_reset_ok Y eco1_status_next}
flop "$regs.irq_status\\\[3\\\]\$_DFF_P_" "$regs.irq_status\[2\]" {D eco1_status_next QN eco1_irq_status_n}

# Write decode of IRQ_ENABLE and IRQ_STATUS: write_go with byte 0 at word 4 or 3
cell eco1_bvalid INVx1_ASAP7_75t_R [list A [qn $regs.s_axi_bvalid] Y eco1_bvalid]
cell eco1_write_idle OR4x1_ASAP7_75t_R [list A [qn $regs.write_address_full] B [qn $regs.write_data_full] C eco1_bvalid \
    D [qn "$regs.write_strobe\[0\]"] Y eco1_write_idle]
cell eco1_write_low_byte INVx1_ASAP7_75t_R {A eco1_write_idle Y eco1_write_low_byte}
cell eco1_write_word_high_0 AND4x1_ASAP7_75t_R [list A [qn "$regs.write_word\[3\]"] B [qn "$regs.write_word\[4\]"] \
    C [qn "$regs.write_word\[5\]"] D [qn "$regs.write_word\[6\]"] Y eco1_write_word_high_0]
cell eco1_write_word_high_1 AND3x1_ASAP7_75t_R [list A [qn "$regs.write_word\[7\]"] B [qn "$regs.write_word\[8\]"] \
    C [qn "$regs.write_word\[9\]"] Y eco1_write_word_high_1]
cell eco1_write_low_word AND3x1_ASAP7_75t_R {A eco1_write_word_high_0 B eco1_write_word_high_1 C eco1_write_low_byte
    Y eco1_write_low_word}
foreach bit {0 1 2} {
    cell eco1_write_word_$bit INVx1_ASAP7_75t_R [list A [qn "$regs.write_word\[$bit\]"] Y eco1_write_word_$bit]
}
cell eco1_write_irq_enable AND4x1_ASAP7_75t_R [list A eco1_write_low_word B [qn "$regs.write_word\[0\]"] \
    C [qn "$regs.write_word\[1\]"] D eco1_write_word_2 Y eco1_write_irq_enable]
cell eco1_write_irq_status AND4x1_ASAP7_75t_R [list A eco1_write_low_word B eco1_write_word_0 C eco1_write_word_1 \
    D [qn "$regs.write_word\[2\]"] Y eco1_write_irq_status]

# IRQ_ENABLE[3] on the write-gated clock, and the clear pulse of IRQ_STATUS[3] on axi_clk, both with the
# AXI reset
cell eco1_write_irq_enable_n INVx1_ASAP7_75t_R {A eco1_write_irq_enable Y eco1_write_irq_enable_n}
cell eco1_enable_select AOI22x1_ASAP7_75t_R [list A1 eco1_write_irq_enable A2 [qn "$regs.write_data\[3\]"] \
    B1 eco1_write_irq_enable_n B2 eco1_irq_enable_n Y eco1_enable_select]
cell eco1_enable_next AND2x2_ASAP7_75t_R {A eco1_enable_select B eco1_axi_reset_ok Y eco1_enable_next}
flop "$regs.irq_enable\\\[3\\\]\$_DFFE_PP_" "$regs.irq_enable\[2\]" {D eco1_enable_next QN eco1_irq_enable_n}
cell eco1_write_data_3 INVx1_ASAP7_75t_R [list A [qn "$regs.write_data\[3\]"] Y eco1_write_data_3]
cell eco1_clear_next AND3x1_ASAP7_75t_R {A eco1_write_irq_status B eco1_write_data_3 C eco1_axi_reset_ok Y eco1_clear_next}
flop "$regs.clear_pulse\\\[3\\\]\$_DFF_P_" "$regs.clear_pulse\[2\]" {D eco1_clear_next QN eco1_clear_pulse_n}

# irq: the old D input ORed with the new source, under the AXI reset
cell eco1_irq_saturated NOR3x1_ASAP7_75t_R {A eco1_axi_reset_active B eco1_irq_status_n C eco1_irq_enable_n
    Y eco1_irq_saturated}
set old [redirect_d $regs.irq eco1_irq_next]
cell eco1_irq OR2x2_ASAP7_75t_R [list A $old B eco1_irq_saturated Y eco1_irq_next]

# Read data: bit 3 of IRQ_STATUS and IRQ_ENABLE, and the ID's version 2 in place of 1
cell eco1_rvalid INVx1_ASAP7_75t_R [list A [qn $regs.s_axi_rvalid] Y eco1_rvalid]
cell eco1_read_go NOR2x1_ASAP7_75t_R [list A [qn $regs.read_address_full] B eco1_rvalid Y eco1_read_go]
cell eco1_read_word_high_0 AND4x1_ASAP7_75t_R [list A [qn "$regs.read_word\[3\]"] B [qn "$regs.read_word\[4\]"] \
    C [qn "$regs.read_word\[5\]"] D [qn "$regs.read_word\[6\]"] Y eco1_read_word_high_0]
cell eco1_read_word_high_1 AND4x1_ASAP7_75t_R [list A [qn "$regs.read_word\[7\]"] B [qn "$regs.read_word\[8\]"] \
    C [qn "$regs.read_word\[9\]"] D eco1_read_go Y eco1_read_word_high_1]
cell eco1_read_low_word AND2x2_ASAP7_75t_R {A eco1_read_word_high_0 B eco1_read_word_high_1 Y eco1_read_low_word}
foreach bit {0 1 2} {
    cell eco1_read_word_$bit INVx1_ASAP7_75t_R [list A [qn "$regs.read_word\[$bit\]"] Y eco1_read_word_$bit]
}
cell eco1_read_id AND4x1_ASAP7_75t_R [list A eco1_read_low_word B [qn "$regs.read_word\[0\]"] C [qn "$regs.read_word\[1\]"] \
    D [qn "$regs.read_word\[2\]"] Y eco1_read_id]
cell eco1_read_irq_status AND4x1_ASAP7_75t_R [list A eco1_read_low_word B eco1_read_word_0 C eco1_read_word_1 \
    D [qn "$regs.read_word\[2\]"] Y eco1_read_irq_status]
cell eco1_read_irq_enable AND4x1_ASAP7_75t_R [list A eco1_read_low_word B [qn "$regs.read_word\[0\]"] \
    C [qn "$regs.read_word\[1\]"] D eco1_read_word_2 Y eco1_read_irq_enable]
cell eco1_irq_status INVx1_ASAP7_75t_R {A eco1_irq_status_n Y eco1_irq_status}
cell eco1_irq_enable INVx1_ASAP7_75t_R {A eco1_irq_enable_n Y eco1_irq_enable}
cell eco1_read_bit_3 AO22x1_ASAP7_75t_R {A1 eco1_read_irq_status A2 eco1_irq_status B1 eco1_read_irq_enable
    B2 eco1_irq_enable Y eco1_read_bit_3}
set old [redirect_d "$regs.s_axi_rdata\[3\]" eco1_rdata_3_next]
cell eco1_rdata_3 OR2x2_ASAP7_75t_R [list A $old B eco1_read_bit_3 Y eco1_rdata_3_next]
set old [redirect_d "$regs.s_axi_rdata\[1\]" eco1_rdata_1_next]
cell eco1_rdata_1 OR2x2_ASAP7_75t_R [list A $old B eco1_read_id Y eco1_rdata_1_next]
cell eco1_read_id_n INVx1_ASAP7_75t_R {A eco1_read_id Y eco1_read_id_n}
set old [redirect_d "$regs.s_axi_rdata\[0\]" eco1_rdata_0_next]
cell eco1_rdata_0 AND2x2_ASAP7_75t_R [list A $old B eco1_read_id_n Y eco1_rdata_0_next]

puts "ECO cells added: [llength $added], of which flops [dict size $flops]"

# Nets that reach every cell are left out of the placement aims
set global_nets {eco1_core_reset_ok eco1_axi_reset_ok eco1_axi_reset_active}
source $::env(FLOW_DIR)/top/eco_place.tcl

source $::env(FLOW_DIR)/top/eco_leaves.tcl

# Reset nets
proc nearest_tree_net {tree sense location} {
    set best ""
    foreach entry $tree {
        lassign $entry name polarity
        if {$polarity != $sense} continue
        set reach [distance [driver_location $name] $location]
        if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $name] }
    }
    lindex $best 1
}
foreach {placeholder tree sense} [list eco1_core_reset_ok $core_reset_tree 1 eco1_axi_reset_ok $axi_reset_tree 1 \
        eco1_axi_reset_active $axi_reset_tree 0] {
    set net [$block findNet $placeholder]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
        set name [nearest_tree_net $tree $sense [[$term getInst] getLocation]]
        $term disconnect
        $term connect [net $name]
    }
    dict unset touched $placeholder
    odb::dbNet_destroy $net
}

source $::env(FLOW_DIR)/top/eco_scan.tcl
global_connect
check_placement
# Slack is reported at the new flops and the registers whose D input changed
set endpoint_cells [concat [dict keys $flops] $changed]
set endpoint_ports {}
source $::env(FLOW_DIR)/top/eco_route.tcl
