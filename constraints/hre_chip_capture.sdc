# -----------------------------------------------------------------------------
# hre_chip_capture.sdc  scan capture mode constraints
# -----------------------------------------------------------------------------

source constraints/clocks_core.tcl

# Every group pulses on the clk edge that opens slot 0 of a round.
set test_clock_edges   {{1 2 9} {1 2 9} {1 2 9} {1 2 9}}
set test_clock_options {}
source constraints/clocks_test.tcl

# test logic
# capture mode: the group clocks feed the camera and SPI logic
set_case_analysis 1 [get_ports test_mode]

source constraints/common.tcl

source constraints/ports_test.tcl

source constraints/shift_hold.tcl

# scan enable
# The clock root synchronizes scan_en on clk and applies it at a round
# boundary after an idle round, so the port is bounded to one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_en]
# scan_en has no hold relation to any clock
set_false_path -hold -from [get_ports scan_en]
