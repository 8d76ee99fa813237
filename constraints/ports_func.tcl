# -----------------------------------------------------------------------------
# ports_func.tcl  functional port budgets by interface
# -----------------------------------------------------------------------------

# Every port sits behind a pad, so each budget counts from its clock's edge at
# the clock port (pin timing), and no -reference_pin is given.

# camera
set camera_inputs [get_ports {cam_lval cam_data[*]}]
set_input_delay -clock cam_clk -max 9.0 $camera_inputs
set_input_delay -clock cam_clk -min 0.0 $camera_inputs

# SPI, half a cycle each way
set_input_delay  -clock spi_sclk -clock_fall -max 20.0 [get_ports spi_mosi]
set_input_delay  -clock spi_sclk -clock_fall -min  0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min  0.0 [get_ports spi_miso]

# chip select
# spi_cs_n clears the SPI logic asynchronously and is synchronized on clk in
# the register block. A budget against spi_sclk would count its 20 ns into the
# bound of that crossing, so the port is bounded from the pin instead. One core
# period is also well inside the 30 ns that the SPI clears have before the next
# rising edge.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports spi_cs_n]
# The frame protocol keeps 50 ns between chip select and any clock edge, so
# the port has no hold or removal relation.
set_false_path -hold -from [get_ports spi_cs_n]

# valves
set valves [get_ports {valve[*]}]
set_output_delay -clock clk -max 8.0 $valves
set_output_delay -clock clk -min 0.0 $valves

# The valve register loads only while its load phase flop is high, on every
# second clk edge, which the assertion valve_stable_two_cycles in
# valve_scheduler checks. Its path to the pads therefore has two cycles.
set valve_register [get_cells u_core/u_scheduler/valve_q*]
set_multicycle_path -setup 2 -from $valve_register -to $valves
# hold stays at the launch edge of the two-cycle path
set_multicycle_path -hold 1 -from $valve_register -to $valves

# asynchronous inputs
# The reset is asserted asynchronously and released through a synchronizer in
# each domain, and the encoder inputs are synchronized, so each path from them
# is bounded to one core period. The clock root's registers take rst_n
# directly, without a synchronizer, and their state is unused in functional
# mode, where the gates stay open and the scan enable is held at 0.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n enc_a enc_b}]
# asynchronous inputs have no hold relation to any clock
set_false_path -hold -from [get_ports {rst_n enc_a enc_b}]

# interrupt
# The interrupt is a level that the host samples at its own pace, so the path
# from its register is bounded to one core period.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports spi_irq]
# the interrupt has no hold relation to the host
set_false_path -hold -to [get_ports spi_irq]
