# -----------------------------------------------------------------------------
# eco.tcl  release 2.1 from the spare cells of release 2.0
# -----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. .. flow setup.tcl]
source [file join $script_dir .. .. flow scan_common.tcl]

set_thread_count 3

set base_dir $::env(BASE_DIR)
read_corner_liberty
read_db $base_dir/6_eco.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
set_wire_model

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $results_dir/reports
file mkdir $reports

# =============================================================================
# Release 2.0 as it stands
# =============================================================================

proc cell_record {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

set base_cells [dict create]
set registers  [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [cell_record $inst]
    set plain  [scan::plain [$inst getName]]
    set dollar [string first "\$" $plain]
    if {$dollar > 0} {
        dict set registers [string range $plain 0 [expr {$dollar - 1}]] $inst
    }
}

# An input of a logic cell with no net or with an undriven net is open.
proc open_inputs {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match CORE* [[$inst getMaster] getType]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [scan::driver $net] eq ""} {
                lappend open "[scan::plain [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $open
}
set base_open [open_inputs]
puts "release 2.0: [dict size $base_cells] cells, [llength $base_open] open logic inputs"

# =============================================================================
# Queries
# =============================================================================

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: release 2.0 has no register $name"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [scan::plain [$inst getName]] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: [scan::plain [$inst getName]]/$pin is on no net"
    }
    return $net
}

proc driver_of {net} {
    set source [scan::driver $net]
    if {$source eq "" || [lindex $source 0] eq "PIN"} {
        error "eco: net [scan::plain [$net getName]] has no driving cell"
    }
    return [$source getInst]
}

# Walks back from a pin: each step names the master of the driving cell
# and the input to take next. Returns the last cell and the pin reached.
proc trace_back {inst pin steps} {
    foreach {master next} $steps {
        set cell [driver_of [pin_net $inst $pin]]
        if {[[$cell getMaster] getName] ne $master} {
            error "eco: [scan::plain [$inst getName]]/$pin is driven by\
                [[$cell getMaster] getName], not by $master"
        }
        set inst $cell
        set pin  $next
    }
    return [list $inst $pin]
}

proc net_back {inst pin steps} {
    lassign [trace_back $inst $pin $steps] cell last
    return [pin_net $cell $last]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_tie {net} {
    set source [scan::driver $net]
    return [expr {$source ne "" && [lindex $source 0] ne "PIN"
        && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# =============================================================================
# Spare access
# =============================================================================

# Pins of the spares on which no Via1 fits, from the pin access report on
# the final DEF of release 2.0. A spare is taken only with all the pins it
# needs free.
set blocked [dict create]
set rejoined [dict create]
set tracks [dict create]
set reach_file $::env(SPARE_REACH)
set reach [open $reach_file]
while {[gets $reach line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign $line name master pin use state columns
    dict lappend blocked $name
    if {$state eq "blocked"} {
        dict lappend blocked $name $pin
        continue
    } elseif {$state eq "rejoin"} {
        dict set rejoined $name 1
    } elseif {$state ne "reachable"} {
        error "eco: unread line in $reach_file: $line"
    }
    dict set tracks $name $pin [expr {$columns eq "-" ? {} : [split $columns ,]}]
}
close $reach

set cluster_rank {registers 0 correction 1}
set taken {}

# Needed pins that share their only Metal2 tracks, so that the router must
# bring two nets down one track. Every set of pins needs as many tracks as
# pins. A pin with no via on a track is left out.
proc crowded {name pins} {
    global tracks
    set placed {}
    foreach pin $pins {
        set columns [dict get $tracks $name $pin]
        if {[llength $columns] > 0} {
            lappend placed $columns
        }
    }
    set count [llength $placed]
    for {set mask 1} {$mask < (1 << $count)} {incr mask} {
        set union {}
        set size 0
        for {set bit 0} {$bit < $count} {incr bit} {
            if {$mask & (1 << $bit)} {
                incr size
                lappend union {*}[lindex $placed $bit]
            }
        }
        if {[llength [lsort -unique $union]] < $size} {
            return 1
        }
    }
    return 0
}

# Spare of a kind nearest to the logic it serves. A spare whose tie net
# would have to be joined again after the cut, or whose needed pins share
# a track, is taken only where no other is left. Then the registers
# cluster comes first, the correction cluster next and the others last.
proc pick {kind pins near {order ranked}} {
    global block blocked rejoined cluster_rank taken
    set best ""
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_(\[a-z\]+)_${kind}_\\d+\$" $name -> cluster] || $name in $taken} {
            continue
        }
        if {![dict exists $blocked $name]} {
            error "eco: the pin access report has no $name"
        }
        set free 1
        foreach pin $pins {
            if {$pin in [dict get $blocked $name]} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set penalty [expr {[dict exists $rejoined $name] + [crowded $name $pins]}]
        set rank [expr {[dict exists $cluster_rank $cluster] ? [dict get $cluster_rank $cluster] : 2}]
        if {$order eq "nearest"} {
            set rank 0
        }
        set cost [list $penalty $rank [distance [centre $inst] $near]]
        if {$best eq "" || [cheaper $cost [lindex $best 0]]} {
            set best [list $cost $inst]
        }
    }
    if {$best eq ""} {
        error "eco: no spare $kind with pins $pins reachable is left"
    }
    set inst [lindex $best 1]
    lappend taken [$inst getName]
    if {[lindex $best 0 0] > 0} {
        puts "eco: [$inst getName] taken with a rejoined tie net or shared tracks, no better $kind left"
    }
    return $inst
}

# cost lists compared element by element
proc cheaper {cost other} {
    foreach value $cost reference $other {
        if {$value < $reference} {
            return 1
        } elseif {$value > $reference} {
            return 0
        }
    }
    return 0
}

# centre of the cells that drive the given nets
proc near_of {nets} {
    set points {}
    foreach net $nets {
        set source [scan::driver $net]
        if {$source ne "" && [lindex $source 0] ne "PIN"} {
            lappend points [centre [$source getInst]]
        }
    }
    if {[llength $points] == 0} {
        error "eco: no driving cell to place a spare by"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# =============================================================================
# Connections
# =============================================================================

set pin_log {}
set used_spares {}

proc join_pin {inst pin net} {
    global pin_log
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend pin_log [list left [scan::plain [$old getName]] [scan::plain [$inst getName]] $pin]
        $iterm disconnect
    }
    $iterm connect $net
    lappend pin_log [list joined [scan::plain [$net getName]] [scan::plain [$inst getName]] $pin]
}

proc output_net {inst pin name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    $net setSigType SIGNAL
    join_pin $inst $pin $net
    return $net
}

# A spare gate of a kind with its inputs and a new output net. Spare gates
# are kept from repair, so the mark is lifted for the edit and set again.
proc use_gate {kind inputs output net_name {order ranked}} {
    global used_spares
    set pins [list $output]
    set nets {}
    foreach {pin net} $inputs {
        lappend pins $pin
        lappend nets $net
    }
    set inst [pick $kind $pins [near_of $nets] $order]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        join_pin $inst $pin $net
    }
    set net [output_net $inst $output $net_name]
    $inst setDoNotTouch 1
    lappend used_spares $inst
    return $net
}

# a load of a cone output that moves behind a new gate
proc move_load {inst pin net} {
    join_pin $inst $pin $net
}

# =============================================================================
# Nets of release 2.0
# =============================================================================

set read_hold {}
foreach bit {0 1 2 6 14} {
    dict set read_hold $bit [register u_core/u_registers/read_hold_q\[$bit\]]
}
set irq      [register u_core/u_registers/irq_q]

# Read cones ahead of the holding register. The strobe is folded into the
# last gates, so each term joins where the value is still free of it.
#   bit 0   o21ai A2 is NOT value
#   bit 1   nand2 A is NAND(value, strobe)
#   bit 2   nand2 A is o21ai(A1 | A2, strobe), A1 one half of value
#   bit 6   inv, a22oi A1 is value
#   bit 14  o21ai A2 is NOT value where TABLE_DATA_HI is not read
set read_not_0   [net_back [dict get $read_hold 0]  D {sg13g2_o21ai_1 A2}]
set read_nand_1  [net_back [dict get $read_hold 1]  D {sg13g2_nand2_1 A}]
set read_half_2  [net_back [dict get $read_hold 2]  D {sg13g2_nand2_1 A sg13g2_o21ai_1 A1}]
set read_value_6 [net_back [dict get $read_hold 6]  D {sg13g2_inv_1 A sg13g2_a22oi_1 A1}]
set read_not_14  [net_back [dict get $read_hold 14] D {sg13g2_o21ai_1 A2}]

# interrupt: nand3 of three inverted enable terms, C = NAND(status 11, enable 11)
set irq_term_11 [net_back $irq D {sg13g2_nand3_1 C}]
if {[pin_net [register u_core/u_registers/status_q\[11\]] Q]
        ne [net_back $irq D {sg13g2_nand3_1 C sg13g2_nand2_1 A}]} {
    error "eco: the interrupt term at C is not that of STATUS bit 11"
}

# Address decode and write strobes of release 2.0, each taken at its
# least loaded copy. Every one is a full decode of the 7-bit address.
#   address 0         and3 in the ID term of bit 17
#   address 1         nor2 in the write strobe of CONTROL
#   address 2         inv in the STATUS term of bit 13
#   address 3         and2 behind the buffer in the write strobe of IRQ_ENABLE
#   write_control_n   nand2 in the next state of CONTROL bit 0
#   write_irq_enable  nor2b in the next state of IRQ_ENABLE bit 1
#   write_status      inv in the next state of STATUS bit 8
set address_0 [net_back [register u_core/u_registers/read_hold_q\[17\]] D \
    {sg13g2_nand3_1 B sg13g2_a221oi_1 C1 sg13g2_and2_1 A}]
set address_1 [net_back [register u_core/u_registers/control_q\[0\]] D \
    {sg13g2_o21ai_1 A1 sg13g2_nand2_1 A}]
set address_2 [net_back [register u_core/u_registers/read_hold_q\[13\]] D \
    {sg13g2_inv_1 A sg13g2_a22oi_1 A1 sg13g2_a21o_1 A1}]
set address_3 [net_back [register u_core/u_registers/irq_enable_q\[11\]] D \
    {sg13g2_inv_1 A sg13g2_a22oi_1 B2 sg13g2_nor2b_1 B_N sg13g2_buf_1 A}]
set write_control_n  [net_back [register u_core/u_registers/control_q\[0\]] D {sg13g2_o21ai_1 A1}]
set write_irq_enable [net_back [register u_core/u_registers/irq_enable_q\[1\]] D \
    {sg13g2_inv_1 A sg13g2_a22oi_1 B2}]
set write_status     [net_back [register u_core/u_registers/status_q\[8\]] D \
    {sg13g2_a21o_1 A1 sg13g2_nand2_1 A}]

set data_6  [pin_net [register u_core/u_registers/access_data_q\[6\]] Q]
set data_14 [pin_net [register u_core/u_registers/access_data_q\[14\]] Q]

# INIT_BUSY resets to 1, so the scheduler's flop, which resets to 0,
# holds its complement. The buffer behind it that feeds the register block
# carries NOT INIT_BUSY there.
set busy_flop [register u_core/u_scheduler/init_busy_q]
if {![string match {*$_DFF*_PN1*} [scan::plain [$busy_flop getName]]]
        || [[$busy_flop getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    error "eco: [scan::plain [$busy_flop getName]] does not hold the complement of INIT_BUSY"
}
set init_busy_n ""
foreach iterm [[pin_net $busy_flop Q] getITerms] {
    set cell [$iterm getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        continue
    }
    foreach load [[pin_net $cell X] getITerms] {
        if {[string match u_core/u_registers/* [scan::plain [[$load getInst] getName]]]} {
            set init_busy_n [pin_net $cell X]
        }
    }
}
if {$init_busy_n eq ""} {
    error "eco: no buffered INIT_BUSY reaches the register block"
}

# synchronized encoder inputs: stage 2 bit 1 is a, bit 0 is b
set sync_a [pin_net [register u_core/u_encoder/u_sync/stage2_q\[1\]] Q]
set sync_b [pin_net [register u_core/u_encoder/u_sync/stage2_q\[0\]] Q]
set position_1 [register u_core/u_encoder/position_q\[1\]]

# =============================================================================
# Spare flops
# =============================================================================

# The four new registers stand in the registers cluster on group clock 3,
# the register block's clock. Each flop keeps its clock, scan input, scan
# enable and place in its chain; D and RESET_B leave their tie nets.
# Spare flops are taken in order from the registers cluster, with D and
# RESET_B both reachable, and first those whose tie nets need not be joined
# again after the cut.
proc pick_flop {} {
    global block rejoined
    foreach clean {1 0} {
        for {set number 0} {$number < 6} {incr number} {
            set inst [$block findInst spare_registers_flop_$number]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
                error "eco: no spare flop spare_registers_flop_$number"
            }
            if {$clean && [dict exists $rejoined [$inst getName]]} {
                continue
            }
            if {[catch {pick_named $inst {D RESET_B}}] == 0} {
                return $inst
            }
        }
    }
    error "eco: no spare flop of the registers cluster with D and RESET_B reachable is left"
}

proc pick_named {inst pins} {
    global blocked taken
    set name [$inst getName]
    if {$name in $taken || ![dict exists $blocked $name]} {
        error "$name taken or not in the report"
    }
    foreach pin $pins {
        if {$pin in [dict get $blocked $name]} {
            error "$name/$pin blocked"
        }
    }
    lappend taken $name
}

set flop_enc_reverse [pick_flop]
set flop_irq_enable  [pick_flop]
set flop_init_busy   [pick_flop]
set flop_init_done   [pick_flop]
set new_flops [list $flop_enc_reverse $flop_irq_enable $flop_init_busy $flop_init_done]

foreach flop $new_flops {
    if {[dict get [scan::trace_clock $flop] group] != 3} {
        error "eco: [$flop getName] is not on group clock 3"
    }
}

# Reset from the nearest core reset net of the register block with room
# under the fanout limit of 8
set reset_added [dict create]
proc core_reset_near {flop} {
    global registers reset_added
    set best ""
    dict for {name inst} $registers {
        if {![string match u_core/u_registers/* $name]} {
            continue
        }
        set net [pin_net $inst RESET_B]
        if {[is_tie $net]} {
            continue
        }
        set added [expr {[dict exists $reset_added [$net getName]] ? [dict get $reset_added [$net getName]] : 0}]
        if {[sink_count $net] + $added >= 8} {
            continue
        }
        set cost [distance [centre $inst] [centre $flop]]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net]
        }
    }
    if {$best eq ""} {
        error "eco: no core reset net of the register block has room"
    }
    set net [lindex $best 1]
    dict incr reset_added [$net getName]
    return $net
}

set enc_reverse [pin_net $flop_enc_reverse Q]
set irq_enable  [pin_net $flop_irq_enable Q]
set init_busy_q [pin_net $flop_init_busy Q]
set init_done   [pin_net $flop_init_done Q]

foreach flop $new_flops {
    join_pin $flop RESET_B [core_reset_near $flop]
}

# =============================================================================
# Logic
# =============================================================================

# CONTROL[6] ENC_REVERSE, loaded by a CONTROL write
set next [use_gate mux2 \
    [list A0 $data_6 A1 $enc_reverse S $write_control_n] X r21_enc_reverse_next]
join_pin $flop_enc_reverse D $next

# IRQ_ENABLE[14]
set next [use_gate mux2 \
    [list A0 $irq_enable A1 $data_14 S $write_irq_enable] X r21_irq_enable_next]
join_pin $flop_irq_enable D $next

# INIT_BUSY one cycle later
set init_busy [use_gate inv [list A $init_busy_n] Y r21_init_busy]
join_pin $flop_init_busy D $init_busy

# STATUS[14] INIT_DONE, set after the fall of INIT_BUSY, cleared by a one
# written to bit 14; the set wins
set clear_n [use_gate nand2 \
    [list A $write_status B $data_14] Y r21_init_done_clear_n]
set hold_n [use_gate nand2 \
    [list A $init_done B $clear_n] Y r21_init_done_hold_n]
set busy_was_n [use_gate inv \
    [list A $init_busy_q] Y r21_init_busy_q_n]
set next [use_gate o21ai \
    [list A1 $init_busy A2 $busy_was_n B1 $hold_n] Y r21_init_done_next]
join_pin $flop_init_done D $next

# interrupt term of bit 14, joined to the term of bit 11
set term_14_n [use_gate nand2 \
    [list A $init_done B $irq_enable] Y r21_irq_term_14_n]
set terms_n [use_gate and2 \
    [list A $irq_term_11 B $term_14_n] X r21_irq_terms_n]
lassign [trace_back $irq D {sg13g2_nand3_1 C}] cell pin
move_load $cell $pin $terms_n

# ID 0x48524534: bits 0 and 1 drop and bit 2 rises at address 0
lassign [trace_back [dict get $read_hold 0] D {sg13g2_o21ai_1 A2}] cell pin
move_load $cell $pin [use_gate or2 \
    [list A $read_not_0 B $address_0] X r21_read_not_0]

lassign [trace_back [dict get $read_hold 1] D {sg13g2_nand2_1 A}] cell pin
move_load $cell $pin [use_gate or2 \
    [list A $read_nand_1 B $address_0] X r21_read_nand_1]

# Bit 2 takes the half at A1, whose NAND4 stands beside the o21ai, and the
# nearest OR2 of any cluster. The half at A2 comes from a NAND4 of drive 1
# about 260 um away, which broke the slew limit once it also drove a branch
# to a spare.
lassign [trace_back [dict get $read_hold 2] D {sg13g2_nand2_1 A sg13g2_o21ai_1 A1}] cell pin
move_load $cell $pin [use_gate or2 \
    [list A $read_half_2 B $address_0] X r21_read_half_2 nearest]

# CONTROL[6] at address 1
lassign [trace_back [dict get $read_hold 6] D {sg13g2_inv_1 A sg13g2_a22oi_1 A1}] cell pin
set value_6_n [use_gate a21oi \
    [list A1 $enc_reverse A2 $address_1 B1 $read_value_6] Y r21_read_value_6_n]
move_load $cell $pin [use_gate inv \
    [list A $value_6_n] Y r21_read_value_6]

# bit 14: INIT_DONE at address 2, IRQ_ENABLE[14] at address 3. The value
# is NOR(NOT value, OR of the two terms), built from NAND2 and NOR2 because
# no reachable AND2 or AOI21 is left near the register block.
set done_term_n [use_gate nand2 [list A $init_done B $address_2] Y r21_read_done_14_n]
set enable_term_n [use_gate nand2 [list A $irq_enable B $address_3] Y r21_read_enable_14_n]
set terms [use_gate nand2 [list A $done_term_n B $enable_term_n] Y r21_read_terms_14]
set value_14 [use_gate inv [list A $read_not_14] Y r21_read_value_14]
lassign [trace_back [dict get $read_hold 14] D {sg13g2_o21ai_1 A2}] cell pin
move_load $cell $pin [use_gate nor2 [list A $value_14 B $terms] Y r21_read_not_14]

# Encoder swap. Position bit 1 is b, or a while ENC_REVERSE is 1; bit 0 is
# a XOR b and stays. The synchronizer's scan path is not touched.
set position_b [use_gate mux2 \
    [list A0 $sync_b A1 $sync_a S $enc_reverse] X r21_position_b]
set moved 0
foreach iterm [$sync_b getITerms] {
    set cell [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$cell eq $position_1 && $pin eq "D"} {
        move_load $cell $pin $position_b
        incr moved
    } elseif {[[$cell getMaster] getName] eq "sg13g2_xnor2_1"
              && [pin_net $cell A] eq [pin_net $position_1 Q]} {
        move_load $cell $pin $position_b
        incr moved
    }
}
if {$moved != 2} {
    error "eco: $moved loads of b moved to the swap, not 2"
}

# =============================================================================
# Checks
# =============================================================================

set faults {}

# every cell in its place with its master
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    lappend faults "instance count [llength [$block getInsts]], release 2.0 has [dict size $base_cells]"
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend faults "new cell [scan::plain $name]"
    } elseif {[cell_record $inst] ne [dict get $base_cells $name]} {
        lappend faults "[scan::plain $name] changed from [dict get $base_cells $name] to [cell_record $inst]"
    }
}

# used spares: every input on a driven logic net, every output with a load
foreach inst [concat $used_spares $new_flops] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [scan::driver $net] eq "" || [is_tie $net]} {
                lappend faults "[$inst getName]/$pin is not on a logic net"
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net eq "NULL" || [sink_count $net] == 0} {
                lappend faults "[$inst getName]/$pin drives nothing"
            }
        }
    }
}

# scan connections of the flops as they were
foreach flop $new_flops {
    foreach pin {CLK SCD SCE} {
        foreach entry $pin_log {
            if {[lindex $entry 2] eq [$flop getName] && [lindex $entry 3] eq $pin} {
                lappend faults "[$flop getName]/$pin was rewired"
            }
        }
    }
}

foreach pin [open_inputs] {
    if {$pin ni $base_open} {
        lappend faults "open input $pin"
    }
}

# =============================================================================
# Report
# =============================================================================

set kinds [dict create]
foreach inst [concat $new_flops $used_spares] {
    regexp {^spare_([a-z]+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind
    dict incr kinds "$cluster $kind"
}
puts "release 2.1 spares used by cluster and kind"
foreach key [lsort [dict keys $kinds]] {
    puts [format "  %-12s %-6s %2d" {*}$key [dict get $kinds $key]]
}
set joined [llength [lsearch -all -index 0 $pin_log joined]]
set left   [llength [lsearch -all -index 0 $pin_log left]]
puts "release 2.1 edit: [llength $new_flops] flops, [llength $used_spares] gates, $joined pins joined, $left pins left a net"

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "eco fault: $fault"
    }
    error "eco: [llength $faults] fault(s) in the edit"
}
puts "release 2.1 checks: [dict size $base_cells] cells unchanged in master and place, every used spare input on a logic net, no new open input"

# =============================================================================
# Timing of the new paths
# =============================================================================

# Wires from placement, since the new branches are not routed yet
estimate_parasitics -placement

set new_pins {}
foreach inst $used_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend new_pins "[scan::plain [$inst getName]]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach flop $new_flops {
    lappend new_pins "[scan::plain [$flop getName]]/D"
}

proc worst_through {pin corner delay} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $corner \
        -group_path_count 1]
    if {[llength $paths] == 0} {
        error "eco: no $delay path through $pin at the $corner corner"
    }
    return [get_property [lindex $paths 0] slack]
}

set timing [open $reports/new_paths.rpt w]
puts $timing [format "%-28s %-6s %10s %10s" pin corner "setup ns" "hold ns"]
foreach corner {slow fast} {
    foreach pin $new_pins {
        set line [format "%-28s %-6s %10.3f %10.3f" $pin $corner \
            [worst_through $pin $corner max] [worst_through $pin $corner min]]
        puts $timing $line
        puts "new path $line"
    }
}
close $timing

# =============================================================================
# Results
# =============================================================================

write_db      $results_dir/6_patched.odb
write_def     $results_dir/patched.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_antennanp bondpad_70x70 sg13g2_Filler* sg13g2_Corner} \
    $results_dir/patched.v

set out [open $results_dir/eco_pins.txt w]
foreach entry $pin_log {
    puts $out [join $entry " "]
}
close $out
puts "release 2.1 results: 6_patched.odb, patched.def, patched.v, eco_pins.txt ([llength $pin_log] pins)"
