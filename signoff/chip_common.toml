# -----------------------------------------------------------------------------
# chip_common.toml  views, modes and crossings of the chip
# -----------------------------------------------------------------------------

# ---------------------------------------------------------------- kit views
# The pad cells and bond pads come beside the kit's standard cells.
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ---------------------------------------------------------------- corners
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/hre_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hre_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/hre_chip_capture.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

# ---------------------------------------------------------------- pads
[[timing.macro_pin]]
name   = ["u_pad_valve_*/pad", "u_pad_spi_miso/pad", "u_pad_spi_irq/pad"]
reason = "every output drives the board's 10 pF, above the pad cell's own capacitance limit but inside its delay tables"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chains are inserted in layout, and functional mode holds both test inputs low"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_receiver/u_fifo/write_gray", "u_core/u_receiver/u_fifo/read_gray"]
reason = "camera FIFO pointers, Gray coded, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_receiver/u_fifo/words"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_receiver/overflow_toggle"]
reason = "FIFO overflow event, sent as a toggle through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core/u_spi/write_request_q", "u_core/u_spi/read_request_q"]
reason = "SPI request levels, held until chip select rises"

[[crossing]]
scheme = "qualified"
from   = ["u_core/u_spi/command_q", "u_core/u_spi/data_q"]
reason = "address and write data are stable from before the request edge until the next frame"

[[crossing]]
scheme = "other"
from   = ["u_core/u_registers/read_hold_q"]
reason = "the read value is held within a few core cycles of the request, and the SPI side loads it at least 700 ns later"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core/u_registers/u_sync_select/*"]
gated_by = ["u_core/u_clock_root/applied_q"]
reason = "chip select, two-flop synchronizer in the register block; in the test modes the applied scan enable selects the second stage's scan input"

[[crossing]]
scheme = "other"
from   = ["spi_cs_n", "u_core/u_core_reset/stage2_q"]
reason = "SPI frame clear, released by chip select at least 50 ns before the first rising spi_sclk. A frame that starts during core reset is ignored."

[[crossing]]
scheme = "synchroniser"
from   = ["enc_a", "enc_b"]
gated_by = ["u_core/u_clock_root/applied_q"]
reason = "encoder inputs, two-flop synchronizers; in the test modes the applied scan enable selects the second stage's scan input"

[[crossing]]
scheme = "synchroniser"
from   = ["scan_en"]
reason = "scan enable, two-flop synchronizer in the clock root, applied at a round boundary"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test mode is set before the clocks start and held for the whole test"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core/u_clock_root/*"]
modes  = ["func"]
reason = "the clock root's flops steer the gates only in test mode. In functional mode test_mode holds every gate open and scan_enable low."

[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core/u_registers/control_q"]
modes  = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain, and the receiver reset also takes a control bit"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "in test the synchronizers are bypassed and the tester holds rst_n still around every shift and capture pulse"

[[crossing]]
scheme = "other"
from   = ["cam_data"]
modes  = ["shift"]
reason = "in shift each cam_data pin is the scan input of its chain, timed against that chain's group clock, and the camera input register loads its own scan input, so the pins that feed chains of other groups are not captured there"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, where a chain passes from the camera or SPI tree into its group tree"
