# -----------------------------------------------------------------------------
# tools.mk  tool commands and the recipes that run them
# -----------------------------------------------------------------------------

SYNTH    := gatesyn
PNR      := laypnr
SIM      := poppy
EQUIV    := eqcheck
OPENROAD := openroad

# =============================================================================
# Synthesis
# =============================================================================

# $(call run_synth)  netlist and cell counts into $(SYN_DIR)
define run_synth
	@mkdir -p $(SYN_DIR)
	@echo "synthesis of $(TOP)"
	@start=$$(date +%s); \
	TOP=$(TOP) SYN_SDC=$(FLOW_SDC) SYN_DIR=$(SYN_DIR) RTL_FILES="$(RTL_FILES)" \
	    $(SYNTH) tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYN_DIR)/synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s"
	@grep -E "^(Note|Warning): \[FLOW-04[0-2]\]" $(SYN_DIR)/synth.log || true
	@cat $(SYN_DIR)/cell_counts.txt
endef

# =============================================================================
# Layout
# =============================================================================

# $(call run_stage,NAME)  flow/NAME.tcl on the place-and-route tool
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout stage $(1)"
	@start=$$(date +%s); \
	RESULTS_DIR=$(FLOW_DIR) NETLIST=$(SYN_DIR)/$(TOP).v FLOW_SDC=$(FLOW_SDC) \
	SCAN_HOOKS=$(SCAN_HOOKS) \
	    $(PNR) -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@grep -E "^(WARNING: |scan hook|die |macro |spares |.* utilisation|wns |tns |net |VDD |VSS |static drop)|^[a-z_]+ (slow|fast) |^(hold buffers|scan enable tree|supply pins|macros|[a-z ]+ (repair|route|trees|fill|sweep)):" \
	    $(FLOW_DIR)/logs/$(1).log || true
endef

# $(call run_eco,SCRIPT,BASE_DIR,RESULTS_DIR)  ECO script on a routed database
define run_eco
	@mkdir -p $(3)/logs
	@echo "ECO $(1) on $(2)"
	@start=$$(date +%s); \
	RESULTS_DIR=$(3) BASE_DIR=$(2) FLOW_SDC=$(FLOW_SDC) \
	    $(PNR) -exit $(1) > $(3)/logs/eco.log 2>&1 \
	    || { tail -40 $(3)/logs/eco.log; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s"
	@grep -E "^(WARNING: |valve mask|mask bit|table fill|table port|new flop|release (1\.[01]|2\.[12])|spare |pin |eco fault|hold buffers|[a-z_]+ (slow|fast) |supply pins|  [a-z]+ +[a-z0-9]+ +[0-9]+$$)" \
	    $(3)/logs/eco.log || true
endef

# $(call run_eco_fault,SCRIPT,BASE_DIR,DIR,LINE,EXPECT)  ECO script with LINE
# taken out, which must stop with a message that matches EXPECT
define run_eco_fault
	@rm -rf $(3) && mkdir -p $(3)/logs
	@sed -e 's|^set script_dir .*|set script_dir $(CURDIR)/$(dir $(1))|' -e '\|$(4)|d' $(1) > $(3)/eco_fault.tcl
	@! grep -qF '$(4)' $(3)/eco_fault.tcl
	@if RESULTS_DIR=$(3) BASE_DIR=$(2) FLOW_SDC=$(FLOW_SDC) \
	    $(PNR) -exit $(3)/eco_fault.tcl > $(3)/logs/eco.log 2>&1; then \
	    echo "eco fault test: the script passed without '$(4)'"; exit 1; \
	fi
	@grep -Eq "$(5)" $(3)/logs/eco.log \
	    || { echo "eco fault test: stopped for another reason"; tail -5 $(3)/logs/eco.log; exit 1; }
	@echo "eco fault test: refused: $$(grep -E "$(5)" $(3)/logs/eco.log | head -1)"
endef

# $(call run_eco_route,DIR,BASE_DEF)  new branches of the metal-only change in
# DIR (patched.def, eco_pins.txt) routed on the lower metals, read back into
# DIR/6_eco.odb and final.def, and compared with BASE_DEF net by net
define run_eco_route
	@rm -rf $(1)/route && mkdir -p $(1)/route $(1)/logs
	@echo "routing of the change in $(1)"
	@start=$$(date +%s); \
	python3 scripts/def_splice.py cut $(ROUTE_CUT_FLAGS) --def $(1)/patched.def --pins $(1)/eco_pins.txt \
	    --lef $(ROUTE_LEFS) --out $(1)/route/cut.def --plan $(1)/route/plan.txt \
	    > $(1)/logs/eco_route.log 2>&1 || { tail -5 $(1)/logs/eco_route.log; exit 1; }; \
	ROUTE_DIR=$(1)/route RESULTS_DIR=$(1) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
	    $(PNR) -exit eco/release_2_1/route.tcl >> $(1)/logs/eco_route.log 2>&1 \
	    || { tail -20 $(1)/logs/eco_route.log; exit 1; }; \
	python3 scripts/def_splice.py splice --def $(1)/route/cut.def --routed $(1)/route/scratch.def \
	    --plan $(1)/route/plan.txt --lef $(ROUTE_LEFS) --out $(1)/route/spliced.def \
	    >> $(1)/logs/eco_route.log 2>&1 || { tail -5 $(1)/logs/eco_route.log; exit 1; }; \
	ROUTE_DIR=$(1)/route RESULTS_DIR=$(1) FLOW_SDC=$(FLOW_SDC) CHECK_WHOLE=$(CHECK_WHOLE) \
	    $(PNR) -exit eco/release_2_1/readback.tcl >> $(1)/logs/eco_route.log 2>&1 \
	    || { tail -20 $(1)/logs/eco_route.log; exit 1; }; \
	echo "eco route: $$(( $$(date +%s) - start )) s"
	@grep -E "^(cut:|splice:|route:|readback:|eco_route (slow|fast) )|DRT-990[35]|Number of violations|ANT-000[12]" \
	    $(1)/logs/eco_route.log | grep -v "^cut: .* loses" | tail -40
	@python3 scripts/def_compare.py --base $(2) --new $(1)/final.def --pins $(1)/eco_pins.txt \
	    --lef $(ROUTE_LEFS) > $(1)/route/compare.txt; status=$$?; cat $(1)/route/compare.txt; exit $$status
endef

# $(call run_picture,DEF,PNG)  layout picture; the place-and-route tool draws none
define run_picture
	@QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(FLOW_DIR) PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@test -s $(2) || { echo "no picture written to $(2)"; exit 1; }
	@echo "picture: $(2)"
endef

# $(call run_clock_report,ODB,REPORT)  clock trees of a saved stage at the fast corner
define run_clock_report
	@mkdir -p $(dir $(2))
	@RESULTS_DIR=$(FLOW_DIR) CLOCK_DB=$(1) FLOW_SDC=$(FLOW_SDC) \
	    $(PNR) -exit flow/clocks.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
	@sed -n '/^clock trees at/,$$p' $(2).log > $(2)
	@cat $(2)
endef

# $(call run_place_test,DIR)  placement on four faulty inputs, each of
# which must stop it with its own message
define run_place_test
	@rm -rf $(1)
	@for fault in unmatched open_output macro supply; do \
	    dir=$(1)/$$fault; mkdir -p $$dir; sdc=$(FLOW_SDC); \
	    case $$fault in \
	    unmatched) cp $(FLOW_DIR)/2_pdn.odb $$dir/; sdc=$$dir/flow.sdc; \
	        sed 's|u_mux/A1\]|u_mux/A9]|' $(FLOW_SDC) > $$sdc; expect="match nothing";; \
	    open_output) cp $(FLOW_DIR)/2_pdn.odb $$dir/; sdc=$$dir/flow.sdc; \
	        sed '/set_output_delay -clock clk 0.0 \[get_ports spi_irq\]/d' $(FLOW_SDC) > $$sdc; \
	        expect="constraints are incomplete";; \
	    macro) expect="macro .* (lies outside the core|is off the manufacturing grid)";; \
	    supply) expect="supply pin\(s\) on no net";; \
	    esac; \
	    if [ $$fault = macro ] || [ $$fault = supply ]; then \
	        RESULTS_DIR=$$dir SOURCE_DB=$(FLOW_DIR)/2_pdn.odb FAULT=$$fault \
	            $(PNR) -exit flow/place_faults.tcl > $$dir/fault.log 2>&1 \
	            || { tail -5 $$dir/fault.log; exit 1; }; \
	    fi; \
	    if RESULTS_DIR=$$dir FLOW_SDC=$$sdc SCAN_HOOKS=$(SCAN_HOOKS) \
	        $(PNR) -exit flow/place.tcl > $$dir/place.log 2>&1; then \
	        echo "place-test: $$fault was not refused"; exit 1; \
	    fi; \
	    grep -Eq "$$expect" $$dir/place.log \
	        || { echo "place-test: $$fault stopped for another reason"; tail -5 $$dir/place.log; exit 1; }; \
	    echo "place-test: $$fault refused: $$(grep -E "$$expect" $$dir/place.log | head -1)"; \
	done
endef

# =============================================================================
# GDS
# =============================================================================

KLAYOUT_PYTHON := $(PYTHON_EXE)
KLAYOUT        := klayout
KIT_SCRIPTS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT    := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 \
                  $(KLAYOUT) -n sg13g2 -zz

# $(call run_gds)  final DEF merged with the kit's cells, the kit's seal ring,
# then the own fill of every layer with a density rule. The kit's filler.py
# ran for half an hour on Activ alone on a die this size.
define run_gds
	@echo "GDS of $(TOP)"
	@mkdir -p $(FLOW_DIR)/gds
	@start=$$(date +%s); \
	export RESULTS_DIR=$(FLOW_DIR) TOP=$(TOP) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME); \
	$(KLAYOUT_PYTHON) flow/gds.py merge > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/gds.log; exit 1; }; \
	read width height < $(FLOW_DIR)/gds/die.txt; \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$width -rd height=$$height \
	    -rd input=$(FLOW_DIR)/gds/merged.gds -rd output=$(FLOW_DIR)/gds/sealed.gds \
	    >> $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/gds.log; exit 1; }; \
	echo "seal ring: $$(( $$(date +%s) - start )) s"; \
	FILL_THREADS=4 $(KLAYOUT_PYTHON) flow/fill.py >> $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/gds.log; exit 1; }; \
	echo "fill: $$(( $$(date +%s) - start )) s"; \
	$(KLAYOUT_PYTHON) flow/gds.py finish >> $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/logs/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s"
	@grep -E "^gds" $(FLOW_DIR)/logs/gds.log || true
endef

# $(call run_gds_metal,BASE,DIR,LAYERS)  final DEF in DIR merged with the kit's
# cells, the seal ring of the GDS in BASE, the fill of LAYERS drawn again and
# that of every other layer taken from BASE/gds/filled.gds
define run_gds_metal
	@echo "GDS of $(TOP) in $(2), fill of $(3) drawn, the rest from $(1)"
	@mkdir -p $(2)/gds $(2)/logs
	@start=$$(date +%s); \
	export RESULTS_DIR=$(2) BASE_DIR=$(1) TOP=$(TOP) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME); \
	$(KLAYOUT_PYTHON) flow/gds.py merge > $(2)/logs/gds.log 2>&1 \
	    || { tail -30 $(2)/logs/gds.log; exit 1; }; \
	$(KLAYOUT_PYTHON) flow/gds.py seal >> $(2)/logs/gds.log 2>&1 \
	    || { tail -30 $(2)/logs/gds.log; exit 1; }; \
	echo "seal ring: $$(( $$(date +%s) - start )) s"; \
	FILL_THREADS=4 FILL_LAYERS="$(3)" FILL_BASE=$(1)/gds/filled.gds \
	    $(KLAYOUT_PYTHON) flow/fill.py >> $(2)/logs/gds.log 2>&1 \
	    || { tail -30 $(2)/logs/gds.log; exit 1; }; \
	echo "fill: $$(( $$(date +%s) - start )) s"; \
	$(KLAYOUT_PYTHON) flow/gds.py finish >> $(2)/logs/gds.log 2>&1 \
	    || { tail -30 $(2)/logs/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s"
	@grep -E "^gds|^fill .*(Metal|activ)" $(2)/logs/gds.log || true
endef

# $(call run_fill_timing,GDS,DIR)  parasitics of final.def with and without the
# metal fill of GDS, and the worst slack of each mode at the slow and fast
# corners from both. The extraction runs in OpenROAD, whose OpenRCX is the
# extractor of the sign-off timing; the place-and-route tool's own extractor
# gave 3 % more capacitance on this layout.
define run_fill_timing
	@rm -rf $(2) && mkdir -p $(2)/timing
	@echo "fill coupling of $(1)"
	@$(KLAYOUT_PYTHON) scripts/fill_shapes.py $(1) $(2)/fill_shapes.txt > $(2)/fill_shapes.log 2>&1 \
	    || { tail -20 $(2)/fill_shapes.log; exit 1; }
	@for case in bare filled; do \
	    RESULTS_DIR=$(FLOW_DIR) FILL_DIR=$(2) FILL_CASE=$$case FILL_SHAPES=$(2)/fill_shapes.txt \
	        $(OPENROAD) -no_splash -no_init -exit flow/fill_parasitics.tcl > $(2)/extract_$$case.log 2>&1 \
	        || { grep -v RCX-0442 $(2)/extract_$$case.log | tail -20; exit 1; }; \
	done
	@for mode in func shift capture; do \
	    for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	        for case in bare filled; do \
	            RESULTS_DIR=$(FLOW_DIR) TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	            TIMING_SPEF=$(2)/spef/$${case}_$$corner.spef \
	                $(PNR) -exit flow/fill_timing.tcl > $(2)/timing/$${mode}_$${corner}_$$case.log 2>&1 \
	                || { tail -20 $(2)/timing/$${mode}_$${corner}_$$case.log; exit 1; }; \
	        done; \
	    done; \
	done
	@python3 scripts/fill_compare.py --bare $(2)/spef/bare.nominal.spef --filled $(2)/spef/filled.nominal.spef \
	    --def $(FLOW_DIR)/final.def --timing $(2)/timing > $(2)/fill_timing.rpt \
	    || { cat $(2)/fill_timing.rpt; exit 1; }
	@cat $(2)/fill_timing.rpt
endef

# =============================================================================
# Own checks
# =============================================================================

SIM_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM := $(foreach size,1024x64 256x64 64x64 1024x16,\
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# $(call sim_models,DIR)  cell, pad and SRAM models, the cells from DIR
sim_models = $(1)/sg13g2_stdcell_q_delay.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SIM_SRAM)

# $(call copy_cell_models,DIR)  run-time copy of the kit's cell models
# The kit's register models change Q in the same time step as their clock,
# so registers behind a buffered clock race in a netlist. The copy gives Q
# a delay of 0.1 ns.
define copy_cell_models
	@mkdir -p $(1)
	@sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
	     -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
	     $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $(1)/sg13g2_stdcell_q_delay.v
endef

# $(call run_latency,SOURCES,DIR)  pixel-to-label latency on the RTL
define run_latency
	$(call copy_cell_models,$(2))
	@echo "latency simulation in $(2)"
	@$(SIM) sim --threads 4 -nospecify +define+FUNCTIONAL --top latency_tb --seed $(SEED) \
	    $(1) $(call sim_models,$(2)) $(LATENCY_TB) > $(2)/latency.log 2>&1 \
	    || { grep -E "ERROR|FAIL|^phase|^FIGURE" $(2)/latency.log | head -30; exit 1; }
	@grep -E "^(phase|FIGURE|BENCH)" $(2)/latency.log
endef

# $(call run_bench_sim,TEST,SOURCES,TB,DIR)  one testbench run on SOURCES into
# DIR/TEST.log; the exit status is printed, not passed on
define run_bench_sim
	$(call copy_cell_models,$(4))
	@$(SIM) sim --threads 4 -nospecify +define+FUNCTIONAL --top hre_tb --seed $(SEED) \
	    $(2) $(call sim_models,$(4)) $(3) +test=$(1) > $(4)/$(1).log 2>&1; \
	echo "$(1): exit $$?, $$(grep -c '^ERROR' $(4)/$(1).log) errors"
endef

# $(call run_xcheck,SOURCES,DIR)  four-state reset simulation of RTL or a netlist
define run_xcheck
	$(call copy_cell_models,$(2))
	@echo "four-state reset simulation of $(if $(findstring rtl/,$(1)),the RTL,$(1))"
	@$(SIM) sim --threads 4 -nospecify +define+FUNCTIONAL --top xprop_tb --seed $(SEED) \
	    $(1) $(call sim_models,$(2)) $(XCHECK_TB) > $(2)/xprop.log 2>&1 \
	    || { grep -E "ERROR|FAIL" $(2)/xprop.log | head -30; exit 1; }
	@grep -E "^([0-9]+ cycles|XCHECK)" $(2)/xprop.log
endef

# $(call run_tree_report,DATABASE,REPORT)  group trees in shift at the fast corner
define run_tree_report
	@mkdir -p $(dir $(2))
	@echo "tree report of $(1)"
	@RESULTS_DIR=$(FLOW_DIR) TREE_DB=$(1) SHIFT_SDC=constraints/hre_chip_shift.sdc TREES_REPORT=$(2) \
	    $(PNR) -exit flow/report_trees.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
	@test -s $(2) || { echo "no report written to $(2)"; exit 1; }
endef

# =============================================================================
# Scan checks
# =============================================================================

# $(call run_scan_shift,NETLIST,CHAINS,DIR[,TB])  shift, capture and unload of a
# stitched netlist, with tb/scan_shift_tb.sv unless TB names another copy
define run_scan_shift
	$(call copy_cell_models,$(3))
	@echo "scan shift simulation of $(1)"
	@$(SIM) sim --threads 4 -nospecify +define+FUNCTIONAL --top scan_shift_tb --seed $(SEED) \
	    +chains=$(2) +netlist=$(1) $(call sim_models,$(3)) $(1) $(if $(4),$(4),tb/scan_shift_tb.sv) \
	    > $(3)/scan_shift.log 2>&1 \
	    || { grep -E "ERROR|FAIL" $(3)/scan_shift.log | head -20; exit 1; }
	@grep -E "^(PASS|capture|group|hold)" $(3)/scan_shift.log
endef

# $(call run_bank_slack,LIST,SPEF,REPORT)  worst setup slack of each bank in LIST
define run_bank_slack
	@mkdir -p $(dir $(3))
	@echo "bank slack of $(FLOW_DIR)/final.def"
	@RESULTS_DIR=$(FLOW_DIR) BANK_LIST=$(1) BANK_SPEF=$(2) BANK_REPORT=$(3) \
	    $(PNR) -exit flow/bank_slack.tcl > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
	@test -s $(3) || { echo "no report written to $(3)"; exit 1; }
	@cat $(3)
endef

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach size,1024x64 256x64 64x64 1024x16,\
        $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# $(call run_eqcheck,JOB,DIR)  eqcheck in the real DIR; only exit 0 passes
# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real DIR with copies of its inputs in DIR/in. Exit 2 (no
# answer) fails like 1 (not equivalent).
define run_eqcheck
	@sed -e 's|@KIT@|$(EQUIV_KIT)|g' $(1) > $(2)/job.yaml
	@start=$$(date +%s); cd "$$(realpath $(2))" && \
	$(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	grep -E "diagnosis|Verdict" equiv.out | cut -c 1-400; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# The pads are read as wires from tools/equiv_pads.v in both designs and in
# the copies of the synthesis stages, because as Liberty boxes they would set
# the test inputs free.

# $(call run_equiv_rtl,NETLIST,STAGES,DIR)  synthesized netlist against the RTL
define run_equiv_rtl
	@rm -rf $(3) && mkdir -p $(3)/in
	@cp $(1) $(3)/in/netlist.v
	@cp -r $(2) $(3)/in/stages
	@cp tools/equiv_pads.v $(3)/in/pads.v
	@for stage in $(3)/in/stages/*.v; do cat tools/equiv_pads.v >> $$stage; done
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads 4 -o $(3)/in/reference.v \
	    --findings $(3)/findings.txt tools/equiv_pads.v tools/equiv_supplies.v $(RTL_FILES) \
	    > $(3)/reference.log 2>&1 \
	    || { tail -20 $(3)/reference.log; exit 1; }
	@echo "equivalence of $(1) with the RTL"
	$(call run_eqcheck,tools/equiv.yaml,$(3))
endef

# $(call run_equiv_release,BASE_RTL,NETLIST,DIR)  synthesized netlist against
# an earlier release's RTL
define run_equiv_release
	@rm -rf $(3) && mkdir -p $(3)/in
	@cp $(2) $(3)/in/netlist.v
	@cp tools/equiv_pads.v $(3)/in/pads.v
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads 4 -o $(3)/in/base.v \
	    --findings $(3)/base_findings.txt tools/equiv_pads.v tools/equiv_supplies.v $(1) \
	    > $(3)/base.log 2>&1 \
	    || { tail -20 $(3)/base.log; exit 1; }
	@echo "equivalence of $(2) with the RTL in $(dir $(firstword $(1)))"
	$(call run_eqcheck,tools/equiv_release.yaml,$(3))
endef

# $(call tree_files,TREE)  RTL files of the copy in TREE, as design.json lists them
tree_files = $$(cd $(1) && python3 -c 'import json; print(" ".join("$(1)/" + name for name in json.load(open("design.json"))["files"]))')

# $(call run_synth_copy,TREE,DIR)  synthesis of the RTL copy in TREE into DIR
define run_synth_copy
	@rm -rf $(2) && mkdir -p $(2)
	@start=$$(date +%s); \
	TOP=$(TOP) SYN_SDC=$(FLOW_SDC) SYN_DIR=$(2) RTL_FILES="$(call tree_files,$(1))" \
	    $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 \
	    || { tail -40 $(2)/synth.log; exit 1; }; \
	echo "synthesis of $(1): $$(( $$(date +%s) - start )) s"
endef

# $(call run_equiv_joined,SYNTHESIZED,TREE,JOB,DIR,EXIT)  netlist and
# synthesis stages in SYNTHESIZED against the RTL copy in TREE; passes only
# on the given exit, 0 for a proof and 1 for a faulty copy
define run_equiv_joined
	@rm -rf $(4) && mkdir -p $(4)/in
	@cp $(1)/$(TOP).v $(4)/in/netlist.v
	@cp tools/equiv_pads.v $(4)/in/pads.v
	@cp -r $(1)/stages $(4)/in/stages
	@for stage in $(4)/in/stages/*.v; do cat tools/equiv_pads.v >> $$stage; done
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --threads 2 -o $(4)/in/reference.v \
	    --findings $(4)/findings.txt tools/equiv_pads.v tools/equiv_supplies.v $(call tree_files,$(2)) \
	    > $(4)/reference.log 2>&1 \
	    || { tail -20 $(4)/reference.log; exit 1; }
	@echo "equivalence of $(1)/$(TOP).v with the RTL in $(2)"
	@sed -e 's|@KIT@|$(EQUIV_KIT)|g' $(3) > $(4)/job.yaml
	@start=$$(date +%s); cd "$$(realpath $(4))" && \
	$(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	grep -E "diagnosis|Verdict" equiv.out | cut -c 1-400; \
	echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s, $(5) expected"; \
	test $$status -eq $(5)
endef

# $(call run_equiv_layout,NETLIST,SYNTHESIZED,DIR)  layout netlist against synthesis
define run_equiv_layout
	@rm -rf $(3) && mkdir -p $(3)/in
	@cp $(1) $(3)/in/netlist.v
	@cp $(2) $(3)/in/golden.v
	@cp tools/equiv_pads.v $(3)/in/pads.v
	@echo "equivalence of $(1) with $(2)"
	$(call run_eqcheck,tools/equiv_layout.yaml,$(3))
endef

# $(call run_equiv_eco,NETLIST,SYNTHESIZED,DIR,MAP)  netlist of a metal-only
# ECO against the synthesis of the patched RTL, spare flops renamed by MAP
define run_equiv_eco
	@rm -rf $(3) && mkdir -p $(3)/in
	@python3 scripts/eco_proof_copy.py $(1) $(4) $(3)/in/netlist.v
	@cp $(2) $(3)/in/golden.v
	@cp tools/equiv_pads.v $(3)/in/pads.v
	@echo "equivalence of $(1) with $(2)"
	$(call run_eqcheck,tools/equiv_r21.yaml,$(3))
endef

# =============================================================================
# Sign-off
# =============================================================================

SIGNOFF := signoff

# $(call run_quick_signoff,OUT)  timing, electrical and clock checks of the final layout
define run_quick_signoff
	$(SIGNOFF) run signoff/$(TOP).toml --only slack,electrical,clocks --out $(1)
endef

# $(call run_signoff,VARIANT,CONFIG)  whole sign-off run of one power case
define run_signoff
	$(SIGNOFF) run $(2) -j $(SIGNOFF_JOBS) -D variant=$(1) $(SIGNOFF_FLAGS)
endef

# =============================================================================
# Hand-off
# =============================================================================

# $(call run_handoff_views)  abstract LEF and corner SPEF of the final database
define run_handoff_views
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "abstract and parasitics of $(TOP)"
	@RESULTS_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(PNR) -exit flow/handoff.tcl > $(HANDOFF_DIR)/logs/handoff.log 2>&1 \
	    || { grep -v RCX-0570 $(HANDOFF_DIR)/logs/handoff.log | tail -20; exit 1; }
	@grep -E "^(extraction|spef)" $(HANDOFF_DIR)/logs/handoff.log
endef

# $(call run_timing_model,CORNER)  Liberty model at one corner, functional mode
# The session reads a copy of the constraints without set_driving_cell.
define run_timing_model
	@rm -rf $(HANDOFF_DIR)/model/$(1) && mkdir -p $(HANDOFF_DIR)/model/$(1)/constraints $(HANDOFF_DIR)/logs
	@for file in $(HANDOFF_SDC) $(HANDOFF_PIECES); do \
	    sed '/^[[:space:]]*set_driving_cell/d' $$file > $(HANDOFF_DIR)/model/$(1)/$$file || exit 1; \
	done
	@echo "timing model of $(TOP) at $(1)"
	@RESULTS_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) MODEL_CORNER=$(1) \
	    MODEL_DIR=$(HANDOFF_DIR)/model/$(1) MODEL_SDC=constraints/$(TOP)_func.sdc \
	    MODEL_SPEF=$(HANDOFF_DIR)/spef/$(TOP)_$(1).spef \
	    $(PNR) -exit flow/timing_model.tcl > $(HANDOFF_DIR)/logs/model_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/model_$(1).log; exit 1; }
	@grep -E "^(worst slack|timing model)" $(HANDOFF_DIR)/logs/model_$(1).log
endef
