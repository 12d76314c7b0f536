# qrd_top ECO 1: the input saturation flag, added to the routed top of release 1.2
source $::env(FLOW_DIR)/top/read_views.tcl
read_db $::env(IN)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/place_setup.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# Registers of the release 1.2 netlist
# Registers keep their RTL names with a suffix for the kind of flop. The scan flops have only QN, so a
# register's value is the inverse of its QN net.
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> rtl_name]} {
        dict set registers [string map {\\ {}} $rtl_name] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the start database" }
    dict get $::registers $name
}
proc pin_net {inst pin} {
    [[$inst findITerm $pin] getNet] getName
}
proc qn {name} {
    pin_net [register $name] QN
}

# Netlist edits
# Every new gate is named eco1_g_* and every new net eco1_*. New flops take the names that synthesis
# of the patched RTL gives them, so that equivalence pairs them.
set added {}
set touched {}
proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    dict set ::touched $name 1
    return $net
}
proc cell {name master pins} {
    regsub {^eco1_} $name eco1_g_ name
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} { error "cannot create $name" }
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [net $net_name]
    }
    lappend ::added $inst
    return $inst
}
# A new flop starts on the clock net of the register named as its neighbour, and moves to the nearest
# leaf of the same clock once placed.
set flops {}
proc flop {name neighbour pins} {
    set inst [cell $name SDFHx1_ASAP7_75t_R [concat [list CLK [pin_net [register $neighbour] CLK]] $pins]]
    dict set ::flops $inst $neighbour
    return $inst
}
# A changed register keeps its cell. Its old D net becomes an input of the new gate in front of it.
set changed {}
proc redirect_d {name new_net} {
    lappend ::changed [register $name]
    set term [[register $name] findITerm D]
    set old [[$term getNet] getName]
    $term disconnect
    $term connect [net $new_net]
    dict set ::touched $old 1
    return $old
}

# Reset trees
# Each reset leaves its synchronizer through a tree of buffers and inverters. A new cell takes the tree
# net of the polarity it needs that is driven closest to it, so that no tree branch grows long.
proc tree {root polarity} {
    set nets [list [list $root $polarity]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry name sense
        lappend found [list $name $sense]
        foreach term [[$::block findNet $name] getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master kind]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [list [[$out getNet] getName] [expr {$kind eq "INV" ? !$sense : $sense}]]
                }
            }
        }
    }
    return $found
}
proc driver_location {name} {
    foreach term [[$::block findNet $name] getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getLocation]
        }
    }
    error "net $name has no driving cell"
}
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

# Placement in free sites
# Each new cell aims at the mean of the cells that drive its inputs and take its output, new cells by
# their own aims, found over a few rounds. Clock, scan enable and reset nets are left out, since they
# reach every cell. It then takes the nearest run of filler cells in a row that is wide enough; the
# fillers under it are removed and the gap that remains is filled again by the finishing stage, so no
# start cell moves.
set global_nets {eco1_core_reset_ok eco1_axi_reset_ok eco1_axi_reset_active}
set new_cells {}
foreach inst $added { dict set new_cells $inst 1 }
proc is_new {inst} { dict exists $::new_cells $inst }
set aims {}
foreach round {1 2 3 4 5 6} {
    foreach inst $added {
        set points {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [[$term getMTerm] getName]
            if {$pin in {CLK SE SI} || [$net getName] in $global_nets} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [$other isOutputSignal] == [$term isOutputSignal]} continue
                if {[is_new $peer]} {
                    if {[dict exists $aims $peer]} { lappend points [dict get $aims $peer] }
                } else {
                    lappend points [$peer getLocation]
                }
            }
        }
        if {[llength $points]} {
            set sum_x 0
            set sum_y 0
            foreach point $points {
                incr sum_x [lindex $point 0]
                incr sum_y [lindex $point 1]
            }
            dict set aims $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        }
    }
}

# Filler runs by row
set fillers {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc runs_of {y} {
    if {[dict exists $::runs $y]} { return [dict get $::runs $y] }
    set runs {}
    set run {}
    foreach filler [lsort -integer -index 0 [dict get $::fillers $y]] {
        if {[llength $run] && [lindex $filler 0] != [lindex $run end 1]} {
            lappend runs $run
            set run {}
        }
        lappend run $filler
    }
    if {[llength $run]} { lappend runs $run }
    dict set ::runs $y $runs
    return $runs
}
set runs {}

proc by_distance {aim a b} {
    expr {abs($a - $aim) - abs($b - $aim)}
}
set removed 0
foreach inst $added {
    lassign [dict get $aims $inst] aim_x aim_y
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [lsort -integer -command [list by_distance $aim_y] [dict keys $fillers]] {
        set dy [expr {abs($y - $aim_y)}]
        if {$best ne "" && $dy >= [lindex $best 0]} break
        foreach run [runs_of $y] {
            set start [lindex $run 0 0]
            set end [lindex $run end 1]
            if {$end - $start < $width} continue
            set x [expr {min(max($aim_x, $start), $end - $width)}]
            set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
            set cost [expr {abs($x - $aim_x) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $run]
            }
        }
    }
    if {$best eq ""} { error "no free site for [$inst getName]" }
    lassign $best cost x y run
    set kept {}
    foreach filler [dict get $fillers $y] {
        lassign $filler left right filler_inst
        if {$left < $x + $width && $right > $x} {
            odb::dbInst_destroy $filler_inst
            incr removed
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
    dict unset runs $y
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "ECO cells placed; fillers removed: $removed"

# Clock leaves
# Each new flop moves to the leaf of its neighbour's clock whose driver is nearest. A leaf's clock is
# the gate or port found by climbing its buffers.
proc clock_source {net} {
    while 1 {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "port" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && [string match SDFH* [[$inst getMaster] getName]]} { lappend scan_flops $inst }
}
set leaves {}
foreach inst $scan_flops {
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
        dict set leaves $name [list [clock_source $net] [driver_location $name]]
    }
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
dict for {inst neighbour} $flops {
    set term [$inst findITerm CLK]
    set source [lindex [dict get $leaves [[$term getNet] getName]] 0]
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf leaf_source location
        if {$leaf_source ne $source} continue
        set reach [distance $location [$inst getLocation]]
        if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $name] }
    }
    $term disconnect
    $term connect [net [lindex $best 1]]
    puts "[$inst getName] on [lindex $best 1] ($source)"
}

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

# Scan
# Each new flop goes into the chain just ahead of the nearest scan flop on its own clock leaf, which
# keeps the shift paths on either side as short in clock skew as before: the new flop takes that
# flop's scan input and scan enable, and its QN feeds that flop's SI. Synchronizer stages are left
# out, so that no chain changes at a synchronizer.
dict for {inst neighbour} $flops {
    set best ""
    set leaf [[$inst findITerm CLK] getNet]
    foreach other $scan_flops {
        if {[[$other findITerm CLK] getNet] ne $leaf || [string match *_sync.* [$other getName]]} continue
        set reach [distance [$other getLocation] [$inst getLocation]]
        if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $other] }
    }
    set next [lindex $best 1]
    set scan_in [[$next findITerm SI] getNet]
    set scan_enable [[$next findITerm SE] getNet]
    [$inst findITerm SI] connect $scan_in
    [$inst findITerm SE] connect $scan_enable
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    foreach net [list $scan_in $scan_enable] { dict set touched [$net getName] 1 }
    puts "[$inst getName] stitched ahead of [$next getName]"
}
global_connect
check_placement

# Routing of the touched nets
# Only the nets that the ECO created or whose pins changed lose their wires and are routed again, on
# the terms of the routing stage: global routes first, then the detailed router on top of the
# existing wiring.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(CONGESTION)
puts "nets routed again: [dict size $touched]"
set list [open $::env(NETS) w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list
detailed_route -output_drc $::env(DRC) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_db $::env(OUT)

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
set parasitics [file rootname $::env(OUT)].spef
write_spef $parasitics
read_spef $parasitics
source $::env(FLOW_DIR)/common/report_routed.tcl
source $::env(FLOW_DIR)/top/report_clock.tcl

# Slack of the ECO's endpoints: the new flops and the registers whose D input changed
set endpoints {}
foreach inst [concat [dict keys $flops] $changed] {
    lappend endpoints [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
}
set endpoints [concat {*}$endpoints]
set summary [open $::env(REPORT) a]
foreach corner {SS FF} {
    foreach side {max min} {
        set worst [lindex [find_timing_paths -to $endpoints -path_delay $side -corner $corner -group_path_count 1] 0]
        puts $summary "ECO endpoints $corner $side slack [format %.1f [get_property $worst slack]]"
    }
}
close $summary
