# -----------------------------------------------------------------------------
# activity.mk  simulations behind the activity figures
# -----------------------------------------------------------------------------

# $(call run_activity_bench,TEST,NETLIST,DIR[,VCD])  testbench run TEST of
# ACTIVITY_TB on NETLIST with the probe of DIR/probe.sv, toggles of each clk cycle into
# DIR/TEST_cycles.txt, cell models in DIR/TEST
define run_activity_bench
	$(call copy_cell_models,$(3)/$(1))
	@echo "activity of $(2) in testbench run $(1)"
	@start=$$(date +%s); \
	$(SIM) sim --threads 4 -nospecify +define+FUNCTIONAL --top activity_probe --seed $(SEED) \
	    $(call sim_models,$(3)/$(1)) $(2) $(ACTIVITY_TB) $(3)/probe.sv \
	    +test=$(1) +cycles=$(3)/$(1)_cycles.txt $(if $(4),+vcd=$(4)) > $(3)/$(1).log 2>&1 \
	    || { grep -E "ERROR|FAIL|Error|error" $(3)/$(1).log | head -20; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -q "^BENCH PASS" $(3)/$(1).log || { echo "no BENCH PASS in $(3)/$(1).log"; exit 1; }
endef

# $(call run_activity_scan,NETLIST,CHAINS,LOADS,DIR)  scan shift simulation
# weighed with the flop loads, every net dumped to DIR/scan_nets.vcd
define run_activity_scan
	$(call copy_cell_models,$(4))
	@echo "scan shift activity of $(1)"
	@start=$$(date +%s); \
	$(SIM) sim --threads 4 -nospecify +define+FUNCTIONAL --top scan_shift_tb --top scan_activity --seed $(SEED) \
	    +chains=$(2) +netlist=$(1) +loads=$(3) +vcd=$(4)/scan_nets.vcd $(call sim_models,$(4)) $(1) \
	    $(ACTIVITY_SCAN_TB) tb/scan_activity.sv > $(4)/scan_shift.log 2>&1 \
	    || { grep -E "ERROR|FAIL" $(4)/scan_shift.log | head -20; exit 1; }; \
	echo "scan shift: $$(( $$(date +%s) - start )) s"
endef
