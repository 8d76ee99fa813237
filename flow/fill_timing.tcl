# -----------------------------------------------------------------------------
# fill_timing.tcl  worst slack of one mode and corner from a SPEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set mode   $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set spef   $::env(TIMING_SPEF)
set root   [file dirname $flow_dir]

# =============================================================================
# Views
# =============================================================================

# The standard and pad cells come from the platform's Liberty, as at
# sign-off, which differs from the kit's copy in revision. The SRAM views
# are the kit's.
switch $corner {
    slow_1p08V_125C { set io slow_1p08V_3p0V_125C; set sram slow_1p08V_125C }
    fast_1p32V_m40C { set io fast_1p32V_3p6V_m40C; set sram fast_1p32V_m55C }
    default         { error "no views for corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/sg13g2_io_$io.lib
foreach cell $sram_cells {
    read_liberty $kit_dir/sg13g2_sram/lib/${cell}_$sram.lib
}
read_lef_views
read_def $results_dir/final.def

# =============================================================================
# Constraints
# =============================================================================

# The mode's constraints source their pieces from the project's root.
set here [pwd]
cd $root
read_sdc constraints/hre_chip_$mode.sdc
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
report_parasitic_annotation

# =============================================================================
# Slack
# =============================================================================

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 4
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 4
puts [format "worst setup %.4f" [worst_slack -max]]
puts [format "worst hold %.4f" [worst_slack -min]]
