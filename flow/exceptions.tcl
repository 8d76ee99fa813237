# -----------------------------------------------------------------------------
# exceptions.tcl  endpoints covered by each timing exception of a mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_slow_liberty
set layout $::env(EXCEPTION_LAYOUT)
if {[file extension $layout] eq ".def"} {
    read_lef_views
    read_def $layout
} else {
    read_db $layout
}

# Path exceptions are held back while the mode is read. Only the bounds are
# applied again, so that the paths of every exception can still be listed
# before a false path or multicycle would cut or move them.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay} {
    rename ::$command ::held_$command
    proc ::$command {args} [format {
        set frame [info frame -1]
        set site [file tail [dict get $frame file]]:[dict get $frame line]
        lappend ::exceptions [list %s $site $args]
    } $command]
}
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach command {set_false_path set_multicycle_path set_max_delay} {
    rename ::$command {}
    rename ::held_$command ::$command
}

proc replay {commands} {
    foreach exception $::exceptions {
        lassign $exception command site arguments
        if {$command in $commands} {
            $command {*}$arguments
        }
    }
}

proc filters {arguments} {
    set kept {}
    foreach word $arguments {
        if {[info exists take]} {
            lappend kept $take $word
            unset take
        } elseif {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            set take $word
        }
    }
    return $kept
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return - }
    return [get_full_name $clock]
}

# endpoints, with a bound in place and no path cut yet
replay set_max_delay
set out [open $::env(EXCEPTION_REPORT) w]
foreach exception $exceptions {
    lassign $exception command site arguments
    set seen {}
    foreach end [find_timing_paths -path_delay min_max -group_path_count 1000000 \
            -endpoint_path_count 1 {*}[filters $arguments]] {
        set pin [get_full_name [$end pin]]
        set side [$end min_max]
        if {[dict exists $seen $pin,$side]} continue
        dict set seen $pin,$side 1
        puts $out [join [list covers $command $site $side $pin \
            [get_full_name [get_property $end startpoint]] \
            [clock_name [get_property $end startpoint_clock]] \
            [clock_name [get_property $end endpoint_clock]]] \t]
    }
}

# register data pins, with the value that case analysis holds (X if none)
foreach pin [all_registers -data_pins] {
    set value [sta::pin_sim_logic_value $pin]
    puts $out [join [list data_pin [get_full_name $pin] $value] \t]
}
close $out
