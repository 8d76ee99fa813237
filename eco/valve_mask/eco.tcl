# -----------------------------------------------------------------------------
# eco.tcl  valve mask on the routed database of release 1.0
# -----------------------------------------------------------------------------

set eco_label    valve_mask
set eco_title    "valve mask"
set base_release 1.0
source [file join [file dirname [file normalize [info script]]] .. eco_common.tcl]

# =============================================================================
# Address decode
# =============================================================================

# Address 0x11 selects VALVE_MASK. Address 0 is decoded as well, because
# the identity moves its set bit from bit 0 to bit 1.
set address {}
set address_flops {}
for {set bit 0} {$bit < 7} {incr bit} {
    set flop [register "u_core/u_registers/access_address_q\[$bit\]"]
    lappend address_flops $flop
    lappend address [pin_net $flop Q]
}
set write_strobe [register u_core/u_registers/write_strobe_q]
set read_strobe  [register u_core/u_registers/read_strobe_q]
set decode_xy [midpoint [concat $address_flops [list $write_strobe $read_strobe]]]

lassign $address a0 a1 a2 a3 a4 a5 a6
set zero_1235 [gate sg13g2_nor4_1 valve_mask_decode_zero_1235 $decode_xy \
    [list A $a1 B $a2 C $a3 D $a5] Y]
set one_6     [gate sg13g2_inv_1 valve_mask_decode_inv_6 $decode_xy [list A $a6] Y]
set is_11     [gate sg13g2_and4_1 valve_mask_decode_11 $decode_xy \
    [list A $a0 B $a4 C $zero_1235 D $one_6] X]
set zero_046  [gate sg13g2_nor3_1 valve_mask_decode_zero_046 $decode_xy \
    [list A $a0 B $a4 C $a6] Y]
set is_0      [gate sg13g2_and2_1 valve_mask_decode_0 $decode_xy [list A $zero_1235 B $zero_046] X]

set write_11   [gate sg13g2_and2_1 valve_mask_write $decode_xy \
    [list A [pin_net $write_strobe Q] B $is_11] X]
set keep_11    [gate sg13g2_inv_1 valve_mask_keep $decode_xy [list A $write_11] Y]
set read_11    [gate sg13g2_and2_1 valve_mask_read $decode_xy \
    [list A [pin_net $read_strobe Q] B $is_11] X]
set read_0     [gate sg13g2_and2_1 valve_mask_read_id $decode_xy \
    [list A [pin_net $read_strobe Q] B $is_0] X]
set not_read_0 [gate sg13g2_inv_1 valve_mask_read_id_inv $decode_xy [list A $read_0] Y]

# =============================================================================
# Mask register and valve gates
# =============================================================================

# group clock of each mask bit, as the RTL gives it
set mask_groups {0 0 0 0 0 0 1 1 1 1 1 1 1 1 2 2}

# the same register, the same cell and the same stored polarity as synthesis
set mask_flop_master sg13g2_sdfrbpq_1

set mask_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    set group [lindex $mask_groups $bit]
    set next_flop  [register "u_core/u_scheduler/valve_next_q\[$bit\]"]
    set valve_flop [register "u_core/u_scheduler/valve_q\[$bit\]"]
    set data_flop  [register "u_core/u_registers/access_data_q\[$bit\]"]
    set valve_xy [midpoint [list $next_flop $valve_flop]]
    set data_xy  [centre $data_flop]

    # The flop goes beside the flop of its group tree that lies nearest the
    # way from the host data register to the valve register, east first.
    set shortest [shortest_chain $group]
    set anchor ""
    set best ""
    dict for {chain rows} $chain_rows {
        if {$chain / $scan::chains_per_group != $group || [dict get $chain_lengths $chain] > $shortest + 1} {
            continue
        }
        for {set index 0} {$index < [llength $rows]} {incr index} {
            lassign [lindex $rows $index] name - tree
            if {$tree ne "group"} {
                continue
            }
            set flop [register [lindex [split $name "\$"] 0]]
            set flop_xy [centre $flop]
            set cost [list [expr {round([distance $flop_xy $data_xy] + [distance $flop_xy $valve_xy])}] \
                [distance $flop_xy $valve_xy]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0]
                    || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
                set best $cost
                set anchor $flop_xy
            }
        }
    }

    lassign [clock_leaf $group $anchor valve_mask_clock_leaf_$bit] leaf xy
    lassign [chain_link $group $xy] chain from to
    lassign [reset_and_enable $xy u_core/u_core_reset/u_mux] reset enable

    # The register stores the complement, as a reset flop does for a bit
    # that resets to 1.
    set flop [new_cell $mask_flop_master "u_core/u_registers/valve_mask_q\[$bit\]\$_DFFE_PN1P_" $xy]
    set stored [new_net valve_mask_stored_$bit]
    link $flop Q $stored
    set mask [gate sg13g2_inv_1 valve_mask_bit_$bit $xy [list A $stored] Y]
    lappend mask_nets $mask
    set next_stored [gate sg13g2_a22oi_1 valve_mask_next_$bit $xy \
        [list A1 $write_11 A2 [pin_net $data_flop Q] B1 $keep_11 B2 $mask] Y]
    link $flop D $next_stored
    link $flop CLK $leaf
    link $flop RESET_B $reset
    link $flop SCE $enable
    insert_in_chain $flop $stored $from $to $group

    # valve gate on the slot word's way into the valve register; the slot
    # word's own hold path and the chain are left alone
    set valve_d [$valve_flop findITerm D]
    set word [pin_net $next_flop Q]
    set loads {}
    foreach load [$word getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getName] eq "SCD"} {
            continue
        }
        if {[reaches [$load getInst] $valve_d 3]} {
            lappend loads $load
        }
    }
    if {[llength $loads] != 1} {
        error "eco: valve_next_q\[$bit\] reaches valve_q\[$bit\]/D through [llength $loads] pins, not one"
    }
    set masked [gate sg13g2_and2_1 valve_mask_gate_$bit $valve_xy [list A $word B $mask] X]
    set load [lindex $loads 0]
    link [$load getInst] [[$load getMTerm] getName] $masked
    puts [format "mask bit %2d: group %d, chain %2d after %s, clock %s" $bit $group $chain \
        [scan::plain [$from getName]] [scan::plain [$leaf getName]]]
}

# =============================================================================
# Read-back and identity
# =============================================================================

# The read holding register takes the mask bits at address 0x11. For bits
# 0 and 1 the identity term at address 0 also changes: 0x48524532 in place
# of 0x48524531.
for {set bit 0} {$bit < 16} {incr bit} {
    set hold [register "u_core/u_registers/read_hold_q\[$bit\]"]
    set xy [centre $hold]
    set old [pin_net $hold D]
    set mask [lindex $mask_nets $bit]
    if {$bit == 0} {
        set low [gate sg13g2_a22oi_1 valve_mask_readback_$bit $xy \
            [list A1 $old A2 $not_read_0 B1 $read_11 B2 $mask] Y]
        set new [gate sg13g2_inv_1 valve_mask_readback_inv_$bit $xy [list A $low] Y]
    } elseif {$bit == 1} {
        set term [gate sg13g2_a21o_1 valve_mask_readback_id_$bit $xy \
            [list A1 $read_11 A2 $mask B1 $read_0] X]
        set new [gate sg13g2_or2_1 valve_mask_readback_$bit $xy [list A $old B $term] X]
    } else {
        set new [gate sg13g2_a21o_1 valve_mask_readback_$bit $xy \
            [list A1 $read_11 A2 $mask B1 $old] X]
    }
    link $hold D $new
}

set logic_cells [llength $new_cells]
puts "valve mask logic: $logic_cells cells"

# =============================================================================
# Placement, repair, routing and results
# =============================================================================

set routed [repair_and_route]
finish_edit $logic_cells $routed
write_results eco/valve_mask/eco.tcl
report_results
report_checks -path_delay min_max -through [get_nets -hierarchical valve_mask*] -group_path_count 20 \
    -fields {slew cap fanout} > $reports/valve_mask_new_paths.rpt
