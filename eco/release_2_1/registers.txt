# -----------------------------------------------------------------------------
# registers.txt  spare flops of release 2.1 and the registers they hold
# -----------------------------------------------------------------------------

# The layout keeps the spare names. The equivalence proof compares register
# by register, so its copy of the netlist takes the names that synthesis of
# the patched RTL gives; the free pairing found no relation within its budget.
# spare flop              register
spare_registers_flop_0    u_core/u_registers/control_q[6]$_DFFE_PN0P_
spare_registers_flop_3    u_core/u_registers/irq_enable_init_done_q$_DFFE_PN0P_
spare_registers_flop_4    u_core/u_registers/init_busy_q$_DFF_PN0_
spare_registers_flop_5    u_core/u_registers/init_done_q$_DFF_PN0_
