# Hyperspectral reject engine: the specification's sign-off limits
kind  = "block"
kit   = "ihp-sg13g2"
cells = 31000                       # planned size; the size check allows 1.5 times it

[limits]
ir_drop_pct = 1.6                   # 2% at 1.25 x peak power; static drop scales with current

[timing]
max_delay_ns = 10                   # crossings and asynchronous ports: one core period

# ---------------------------------------------------------------- corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = ["test_clk*"]
modes          = ["shift", "capture"]
period_ns      = 40
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "shift", "capture"]
period_ns      = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["cam_clk"]
modes          = ["func"]
period_ns      = 20
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["spi_sclk"]
modes          = ["func"]
period_ns      = 100
uncertainty_ns = [0.05, 3.0]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name     = ["cam_data*", "cam_lval"]
modes    = ["func"]
input_ns = [0.0, 9.0]
against  = "pin"

[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func"]
input_ns = [0.0, 20.0]
against  = "pin"

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func"]
output_ns = [0.0, 20.0]
against   = "pin"

[[timing.port]]
name      = ["valve*"]
modes     = ["func"]
output_ns = [0.0, 8.0]              # 12 ns clock-to-out on a two-cycle path
against   = "pin"

# ---------------------------------------------------------------- ports, test modes
[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------- board
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000

# ---------------------------------------------------------------- layout
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_lines_per_s"
min    = 12200

[[goal]]
figure = "die_area_um2"
max    = 6110000                    # outline at RTL freeze: square core at 53% utilization, pad ring and seal ring
