# -----------------------------------------------------------------------------
# checks.mk  own checks of release 2.1 on its patched copy
# -----------------------------------------------------------------------------

# The copy in R21_DIR holds the sources with every patch of release 2.1
# applied, and R21_FLOW the layout of its ECO on the flow folder R21_BASE of
# release 2.0. The ECO keeps every flop in its place in its chain, so the
# chain list is that of release 2.0. Another netlist or chain list can be
# given with R21_NETLIST and R21_CHAINS.
R21_DIR     ?= $(BUILD)/r21
R21_FLOW    ?= $(R21_DIR)/flow
R21_BASE    ?= $(FLOW_DIR)
R21_RTL     ?= $(addprefix $(R21_DIR)/,$(RTL_FILES))
R21_NETLIST ?= $(R21_FLOW)/$(TOP).v
R21_CHAINS  ?= $(R21_BASE)/scan_chains.txt
R21_VERIFY  := $(R21_DIR)/verify
R21_SCAN    ?= $(R21_DIR)/dft/sim

.PHONY: r21-latency r21-latency-test r21-xcheck r21-xcheck-test r21-scan-shift r21-scan-shift-test

# =============================================================================
# Latency and four-state reset
# =============================================================================

r21-latency: $(R21_DIR)/design.json
	@$(MAKE) --no-print-directory latency LATENCY_RTL="$(R21_RTL)" \
	    LATENCY_TB=$(R21_DIR)/tb/latency_tb.sv LATENCY_DIR=$(R21_VERIFY)/latency

# Labels held back by 12 cycles in a copy of the scorer. The declaration is
# matched with any spacing, and the copy must hold the delay line.
r21-latency-test: $(R21_DIR)/design.json
	@mkdir -p $(R21_VERIFY)/latency_test
	@sed -e 's/lb_valid <= compare_valid;/lb_valid <= late_valid[11];/' \
	     -e '/^  logic *last_pending;$$/a\  logic [11:0] late_valid;' \
	     -e '/^  logic *last_pending;$$/a\  always_ff @(posedge clk_shared or negedge rst_n) if (!rst_n) late_valid <= 0; else late_valid <= {late_valid[10:0], compare_valid};' \
	     $(R21_DIR)/rtl/class_scorer.sv > $(R21_VERIFY)/latency_test/class_scorer.sv
	@test $$(grep -c "late_valid" $(R21_VERIFY)/latency_test/class_scorer.sv) -eq 3
	@! $(MAKE) --no-print-directory latency LATENCY_TB=$(R21_DIR)/tb/latency_tb.sv \
	    LATENCY_DIR=$(R21_VERIFY)/latency_test \
	    LATENCY_RTL="$(subst $(R21_DIR)/rtl/class_scorer.sv,$(R21_VERIFY)/latency_test/class_scorer.sv,$(R21_RTL))"
	@grep -q "above the limit of 77" $(R21_VERIFY)/latency_test/latency.log
	@echo "r21-latency-test: the check fails on labels 12 cycles late, as it must"

# the final netlist of release 2.1 unless R21_NETLIST names another, into a
# folder named after the netlist's folder
r21-xcheck: $(R21_DIR)/design.json $(R21_NETLIST)
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(R21_NETLIST) \
	    XCHECK_TB=$(R21_DIR)/tb/xprop_tb.sv XCHECK_DIR=$(R21_VERIFY)/xcheck_$(notdir $(patsubst %/,%,$(dir $(R21_NETLIST))))

# The interrupt enable of INIT_DONE without reset in a copy of the register
# file. spi_irq turns unknown once INIT_DONE is set.
r21-xcheck-test: $(R21_DIR)/design.json
	@mkdir -p $(R21_VERIFY)/xcheck_test
	@grep -q "^      irq_enable_init_done_q <= 1'b0;$$" $(R21_DIR)/rtl/hre_registers.sv
	@sed "/^      irq_enable_init_done_q <= 1'b0;$$/d" $(R21_DIR)/rtl/hre_registers.sv \
	    > $(R21_VERIFY)/xcheck_test/hre_registers.sv
	@! $(MAKE) --no-print-directory xcheck XCHECK_NETLIST= XCHECK_TB=$(R21_DIR)/tb/xprop_tb.sv \
	    XCHECK_DIR=$(R21_VERIFY)/xcheck_test \
	    XCHECK_RTL="$(subst $(R21_DIR)/rtl/hre_registers.sv,$(R21_VERIFY)/xcheck_test/hre_registers.sv,$(R21_RTL))"
	@grep -q "unknown output: .* spi_irq x" $(R21_VERIFY)/xcheck_test/xprop.log
	@echo "r21-xcheck-test: the check fails on an interrupt enable without reset, as it must"

# =============================================================================
# Scan shift and hold gates
# =============================================================================

r21-scan-shift: $(R21_DIR)/design.json $(R21_NETLIST) $(R21_CHAINS)
	$(call run_scan_shift,$(R21_NETLIST),$(R21_CHAINS),$(R21_SCAN),$(R21_DIR)/tb/scan_shift_tb.sv)

# Two copies of the netlist: one hold gate of the BIST address with its
# enable pin tied high, which holds it open in shift, and every hold gate
# under another name, so that none is found.
R21_HOLD_TEST := $(R21_VERIFY)/scan_shift_test
R21_HOLD_GATE := u_core/u_mbist/u_hold_address/g_bit[9].u_cell

r21-scan-shift-test: $(R21_DIR)/design.json $(R21_NETLIST) $(R21_CHAINS) scripts/hold_gate_faults.py
	@rm -rf $(R21_HOLD_TEST) && mkdir -p $(R21_HOLD_TEST)
	@python3 scripts/hold_gate_faults.py $(R21_NETLIST) $(R21_HOLD_TEST)/open.v --tie '$(R21_HOLD_GATE)'
	@python3 scripts/hold_gate_faults.py $(R21_NETLIST) $(R21_HOLD_TEST)/renamed.v --rename
	@! $(MAKE) --no-print-directory r21-scan-shift R21_NETLIST=$(R21_HOLD_TEST)/open.v \
	    R21_SCAN=$(R21_HOLD_TEST)/open
	@grep -q "hold gate $(subst [,\[,$(subst ],\],$(R21_HOLD_GATE))) is 1 " $(R21_HOLD_TEST)/open/scan_shift.log
	@! $(MAKE) --no-print-directory r21-scan-shift R21_NETLIST=$(R21_HOLD_TEST)/renamed.v \
	    R21_SCAN=$(R21_HOLD_TEST)/renamed
	@grep -q "no hold gate found in the netlist" $(R21_HOLD_TEST)/renamed/scan_shift.log
	@echo "r21-scan-shift-test: the check fails on a hold gate held open and on a netlist without hold gates, as it must"
