# -----------------------------------------------------------------------------
# eco.tcl  timing repair on the routed design
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set_thread_count 8

read_corner_liberty
read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_model
set_layout_dont_use

set reports $results_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set rules $platform/IHP_rcx_patterns.rules

extract_parasitics -for_timing -ext_model_file $rules
report_corner_slacks eco_start

# =============================================================================
# Repair round
# =============================================================================

remove_fillers

# Cells as they stand, so that the nets of new, resized or moved cells can
# be found after the repair.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05

# Repair can leave a buffer or inverter whose output drives nothing. Such a
# cell is removed, and the wires of its input nets are routed again. Spare
# cells and the kit cells of the RTL are kept.
set swept_nets [dict create]
set swept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            set loaded 1
        }
    }
    if {$outputs == 0 || $loaded || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set swept_nets [$net getName] $net
        }
    }
    odb::dbInst_destroy $inst
    incr swept
}
puts "eco sweep: $swept unloaded buffers and inverters removed"

# Only new and resized cells move in legalisation, so the others are locked.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The wires of every net on a changed cell are taken up and routed again.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach name [dict keys $swept_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        dict set changed $name $net
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco repair: [dict size $changed] nets to route again, $removed cells removed"
global_route -end_incremental

set start [clock seconds]
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
puts "eco route: [expr {[clock seconds] - $start}] s"

# =============================================================================
# Fill and checks
# =============================================================================

# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies

check_antennas -report_file $reports/6_eco_antennas.rpt
detailed_route -check_only -output_drc $reports/6_eco_drc_check.rpt

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
save_stage 6_eco
write_def $results_dir/final.def

extract_parasitics -for_timing -ext_model_file $rules
report_corner_slacks eco
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/6_eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    > $reports/6_eco_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/6_eco_electrical.rpt
