# -----------------------------------------------------------------------------
# fill_parasitics.tcl  corner parasitics with and without metal fill
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set fill_dir    $::env(FILL_DIR)
set fill_case   $::env(FILL_CASE)
set fill_shapes [expr {[info exists ::env(FILL_SHAPES)] ? $::env(FILL_SHAPES) : ""}]
file mkdir $fill_dir/spef

# The DEF is read with the kit's LEF, so every cut layer has the kit's via
# resistance and not the tenth that the stages' databases carry.
read_lef_views
read_def $results_dir/final.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "cut %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
    }
}

# =============================================================================
# Metal fill
# =============================================================================

# Each fill rectangle becomes a box of one special net tied to ground.
# Grounded fill couples each wire to a fixed potential, which bounds the
# load of floating fill from above.
if {$fill_case eq "filled"} {
    set fill_net [odb::dbNet_create $block FILL_GROUND]
    $fill_net setSpecial
    $fill_net setSigType GROUND
    set fill_wire [odb::dbSWire_create $fill_net ROUTED]
    set handle [open $fill_shapes]
    set boxes [dict create]
    while {[gets $handle line] >= 0} {
        lassign $line layer_name x1 y1 x2 y2
        if {![dict exists $boxes $layer_name]} {
            dict set boxes $layer_name 0
        }
        set layer [$tech findLayer $layer_name]
        odb::dbSBox_create $fill_wire $layer $x1 $y1 $x2 $y2 FILLWIRE
        dict incr boxes $layer_name
    }
    close $handle
    if {[dict size $boxes] != 5} {
        error "$fill_shapes holds fill on [dict size $boxes] metal layers, not on 5"
    }
    dict for {layer_name count} $boxes {
        puts [format "fill %-6s %7d boxes" $layer_name $count]
    }
} elseif {$fill_case ne "bare"} {
    error "FILL_CASE is bare or filled, not $fill_case"
}

# =============================================================================
# Extraction
# =============================================================================

# The kit's rules are nominal. The slow and fast corners take the spread
# of its other rule sets on capacitance, 12 % either way, by the SPEF's
# capacitance unit, as the sign-off timing does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set nominal $fill_dir/spef/$fill_case.nominal.spef
write_spef $nominal

set handle [open $nominal]
set spef [read $handle]
close $handle
foreach corner {slow_1p08V_125C fast_1p32V_m40C} scale {1.12 0.88} {
    set text $spef
    if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
        error "the extracted SPEF has no capacitance unit of 1 PF"
    }
    set handle [open $fill_dir/spef/${fill_case}_$corner.spef w]
    puts -nonewline $handle $text
    close $handle
    puts "spef $fill_case $corner: capacitance x $scale"
}
