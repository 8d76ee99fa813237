# -----------------------------------------------------------------------------
# readback.tcl  spliced release 2.1 into a database, with its checks
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

set route_dir $::env(ROUTE_DIR)
set reports   $route_dir/reports
file mkdir $reports

read_corner_liberty
read_lef_views
read_def $route_dir/spliced.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

write_db  $results_dir/6_eco.odb
write_def $results_dir/final.def

# =============================================================================
# Region of the change
# =============================================================================

set changed [dict create]
set plan_file [open $route_dir/plan.txt]
while {[gets $plan_file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    dict set changed [lindex $words 1] [lindex $words 0]
}
close $plan_file

set region ""
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "readback: net $name of the plan is not in the design"
    }
    set box [$net getTermBBox]
    set wire [$net getWire]
    foreach rect [list $box [expr {$wire eq "NULL" ? "" : [$wire getBBox]}]] {
        if {$rect eq ""} {
            continue
        }
        set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$region eq ""} {
            set region $edges
        } else {
            set region [list [expr {min([lindex $region 0], [lindex $edges 0])}] \
                             [expr {min([lindex $region 1], [lindex $edges 1])}] \
                             [expr {max([lindex $region 2], [lindex $edges 2])}] \
                             [expr {max([lindex $region 3], [lindex $edges 3])}]]
        }
    }
}
set margin [expr {20 * $dbu}]
set region [list [expr {[lindex $region 0] - $margin}] [expr {[lindex $region 1] - $margin}] \
                 [expr {[lindex $region 2] + $margin}] [expr {[lindex $region 3] + $margin}]]
puts "readback: [dict size $changed] changed nets in [lmap value $region {expr {$value / $dbu}}] um"

# =============================================================================
# Rules and antennas
# =============================================================================

set start [clock seconds]
drt::check_drc -output_file $reports/drc_region.rpt -box $region
puts "readback: region rule check [expr {[clock seconds] - $start}] s"
if {[info exists ::env(CHECK_WHOLE)] && $::env(CHECK_WHOLE)} {
    set start [clock seconds]
    drt::check_drc -output_file $reports/drc_whole.rpt
    puts "readback: whole rule check [expr {[clock seconds] - $start}] s"
}

set antenna_faults [check_antennas -report_file $reports/antennas.rpt]
puts "readback: check_antennas $antenna_faults violations"

# =============================================================================
# Timing
# =============================================================================

set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_model
extract_parasitics -for_timing -ext_model_file $platform/IHP_rcx_patterns.rules
report_corner_slacks eco_route
foreach name [dict keys $changed] {
    if {[dict get $changed $name] eq "cut"} {
        continue
    }
    set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    if {[llength $pins] == 0} {
        continue
    }
    report_checks -through $pins -path_delay min_max -format end \
        >> $reports/changed_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
