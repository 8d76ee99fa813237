# -----------------------------------------------------------------------------
# timing_model.tcl  Liberty model of the chip at one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set corner    $::env(MODEL_CORNER)
set model_dir $::env(MODEL_DIR)
file mkdir $::env(HANDOFF_DIR)/lib

# Liberty views of the corner
# One corner is loaded in each session. With several, the fast model takes
# the slow corner's clock-to-output delays.
set views [dict create \
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ_1p20V_25C   {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C} \
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] stdcell io sram
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_$io.lib
foreach cell $sram_cells {
    read_liberty $kit_dir/sg13g2_sram/lib/${cell}_$sram.lib
}

read_db $results_dir/6_eco.odb

# Functional constraints from the copy without set_driving_cell, whose
# board driver would count into every input arc of the model. The copy
# sources its pieces from constraints/ below its own folder.
set project_dir [pwd]
cd $model_dir
read_sdc $::env(MODEL_SDC)
cd $project_dir
set_propagated_clock [all_clocks]

read_spef $::env(MODEL_SPEF)

# Only outputs that drive no net, such as those of the spare gates, may
# lack parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "the SPEF leaves drivers partly without parasitics"
}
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
    set inst [$block findInst [string range $name 0 $slash-1]]
    if {$slash > 0 && $inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name $slash+1 end]]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            continue
        }

        # a spare tie cell whose loads have all been taken drives no input
        if {$iterm ne "NULL"} {
            set loaded 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    set loaded 1
                }
            }
            if {!$loaded && [[$iterm getNet] getBTermCount] == 0} {
                continue
            }
        }
    }
    lappend bare $name
}
if {[llength $bare] > 0} {
    error "the SPEF leaves [llength $bare] driver(s) without parasitics, first [lindex $bare 0]"
}
puts "parasitics: $unannotated unannotated driver(s), each an output without a net"

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(HANDOFF_DIR)/lib/${design}_$corner.lib
puts "timing model $corner written"
