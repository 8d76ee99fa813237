# -----------------------------------------------------------------------------
# eco.tcl  release 2.2 repairs on the spares of release 2.1
# -----------------------------------------------------------------------------

set eco_label     release_2_2
set eco_title     "release 2.2"
set base_release  2.1
set eco_lock_base 1
source [file join [file dirname [file normalize [info script]]] .. eco_common.tcl]

# The global router follows the edit from here on, so that it routes again
# every net whose pins change.
global_route -start_incremental

# =============================================================================
# Queries
# =============================================================================

proc driver_of {net} {
    set source [scan::driver $net]
    if {$source eq "" || [lindex $source 0] eq "PIN"} {
        error "eco: net [scan::plain [$net getName]] has no driving cell"
    }
    return [$source getInst]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Loads of a net, through buffers, as instance and pin pairs.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend found {*}[loads_of [pin_net $inst X]]
        } else {
            lappend found [list $inst [[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# The one load of net, of the given master, whose inputs also hold every
# net of others. Returns the cell and the pin that takes net.
proc load_with {net master others what} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set inputs [input_nets $inst]
        set all 1
        foreach other $others {
            if {$other ni $inputs} {
                set all 0
            }
        }
        if {$all} {
            lappend found [list $inst [[$iterm getMTerm] getName]]
        }
    }
    if {[llength $found] != 1} {
        error "eco: $what: [llength $found] candidates, not one"
    }
    return [lindex $found 0]
}

# Registers in the combinational fan-in of a net
proc cone_registers {net {seen {}}} {
    set source [scan::driver $net]
    if {$source eq "" || [lindex $source 0] eq "PIN"} {
        return [list {*}$seen PORT]
    }
    set inst [$source getInst]
    set plain [scan::plain [$inst getName]]
    if {[string first "\$" $plain] > 0} {
        return [lsort -unique [list {*}$seen [string range $plain 0 [expr {[string first "\$" $plain] - 1}]]]]
    }
    foreach input [input_nets $inst] {
        set seen [cone_registers $input $seen]
    }
    return [lsort -unique $seen]
}

proc cone_within {net pattern what} {
    foreach name [cone_registers $net] {
        if {![string match $pattern $name]} {
            error "eco: $what takes $name, outside $pattern"
        }
    }
}

proc q_net {name} {
    return [pin_net [register $name] Q]
}

# =============================================================================
# Spares
# =============================================================================

# A spare is free while its output drives nothing. Spares used by release
# 2.1 are left alone.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sink_count [$iterm getNet]] > 0} {
            return 0
        }
    }
    return 1
}

set taken {}
set used_spares {}

proc pick {kind near} {
    global block taken
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\[a-z\]+_${kind}_\\d+\$" $name] || $name in $taken || ![spare_free $inst]} {
            continue
        }
        set cost [distance [centre $inst] $near]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $inst]
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind is left"
    }
    lassign $best cost inst
    lappend taken [$inst getName]
    return $inst
}

# A spare gate of a kind with its inputs and a new output net, taken
# nearest to the point near. Spares are kept from repair, so the mark is
# lifted for the edit and set again.
proc use_gate {kind inputs output name near} {
    global used_spares
    set inst [pick $kind $near]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        link $inst $pin $net
    }
    set net [new_net r22_$name]
    link $inst $output $net
    $inst setDoNotTouch 1
    lappend used_spares $inst
    puts [format "spare %-26s %-16s %7.1f um from the point it serves" [scan::plain [$inst getName]] $name \
        [distance [centre $inst] $near]]
    return $net
}

# the net of the spare tie-low cell nearest to near that drives fewer than
# eight pins
proc tie_low {near} {
    global block
    set best ""
    foreach inst [$block getInsts] {
        if {![regexp {^spare_[a-z]+_tielo_\d+$} [$inst getName]]} {
            continue
        }
        set net [pin_net $inst L_LO]
        if {[sink_count $net] >= 8} {
            continue
        }
        set cost [distance [centre $inst] $near]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    if {$best eq ""} {
        error "eco: no spare tie-low cell with a free pin"
    }
    return [lindex $best 1]
}

proc move_pin {inst pin net} {
    set plain [scan::plain [$inst getName]]
    $inst setDoNotTouch 0
    puts [format "pin %-40s %-6s from %-28s to %s" $plain $pin \
        [scan::plain [[pin_net $inst $pin] getName]] [scan::plain [$net getName]]]
    link $inst $pin $net
}

# =============================================================================
# Nets of release 2.1
# =============================================================================

set word_valid   [q_net u_core/u_registers/word_valid_q]
set running      [q_net u_core/u_correction/running]
set pipe_reset   [q_net "u_core/u_registers/control_q\[5\]"]
set cr_valid     [q_net u_core/u_correction/cr_valid]
set cr_first     [q_net u_core/u_correction/cr_first]
set cr_last      [q_net u_core/u_correction/cr_last]
set line_open    [q_net u_core/u_correction/in_line]
set dark_valid   [q_net u_core/u_correction/dark_valid]
set gain_valid   [q_net u_core/u_correction/gain_valid]
set dark_last    [q_net u_core/u_correction/dark_last]
set gain_last    [q_net u_core/u_correction/gain_last]
set in_line      [q_net u_core/u_projection/in_line]
set run_active   [q_net u_core/u_merge/run_active_q]
set state_0      [q_net "u_core/u_receiver/state\[0\]"]
set state_1      [q_net "u_core/u_receiver/state\[1\]"]
set last_delay_0 [register "u_core/u_projection/last_delay\[0\]"]

# INIT_BUSY resets to 1, so the scheduler's flop, which resets to 0, holds
# its complement. One buffer carries it to the register block and the
# receiver.
set busy_flop [register u_core/u_scheduler/init_busy_q]
if {![string match {*$_DFF*_PN1*} [scan::plain [$busy_flop getName]]]
        || [[$busy_flop getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    error "eco: [scan::plain [$busy_flop getName]] does not hold the complement of INIT_BUSY"
}
set idle_n [pin_net $busy_flop Q]

# The BIST start condition is one AND tree in the register block over the
# idle terms of every unit. The receiver's terms sit in three gates: state
# bit 0 and state bit 1 in two NOR4, and its FIFO count in one OR2 with
# the label FIFO count.
lassign [load_with $run_active sg13g2_nor4_1 {} "the BIST NOR4 of the merge run"] merge_gate merge_pin
if {[cone_registers [pin_net $merge_gate D]] ne "u_core/u_scheduler/init_busy_q"} {
    error "eco: the BIST NOR4 of the merge run takes no INIT_BUSY at D"
}
lassign [load_with $state_0 sg13g2_nor4_1 {} "the BIST NOR4 of receiver state bit 0"] state_0_gate state_0_pin
lassign [load_with $state_1 sg13g2_nor4_1 [list $cr_valid] "the BIST NOR4 of receiver state bit 1"] \
    state_1_gate state_1_pin
cone_within [pin_net $state_0_gate A] u_core/u_projection/* "the BIST NOR4 of receiver state bit 0"

set bist_start [register u_core/u_registers/bist_start_q]
set start_gate [driver_of [pin_net $bist_start D]]
if {[[$start_gate getMaster] getName] ne "sg13g2_nor4_2"} {
    error "eco: the BIST start is driven by [[$start_gate getMaster] getName], not by sg13g2_nor4_2"
}
proc fifo_counts {cell} {
    if {[[$cell getMaster] getName] ne "sg13g2_or2_1"} {
        return 0
    }
    foreach pin {A B} pattern {u_core/u_merge/u_label_fifo/* u_core/u_receiver/u_fifo/*} {
        foreach name [cone_registers [pin_net $cell $pin]] {
            if {![string match $pattern $name]} {
                return 0
            }
        }
    }
    return 1
}
set count_gate {}
foreach net [input_nets $start_gate] {
    if {[fifo_counts [driver_of $net]]} {
        lappend count_gate [driver_of $net]
    }
}
if {[llength $count_gate] != 1} {
    error "eco: the BIST start takes [llength $count_gate] OR2 of the label and receiver FIFO counts, not one"
}
set count_gate [lindex $count_gate 0]

# Table writes of projection and the scorer: one NOR4 each takes NOT
# word_valid at C. Projection's also takes, at D, in_line OR a first sample,
# and the scorer's the operand flag.
set word_valid_n [pin_net [lindex [load_with $word_valid sg13g2_inv_1 {} "the word_valid inverter"] 0] Y]
set projection_write ""
set scorer_write ""
foreach load [loads_of $word_valid_n] {
    lassign $load cell pin
    if {[[$cell getMaster] getName] ne "sg13g2_nor4_1" || $pin ne "C"} {
        continue
    }
    set blocker [pin_net $cell D]
    set cone [cone_registers $blocker]
    if {$cone eq [lsort [list u_core/u_correction/cr_first u_core/u_correction/cr_valid u_core/u_projection/in_line]]} {
        set projection_write $cell
    } elseif {$cone eq "u_core/u_scorer/operand_valid"} {
        set scorer_write $cell
    }
}
if {$projection_write eq "" || $scorer_write eq ""} {
    error "eco: the table write gates of projection and the scorer were not both found"
}

# the line end into projection's delay line: AND2 of in_line and cr_last
set end_gate [driver_of [pin_net $last_delay_0 D]]
if {[[$end_gate getMaster] getName] ne "sg13g2_and2_1"
        || [lsort [input_nets $end_gate]] ne [lsort [list $in_line $cr_last]]} {
    error "eco: the line end of projection is not AND2(in_line, cr_last)"
}
set end_pin [expr {[pin_net $end_gate A] eq $cr_last ? "A" : "B"}]

# the scheduler's valve load: NAND4 with NOT INIT_BUSY at B
set valve_gate ""
foreach load [loads_of $idle_n] {
    lassign $load cell pin
    if {[[$cell getMaster] getName] eq "sg13g2_nand4_1"
            && [string match u_core/u_scheduler/* [scan::plain [$cell getName]]]
            && "u_core/u_scheduler/load_phase_q" in [cone_registers [pin_net $cell C]]} {
        set valve_gate $cell
        set valve_pin $pin
    }
}
if {$valve_gate eq ""} {
    error "eco: no valve load gate takes NOT INIT_BUSY"
}
set bist_idle [pin_net $valve_gate D]
if {[cone_registers $bist_idle] ne [lsort {u_core/u_mbist/state_q[0] u_core/u_mbist/state_q[1] u_core/u_mbist/state_q[2]}]} {
    error "eco: the valve load gate takes no BIST idle term at D"
}

# the buffer of NOT INIT_BUSY that feeds the register block and the receiver
set busy_buffer ""
foreach iterm [$idle_n getITerms] {
    set cell [$iterm getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        continue
    }
    foreach load [loads_of [pin_net $cell X]] {
        if {[string match u_core/u_receiver/* [scan::plain [[lindex $load 0] getName]]]} {
            set busy_buffer $cell
        }
    }
}
if {$busy_buffer eq ""} {
    error "eco: no buffer of NOT INIT_BUSY reaches the receiver"
}

puts "release 2.1 nets found: projection write [scan::plain [$projection_write getName]],\
    scorer write [scan::plain [$scorer_write getName]], line end [scan::plain [$end_gate getName]],\
    valve load [scan::plain [$valve_gate getName]], INIT_BUSY buffer [scan::plain [$busy_buffer getName]]"

# =============================================================================
# Posts wait for the pipeline reset
# =============================================================================

# NOT (word_valid AND running) replaces NOT word_valid in both write gates.
set near [midpoint [list $projection_write $scorer_write]]
set post_n [use_gate nand2 [list A $word_valid B $running] Y post_n $near]
move_pin $projection_write C $post_n
move_pin $scorer_write C $post_n

# =============================================================================
# Stopped lines in projection
# =============================================================================

# Correction holds a line while it is in one or any stage holds a sample
# or a line end.
set near [centre [register u_core/u_correction/in_line]]
set open_a  [use_gate nor2 [list A $line_open B $dark_valid] Y open_a $near]
set open_b  [use_gate nor2 [list A $gain_valid B $cr_valid] Y open_b $near]
set open_c  [use_gate nor2 [list A $dark_last B $gain_last] Y open_c $near]
set open_ab [use_gate nand2 [list A $open_a B $open_b] Y open_ab $near]
set quiet   [use_gate nor2 [list A $open_ab B $cr_last] Y quiet $near]
set cr_open [use_gate nand2 [list A $quiet B $open_c] Y cr_open $near]

# A first sample while the line is open ends it. A table write waits only
# while projection's line is open and correction still holds it, or for a
# first sample.
set near [centre $projection_write]
set first    [use_gate and2 [list A $cr_valid B $cr_first] X first $near]
set held     [use_gate and2 [list A $in_line B $cr_open] X held $near]
set blocked  [use_gate or2 [list A $held B $first] X write_blocked $near]
move_pin $projection_write D $blocked
set line_end [use_gate or2 [list A $cr_last B $first] X line_end [centre $end_gate]]
move_pin $end_gate $end_pin $line_end

# =============================================================================
# BIST start conditions
# =============================================================================

# The receiver is idle unless it issues a line: NOT (state 0 AND NOT
# state 1) replaces NOT state 0 and NOT state 1, and its FIFO count leaves
# the OR with the label FIFO count.
set low [tie_low [centre $state_0_gate]]
set line [use_gate mux2 [list A0 $state_0 A1 $low S $state_1] X line_state [centre $state_0_gate]]
move_pin $state_0_gate $state_0_pin $line
move_pin $state_1_gate $state_1_pin [tie_low [centre $state_1_gate]]
move_pin $count_gate B [tie_low [centre $count_gate]]

# The open run of a stopped line is no work in flight. Its place in the
# NOR4 takes PIPE_RESET, which INIT_BUSY now holds (next section).
move_pin $merge_gate $merge_pin $pipe_reset

# =============================================================================
# INIT_BUSY
# =============================================================================

# NOT INIT_BUSY is NOT (init_busy_q OR PIPE_RESET OR BIST_BUSY) for the
# register block and the receiver, through gates beside the buffer that
# feeds them, so that the BIST idle term keeps a short path into the
# receiver, which in shift is a path of one slot from group 3 to group 0.
# The valve load gate takes NOT BIST_BUSY already and needs only the first
# two terms, from a gate beside it. The scheduler's own gates keep the
# register.
set busy_pos [pin_net [lindex [load_with $idle_n sg13g2_inv_1 {} "the INIT_BUSY inverter"] 0] Y]
set near [centre $busy_buffer]
set clear_n [use_gate nor2 [list A $busy_pos B $pipe_reset] Y clear_idle $near]
set busy_n  [use_gate and2 [list A $clear_n B $bist_idle] X init_idle $near]
move_pin $busy_buffer A $busy_n
set valve_n [use_gate nor2 [list A $busy_pos B $pipe_reset] Y valve_clear_idle [centre $valve_gate]]
move_pin $valve_gate $valve_pin $valve_n

puts "release 2.2 logic: [llength $used_spares] spares"

# =============================================================================
# Routing, results
# =============================================================================

freeze_base
set routed [route_changes logic]
# The database of release 2.1 was read back from its DEF and holds no
# supply rules, which the new fill cells need.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
finish_edit 0 $routed
write_results eco/release_2_2/eco.tcl
report_results
report_checks -path_delay min_max -through [get_nets r22_*] -group_path_count 40 \
    -fields {slew cap fanout} > $reports/release_2_2_new_paths.rpt
