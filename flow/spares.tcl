# -----------------------------------------------------------------------------
# spares.tcl  spare flops and gates for metal-only changes
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_common.tcl]

# Clusters. The group is the group clock that the cluster's spare flops
# take, and the log lists the scan flops of each unit by group.
# cluster     unit                       group
set spare_clusters {
    registers   u_core/u_registers/*       3
    correction  u_core/u_correction/*      0
    scorer      u_core/u_scorer/*          1
    valves      u_core/u_scheduler/*       2
}

set spare_flop_count 6

# gate mix of each cluster
# master             count
set spare_gate_mix {
    sg13g2_nand2_1     3
    sg13g2_nand2_2     1
    sg13g2_nor2_1      3
    sg13g2_nor2_2      1
    sg13g2_and2_1      3
    sg13g2_or2_1       3
    sg13g2_xor2_1      2
    sg13g2_inv_1       3
    sg13g2_inv_2       1
    sg13g2_mux2_1      3
    sg13g2_a21oi_1     2
    sg13g2_o21ai_1     2
    sg13g2_buf_1       2
    sg13g2_buf_2       1
}

# share of the cluster's sites that its spares take before legalization
set spare_fill 0.5

set spare_block [ord::get_db_block]
set dbu         [$spare_block getDbUnitsPerMicron]

namespace eval spare {
    # Each tie cell drives at most the library's default fanout limit, so
    # repair never buffers a tie net.
    variable tie_fanout 8
    variable block
    variable cluster
    variable ties
    variable sequence
}

proc spare::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: master $name is not loaded"
    }
    return $master
}

proc spare::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spares: [scan::plain [$inst getName]] has no output pin"
}

proc spare::create {master name} {
    variable block
    variable sequence
    if {[$block findInst $name] ne "NULL"} {
        error "spares: instance $name already exists"
    }
    set inst [odb::dbInst_create $block [master $master] $name]
    lappend sequence $inst
    return $inst
}

# tie net of one polarity with room for another load, new tie cell if full
proc spare::tie {polarity} {
    variable block
    variable cluster
    variable ties
    variable tie_fanout
    lassign [dict get $ties $polarity] net loads count
    if {$net eq "" || $loads >= $tie_fanout} {
        set kind [expr {$polarity eq "low" ? "tielo" : "tiehi"}]
        set cell [create sg13g2_$kind spare_${cluster}_${kind}_$count]
        set net [odb::dbNet_create $block spare_${cluster}_${polarity}_$count]
        [output $cell] connect $net
        set loads 0
        incr count
    }
    dict set ties $polarity [list $net [expr {$loads + 1}] $count]
    return $net
}

proc spare::overlaps {box others} {
    lassign $box x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# =============================================================================
# Obstacles and masters
# =============================================================================

set spare::block $spare_block

set obstacles {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the scan twin that most flops took
set flop_masters [dict create]
foreach inst [$spare_block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        dict incr flop_masters $name
    }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
set spare_enable [scan::enable_net $spare_block]

# gates in turn by kind, so that every part of a cluster holds a mix
set gate_order {}
set remaining $spare_gate_mix
while {[llength $gate_order] < [tcl::mathop::+ {*}[dict values $spare_gate_mix]]} {
    dict for {master count} $remaining {
        if {$count > 0} {
            lappend gate_order $master
            dict incr remaining $master -1
        }
    }
}
set gates_per_flop [expr {[llength $gate_order] / $spare_flop_count}]

# =============================================================================
# Units
# =============================================================================

set unit_cells  [dict create]
set unit_sums   [dict create]
set unit_groups [dict create]
foreach {cluster pattern group} $spare_clusters {
    dict set unit_cells $cluster 0
    dict set unit_sums  $cluster {0.0 0.0}
}
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
        continue
    }
    set name [scan::plain [$inst getName]]
    foreach {cluster pattern group} $spare_clusters {
        if {![string match $pattern $name]} {
            continue
        }
        set box [$inst getBBox]
        lassign [dict get $unit_sums $cluster] sum_x sum_y
        dict set unit_sums $cluster [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] \
                                          [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]]
        dict incr unit_cells $cluster
        if {[string match sg13g2_sdf* [$master getName]]} {
            dict incr unit_groups "$cluster [dict get [scan::trace_clock $inst] group]"
        }
    }
}

puts "spare units: scan flops by group"
puts "  cluster     cells    group 0  group 1  group 2  group 3  most  table"
foreach {cluster pattern group} $spare_clusters {
    if {[dict get $unit_cells $cluster] == 0} {
        error "spares: no standard cell matches $pattern"
    }
    set counts {}
    set most 0
    for {set index 0} {$index < $scan::groups} {incr index} {
        set key "$cluster $index"
        set count [expr {[dict exists $unit_groups $key] ? [dict get $unit_groups $key] : 0}]
        lappend counts $count
        if {$count > [lindex $counts $most]} {
            set most $index
        }
    }
    puts [format "  %-10s %6d  %7d  %7d  %7d  %7d  %4d  %5d" $cluster \
        [dict get $unit_cells $cluster] {*}$counts $most $group]
}

# =============================================================================
# Cells and connections
# =============================================================================

set summary {}
foreach {cluster pattern group} $spare_clusters {
    set spare::cluster  $cluster
    set spare::ties     [dict create low {"" 0 0} high {"" 0 0}]
    set spare::sequence {}

    set gate [$spare_block findInst u_core/u_clock_root/u_gate$group/u_cell]
    if {$gate eq "NULL"} {
        error "spares: no group gate for group $group of cluster $cluster"
    }
    set clock_net [[spare::output $gate] getNet]

    set kinds [dict create]
    set gate_index 0
    for {set flop_index 0} {$flop_index < $spare_flop_count} {incr flop_index} {
        # SI is tied to the flop's own Q until the stitch, as for every
        # other scan flop.
        set flop [spare::create $flop_master spare_${cluster}_flop_$flop_index]
        set q_net [odb::dbNet_create $spare_block spare_${cluster}_flop_${flop_index}_q]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SCE] connect $spare_enable
        [$flop findITerm D] connect [spare::tie low]
        [$flop findITerm RESET_B] connect [spare::tie high]
        [$flop findITerm Q] connect $q_net
        [$flop findITerm SCD] connect $q_net
        set info [scan::trace_clock $flop]
        if {[dict get $info group] != $group || [dict get $info tree] ne "group" || [dict get $info inverted]} {
            error "spares: [$flop getName] traces to $info, not to the group $group tree"
        }
        dict incr kinds flop

        foreach master [lrange $gate_order $gate_index [expr {$gate_index + $gates_per_flop - 1}]] {
            regexp {^sg13g2_(.*)_\d+$} $master -> kind
            set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            set cell [spare::create $master spare_${cluster}_${kind}_$number]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [spare::tie low]
                }
            }
            dict incr kinds $kind
        }
        incr gate_index $gates_per_flop
    }

    # Gates and tie cells are kept from repair. The flops are not, because
    # the tree builder stops on a dont_touch sink (ODB-0370).
    foreach inst $spare::sequence {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }

    # =========================================================================
    # Placement round the unit's centroid
    # =========================================================================

    lassign [dict get $unit_sums $cluster] sum_x sum_y
    set centre_x [expr {$sum_x / [dict get $unit_cells $cluster]}]
    set centre_y [expr {$sum_y / [dict get $unit_cells $cluster]}]

    set cell_width 0
    set widest 0
    foreach inst $spare::sequence {
        set width [[$inst getMaster] getWidth]
        incr cell_width $width
        set widest [expr {max($widest, $width)}]
    }
    set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
    set span [expr {max(sqrt($cell_width * $row_height / $spare_fill), $widest / $spare_fill)}]
    set span_x0 [expr {$centre_x - $span / 2}]
    set span_x1 [expr {$centre_x + $span / 2}]

    set rows {}
    foreach row [$spare_block getRows] {
        set box [$row getBBox]
        lappend rows [list $row [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]]
    }

    set placed 0
    set count [llength $spare::sequence]
    foreach entry [lsort -real -index 1 $rows] {
        if {$placed == $count} {
            break
        }
        set row   [lindex $entry 0]
        set box   [$row getBBox]
        set pitch [$row getSpacing]
        set row_x0 [$box xMin]
        set row_x1 [expr {min([$box xMax], $span_x1)}]
        set y [$box yMin]
        set x [expr {$row_x0 + max(0, int(ceil(($span_x0 - $row_x0) / $pitch))) * $pitch}]
        while {$placed < $count} {
            set inst  [lindex $spare::sequence $placed]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $row_x1} {
                break
            }
            if {[spare::overlaps [list $x $y [expr {$x + $width}] [$box yMax]] $obstacles]} {
                incr x $pitch
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [expr {int(ceil($width / $spare_fill / $pitch)) * $pitch}]
            incr placed
        }
    }
    if {$placed < $count} {
        error "spares: only $placed of $count cells of cluster $cluster found a free site"
    }

    set flops [dict get $kinds flop]
    set gates [expr {[tcl::mathop::+ {*}[dict values $kinds]] - $flops}]
    set tie_cells [expr {$count - $flops - $gates}]
    lappend summary [format "spares %-10s group %d  flops %d  gates %2d  ties %2d  centre %8.2f %8.2f um" \
        $cluster $group $flops $gates $tie_cells [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
    set by_kind {}
    dict for {kind number} $kinds {
        lappend by_kind "$kind $number"
    }
    foreach {polarity kind} {low tielo high tiehi} {
        lappend by_kind "$kind [lindex [dict get $spare::ties $polarity] 2]"
    }
    lappend summary "  [join $by_kind {, }]"
}

# =============================================================================
# Report
# =============================================================================

puts "spare scan flop master: $flop_master"
puts [join $summary \n]
