# -----------------------------------------------------------------------------
# bench_test.mk  release 2.2 bench cases run on release 2.1
# -----------------------------------------------------------------------------

# The testbench and cases of the release 2.2 copy on the RTL of release 2.1.
# Each new case must fail there with its own message. The capture run goes
# twice: in four states, where the chip leaves power-up through a reset in
# functional mode, and in two states from a random power-up state under
# which release 2.1 fails its valve assertion at the first release.
R22_DIR      ?= $(BUILD)/r22
R22_TEST_DIR := $(R22_DIR)/verify/bench_on_2.1
R22_TB       := $(R22_DIR)/tb/hre_tb.sv
R22_ON_21    := $(R21_RTL) +max_errors=400
R22_RANDOM   := --two-state=random:11 --two-state-module hre_chip
R22_ASSERT   := Scope: hre_tb.dut.u_core.u_scheduler.valve_stable_two_cycles

.PHONY: r22-bench-test

r22-bench-test: $(R21_DIR)/design.json $(R22_DIR)/design.json
	@mkdir -p $(R22_TEST_DIR)/power_up
	$(call run_bench_sim,capture,$(R22_ON_21),$(R22_TB),$(R22_TEST_DIR))
	$(call run_bench_sim,resets,$(R22_ON_21),$(R22_TB),$(R22_TEST_DIR))
	$(call run_bench_sim,scenes,$(R22_ON_21),$(R22_TB),$(R22_TEST_DIR))
	$(call run_bench_sim,capture,$(R22_ON_21) $(R22_RANDOM),$(R22_TB),$(R22_TEST_DIR)/power_up)
	@grep -h "^ERROR" $(R22_TEST_DIR)/capture.log $(R22_TEST_DIR)/resets.log \
	    $(R22_TEST_DIR)/scenes.log | grep -v ProcAssertFail | head -60
	@grep -h -A1 "ProcAssertFail" $(R22_TEST_DIR)/capture.log $(R22_TEST_DIR)/power_up/capture.log
	@grep -q "register 08 read 000010c4, expected 000010c3" $(R22_TEST_DIR)/capture.log
	@grep -q "register 08 read 000020c6, expected 000020c5" $(R22_TEST_DIR)/capture.log
	@grep -q "register 02 read 00004800, expected 00002000 (mask 00002800)" $(R22_TEST_DIR)/scenes.log
	@grep -q "register 10 read 00000002, expected 00000004" $(R22_TEST_DIR)/resets.log
	@grep -q "register 10 read 00000005, expected 0000000d" $(R22_TEST_DIR)/resets.log
	@grep -q "register 08 read 00001000, expected 00001001" $(R22_TEST_DIR)/resets.log
	@grep -q "register 02 read 00000800, expected 00002000 (mask 00002800)" $(R22_TEST_DIR)/scenes.log
	@grep -q "register 02 read 00005000, expected 00001000 (mask 00005000)" $(R22_TEST_DIR)/capture.log
	@grep -Eq "after rst_n release: valve ffff on edge [0-9]+, expected 0000" $(R22_TEST_DIR)/scenes.log
	@grep -q "op 157: register 0e read 00000005, expected 00000004" $(R22_TEST_DIR)/scenes.log
	@test "$$(grep -c "$(R22_ASSERT)" $(R22_TEST_DIR)/capture.log)" -eq 2
	@grep -q "rst_n high from the state that the simulator gives" $(R22_TEST_DIR)/power_up/capture.log
	@test "$$(grep -c "$(R22_ASSERT)" $(R22_TEST_DIR)/power_up/capture.log)" -eq 3
	@echo "r22-bench-test: every new case fails on release 2.1 with its own message: table posts in PIPE_RESET, BIST starts, stopped lines, INIT_BUSY and the valve assertion in test mode"
