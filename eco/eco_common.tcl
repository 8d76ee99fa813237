# -----------------------------------------------------------------------------
# eco_common.tcl  shared steps of the ECOs on a routed database
# -----------------------------------------------------------------------------

# The sourcing script sets eco_label, the prefix of its reports and
# messages, and base_release, the release that BASE_DIR holds.
set common_dir [file dirname [file normalize [info script]]]
source [file join $common_dir .. flow setup.tcl]
source [file join $common_dir .. flow scan_common.tcl]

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
report_corner_slacks ${eco_label}_start

# =============================================================================
# Base release as it stands
# =============================================================================

# Fill cells come out for the edit and go back in at the end. Every other
# cell of the base release is recorded with its master, place and status.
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
puts "release $base_release: [dict size $base_cells] cells without fill, [dict size $base_nets] nets"

# scan chains of the base release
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
set chain_lengths [dict create]
dict for {chain rows} $chain_rows {
    dict set chain_lengths $chain [llength $rows]
}

# =============================================================================
# Helpers
# =============================================================================

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        global base_release
        error "eco: release $base_release has no register $name"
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
# New scan flops
# =============================================================================

# A leaf of the base release takes at most two new sinks, so that its delay
# and the group's skew change little.
set leaf_taken [dict create]
set new_leaves [dict create 0 {} 1 {} 2 {} 3 {}]
set used_links {}
set inserted   [dict create]

proc shortest_chain {group} {
    global chain_lengths
    set shortest ""
    foreach chain [dict keys $chain_lengths] {
        if {$chain / $scan::chains_per_group == $group
                && ($shortest eq "" || [dict get $chain_lengths $chain] < $shortest)} {
            set shortest [dict get $chain_lengths $chain]
        }
    }
    return $shortest
}

# Clock of a new flop of the group: the leaf of the group tree nearest the
# anchor with room under the fanout limit of 8. The flop then stands beside
# the leaf's nearest sink, so that its clock wire is short and the leaf's
# delay barely moves. Where no such leaf lies within 200 um, a new leaf
# buffer named buffer_name, with the nearest leaf's master, is hung on the
# net that feeds that leaf, and the flop stands beside it. Returns the leaf
# net and the flop's place.
proc clock_leaf {group anchor buffer_name} {
    global chain_rows leaf_taken new_leaves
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
            error "eco: no group $group clock leaf within 200 um of $anchor"
        }
        set leaf_driver [[scan::driver $nearest_leaf] getInst]
        set trunk [pin_net $leaf_driver A]
        if {[sink_count $trunk] >= 8} {
            error "eco: the net above [scan::plain [$leaf_driver getName]] has no room for another leaf"
        }
        set xy [centre $leaf_driver]
        set buffer [new_cell [[$leaf_driver getMaster] getName] $buffer_name $xy]
        link $buffer A $trunk
        set leaf [new_net ${buffer_name}_out]
        $leaf setSigType CLOCK
        link $buffer X $leaf
        dict lappend new_leaves $group $leaf $xy
    }
    dict incr leaf_taken [$leaf getName]
    return [list $leaf $xy]
}

# Chain link for a new flop of the group at xy: the link nearest the flop
# between two flops of the group tree, in a chain at most one flop longer
# than the group's shortest, so that the chains of a group stay within two
# flops of each other. No link after a synchronizer's first stage or ahead
# of a lockup latch is used. Returns the chain and the flops of the link.
proc chain_link {group xy} {
    global chain_rows chain_lengths used_links
    set shortest [shortest_chain $group]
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
        error "eco: group $group has no chain link near $xy"
    }
    lassign $best cost chain index from to
    lappend used_links "$chain $index"
    dict incr chain_lengths $chain
    return [list $chain $from $to]
}

# Reset and scan enable for a new flop at xy come from the nearest nets
# with room, or else from the nearest, which repair then splits. The reset
# net must be one that reset_root traces to the cell named root.
proc reset_and_enable {xy root} {
    global chain_rows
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
            if {[reset_root $reset_net] eq $root
                    && ($reset_cost eq "" || [list $full $cost] < $reset_cost)} {
                set reset $reset_net
                set reset_cost [list $full $cost]
            }
        }
    }
    foreach {what net} [list "reset net of $root" $reset "scan enable net" $enable] {
        if {$net eq ""} {
            error "eco: no $what within 200 um of $xy"
        }
    }
    return [list $reset $enable]
}

# A new flop joins its chain between from and to.
proc insert_in_chain {flop stored from to group} {
    global inserted
    set to_scan [$to findITerm SCD]
    link $flop SCD [$to_scan getNet]
    link $to SCD $stored
    dict set inserted [scan::plain [$from getName]] [list [scan::plain [$flop getName]] $group]
}

# =============================================================================
# Placement
# =============================================================================

# Cells of the base release are locked, so that legalization moves new cells
# only.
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

# Repair may buffer, resize or move only new cells and the nets that the
# edit touched. Where eco_lock_base is 1, the cells of the base release are
# also locked in place, because repair moves placed neighbours aside for the
# buffers that it adds. Release 1.1 was made without the lock and is
# rebuilt as it was.
if {![info exists eco_lock_base]} {
    set eco_lock_base 0
}
set frozen_cells {}
proc freeze_base {} {
    global block base_cells base_nets touched frozen_cells eco_lock_base
    foreach inst [$block getInsts] {
        if {[dict exists $base_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            if {$eco_lock_base && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend frozen_cells $inst
            }
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $base_nets [$net getName]] && ![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
        }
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
    global reports eco_label eco_title
    set nets [changed_nets]
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$eco_title $round: [dict size $nets] nets to route"
    global_route -end_incremental
    set start [clock seconds]
    detailed_route -output_drc $reports/${eco_label}_${round}_drc.rpt -verbose 1
    puts "$eco_title $round route: [expr {[clock seconds] - $start}] s"
    return [dict size $nets]
}

# Round 1 routes the wires of the new logic, estimated from placement, and
# round 2 repairs hold and setup of the new paths on extracted wires.
proc repair_and_route {} {
    global rules eco_label
    legalize
    freeze_base

    global_route -start_incremental
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin 0.05
    legalize
    set routed [route_changes logic]

    extract_parasitics -for_timing -ext_model_file $rules
    report_corner_slacks ${eco_label}_routed
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin 0.05
    legalize
    return [expr {$routed + [route_changes hold]}]
}

# =============================================================================
# Antennas, fill and checks
# =============================================================================

# Every cell of the base release keeps its master, place and status.
proc finish_edit {logic_cells routed} {
    global block base_cells reports eco_label eco_title base_release frozen_cells

    # the supply nets must be free again for global_connect
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach inst $frozen_cells {
        $inst setPlacementStatus PLACED
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }

    check_antennas -report_file $reports/${eco_label}_antennas.rpt

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    check_supplies
    detailed_route -check_only -output_drc $reports/${eco_label}_drc_check.rpt

    set moved {}
    set removed {}
    foreach {name record} $base_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend removed [scan::plain $name]
        } elseif {[list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]] ne $record} {
            lappend moved [scan::plain $name]
            puts "changed: [scan::plain $name] from $record to [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getPlacementStatus]]"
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
    puts "$eco_title cells added by master"
    foreach master [lsort [dict keys $added]] {
        puts [format "  %-20s %4d" $master [dict get $added $master]]
        incr added_total [dict get $added $master]
    }
    puts "$eco_title: $added_total cells added ($logic_cells of the edit, [expr {$added_total - $logic_cells}] by repair), [llength $removed] removed, [llength $moved] changed or moved, $routed nets routed"
    if {[llength $removed] > 0 || [llength $moved] > 0} {
        error "eco: cells of release $base_release were removed or moved: [lrange [concat $removed $moved] 0 9]"
    }
}

# =============================================================================
# Results
# =============================================================================

# The database and the DEF are written ahead of extraction, which drops the
# router's patches. The chain order lists each new flop after the flop that
# it follows.
proc write_results {script} {
    global results_dir chain_rows inserted base_release
    save_stage 6_eco
    write_def $results_dir/final.def

    set out [open $results_dir/scan_chains.txt w]
    puts $out "# scan chain order, written by $script from the order of release $base_release"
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
}

proc report_results {} {
    global rules reports eco_label
    extract_parasitics -for_timing -ext_model_file $rules
    report_corner_slacks $eco_label
    report_hold_buffers $eco_label
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        > $reports/${eco_label}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
        > $reports/${eco_label}_hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${eco_label}_electrical.rpt
}
