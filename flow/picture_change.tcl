# -----------------------------------------------------------------------------
# picture_change.tcl  changed nets highlighted over the layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef_views
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# changed nets from the pin list of the change
set changed {}
set pins [open $::env(PICTURE_PINS)]
while {[gets $pins line] >= 0} {
    set net [lindex $line 1]
    if {$net ne "" && [lsearch -exact $changed $net] < 0} {
        lappend changed $net
    }
}
close $pins

# The pin list names nets without the escapes that the database keeps.
set plain [dict create]
foreach net [$block getNets] {
    dict set plain [string map {\\ {}} [$net getName]] [$net getName]
}
set found 0
foreach name $changed {
    if {![dict exists $plain $name]} {
        error "picture_change: net $name of the pin list is not in the layout"
    }
    select -type Net -name [dict get $plain $name] -highlight 0
    incr found
}
puts "picture_change: $found changed nets highlighted"

# The window holds every spare cluster that the change uses, with a margin.
set dbu [$block getDbUnitsPerMicron]
set x0 1.0e9
set y0 1.0e9
set x1 -1.0e9
set y1 -1.0e9
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {60 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
               [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]

# Only the changed nets are drawn over the cells.
save_image -area $area -resolution 0.5 -display_option {Nets/Power false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)

exit
