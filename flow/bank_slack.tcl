# -----------------------------------------------------------------------------
# bank_slack.tcl  worst setup slack launched by each register bank
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set root [file dirname $flow_dir]

# =============================================================================
# Bank list
# =============================================================================

# One bank path a line, as the RTL names the register (u_core/u_scorer/value).
# Its flops are the instances named by the path, a bit index and the cell
# suffix of synthesis. A star stands for any part of one hierarchy level.
set bank_list $::env(BANK_LIST)
set banks {}
set source_line 0
set in [open $bank_list]
foreach line [split [read $in] \n] {
    incr source_line
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength [split $line]] != 1} {
        error "$bank_list:$source_line: one bank a line expected, not \"$line\""
    }
    if {$line in $banks} {
        error "$bank_list:$source_line: bank $line is listed twice"
    }
    lappend banks $line
}
close $in
if {[llength $banks] == 0} {
    error "$bank_list holds no bank"
}

# =============================================================================
# Views
# =============================================================================

# The standard and pad cells come from the platform's Liberty, as at
# sign-off, which differs from the kit's copy in revision. The SRAM views
# are the kit's.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach cell $sram_cells {
    read_liberty $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
read_lef_views
read_def $results_dir/final.def

# =============================================================================
# Flops of each bank
# =============================================================================

set flops [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
    }
    dict set flops [string map {\\ {}} [get_full_name $cell]] $cell
}

set members [dict create]
set unmatched {}
foreach bank $banks {
    set literal [regsub -all {[][*.+?^$(){}|\\]} $bank {\\&}]
    set pattern ^[string map [list {\*} {[^/]*}] $literal]
    append pattern {(\[[0-9]+\])*(\$.*)?$}
    set found {}
    dict for {name cell} $flops {
        if {[regexp $pattern $name]} {
            lappend found $cell
        }
    }
    if {[llength $found] == 0} {
        lappend unmatched $bank
    }
    dict set members $bank $found
}
if {[llength $unmatched] > 0} {
    error "[llength $unmatched] bank(s) match no flop: [join $unmatched {, }]"
}

# =============================================================================
# Constraints and parasitics
# =============================================================================

set spef $::env(BANK_SPEF)
if {![file exists $spef]} {
    error "no parasitics $spef"
}

# The mode's constraints source their pieces from the project's root.
set here [pwd]
cd $root
read_sdc constraints/hre_chip_func.sdc
cd $here

foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SPEF is read after the constraints, so that the output loads reach
# the reduced nets.
read_spef $spef

# Only the ports, the pads' outer pins and outputs that drive no net, such
# as those of the spare gates, may lack parasitics. Any other unannotated
# driver means the SPEF belongs to another layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation report"
}
set block [ord::get_db_block]
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set slash [string last / $name]
    if {$slash < 0 && [$block findBTerm $name] ne "NULL"} {
        continue
    }
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
        continue
    }
    if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name $slash+1 end]]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            continue
        }
    }
    lappend bare $name
}
if {[llength $bare] > 0} {
    error "$spef: [llength $bare] driver(s) inside the core without parasitics, first [lindex $bare 0]"
}

# =============================================================================
# Worst path from each bank
# =============================================================================

# Setup and recovery checks alike, over every path group. Slack in ns.
set width [tcl::mathfunc::max 4 {*}[lmap bank $banks { string length $bank }]]
set lines {}
set untimed {}
foreach bank $banks {
    set cells [dict get $members $bank]
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -from $cells -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {1e9 * [$path slack]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        lappend untimed $bank
        lappend lines [format "%-*s %6d %9s  %s" $width $bank [llength $cells] untimed -]
    } else {
        lappend lines [format "%-*s %6d %9.3f  %s" $width $bank [llength $cells] $worst $endpoint]
    }
}

# =============================================================================
# Report
# =============================================================================

set report $::env(BANK_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "worst setup slack by register bank, functional mode, slow corner"
puts $out "layout      $results_dir/final.def"
puts $out "constraints constraints/hre_chip_func.sdc"
puts $out "parasitics  $spef"
puts $out "banks       $bank_list"
puts $out "slack in ns of the worst setup or recovery path launched by any flop of the bank"
puts $out ""
puts $out [format "%-*s %6s %9s  %s" $width bank flops slack endpoint]
puts $out [join $lines \n]
puts $out "end of report"
close $out
puts [join $lines \n]
puts "wrote $report"

if {[llength $untimed] > 0} {
    error "[llength $untimed] bank(s) launch no timed path: [join $untimed {, }]"
}
