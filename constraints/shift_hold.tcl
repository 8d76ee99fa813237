# -----------------------------------------------------------------------------
# shift_hold.tcl  paths from the applied scan enable through the hold gates
# -----------------------------------------------------------------------------

# The applied enable holds the functional fanout of the heaviest registers at
# 0 in shift, through u_hold_cell and the AND gates behind it. It changes
# only at a round boundary and that round is idle, so the first group edge
# after a change comes one round (four clk periods) later. The clock root's
# assertion applied_at_idle_round checks this in every simulation of the RTL.
set hold_paths [list -from [get_cells u_core/u_clock_root/applied_q*] \
    -through [get_pins u_core/u_clock_root/u_hold_cell/Y]]

# one round for setup, counted in clk periods from the launching edge
set_multicycle_path -setup -start 4 {*}$hold_paths
# hold stays on the launching edge
set_multicycle_path -hold -start 3 {*}$hold_paths
