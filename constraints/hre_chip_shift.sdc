# -----------------------------------------------------------------------------
# hre_chip_shift.sdc  scan shift mode constraints
# -----------------------------------------------------------------------------

source constraints/clocks_core.tcl

# Group g pulses on the clk edge that opens slot g of a round.
set test_clock_edges   {{1 2 9} {3 4 11} {5 6 13} {7 8 15}}
set test_clock_options {}
source constraints/clocks_test.tcl

# test logic
# shift mode: the group clocks feed the camera and SPI logic
set_case_analysis 1 [get_ports test_mode]
# shift mode: the scan enable is held high
set_case_analysis 1 [get_ports scan_en]

source constraints/common.tcl

source constraints/ports_test.tcl

source constraints/shift_hold.tcl

# camera register in shift
# cam_data[3] to cam_data[11] feed chains of groups 1 to 3, and also the
# camera input register, which takes the group 0 clock in test. While scan_en
# is high that register loads its scan input, so its capture of them on the
# next group 0 edge is not used.
set_false_path -from [get_ports {cam_data[3] cam_data[4] cam_data[5] cam_data[6] cam_data[7] cam_data[8] cam_data[9] cam_data[10] cam_data[11]}] -to [get_clocks test_clk0]
