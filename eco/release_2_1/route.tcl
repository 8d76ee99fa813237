# -----------------------------------------------------------------------------
# route.tcl  scratch routing of the new branches of release 2.1
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. flow setup.tcl]

set route_dir $::env(ROUTE_DIR)
set top_layer Metal3

read_lef_views
read_def $route_dir/cut.def
set block [ord::get_db_block]

# =============================================================================
# Plan
# =============================================================================

set new_nets     {}
set branches     [dict create]
set joined       [dict create]
set wire_anchors [dict create]
set plan_file    [open $route_dir/plan.txt]
while {[gets $plan_file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    if {$kind eq "new"} {
        lappend new_nets [lindex $words 1]
    } elseif {$kind eq "branch"} {
        dict set branches [lindex $words 1] [lrange $words 2 end]
    } elseif {$kind eq "anchor"} {
        dict lappend wire_anchors [lindex $words 1] [lrange $words 2 end]
    } elseif {$kind eq "pin"} {
        dict lappend joined [lindex $words 1] [lrange $words 2 3]
    }
}
close $plan_file

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "route: net $name of the plan is not in the design"
    }
    return $net
}

# =============================================================================
# Held wiring
# =============================================================================

# Each shape of a regular wire becomes a special box of the same extent on
# target, segment rectangles with their extensions and vias at their origin.
proc hold_wire {net target} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $target ROUTED]
    set walker [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $walker begin $wire
    set count 0
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::delete_dbWireShapeItr $walker
    odb::dbWire_destroy $wire
    return $count
}

set planned [dict create]
foreach name [concat $new_nets [dict keys $branches]] {
    dict set planned [[find_net $name] getName] 1
}

set held        {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $planned [$net getName]]} {
        continue
    }
    incr held_shapes [hold_wire $net $net]
    $net setSpecial
    lappend held $net
}
puts "route: [llength $held] nets held as special wiring, $held_shapes shapes"

# A net that gains pins keeps its old wiring as special wiring of its own,
# so that the branch may touch it. For the route it keeps only its new pins
# and its anchors: boxes of its own Metal2 or Metal3 wire, which stand as
# pins of the net, or old pins where a piece of the net has no such wire.
# Its other pins stand on a special net without wiring meanwhile, or the
# router would join them again.
set index 0
set anchor_terms {}
dict for {name anchor} $branches {
    set net [find_net $name]
    if {[llength [$net getBTerms]] > 0} {
        error "route: $name has a port; its branch is not routed here"
    }
    set parked [odb::dbNet_create $block eco_parked_$index]
    $parked setSpecial
    incr index
    set keep [dict create]
    foreach {inst_name pin_name} $anchor {
        dict set keep $inst_name/$pin_name 1
    }
    foreach pin [expr {[dict exists $joined $name] ? [dict get $joined $name] : {}}] {
        dict set keep [join $pin /] 1
    }
    incr held_shapes [hold_wire $net $net]
    lappend held $net
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $keep $pin]} {
            $iterm disconnect
            $iterm connect $parked
        }
    }
    foreach box [expr {[dict exists $wire_anchors $name] ? [dict get $wire_anchors $name] : {}}] {
        lassign $box layer_name x1 y1 x2 y2
        set bterm [odb::dbBTerm_create $net eco_anchor_[llength $anchor_terms]]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        lappend anchor_terms $bterm
        append anchor " wire $box"
    }
    puts "route: branch of $name to $anchor, [llength [$net getITerms]] pins"
}
puts "route: [llength $new_nets] new nets, [dict size $branches] branch nets"

# =============================================================================
# Routing
# =============================================================================

set_routing_layers -signal Metal1-$top_layer
global_route -verbose
set start [clock seconds]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -output_drc $route_dir/route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ROUTE_ITERATIONS)
puts "route: detailed route [expr {[clock seconds] - $start}] s"

set unrouted {}
foreach name [dict keys $planned] {
    if {[[find_net $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "route: [llength $unrouted] planned net(s) got no wire, first [lindex $unrouted 0]"
}

# Only the new wires are written. Held patches of odd width cannot be
# written as special wiring, and the splice takes nothing else.
foreach net $held {
    $net destroySWires
}
foreach bterm $anchor_terms {
    odb::dbBTerm_destroy $bterm
}
write_def $route_dir/scratch.def
