# -----------------------------------------------------------------------------
# place.tcl  placement, scan stitch and repair at the slow corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_slow_liberty
read_db $results_dir/2_pdn.odb
read_flow_sdc
set_wire_model
set_layout_dont_use

set reports $results_dir/reports
file mkdir $reports

# =============================================================================
# Placement
# =============================================================================

set start [clock seconds]
global_placement -timing_driven -density 0.65
puts "global placement: [expr {[clock seconds] - $start}] s"

source [file join $flow_dir spares.tcl]

# chains are stitched in the order that the cells now stand
run_scan_hook scan_stitch

detailed_placement
check_placement

# =============================================================================
# Repair at the slow corner
# =============================================================================

estimate_parasitics -placement

set start [clock seconds]
repair_design
puts "design repair: [expr {[clock seconds] - $start}] s"

set start [clock seconds]
repair_timing -setup
puts "setup repair: [expr {[clock seconds] - $start}] s"

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# =============================================================================
# Reports
# =============================================================================

check_constraints $reports/3_place_check_setup.rpt
report_wns
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    > $reports/3_place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/3_place_electrical.rpt
report_design_area
report_utilisation place

# Static drop at the slow corner with sources at the core supply pads. The
# activity is the timer's default until a simulated one is read, so the
# drop is also scaled to the grid's design point of 80 mW of core power.
# Before the clock tree each clock gate drives its whole group, which puts
# a false hot spot under the clock root.
# Each source sits on its pad's core supply rail, where the straps of the
# power grid stage land.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_cx [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set die_cy [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
foreach net {VDD VSS} pattern {u_pad_vdd_* u_pad_vss_*} depth {149.0 169.0} {
    set sources [open $reports/3_place_$net.vsrc w]
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        if {$y1 - $y0 > $x1 - $x0} {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {$y0 > $die_cy ? $y1 - $depth : $y0 + $depth}]
        } else {
            set y [expr {($y0 + $y1) / 2}]
            set x [expr {$x0 > $die_cx ? $x1 - $depth : $x0 + $depth}]
        }
        puts $sources [format "%.2f, %.2f, 10, 1.08" $x $y]
    }
    close $sources
}

report_power > $reports/3_place_power.rpt
set power      [sta::design_power [sta::cmd_scene]]
set core_power [expr {[lindex $power 3] - [lindex $power 23]}]
set grid_power 0.080
set scale      [expr {$grid_power / $core_power}]
set limit_mv   [expr {0.016 * 1200.0}]

set drop_table {}
foreach net {VDD VSS} {
    set voltages $reports/3_place_${net}_voltage.csv
    analyze_power_grid -net $net -vsrc $reports/3_place_$net.vsrc -voltage_file $voltages
    set drops {}
    set worst {0.0 none}
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        if {[string match u_pad_* $inst] || [string match IO_* $inst]} {
            continue
        }
        set drop [expr {1e3 * abs($volts - 1.08)}]
        lappend drops $drop
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $inst]
        }
    }
    close $file
    set drops [lsort -real $drops]
    set count [llength $drops]
    set mean [expr {[tcl::mathop::+ {*}$drops] / $count}]
    set high [lindex $drops [expr {int(0.999 * $count)}]]
    lappend drop_table [format "%-5s %7.2f %9.2f %16.1f %8.2f %15.1f   %s" $net $mean $high \
        [expr {$scale * $high}] [lindex $worst 0] [expr {$scale * [lindex $worst 0]}] [lindex $worst 1]]
}
puts [format "static drop   core power %.1f mW, scaled to %.0f mW by %.1f, limit %.1f mV" \
    [expr {1e3 * $core_power}] [expr {1e3 * $grid_power}] $scale $limit_mv]
puts "net   mean mV 99.9 % mV 99.9 % scaled mV worst mV worst scaled mV   worst cell"
puts [join $drop_table \n]

# =============================================================================
# Legality
# =============================================================================

# Each macro is fixed, inside the core, on the manufacturing grid and apart
# from every other macro.
set core   [$block getCoreArea]
set grid   [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and [$other getName] overlap"
        }
    }
}
puts "macros: [llength $macros] fixed inside the core"

check_supplies

save_stage 3_place

# netlist of the placed and stitched chip, without the pad ring fillers
write_verilog -remove_cells {sg13g2_Filler* sg13g2_Corner bondpad_70x70} $results_dir/3_place.v
