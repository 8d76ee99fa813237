# -----------------------------------------------------------------------------
# clocks_func.tcl  camera and SPI clocks and their crossings
# -----------------------------------------------------------------------------

# camera clock, forwarded with the pixel data
create_clock -name cam_clk -period 20.0 [get_ports cam_clk]
set_clock_uncertainty -setup 0.60 [get_clocks cam_clk]
set_clock_uncertainty -hold  0.05 [get_clocks cam_clk]

# SPI clock, runs only inside a frame
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.00 [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sclk]

# camera crossings
# The three clocks are asynchronous. Every path between two of them ends at a
# synchronizer or at data that a synchronized pointer or request qualifies, so
# it is bounded to one core period and has no hold relation. The bounds from
# cam_clk and spi_sclk also hold the scan paths from a chain section in those
# domains into the next clk register, which functional mode never loads but
# the timer still checks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks clk]
# FIFO words and write pointer have no hold relation to clk
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks clk]
# read pointer and receiver reset into the camera domain, one core period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cam_clk]
# read pointer and receiver reset have no hold relation to cam_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cam_clk]

# SPI crossings
# requests, address and write data into the register block, one core period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
# requests, address and write data have no hold relation to clk
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# read holding register and core reset into the SPI domain, one core period
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# read holding register and core reset have no hold relation to spi_sclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
