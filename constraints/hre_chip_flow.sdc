# -----------------------------------------------------------------------------
# hre_chip_flow.sdc  layout constraints covering every mode at once
# -----------------------------------------------------------------------------

# test_mode and scan_en stay free, so both branches of the clock muxes and the
# scan paths are timed and get hold repair. Sign-off fixes them in each mode.

source constraints/clocks_core.tcl
source constraints/clocks_func.tcl

# group clocks
# clk runs through the group gates as in functional mode until the tree is
# built, because two generated clocks on one pin stop the tree builder. After
# that each gate output carries a copy of clk, which keeps the functional
# timing, and beside it the test clock with the shift edges.
set group_clocks [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach group {0 1 2 3} {
        # functional copy of clk at the gate output, open in functional mode
        create_generated_clock -name clk_g$group -source [get_ports clk] -master_clock clk \
            -divide_by 1 [get_pins u_core/u_clock_root/u_gate$group/u_cell/GCLK]
        set_clock_uncertainty -setup 0.30 [get_clocks clk_g$group]
        set_clock_uncertainty -hold  0.05 [get_clocks clk_g$group]
    }
    set test_clock_edges   {{1 2 9} {3 4 11} {5 6 13} {7 8 15}}
    set test_clock_options {-add}
    source constraints/clocks_test.tcl
    set group_clocks [get_clocks {clk_g* test_clk*}]

    # A gate passes its clk copy in functional mode and its test clock in
    # test mode, never both, so paths between the two sets are not timed.
    set_clock_groups -logically_exclusive -group [get_clocks clk_g*] -group [get_clocks test_clk*]

    # The FIFO read side and the register block now run on group clocks, and
    # the camera and SPI logic also takes them through the muxes. All of them
    # are asynchronous to cam_clk and spi_sclk, so they get the same bound as
    # the functional crossings.
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {cam_clk spi_sclk}] -to $group_clocks
    # asynchronous, no hold relation
    set_false_path -hold -from [get_clocks {cam_clk spi_sclk}] -to $group_clocks
    # the reverse direction, one core period
    set_max_delay 10.0 -ignore_clock_latency -from $group_clocks -to [get_clocks {cam_clk spi_sclk}]
    # asynchronous, no hold relation
    set_false_path -hold -from $group_clocks -to [get_clocks {cam_clk spi_sclk}]
}
set core_clocks [concat [get_clocks clk] $group_clocks]

source constraints/common.tcl
source constraints/ports_func.tcl

# mux branches at the ports
# With test_mode free, the camera and SPI registers also take clk and their
# test clock through the muxes. Their port data are timed against cam_clk and
# spi_sclk only while the muxes pass those clocks, so the other branch is false.
set_false_path -from [get_clocks {cam_clk spi_sclk}] \
    -through [get_pins {u_pad_cam_lval/p2c u_pad_cam_data_*/p2c u_pad_spi_mosi/p2c}] \
    -to $core_clocks
# MISO from the SPI register on the test branch, against spi_sclk
set_false_path -from $core_clocks -through [get_pins u_pad_spi_miso/c2p] \
    -to [get_clocks spi_sclk]

# test input hold
# Only the hold side of the test budgets is given here. The flow also takes
# clk to every group register, and against clk their setup side would leave
# no time at all. Sign-off times that side in shift and capture. The budgets
# count from clk at its port: with two corners loaded, a test clock's source
# latency up to its gate is the slow corner's, which hid 0.4 ns of hold miss
# on spi_mosi at the fast corner.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set test_inputs [get_ports {cam_data[*] cam_lval spi_mosi enc_a enc_b}]
    set_input_delay -clock clk -min 0.0 -add_delay $test_inputs
    # The encoder inputs are asynchronous in functional mode only. In test
    # they are budgeted against test_clk2, so their hold check comes back.
    unset_path_exceptions -hold -from [get_ports {enc_a enc_b}]
}

# scan enable
# The clock root synchronizes scan_en on clk, so the port is bounded to one
# core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en]
# scan_en has no hold relation to any clock
set_false_path -hold -from [get_ports scan_en]

# ports bounded from the pin
# The reset, encoder, chip select and scan enable pins have only a bound from
# the pin, which leaves their first register stage untimed in the layout
# tools. A zero delay against clk gives them an arrival, and the bounds above
# still decide their setup side.
set_input_delay -clock clk 0.0 [get_ports {rst_n enc_a enc_b spi_cs_n scan_en}]
# likewise the interrupt, bounded to the pin above
set_output_delay -clock clk 0.0 [get_ports spi_irq]

# hold gates
source constraints/shift_hold.tcl

# test mode
set_input_delay -clock clk 0.0 [get_ports test_mode]
# test_mode is set before the clocks start and held for the whole test, so no
# path from it is timed. Sign-off holds it constant in every mode.
set_false_path -from [get_ports test_mode]

# scan outputs
# The chain tails reach valve[0..11] through the scan output muxes only in
# test mode, where sign-off times them against their group's test clock.
# Against the functional valve budget they would miss by some 4 ns.
set_false_path -through [get_pins u_scan_mux_*/u_mux/A1] -to [get_ports {valve[*]}]

# round phase
# round_phase_q reaches valve[12] only in test mode, where sign-off gives it
# the test budget. Here it would take the functional valve budget instead.
set_false_path -from [get_cells u_core/u_clock_root/round_phase_q*] -to [get_ports {valve[12]}]
