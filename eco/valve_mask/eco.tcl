# -----------------------------------------------------------------------------
# eco.tcl  valve mask on the routed database of release 1.0
# -----------------------------------------------------------------------------

set eco_dir [file dirname [file normalize [info script]]]
source [file join $eco_dir .. .. flow setup.tcl]
source [file join $eco_dir .. .. flow scan_common.tcl]

set_thread_count 8

set base_dir $::env(BASE_DIR)
read_corner_liberty
read_db $base_dir/6_eco.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_model
set_layout_dont_use

set reports $results_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set rules $platform/IHP_rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules
report_corner_slacks valve_mask_start

# =============================================================================
# Release 1.0 as it stands
# =============================================================================

# Fill cells come out for the edit and go back in at the end. Every other
# cell of release 1.0 is recorded with its master, place and status.
remove_fillers

set base_cells [dict create]
set registers  [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set base_cells $name [list [[$inst getMaster] getName] {*}[$inst getOrigin] \
        [$inst getPlacementStatus]]
    set plain [scan::plain $name]
    set dollar [string first "\$" $plain]
    if {$dollar > 0} {
        dict set registers [string range $plain 0 [expr {$dollar - 1}]] $inst
    }
}
set base_nets [dict create]
foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
}
puts "release 1.0: [dict size $base_cells] cells without fill, [dict size $base_nets] nets"

# scan chains of release 1.0
set chain_rows [dict create]
set chain_file [open $base_dir/scan_chains.txt]
while {[gets $chain_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line chain position name group tree edge lockup
    dict lappend chain_rows $chain [list $name $group $tree $edge $lockup]
}
close $chain_file

# =============================================================================
# Helpers
# =============================================================================

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: release 1.0 has no register $name"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [scan::plain [$inst getName]]/$pin is on no net"
    }
    return $net
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc midpoint {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Names keep the escaped form of the netlist, so that a new register has
# the name that synthesis gives it.
proc escaped {plain} {
    return [string map {/ \\/ [ \\[ ] \\]} $plain]
}

# Touched nets are routed again and left open to repair; new cells start at
# their place and are legalized later.
set new_cells {}
set touched   [dict create]

proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block [escaped $name]]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc new_cell {master name xy} {
    global block db dbu new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
    if {$inst eq "NULL"} {
        error "eco: cell $name ($master) could not be made"
    }
    lassign $xy x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

proc link {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# a cell with its pins, e.g. gate sg13g2_and2_1 NAME XY {A net B net} X
proc gate {master name xy inputs output} {
    set inst [new_cell $master $name $xy]
    foreach {pin net} $inputs {
        link $inst $pin $net
    }
    set out [new_net ${name}_out]
    link $inst $output $out
    return $out
}

# sinks of a net, its driver left out
proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# Cell that drives a reset net through buffers, as long as no inverter
# lies on the way
set reset_roots [dict create]
proc reset_root {net} {
    global reset_roots
    set name [$net getName]
    if {![dict exists $reset_roots $name]} {
        set root ""
        for {set depth 0} {$depth < 32} {incr depth} {
            set source [scan::driver $net]
            if {$source eq "" || [lindex $source 0] eq "PIN"} {
                break
            }
            set cell [$source getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
                set root [scan::plain [$cell getName]]
                break
            }
            set net [[$cell findITerm A] getNet]
        }
        dict set reset_roots $name $root
    }
    return [dict get $reset_roots $name]
}

# Does an output of inst reach the pin target within depth cells?
proc reaches {inst target depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $target} {
                return 1
            }
            set cell [$load getInst]
            if {$depth > 1 && ![$load isOutputSignal]
                    && ![scan::is_sequential [[$cell getMaster] getName]]
                    && [reaches $cell $target [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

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

# Group clock of each mask bit, as the RTL gives it. A bit joins a chain of
# its group that is at most one flop longer than the group's shortest, so
# the chains of a group stay within two flops of each other.
set mask_groups {0 0 0 0 0 0 1 1 1 1 1 1 1 1 2 2}
set chain_lengths [dict create]
dict for {chain rows} $chain_rows {
    dict set chain_lengths $chain [llength $rows]
}

# the same register, the same cell and the same stored polarity as synthesis
set mask_flop_master sg13g2_sdfrbpq_1

# A leaf of release 1.0 takes at most two new sinks, so that its delay and
# the group's skew change little.
set leaf_taken [dict create]
set new_leaves [dict create 0 {} 1 {} 2 {} 3 {}]

set used_links {}
set inserted   [dict create]
set mask_nets  {}
for {set bit 0} {$bit < 16} {incr bit} {
    set group [lindex $mask_groups $bit]
    set next_flop  [register "u_core/u_scheduler/valve_next_q\[$bit\]"]
    set valve_flop [register "u_core/u_scheduler/valve_q\[$bit\]"]
    set data_flop  [register "u_core/u_registers/access_data_q\[$bit\]"]
    set valve_xy [midpoint [list $next_flop $valve_flop]]
    set data_xy  [centre $data_flop]

    # The flop goes beside the flop of its group tree that lies nearest the
    # way from the host data register to the valve register, east first.
    set shortest ""
    foreach chain [dict keys $chain_lengths] {
        if {$chain / $scan::chains_per_group == $group
                && ($shortest eq "" || [dict get $chain_lengths $chain] < $shortest)} {
            set shortest [dict get $chain_lengths $chain]
        }
    }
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

    # Clock: the leaf of the group tree nearest that place with room under
    # the fanout limit of 8. The flop then stands beside the leaf's nearest
    # sink, so that its clock wire is short and the leaf's delay barely
    # moves. Where no such leaf lies within 200 um, a new leaf buffer with
    # the nearest leaf's master is hung on the net that feeds that leaf, and
    # the flop stands beside it.
    set leaf ""
    set leaf_cost ""
    set nearest_leaf ""
    set nearest_leaf_cost ""
    dict for {row_chain row_list} $chain_rows {
        foreach row $row_list {
            lassign $row name row_group tree
            if {$row_group != $group || $tree ne "group"} {
                continue
            }
            set flop [register [lindex [split $name "\$"] 0]]
            set flop_xy [centre $flop]
            set cost [distance $flop_xy $anchor]
            if {$cost > 200.0} {
                continue
            }
            set clock_net [pin_net $flop CLK]
            set taken [expr {[dict exists $leaf_taken [$clock_net getName]]
                ? [dict get $leaf_taken [$clock_net getName]] : 0}]
            if {[sink_count $clock_net] < 8 && $taken < 2 && ($leaf_cost eq "" || $cost < $leaf_cost)} {
                set leaf $clock_net
                set leaf_cost $cost
                set xy $flop_xy
            }
            if {$nearest_leaf_cost eq "" || $cost < $nearest_leaf_cost} {
                set nearest_leaf $clock_net
                set nearest_leaf_cost $cost
            }
        }
    }
    foreach {net leaf_xy} [dict get $new_leaves $group] {
        set cost [distance $leaf_xy $anchor]
        if {[sink_count $net] < 8 && $cost <= 200.0 && ($leaf_cost eq "" || $cost < $leaf_cost)} {
            set leaf $net
            set leaf_cost $cost
            set xy $leaf_xy
        }
    }
    if {$leaf eq ""} {
        if {$nearest_leaf eq ""} {
            error "eco: no group $group clock leaf within 200 um of mask bit $bit at $anchor"
        }
        set leaf_driver [[scan::driver $nearest_leaf] getInst]
        set trunk [pin_net $leaf_driver A]
        if {[sink_count $trunk] >= 8} {
            error "eco: the net above [scan::plain [$leaf_driver getName]] has no room for another leaf"
        }
        set xy [centre $leaf_driver]
        set buffer [new_cell [[$leaf_driver getMaster] getName] valve_mask_clock_leaf_$bit $xy]
        link $buffer A $trunk
        set leaf [new_net valve_mask_clock_leaf_${bit}_out]
        $leaf setSigType CLOCK
        link $buffer X $leaf
        dict lappend new_leaves $group $leaf $xy
    }
    dict incr leaf_taken [$leaf getName]

    # chain: the link nearest the flop between two flops of the group tree
    set best ""
    dict for {chain rows} $chain_rows {
        if {$chain / $scan::chains_per_group != $group || [dict get $chain_lengths $chain] > $shortest + 1} {
            continue
        }
        for {set index 0} {$index < [llength $rows] - 1} {incr index} {
            lassign [lindex $rows $index] from_name - from_tree
            lassign [lindex $rows [expr {$index + 1}]] to_name - to_tree - to_lockup
            if {$from_tree ne "group" || $to_tree ne "group" || $to_lockup ne "-"
                    || [regexp {/stage1_q(\[\d+\])?\$} $from_name]
                    || "$chain $index" in $used_links} {
                continue
            }
            set from [register [lindex [split $from_name "\$"] 0]]
            set to   [register [lindex [split $to_name "\$"] 0]]
            set cost [expr {[distance [centre $from] $xy] + [distance [centre $to] $xy]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain $index $from $to]
            }
        }
    }
    if {$best eq ""} {
        error "eco: group $group has no chain link for mask bit $bit"
    }
    lassign $best cost chain index from to
    lappend used_links "$chain $index"
    dict incr chain_lengths $chain

    # Reset and scan enable come from the nearest nets with room, or else
    # from the nearest, which repair then splits.
    set reset ""
    set enable ""
    set reset_cost ""
    set enable_cost ""
    dict for {row_chain row_list} $chain_rows {
        foreach row $row_list {
            set flop [register [lindex [split [lindex $row 0] "\$"] 0]]
            set cost [distance [centre $flop] $xy]
            if {$cost > 200.0} {
                continue
            }
            set enable_net [pin_net $flop SCE]
            set full [expr {[sink_count $enable_net] >= 8}]
            if {$enable_cost eq "" || [list $full $cost] < $enable_cost} {
                set enable $enable_net
                set enable_cost [list $full $cost]
            }
            set reset_net [pin_net $flop RESET_B]
            set full [expr {[sink_count $reset_net] >= 8}]
            if {[reset_root $reset_net] eq "u_core/u_core_reset/u_mux"
                    && ($reset_cost eq "" || [list $full $cost] < $reset_cost)} {
                set reset $reset_net
                set reset_cost [list $full $cost]
            }
        }
    }
    foreach {what net} [list "core reset net" $reset "scan enable net" $enable] {
        if {$net eq ""} {
            error "eco: no $what within 200 um of mask bit $bit at $xy"
        }
    }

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

    # into the chain between from and to
    set to_scan [$to findITerm SCD]
    link $flop SCD [$to_scan getNet]
    link $to SCD $stored
    dict set inserted [scan::plain [$from getName]] [list [scan::plain [$flop getName]] $group]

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
# Placement
# =============================================================================

# Cells of release 1.0 are locked, so that legalization moves new cells only.
proc legalize {} {
    global block base_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize

# Repair may buffer, resize or move only new cells and the nets that the
# edit touched.
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[dict exists $base_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# =============================================================================
# Repair and routing
# =============================================================================

proc changed_nets {} {
    global block base_cells touched
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$block findNet $name] ne "NULL"} {
            dict set nets $name $net
        }
    }
    return $nets
}

proc route_changes {round} {
    global reports
    set nets [changed_nets]
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "valve mask $round: [dict size $nets] nets to route"
    global_route -end_incremental
    set start [clock seconds]
    detailed_route -output_drc $reports/valve_mask_${round}_drc.rpt -verbose 1
    puts "valve mask $round route: [expr {[clock seconds] - $start}] s"
    return [dict size $nets]
}

# round 1: wires of the new logic, estimated from placement
global_route -start_incremental
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
legalize
set routed [route_changes logic]

# round 2: hold and setup of the new paths on extracted wires
extract_parasitics -for_timing -ext_model_file $rules
report_corner_slacks valve_mask_routed
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
legalize
set routed [expr {$routed + [route_changes hold]}]

# =============================================================================
# Antennas, fill and checks
# =============================================================================

# The supply nets must be free again for global_connect.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

check_antennas -report_file $reports/valve_mask_antennas.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
detailed_route -check_only -output_drc $reports/valve_mask_drc_check.rpt

# Every cell of release 1.0 keeps its master, place and status.
set moved {}
set removed {}
foreach {name record} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed [scan::plain $name]
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]] ne $record} {
        lappend moved [scan::plain $name]
    }
}
set added [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $base_cells [$inst getName]] && ![string match sg13g2_fill_* $master]} {
        dict incr added $master
    }
}
set added_total 0
puts "valve mask cells added by master"
foreach master [lsort [dict keys $added]] {
    puts [format "  %-20s %4d" $master [dict get $added $master]]
    incr added_total [dict get $added $master]
}
puts "valve mask: $added_total cells added ($logic_cells of the edit, [expr {$added_total - $logic_cells}] by repair), [llength $removed] removed, [llength $moved] changed or moved, $routed nets routed"
if {[llength $removed] > 0 || [llength $moved] > 0} {
    error "eco: cells of release 1.0 were removed or moved: [lrange [concat $removed $moved] 0 9]"
}

# =============================================================================
# Results
# =============================================================================

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
save_stage 6_eco
write_def $results_dir/final.def

# chain order with the mask flops after the flops they follow
set out [open $results_dir/scan_chains.txt w]
puts $out "# scan chain order, written by eco/valve_mask/eco.tcl from the order of release 1.0"
puts $out "# position 0 takes the cam_data pad of its chain, the last drives the valve scan mux"
puts $out [format "# %-5s %-8s %-70s %-5s %-6s %-4s %s" chain position instance group tree edge lockup]
foreach chain [lsort -integer [dict keys $chain_rows]] {
    set position 0
    foreach row [dict get $chain_rows $chain] {
        lassign $row name group tree edge lockup
        puts $out [format "  %-5s %-8s %-70s %-5s %-6s %-4s %s" $chain $position $name $group $tree $edge $lockup]
        incr position
        if {[dict exists $inserted $name]} {
            lassign [dict get $inserted $name] flop_name flop_group
            puts $out [format "  %-5s %-8s %-70s %-5s %-6s %-4s %s" $chain $position $flop_name $flop_group group rise -]
            incr position
        }
    }
}
close $out

extract_parasitics -for_timing -ext_model_file $rules
report_corner_slacks valve_mask
report_hold_buffers valve_mask
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/valve_mask_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $reports/valve_mask_hold_paths.rpt
report_checks -path_delay min_max -through [get_nets -hierarchical valve_mask*] -group_path_count 20 \
    -fields {slew cap fanout} > $reports/valve_mask_new_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/valve_mask_electrical.rpt
