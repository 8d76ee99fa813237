# -----------------------------------------------------------------------------
# eco.tcl  correction table fill on the routed database of release 1.1
# -----------------------------------------------------------------------------

set eco_label    table_fill
set eco_title    "table fill"
set base_release 1.1
set eco_lock_base 1
source [file join [file dirname [file normalize [info script]]] .. eco_common.tcl]

# Worst setup and hold slack into each pin group of the two correction
# macros, over both corners. The new logic sits on the address and enable
# paths.
proc table_port_slacks {stage} {
    global reports
    set out [open $reports/table_fill_port_$stage.rpt w]
    puts $out [format "%-6s %-8s %10s %10s" macro pins setup hold]
    foreach macro {u_ct0 u_ct1} {
        foreach {group pattern} {address A_ADDR* enable "A_MEN A_WEN A_REN" data A_DIN*} {
            set pins {}
            foreach name $pattern {
                lappend pins {*}[get_pins u_core/$macro/u_macro/$name]
            }
            set slacks {}
            foreach delay {max min} {
                set path [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
                lappend slacks [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
            }
            puts $out [format "%-6s %-8s %10.3f %10.3f" $macro $group {*}$slacks]
            puts [format "table port %-6s %-6s %-8s setup %7.3f hold %7.3f" $stage $macro $group {*}$slacks]
        }
    }
    close $out
}

table_port_slacks before

# =============================================================================
# Nets of the table port
# =============================================================================

# Each net is found from the registers around it, and the script stops where
# the logic of release 1.1 does not have the expected shape.
set prefetch    [register u_core/u_correction/prefetch_pending]
set in_line     [register u_core/u_correction/in_line]
set rx_last     [register u_core/u_receiver/rx_last]
set rx_valid    [register u_core/u_receiver/rx_valid]
set word_valid  [register u_core/u_registers/word_valid_q]
set rx_reset    [register "u_core/u_registers/control_q\[4\]"]
set fill_high   [register "u_core/u_correction/fill_address\[10\]"]
set table_high  [register "u_core/u_registers/table_addr_q\[10\]"]
set word_fill   [register u_core/u_registers/word_fill_q]

set prefetch_q   [pin_net $prefetch Q]
set in_line_q    [pin_net $in_line Q]
set rx_last_q    [pin_net $rx_last Q]
set rx_valid_q   [pin_net $rx_valid Q]
set word_valid_q [pin_net $word_valid Q]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco: [scan::plain [$inst getName]] drives no net"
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

# the one load of net whose inputs also hold every net of others
proc load_with {net others what} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set inputs [input_nets $inst]
        set all 1
        foreach other $others {
            if {$other ni $inputs} {
                set all 0
            }
        }
        if {$all && $inst ni $found} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $what: [llength $found] candidates, not one"
    }
    return [lindex $found 0]
}

# The pending word-0 read: the prefetch flop stores the complement, and one
# gate ANDs it with no line and no sample. Its pin on that gate takes the
# stale read as well.
set pending_gate [load_with $prefetch_q [list $rx_valid_q $in_line_q] "pending read gate"]
set pending_pin ""
foreach iterm [$pending_gate getITerms] {
    if {[$iterm getNet] eq $prefetch_q} {
        set pending_pin [[$iterm getMTerm] getName]
    }
}

# ~read_start: the pending read ORed with the line end
set start_gate [load_with [output_net $pending_gate] [list $rx_last_q] "read start gate"]
set read_start_n [output_net $start_gate]

# The write request gate takes the posted word's valid and ~read_start, and
# one gate after it adds the pair read, so that its output is ~write.
set request_gate [load_with $word_valid_q [list $read_start_n] "write request gate"]
set request_loads {}
foreach iterm [[output_net $request_gate] getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend request_loads [$iterm getInst]
    }
}
if {[llength $request_loads] != 1} {
    error "eco: the write request gate has [llength $request_loads] loads, not one"
}
set write_n [output_net [lindex $request_loads 0]]

# the table select terms of the request: every other input of its gate
set select_terms {}
foreach net [input_nets $request_gate] {
    if {$net ne $word_valid_q && $net ne $read_start_n} {
        lappend select_terms $net
    }
}
if {[llength $select_terms] != 2} {
    error "eco: the write request gate has [llength $select_terms] select terms, not two"
}

set macro [$block findInst u_core/u_ct0/u_macro]
if {$macro eq "NULL"} {
    error "eco: no macro u_core/u_ct0/u_macro"
}
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend address [pin_net $macro "A_ADDR\[$bit\]"]
}

puts "table fill: pending gate [scan::plain [$pending_gate getName]], read start [scan::plain [$read_start_n getName]], ~write [scan::plain [$write_n getName]]"

# =============================================================================
# New flops
# =============================================================================

# Both flops are group 0 scan flops of correction, beside the prefetch flop,
# on its reset.
set anchor [centre $prefetch]
set reset_root_name [reset_root [pin_net $prefetch RESET_B]]
set flop_master [[$prefetch getMaster] getName]

set new_flops {}
foreach {plain stem} {running {running$_DFF_PN0_} word0_stale {word0_stale$_DFFE_PN0P_}} {
    lassign [clock_leaf 0 $anchor table_fill_clock_leaf_$plain] leaf xy
    lassign [chain_link 0 $xy] chain from to
    lassign [reset_and_enable $xy $reset_root_name] reset enable
    set flop [new_cell $flop_master "u_core/u_correction/$stem" $xy]
    set stored [new_net table_fill_${plain}]
    link $flop Q $stored
    link $flop CLK $leaf
    link $flop RESET_B $reset
    link $flop SCE $enable
    insert_in_chain $flop $stored $from $to 0
    dict set new_flops $plain [list $flop $stored]
    puts [format "new flop %s: chain %2d after %s, clock %s" $plain $chain \
        [scan::plain [$from getName]] [scan::plain [$leaf getName]]]
}
lassign [dict get $new_flops running] running_flop running
lassign [dict get $new_flops word0_stale] stale_flop stale
set xy [centre $prefetch]

# =============================================================================
# Write request
# =============================================================================

# running is 0 while PIPE_RESET holds correction and in the cycle after it
set tie [new_cell sg13g2_tiehi table_fill_tie $xy]
set high [new_net table_fill_high]
link $tie L_HI $high
link $running_flop D $high

set valid [gate sg13g2_and2_1 table_fill_valid $xy [list A $word_valid_q B $running] X]
foreach iterm [$request_gate getITerms] {
    if {[$iterm getNet] eq $word_valid_q} {
        link $request_gate [[$iterm getMTerm] getName] $valid
    }
}
set request [gate sg13g2_and3_1 table_fill_request $xy \
    [list A $valid B [lindex $select_terms 0] C [lindex $select_terms 1]] X]

# =============================================================================
# Word-0 reads
# =============================================================================

# The gate of the pending read takes the complement of
# prefetch_pending | (word0_stale & !write_request).
set stale_wait [gate sg13g2_nand2b_1 table_fill_stale_wait $xy [list A_N $request B $stale] Y]
set pending_n  [gate sg13g2_and2_1 table_fill_pending $xy [list A $prefetch_q B $stale_wait] X]
link $pending_gate $pending_pin $pending_n

# a commit to word 0 of u_ct0, the address bit 10 taken from the write side
set high_bit [gate sg13g2_mux2_1 table_fill_address_10 $xy \
    [list A0 [pin_net $table_high Q] A1 [pin_net $fill_high Q] S [pin_net $word_fill Q]] X]
set zero_low  [gate sg13g2_nor4_1 table_fill_zero_low $xy \
    [list A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]] Y]
set zero_mid  [gate sg13g2_nor4_1 table_fill_zero_mid $xy \
    [list A [lindex $address 4] B [lindex $address 5] C [lindex $address 6] D [lindex $address 7]] Y]
set zero_high [gate sg13g2_nor3_1 table_fill_zero_high $xy \
    [list A [lindex $address 8] B [lindex $address 9] C $high_bit] Y]
set nonzero   [gate sg13g2_nand3_1 table_fill_nonzero $xy [list A $zero_low B $zero_mid C $zero_high] Y]
set commit_0  [gate sg13g2_nor2_1 table_fill_commit_0 $xy [list A $write_n B $nonzero] Y]

# word0_stale: cleared by a read start, else set by a commit to word 0
set stale_or   [gate sg13g2_or2_1 table_fill_stale_or $xy [list A $stale B $commit_0] X]
set stale_next [gate sg13g2_and2_1 table_fill_stale_next $xy [list A $read_start_n B $stale_or] X]
link $stale_flop D $stale_next

# prefetch_pending, stored as its complement: set by a stopped line, else
# cleared by a read start. The gates of release 1.1 that set it by a write
# stay, and a write with the flag clear now keeps it clear.
set old_next  [pin_net $prefetch D]
set kept      [gate sg13g2_nor2b_1 table_fill_prefetch_kept $xy [list A $write_n B_N $prefetch_q] Y]
set clear_n   [gate sg13g2_nor2_1 table_fill_prefetch_clear $xy [list A $old_next B $kept] Y]
set rx_reset_q [pin_net $rx_reset Q]
set next      [gate sg13g2_a21oi_1 table_fill_prefetch_next $xy \
    [list A1 $rx_reset_q A2 $in_line_q B1 $clear_n] Y]
link $prefetch D $next

# in_line: the line end term also takes RX_RESET
set in_line_gate [[scan::driver [pin_net $in_line D]] getInst]
set end_pin ""
foreach iterm [$in_line_gate getITerms] {
    if {[$iterm getNet] eq $rx_last_q} {
        set end_pin [[$iterm getMTerm] getName]
    }
}
if {$end_pin eq ""} {
    error "eco: the next-state gate of in_line takes no rx_last"
}
set line_end [gate sg13g2_or2_1 table_fill_line_end [centre $in_line] [list A $rx_last_q B $rx_reset_q] X]
link $in_line_gate $end_pin $line_end

# =============================================================================
# Scorer line ends
# =============================================================================

# last_pending keeps its gates. Line ends that arrive while it is set are
# counted in last_extra, and each emission takes one back before the flag
# clears. The emission is the D input of lb_last in release 1.1, and the
# third in a row without a label is kept from lb_last by quiet_ends.
set pending  [register u_core/u_scorer/last_pending]
set lb_last  [register u_core/u_scorer/lb_last]
set pj_last  [register u_core/u_projection/pj_last]
set compare  [register u_core/u_scorer/compare_valid]
set emit     [pin_net $lb_last D]
set pending_q [pin_net $pending Q]
set xy [centre $pending]

set scorer_group ""
dict for {chain rows} $chain_rows {
    foreach row $rows {
        if {[lindex [split [lindex $row 0] "\$"] 0] eq "u_core/u_scorer/last_pending"} {
            set scorer_group [lindex $row 1]
        }
    }
}
if {$scorer_group eq ""} {
    error "eco: last_pending is in no scan chain"
}

set scorer_flops {}
foreach {register suffix} {last_extra 0 last_extra 1 last_extra 2 last_extra 3 quiet_ends 0 quiet_ends 1} {
    set plain "$register\[$suffix\]"
    lassign [clock_leaf $scorer_group $xy table_fill_clock_leaf_${register}_$suffix] leaf flop_xy
    lassign [chain_link $scorer_group $flop_xy] chain from to
    lassign [reset_and_enable $flop_xy [reset_root [pin_net $pending RESET_B]]] reset enable
    set flop [new_cell $flop_master "u_core/u_scorer/$plain\$_DFFE_PN0P_" $flop_xy]
    set stored [new_net table_fill_${register}_$suffix]
    link $flop Q $stored
    link $flop CLK $leaf
    link $flop RESET_B $reset
    link $flop SCE $enable
    insert_in_chain $flop $stored $from $to $scorer_group
    dict set scorer_flops "$register $suffix" [list $flop $stored]
    puts [format "new flop %s: chain %2d after %s, clock %s" $plain $chain \
        [scan::plain [$from getName]] [scan::plain [$leaf getName]]]
}
set extra {}
set extra_flops {}
foreach bit {0 1 2 3} {
    lassign [dict get $scorer_flops "last_extra $bit"] flop stored
    lappend extra $stored
    lappend extra_flops $flop
}

set any     [gate sg13g2_or4_1 table_fill_extra_any $xy \
    [list A [lindex $extra 0] B [lindex $extra 1] C [lindex $extra 2] D [lindex $extra 3]] X]
set held    [gate sg13g2_a21o_1 table_fill_pending_held $xy \
    [list A1 $emit A2 $any B1 [pin_net $pending D]] X]
link $pending D $held

# up on a line end with the flag set, down on an emission with a count
set up      [gate sg13g2_and2_1 table_fill_extra_up $xy [list A [pin_net $pj_last Q] B $pending_q] X]
set down    [gate sg13g2_and2_1 table_fill_extra_down $xy [list A $emit B $any] X]
set step    [gate sg13g2_or2_1 table_fill_extra_step $xy [list A $up B $down] X]
set same_0  [gate sg13g2_xnor2_1 table_fill_extra_same_0 $xy [list A [lindex $extra 0] B $up] Y]
set same_1  [gate sg13g2_xnor2_1 table_fill_extra_same_1 $xy [list A [lindex $extra 1] B $up] Y]
set same_2  [gate sg13g2_xnor2_1 table_fill_extra_same_2 $xy [list A [lindex $extra 2] B $up] Y]
set carry_1 [gate sg13g2_and2_1 table_fill_extra_carry_1 $xy [list A $step B $same_0] X]
set carry_2 [gate sg13g2_and3_1 table_fill_extra_carry_2 $xy [list A $step B $same_0 C $same_1] X]
set carry_3 [gate sg13g2_and4_1 table_fill_extra_carry_3 $xy \
    [list A $step B $same_0 C $same_1 D $same_2] X]
foreach bit {0 1 2 3} toggle [list $step $carry_1 $carry_2 $carry_3] {
    set next [gate sg13g2_xor2_1 table_fill_extra_next_$bit $xy [list A [lindex $extra $bit] B $toggle] X]
    link [lindex $extra_flops $bit] D $next
}

# quiet_ends counts emissions since the last label, up to 2, and a third
# emission is kept from lb_last
lassign [dict get $scorer_flops "quiet_ends 0"] quiet_flop_0 quiet_0
lassign [dict get $scorer_flops "quiet_ends 1"] quiet_flop_1 quiet_1
set compare_q [pin_net $compare Q]
set not_two [gate sg13g2_nand2b_1 table_fill_quiet_not_two $xy [list A_N $quiet_0 B $quiet_1] Y]
set sent    [gate sg13g2_and2_1 table_fill_quiet_sent $xy [list A $emit B $not_two] X]
link $lb_last D $sent
set flip_0  [gate sg13g2_xor2_1 table_fill_quiet_flip_0 $xy [list A $quiet_0 B $sent] X]
set next_0  [gate sg13g2_nor2b_1 table_fill_quiet_next_0 $xy [list A $compare_q B_N $flip_0] Y]
link $quiet_flop_0 D $next_0
set carry   [gate sg13g2_and2_1 table_fill_quiet_carry $xy [list A $sent B $quiet_0] X]
set flip_1  [gate sg13g2_xor2_1 table_fill_quiet_flip_1 $xy [list A $quiet_1 B $carry] X]
set next_1  [gate sg13g2_nor2b_1 table_fill_quiet_next_1 $xy [list A $compare_q B_N $flip_1] Y]
link $quiet_flop_1 D $next_1

# =============================================================================
# Identity
# =============================================================================

# 0x48524533: bit 0 takes the address-0 term again, after the valve mask
# edit of release 1.1 masked it.
set hold    [register "u_core/u_registers/read_hold_q\[0\]"]
set read_0  [output_net [$block findInst valve_mask_read_id]]
set bit_0   [gate sg13g2_or2_1 table_fill_identity_0 [centre $hold] [list A [pin_net $hold D] B $read_0] X]
link $hold D $bit_0

set logic_cells [llength $new_cells]
puts "table fill logic: $logic_cells cells"

# =============================================================================
# Placement, repair, routing and results
# =============================================================================

set routed [repair_and_route]
finish_edit $logic_cells $routed
write_results eco/table_fill/eco.tcl
report_results
report_checks -path_delay min_max -through [get_nets -hierarchical table_fill*] -group_path_count 20 \
    -fields {slew cap fanout} > $reports/table_fill_new_paths.rpt
table_port_slacks after
