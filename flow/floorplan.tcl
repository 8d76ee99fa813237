# -----------------------------------------------------------------------------
# floorplan.tcl  die, pad ring, macro rows and halos
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef_views
read_slow_liberty
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(FLOW_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc plain_name {inst} {
    return [string map {\\/ /} [$inst getName]]
}

# =============================================================================
# Core size
# =============================================================================

# Every flop but those of the clock root becomes a scan flop after this
# stage. The growth is taken from each flop's scan twin in the kit, or from
# sdfrbp_1 over dfrbp_1 where a flop has none.
set fallback_growth [expr {[master_area sg13g2_sdfrbp_1] - [master_area sg13g2_dfrbp_1]}]
set scan_growth 0.0
set scan_flops  [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![string match {sg13g2_*df*} $name] || [string match {sg13g2_sdf*} $name]} {
        continue
    }
    if {[string match {u_core/u_clock_root/*} [plain_name $inst]]} {
        continue
    }
    set twin sg13g2_s[string range $name 7 end]
    if {[$db findMaster $twin] ne "NULL"} {
        set growth [expr {[master_area $twin] - [master_area $name]}]
    } else {
        set growth $fallback_growth
    }
    set scan_growth [expr {$scan_growth + $growth}]
    dict incr scan_flops "$name -> $twin ([format %.2f $growth] um2)"
}

set areas       [cell_areas]
set cell_area   [dict get $areas core]
set macro_area  [dict get $areas block]
set target_util 0.53
set needed_area [expr {($cell_area + $scan_growth + $macro_area) / $target_util}]
set core_side   [expr {sqrt($needed_area)}]

puts "core size"
puts [format "  standard cells now          %10.0f um2" $cell_area]
dict for {swap count} $scan_flops {
    puts [format "  scan swap %-44s x %5d" $swap $count]
}
puts [format "  scan growth                 %10.0f um2" $scan_growth]
puts [format "  macros                      %10.0f um2" $macro_area]
puts [format "  core at %.0f %%               %10.0f um2, side %.1f um" \
    [expr {100 * $target_util}] $needed_area $core_side]

# macro columns with their inner halos and a centre channel set a floor
set halo         40.0
set centre_floor 30.0
set widest       0.0
foreach cell $sram_cells {
    set width [expr {double([[$db findMaster $cell] getWidth]) / $dbu}]
    set widest [expr {max($widest, $width)}]
}
set least_side [expr {2 * ($widest + $halo) + $centre_floor}]
if {$core_side < $least_side} {
    puts [format "WARNING: core widened from %.1f to %.1f um to hold the macro columns" \
        $core_side $least_side]
    set core_side $least_side
}

# The core of release 1.2 is held, not sized again from this netlist. The
# outline goal of 6,110,000 um2 allows a 2,470 um die, and the next 2 um step
# of the die (2,472 um) is over it, so the utilization above is a report and
# the measured figure stands.
set site_width  0.48
set row_height  3.78
set held_width  1690.08
set held_height 1689.66
set core_width  [expr {round($held_width / $site_width) * $site_width}]
set core_height [expr {round($held_height / $row_height) * $row_height}]
if {max($core_width, $core_height) < $core_side} {
    puts [format "WARNING: the held core side %.1f um is under the %.1f um that 53 %% asks" \
        [expr {max($core_width, $core_height)}] $core_side]
}

# =============================================================================
# Die and pad ring
# =============================================================================

# Outwards from the core: supply ring and pad wiring, the pads, then the
# bond pads and the seal ring.
set ring_space  70.0
set pad_length  180.0
set pad_width   80.0
set io_offset   140.0
set margin      [expr {$ring_space + $pad_length + $io_offset}]
set die_side    [expr {2 * round((max($core_width, $core_height) + 2 * $margin) / 2)}]
set core_x      [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y      [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site CoreSite

# The kit's cells sit on a 0.48 um by 0.42 um grid, which the stock tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset [expr {fmod($core_x, 0.48)}] -x_pitch 0.48 \
                       -y_offset [expr {fmod($core_y, 0.42)}] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set core [$block getCoreArea]
set cx0 [expr {double([$core xMin]) / $dbu}]
set cy0 [expr {double([$core yMin]) / $dbu}]
set cx1 [expr {double([$core xMax]) / $dbu}]
set cy1 [expr {double([$core yMax]) / $dbu}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_side $die_side [expr {$cx1 - $cx0}] [expr {$cy1 - $cy0}] $cx0 $cy0]

make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site   sg13g2_ioSite \
    -corner_site     sg13g2_cornerSite \
    -offset          $io_offset

# pad order along each side, west to east and north to south
set pad_sides {
    IO_NORTH {
        spi_sclk spi_cs_n spi_mosi spi_miso spi_irq vdd_north0 vss_north0
        clk
        rst_n vdd_north1 vss_north1 iovdd_north iovss_north enc_a enc_b
    }
    IO_WEST {
        iovdd_west cam_clk cam_lval
        cam_data_11 cam_data_10 cam_data_9 cam_data_8 cam_data_7 cam_data_6
        vdd_west0 vss_west0
        cam_data_5 cam_data_4 cam_data_3 cam_data_2 cam_data_1 cam_data_0
        iovss_west
    }
    IO_EAST {
        iovdd_east
        valve_15 valve_14 valve_13 valve_12 valve_11 valve_10 valve_9 valve_8
        vdd_east0 vss_east0
        valve_7 valve_6 valve_5 valve_4 valve_3 valve_2 valve_1 valve_0
        iovss_east
    }
    IO_SOUTH {
        iovdd_south vdd_south0 test_mode scan_en vss_south0 iovss_south
    }
}

# Pads are spread evenly between the corners, so the odd count on the
# north side puts clk at its centre.
set side_start [expr {$io_offset + $pad_length}]
set side_end   [expr {$die_side - $io_offset - $pad_length}]
dict for {row pads} $pad_sides {
    set count [llength $pads]
    set pitch [expr {($side_end - $side_start) / $count}]
    if {$pitch < $pad_width + 2.0} {
        error "$row holds $count pads, too many for [format %.0f [expr {$side_end - $side_start}]] um"
    }
    # north to south on the west and east sides
    if {$row eq "IO_WEST" || $row eq "IO_EAST"} {
        set pads [lreverse $pads]
    }
    set index 0
    foreach pad $pads {
        set centre [expr {$side_start + ($index + 0.5) * $pitch}]
        set origin [expr {round($centre - $pad_width / 2)}]
        place_pad -row $row -location $origin u_pad_$pad
        incr index
    }
}

# The pads' supply pins join the core and I/O supplies before abutment, or
# abutment makes ring nets of its own.
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
global_connect
connect_by_abutment
remove_io_rows

# chip ports on the pads' bond pins
place_io_terminals u_pad_*/pad -allow_non_top_layer

set clk_pad [$block findInst u_pad_clk]
set clk_box [$clk_pad getBBox]
puts [format "clk pad centre x %.1f um, die centre %.1f um" \
    [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}] [expr {$die_side / 2.0}]]

# =============================================================================
# Macro rows
# =============================================================================

# Four rows, two columns. Each macro's pin edge faces a logic band: band A
# between rows 1 and 2, band B between rows 3 and 4.
#   name      column row  orientation
set macro_plan {
    u_ct0      west  1  R0
    u_ct1      east  1  R0
    u_weights  west  2  MX
    u_coeffs   east  2  MX
    u_ot0      west  3  R0
    u_runs     east  3  R0
    u_ot1      west  4  MX
    u_timeline east  4  MX
}

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set found 0
    foreach {name column row orient} $macro_plan {
        if {[string match "*/$name/u_macro" [plain_name $inst]]} {
            dict set macros $name $inst
            set found 1
        }
    }
    if {!$found} {
        error "macro [plain_name $inst] has no place in the floorplan"
    }
}
foreach {name column row orient} $macro_plan {
    if {![dict exists $macros $name]} {
        error "no macro instance for $name"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Band A takes the share of the band height that its units take of the
# logic, held between a half and three quarters. Band B holds the units
# named below and the wrappers of their macros.
set band_b_units {u_merge u_scheduler u_encoder u_ot0 u_ot1 u_runs u_timeline}
set area_a 0.0
set area_b 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match "CORE*" [$master getType]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set unit [lindex [split [plain_name $inst] /] 1]
    if {$unit in $band_b_units} {
        set area_b [expr {$area_b + $area}]
    } else {
        set area_a [expr {$area_a + $area}]
    }
}
set share_a [expr {max(0.5, min(0.75, $area_a / ($area_a + $area_b)))}]
puts [format "logic of band A %.0f um2, band B %.0f um2; band A takes %.0f %% of the band height" \
    $area_a $area_b [expr {100 * $share_a}]]

# heights of each column's rows
foreach {name column row orient} $macro_plan {
    lassign [macro_size [dict get $macros $name]] width height
    dict set row_height_of $column $row $height
}

# The middle rows stand back to back with a blocked gap of two rows. The
# east column is the taller, so it sets the band heights.
set middle_gap [expr {2 * $row_height}]
set band_space [expr {($cy1 - $cy0) - $middle_gap - 4 * $halo}]
foreach row {1 2 3 4} {
    set band_space [expr {$band_space - [dict get $row_height_of east $row]}]
}
set band_a [expr {$share_a * $band_space}]
set middle [expr {$cy1 - [dict get $row_height_of east 1] - $halo - $band_a - $halo \
                  - [dict get $row_height_of east 2] - $middle_gap / 2}]
set middle [expr {$cy0 + round(($middle - $cy0) / $row_height) * $row_height}]

foreach {name column row orient} $macro_plan {
    set inst [dict get $macros $name]
    lassign [macro_size $inst] width height
    if {$column eq "west"} {
        set x $cx0
    } else {
        set x [expr {$cx1 - $width}]
    }
    switch $row {
        1 { set y [expr {$cy1 - $height}] }
        2 { set y [expr {$middle + $middle_gap / 2}] }
        3 { set y [expr {$middle - $middle_gap / 2 - $height}] }
        4 { set y $cy0 }
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    dict set macro_box $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "macro %-10s %-32s %s at (%8.2f, %8.2f) to (%8.2f, %8.2f)" $name \
        [[$inst getMaster] getName] $orient $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# =============================================================================
# Halos and rows
# =============================================================================

# Halos stand only on the sides that face cells: the pin edge and the side
# towards the centre channel. Edges on the core boundary or on the back of
# another macro get none.
proc block_area {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

foreach {name column row orient} $macro_plan {
    lassign [dict get $macro_box $name] x0 y0 x1 y1
    # pin edge
    if {$orient eq "R0"} {
        block_area $x0 [expr {$y0 - $halo}] $x1 $y0
    } else {
        block_area $x0 $y1 $x1 [expr {$y1 + $halo}]
    }
    # Centre side, reaching round the corner on the pin edge. A cell placed
    # diagonally off a macro corner leaves too narrow a p-well between its
    # n-well and the macro's (NW.b1).
    if {$orient eq "R0"} {
        set side_y0 [expr {$y0 - $halo}]
        set side_y1 $y1
    } else {
        set side_y0 $y0
        set side_y1 [expr {$y1 + $halo}]
    }
    if {$column eq "west"} {
        block_area $x1 $side_y0 [expr {$x1 + $halo}] $side_y1
    } else {
        block_area [expr {$x0 - $halo}] $side_y0 $x0 $side_y1
    }
}

# gap between the middle rows, across each column
foreach {upper lower} {u_weights u_ot0 u_coeffs u_runs} {
    lassign [dict get $macro_box $upper] ux0 uy0 ux1 uy1
    lassign [dict get $macro_box $lower] lx0 ly0 lx1 ly1
    block_area [expr {min($ux0, $lx0)}] $ly1 [expr {max($ux1, $lx1)}] $uy0
}

cut_rows

# =============================================================================
# Scan swap, then save
# =============================================================================

set before [cell_areas]
run_scan_hook scan_replace
set after [cell_areas]
puts [format "scan growth: estimated %.0f um2, made %.0f um2" $scan_growth \
    [expr {[dict get $after core] - [dict get $before core]}]]

puts [format "utilisation estimate with scan flops: %.1f %%" \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / [core_box_area]}]]
report_utilisation floorplan

save_stage 1_floorplan
