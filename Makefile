# -----------------------------------------------------------------------------
# Makefile  synthesis and layout of the reject engine chip
# -----------------------------------------------------------------------------

include tools/tools.mk
include tools/activity.mk

TOP       := hre_chip
BUILD     := build
SYN_DIR   := $(BUILD)/syn
FLOW_DIR  := $(BUILD)/flow
FLOW_SDC  := constraints/hre_chip_flow.sdc
STAMP     := scripts/stamp.sh

# Both scan hooks must exist. SCAN_HOOKS=optional lets a development run go
# on without them, with a warning on each stage.
SCAN_HOOKS ?= required

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(FLOW_SDC) $(wildcard constraints/*.tcl)
SCAN_FILES = $(wildcard flow/scan_*.tcl flow/dft/*)
LAYOUT_COMMON := flow/setup.tcl tools/tools.mk

.PHONY: synth floorplan pdn place place-test cts route eco gds handoff FORCE
.DELETE_ON_ERROR:

synth:     $(SYN_DIR)/$(TOP).v
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn:       $(FLOW_DIR)/2_pdn.odb
place:     $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/placed.png
cts:       $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/4_cts_clocks.rpt
route:     $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/reports/5_route_clocks.rpt
eco:       $(FLOW_DIR)/6_eco.odb $(FLOW_DIR)/reports/6_eco_clocks.rpt
gds:       cts route eco $(FLOW_DIR)/$(TOP).gds $(FLOW_DIR)/routed.png

# =============================================================================
# Synthesis
# =============================================================================

# Each stage runs again only when its stamp changes, and a stamp changes
# only with the content of the stage's inputs.
$(SYN_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILES) design.json tools/synth.tcl tools/tools.mk

$(SYN_DIR)/$(TOP).v: $(SYN_DIR)/inputs.stamp
	$(call run_synth)

# =============================================================================
# Layout
# =============================================================================

$(FLOW_DIR)/floorplan.stamp: $(SYN_DIR)/$(TOP).v FORCE
	@$(STAMP) $@ -t "$(SCAN_HOOKS)" $(SYN_DIR)/$(TOP).v $(SDC_FILES) flow/floorplan.tcl \
	    $(LAYOUT_COMMON) $(SCAN_FILES)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan)

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.stamp flow/pdn.tcl $(LAYOUT_COMMON)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,pdn)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/2_pdn.odb FORCE
	@$(STAMP) $@ -t "$(SCAN_HOOKS)" $(FLOW_DIR)/pdn.stamp $(SDC_FILES) flow/place.tcl flow/spares.tcl \
	    $(LAYOUT_COMMON) $(SCAN_FILES)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,place)

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	$(call run_picture,$(FLOW_DIR)/3_place.def,$@)

# placement refuses an unmatched constraint, a missing port delay, an
# illegal macro and a loose supply pin
place-test: $(FLOW_DIR)/2_pdn.odb
	$(call run_place_test,$(BUILD)/flow_test/place)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/place.stamp $(SDC_FILES) flow/cts.tcl $(LAYOUT_COMMON)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,cts)

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/cts.stamp $(SDC_FILES) flow/route.tcl $(LAYOUT_COMMON)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,route)

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/route.stamp $(SDC_FILES) flow/eco.tcl $(LAYOUT_COMMON)

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run_stage,eco)

# insertion delay and skew of each tree at the fast corner
$(FLOW_DIR)/reports/%_clocks.rpt: $(FLOW_DIR)/%.odb flow/clocks.tcl
	$(call run_clock_report,$<,$@)

# =============================================================================
# GDS
# =============================================================================

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/6_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/eco.stamp flow/finish.tcl flow/gds.py flow/fill.py $(LAYOUT_COMMON)

$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/gds.stamp
	$(call run_stage,finish)
	$(call run_gds)

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/6_eco.odb flow/picture.tcl
	$(call run_picture,$(FLOW_DIR)/final.def,$@)



# =============================================================================
# Release 2.1: a change in the metal layers on the spares of release 2.0
# =============================================================================

# The copy of release 2.1 takes the RTL, bench and check patches, and its
# cases are generated again. The change starts from the final database of
# release 2.0 in $(FLOW_DIR): the spares are connected in place, only the new
# branches are routed on Metal1 to Metal3, and only the fill of those layers
# is drawn again.
R21_DIR      := $(BUILD)/r21
R21_ECO      := eco/release_2_1
R21_PATCHES  := $(R21_ECO)/rtl.patch $(R21_ECO)/bench.patch $(R21_ECO)/checks.patch
R21_SYN      := $(R21_DIR)/syn
R21_FLOW     := $(R21_DIR)/flow
R21_RTL      := $(addprefix $(R21_DIR)/,$(RTL_FILES))
R21_SOURCES  := $(RTL_FILES) $(wildcard tb/*.sv model/*.py) design.json

.PHONY: r21-copy r21-synth r21

r21-copy: $(R21_DIR)/design.json
r21-synth: $(R21_SYN)/$(TOP).v

$(R21_DIR)/copy.stamp: FORCE
	@$(STAMP) $@ $(R21_PATCHES) $(R21_SOURCES)

$(R21_DIR)/design.json: $(R21_DIR)/copy.stamp
	@rm -rf $(R21_DIR)/rtl $(R21_DIR)/tb $(R21_DIR)/model $(R21_DIR)/tests $(R21_DIR)/design.json
	@mkdir -p $(R21_DIR)
	@cp -r rtl tb model design.json $(R21_DIR)/
	@for patch in $(R21_PATCHES); do \
	    patch -p1 -s -d $(R21_DIR) < $$patch || { echo "r21-copy: $$patch does not apply"; exit 1; }; \
	done
	python3 $(R21_DIR)/model/gen_cases.py > $(R21_DIR)/gen_cases.log

# The testbench and cases of release 2.1 on the RTL of release 2.0. Every run
# fails the identity read, and the ENC_REVERSE, INIT_DONE and IRQ_ENABLE[14]
# checks of the spi, encoder and capture runs must fail there as well. The
# capture run must also fail on two changes of the patched RTL: a write of 1
# to INIT_DONE that wins over the event of its cycle, and spi_irq one cycle
# early. A longer error limit lets each run reach its last check.
R21_TEST_DIR := $(R21_DIR)/verify/bench_on_2.0
R21_LIMIT    := +max_errors=400
R21_REGS     := $(R21_DIR)/rtl/hre_registers.sv

.PHONY: r21-bench-test

r21-bench-test: $(R21_DIR)/design.json
	@mkdir -p $(R21_TEST_DIR)/clear_wins $(R21_TEST_DIR)/irq_early
	$(call run_bench_sim,spi,$(RTL_FILES) $(R21_LIMIT),$(R21_DIR)/tb/hre_tb.sv,$(R21_TEST_DIR))
	$(call run_bench_sim,encoder,$(RTL_FILES) $(R21_LIMIT),$(R21_DIR)/tb/hre_tb.sv,$(R21_TEST_DIR))
	$(call run_bench_sim,capture,$(RTL_FILES) $(R21_LIMIT),$(R21_DIR)/tb/hre_tb.sv,$(R21_TEST_DIR))
	@grep -q "init_done_q <= (init_done_q && " $(R21_REGS)
	@sed -e 's/<= (init_done_q && !(/<= ((init_done_q || init_done_set) \&\& !(/' -e 's/])) || init_done_set;/]));/' \
	    $(R21_REGS) > $(R21_TEST_DIR)/clear_wins/hre_registers.sv
	@grep -q "| (init_done_q & irq_enable_init_done_q)" $(R21_REGS)
	@sed 's/| (init_done_q & irq_enable_init_done_q)/| ((init_done_q | init_done_set) \& irq_enable_init_done_q)/' \
	    $(R21_REGS) > $(R21_TEST_DIR)/irq_early/hre_registers.sv
	$(call run_bench_sim,capture,$(subst $(R21_REGS),$(R21_TEST_DIR)/clear_wins/hre_registers.sv,$(R21_RTL)),$(R21_DIR)/tb/hre_tb.sv,$(R21_TEST_DIR)/clear_wins)
	$(call run_bench_sim,capture,$(subst $(R21_REGS),$(R21_TEST_DIR)/irq_early/hre_registers.sv,$(R21_RTL)),$(R21_DIR)/tb/hre_tb.sv,$(R21_TEST_DIR)/irq_early)
	@grep -h "^ERROR" $(R21_TEST_DIR)/spi.log $(R21_TEST_DIR)/encoder.log $(R21_TEST_DIR)/capture.log \
	    $(R21_TEST_DIR)/clear_wins/capture.log $(R21_TEST_DIR)/irq_early/capture.log \
	    | grep -v "register 00 read 48524533\|spi_miso" | head -60
	@grep -q "register 00 read 48524533, expected 48524534" $(R21_TEST_DIR)/spi.log
	@grep -q "register 03 read 00000ffe, expected 00004ffe" $(R21_TEST_DIR)/spi.log
	@grep -q "register 01 read 0000000f, expected 0000004f" $(R21_TEST_DIR)/spi.log
	@grep -q "spi_irq did not rise, expected 1028 cycles after the start" $(R21_TEST_DIR)/spi.log
	@grep -q "register 01 read 00000002, expected 00000042" $(R21_TEST_DIR)/encoder.log
	@grep -q "register 02 read 00000000, expected 00000100 (mask 00000100)" $(R21_TEST_DIR)/encoder.log
	@grep -q "valve 0000, expected 0001" $(R21_TEST_DIR)/capture.log
	@grep -q "spi_irq did not rise, expected 1027 cycles after the start" $(R21_TEST_DIR)/capture.log
	@grep -q "spi_irq did not rise, expected 1024 cycles after the start" $(R21_TEST_DIR)/capture.log
	@grep -q "register 02 read 00000000, expected 00004000" $(R21_TEST_DIR)/clear_wins/capture.log
	@grep -q "spi_irq rose 1 times, last 1026 cycles after the start, expected once at 1027" $(R21_TEST_DIR)/irq_early/capture.log
	@echo "r21-bench-test: the identity, ENC_REVERSE, INIT_DONE and spi_irq checks fail on release 2.0, and the event and interrupt timing checks on their two changes, as they must"

# latency, four-state and scan shift checks of the copy, and the proof that
# no object table read meets a BIST start
R21_BASE := $(FLOW_DIR)
include $(R21_ECO)/checks.mk
include formal/merge_read_flag/merge_read_flag.mk

$(R21_SYN)/inputs.stamp: $(R21_DIR)/design.json FORCE
	@$(STAMP) $@ $(R21_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk

$(R21_SYN)/$(TOP).v: private SYN_DIR := $(R21_SYN)
$(R21_SYN)/$(TOP).v: private RTL_FILES := $(R21_RTL)
$(R21_SYN)/$(TOP).v: $(R21_SYN)/inputs.stamp
	$(call run_synth)

# The connection script changes connections only, on the final database of
# release 2.0, and lists every pin that joined or left a net.
R21_SCRIPT := $(R21_ECO)/eco.tcl

.PHONY: r21-eco r21-eco-test r21-equiv

r21-eco: $(R21_FLOW)/6_patched.odb

$(R21_FLOW)/eco.stamp: $(FLOW_DIR)/6_eco.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/eco.stamp $(R21_SCRIPT) scripts/def_splice.py flow/scan_common.tcl $(SDC_FILES) $(LAYOUT_COMMON)

# Pin access of every spare on the final DEF of release 2.0, from which the
# connection script takes only spares whose needed pins are reachable
SPARE_REACH := $(R21_FLOW)/spare_reach.txt

$(SPARE_REACH): $(FLOW_DIR)/final.def scripts/def_splice.py
	@mkdir -p $(dir $@)
	python3 scripts/def_splice.py reach --def $< --lef $(ROUTE_LEFS) --out $@

$(R21_FLOW)/6_patched.odb: export SPARE_REACH := $(SPARE_REACH)
$(R21_FLOW)/6_patched.odb: $(R21_FLOW)/eco.stamp $(SPARE_REACH)
	$(call run_eco,$(R21_SCRIPT),$(FLOW_DIR),$(R21_FLOW))

$(R21_FLOW)/patched.def $(R21_FLOW)/patched.v $(R21_FLOW)/eco_pins.txt: $(R21_FLOW)/6_patched.odb ;

# The router takes the patched DEF and the pin list, cuts the branches of
# departed pins, routes the new branches on Metal1 to Metal3 in a scratch
# session with every other net held as special wiring, splices them in and
# compares the result with release 2.0 net by net.
ROUTE_ECO_DIR    ?= $(R21_FLOW)
ROUTE_BASE_DEF   ?= $(FLOW_DIR)/final.def
ROUTE_ITERATIONS ?= 64
ROUTE_CUT_FLAGS  ?= --clear-ties --anchor wire
CHECK_WHOLE      ?= 0
ROUTE_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ROUTE_LEFS       := $(ROUTE_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                    $(ROUTE_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                    $(ROUTE_KIT)/sg13g2_io/lef/sg13g2_io.lef \
                    $(foreach size,1024x64 256x64 64x64 1024x16, \
                        $(ROUTE_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
ROUTE_TEST_DIR   := $(ROUTE_ECO_DIR)/compare_test
R21_ROUTE_FILES  := scripts/def_splice.py scripts/def_compare.py $(R21_ECO)/route.tcl $(R21_ECO)/readback.tcl

.PHONY: eco-route eco-route-compare-test

$(R21_FLOW)/route.stamp: $(R21_FLOW)/6_patched.odb FORCE
	@$(STAMP) $@ -t "$(ROUTE_CUT_FLAGS) $(ROUTE_ITERATIONS)" $(R21_FLOW)/eco.stamp $(R21_ROUTE_FILES) \
	    $(SDC_FILES) $(LAYOUT_COMMON)

$(R21_FLOW)/6_eco.odb: $(R21_FLOW)/route.stamp
	$(call run_eco_route,$(R21_FLOW),$(FLOW_DIR)/final.def)

eco-route: $(ROUTE_ECO_DIR)/patched.def $(ROUTE_ECO_DIR)/eco_pins.txt $(ROUTE_BASE_DEF)
	$(call run_eco_route,$(ROUTE_ECO_DIR),$(ROUTE_BASE_DEF))

# The comparison must refuse a held net with one segment moved by a track
# and a changed net with a Metal4 segment.
eco-route-compare-test: $(ROUTE_ECO_DIR)/final.def
	@rm -rf $(ROUTE_TEST_DIR) && mkdir -p $(ROUTE_TEST_DIR)
	@for fault in held upper; do \
	    python3 scripts/def_faults.py $$fault --def $(ROUTE_ECO_DIR)/final.def \
	        --pins $(ROUTE_ECO_DIR)/eco_pins.txt --out $(ROUTE_TEST_DIR)/$$fault.def || exit 1; \
	    if python3 scripts/def_compare.py --base $(ROUTE_BASE_DEF) --new $(ROUTE_TEST_DIR)/$$fault.def \
	        --pins $(ROUTE_ECO_DIR)/eco_pins.txt --lef $(ROUTE_LEFS) > $(ROUTE_TEST_DIR)/$$fault.txt; then \
	        echo "eco-route-compare-test: the $$fault fault was not refused"; exit 1; \
	    fi; \
	    case $$fault in held) expect="held net .* differs";; upper) expect="gains a statement on Metal4";; esac; \
	    grep -Eq "$$expect" $(ROUTE_TEST_DIR)/$$fault.txt \
	        || { echo "eco-route-compare-test: $$fault refused for another reason"; tail -3 $(ROUTE_TEST_DIR)/$$fault.txt; exit 1; }; \
	    echo "eco-route-compare-test: $$fault refused: $$(grep -E "$$expect" $(ROUTE_TEST_DIR)/$$fault.txt | head -1)"; \
	done

# Netlists of the routed change. The chains are those of release 2.0, since
# every flop keeps its place in its chain.
$(R21_FLOW)/$(TOP).v $(R21_FLOW)/$(TOP)_supplies.v: private FLOW_DIR := $(R21_FLOW)
$(R21_FLOW)/$(TOP).v $(R21_FLOW)/$(TOP)_supplies.v &: $(R21_FLOW)/6_eco.odb flow/finish.tcl
	$(call run_stage,finish)

$(R21_FLOW)/scan_chains.txt: $(FLOW_DIR)/scan_chains.txt
	cp $< $@

# Release 2.1 changes Metal1 to Metal3 and their vias alone. Its GDS takes
# the seal ring and the fill of every other layer from the GDS of release 2.0
# in the same build, and draws the fill of Metal1 to Metal3 again.
R21_CHANGED := Metal1 Via1 Metal2 Via2 Metal3
R21_FILL    := Metal1 Metal2 Metal3

$(R21_FLOW)/$(TOP).gds: $(R21_FLOW)/$(TOP).v $(FLOW_DIR)/$(TOP).gds flow/gds.py flow/fill.py
	$(call run_gds_metal,$(FLOW_DIR),$(R21_FLOW),$(R21_FILL))

$(R21_FLOW)/routed.png: private FLOW_DIR := $(R21_FLOW)
$(R21_FLOW)/routed.png: $(R21_FLOW)/6_eco.odb flow/picture.tcl
	$(call run_picture,$(R21_FLOW)/final.def,$@)

# the changed nets alone over the cells around the spare clusters
$(R21_FLOW)/change.png: $(R21_FLOW)/6_eco.odb $(R21_FLOW)/eco_pins.txt flow/picture_change.tcl
	@QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(R21_FLOW) PICTURE_DEF=$(R21_FLOW)/final.def \
	    PICTURE_PINS=$(R21_FLOW)/eco_pins.txt PICTURE_PNG=$@ \
	    $(OPENROAD) -gui -no_init flow/picture_change.tcl > $(R21_FLOW)/logs/picture_change.log 2>&1 \
	    || { tail -20 $(R21_FLOW)/logs/picture_change.log; exit 1; }
	@test -s $@ || { echo "no picture written to $@"; exit 1; }
	@grep "^picture_change:" $(R21_FLOW)/logs/picture_change.log

r21: r21-copy r21-synth $(R21_FLOW)/$(TOP).gds $(R21_FLOW)/scan_chains.txt $(R21_FLOW)/routed.png \
     $(R21_FLOW)/change.png

# Every layer and datatype of the GDS of release 2.1 against that of release
# 2.0, where only the changed layers may differ.
.PHONY: r21-gds-compare gds-compare-test

r21-gds-compare: $(R21_FLOW)/$(TOP).gds scripts/gds_compare.py
	@$(KLAYOUT_PYTHON) scripts/gds_compare.py $(FLOW_DIR)/$(TOP).gds $< --allow $(R21_CHANGED) \
	    > $(R21_DIR)/gds_compare.rpt 2>&1 || { cat $(R21_DIR)/gds_compare.rpt; exit 1; }
	@cat $(R21_DIR)/gds_compare.rpt

# a Metal4 box added to a copy of the GDS of release 2.0, and a cut copy
gds-compare-test: scripts/gds_compare.py scripts/gds_bad_copy.py
	@test -f $(FLOW_DIR)/$(TOP).gds || { echo "no $(FLOW_DIR)/$(TOP).gds; run make gds first"; exit 1; }
	@mkdir -p $(VERIFY_DIR)/gds_compare_test
	@$(KLAYOUT_PYTHON) scripts/gds_bad_copy.py $(FLOW_DIR)/$(TOP).gds $(VERIFY_DIR)/gds_compare_test
	@! $(KLAYOUT_PYTHON) scripts/gds_compare.py $(FLOW_DIR)/$(TOP).gds $(VERIFY_DIR)/gds_compare_test/metal4.gds \
	    --allow $(R21_CHANGED) > $(VERIFY_DIR)/gds_compare_test/metal4.log 2>&1
	@grep -q "^FAIL gds compare: 1 outside the allowed list differ: 50/0 Metal4.drawing$$" \
	    $(VERIFY_DIR)/gds_compare_test/metal4.log
	@! $(KLAYOUT_PYTHON) scripts/gds_compare.py $(FLOW_DIR)/$(TOP).gds $(VERIFY_DIR)/gds_compare_test/cut.gds \
	    --allow $(R21_CHANGED) > $(VERIFY_DIR)/gds_compare_test/cut.log 2>&1
	@grep -q "^FAIL gds compare: .*cut.gds: unreadable" $(VERIFY_DIR)/gds_compare_test/cut.log
	@echo "gds-compare-test: the comparison fails on an added Metal4 shape and on a cut file, as it must"

# the script's own checks on a copy that leaves the INIT_BUSY flop tied
r21-eco-test: export SPARE_REACH := $(SPARE_REACH)
r21-eco-test: $(FLOW_DIR)/6_eco.odb $(SPARE_REACH)
	$(call run_eco_fault,$(R21_SCRIPT),$(FLOW_DIR),$(R21_DIR)/eco_fault,flop_init_busy D,eco fault: spare_registers_flop_4/D is not on a logic net)

# The final netlist of release 2.1 against the synthesis of its patched RTL,
# register by register, with the used spare flops named after the registers
# they hold.
r21-equiv: $(R21_FLOW)/$(TOP).v $(R21_SYN)/$(TOP).v tools/equiv_r21.yaml $(R21_ECO)/registers.txt \
        scripts/eco_proof_copy.py
	$(call run_equiv_eco,$(R21_FLOW)/$(TOP).v,$(R21_SYN)/$(TOP).v,$(EQUIV_DIR)/r21_eco,$(R21_ECO)/registers.txt)

# =============================================================================
# Release 2.2: repairs of release 2.1 as an ECO on its final database
# =============================================================================

# The copy of release 2.2 takes every patch of release 2.1 and then its own,
# and its cases are generated again. Its design description names the copy,
# and so does the testbench's folder of cases, so the path prefix of release
# 2.1 is rewritten in both before the patches of 2.2.
R22_DIR      := $(BUILD)/r22
R22_ECO      := eco/release_2_2
R22_PATCHES  := $(R22_ECO)/rtl.patch $(wildcard $(R22_ECO)/bench.patch) $(wildcard $(R22_ECO)/checks.patch)
R22_SYN      := $(R22_DIR)/syn
R22_FLOW     := $(R22_DIR)/flow
R22_RTL      := $(addprefix $(R22_DIR)/,$(RTL_FILES))

.PHONY: r22-copy r22-synth

r22-copy: $(R22_DIR)/design.json
r22-synth: $(R22_SYN)/$(TOP).v

$(R22_DIR)/copy.stamp: FORCE
	@$(STAMP) $@ $(R21_PATCHES) $(R22_PATCHES) $(R21_SOURCES)

$(R22_DIR)/design.json: $(R22_DIR)/copy.stamp
	@rm -rf $(R22_DIR)/rtl $(R22_DIR)/tb $(R22_DIR)/model $(R22_DIR)/tests $(R22_DIR)/design.json
	@mkdir -p $(R22_DIR)
	@cp -r rtl tb model design.json $(R22_DIR)/
	@for patch in $(R21_PATCHES); do \
	    patch -p1 -s -d $(R22_DIR) < $$patch || { echo "r22-copy: $$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#build/r21/#build/r22/#g' $(R22_DIR)/design.json $(R22_DIR)/tb/hre_tb.sv
	@for patch in $(R22_PATCHES); do \
	    patch -p1 -s -d $(R22_DIR) < $$patch || { echo "r22-copy: $$patch does not apply"; exit 1; }; \
	done
	python3 $(R22_DIR)/model/gen_cases.py > $(R22_DIR)/gen_cases.log

$(R22_SYN)/inputs.stamp: $(R22_DIR)/design.json FORCE
	@$(STAMP) $@ $(R22_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk

$(R22_SYN)/$(TOP).v: private SYN_DIR := $(R22_SYN)
$(R22_SYN)/$(TOP).v: private RTL_FILES := $(R22_RTL)
$(R22_SYN)/$(TOP).v: $(R22_SYN)/inputs.stamp
	$(call run_synth)

# the bench cases of release 2.2 on the RTL of release 2.1
include $(R22_ECO)/bench_test.mk

# The connection script takes free spares of release 2.1 and routes the
# nets whose pins changed on every layer, on the final database of release
# 2.1. No cell is added, moved or removed.
R22_SCRIPT := $(R22_ECO)/eco.tcl

.PHONY: r22-eco r22

r22-eco: $(R22_FLOW)/6_eco.odb

$(R22_FLOW)/eco.stamp: $(R21_FLOW)/6_eco.odb $(R21_FLOW)/scan_chains.txt FORCE
	@$(STAMP) $@ $(R21_FLOW)/route.stamp $(R22_SCRIPT) eco/eco_common.tcl flow/scan_common.tcl $(SDC_FILES) \
	    $(LAYOUT_COMMON)

$(R22_FLOW)/6_eco.odb: $(R22_FLOW)/eco.stamp
	$(call run_eco,$(R22_SCRIPT),$(R21_FLOW),$(R22_FLOW))

$(R22_FLOW)/final.def $(R22_FLOW)/scan_chains.txt: $(R22_FLOW)/6_eco.odb ;

$(R22_FLOW)/$(TOP).v $(R22_FLOW)/$(TOP)_supplies.v: private FLOW_DIR := $(R22_FLOW)
$(R22_FLOW)/$(TOP).v $(R22_FLOW)/$(TOP)_supplies.v &: $(R22_FLOW)/6_eco.odb flow/finish.tcl
	$(call run_stage,finish)

# every layer drawn and filled again from the final DEF
$(R22_FLOW)/$(TOP).gds: private FLOW_DIR := $(R22_FLOW)
$(R22_FLOW)/$(TOP).gds: $(R22_FLOW)/$(TOP).v flow/gds.py flow/fill.py
	$(call run_gds)

$(R22_FLOW)/routed.png: private FLOW_DIR := $(R22_FLOW)
$(R22_FLOW)/routed.png: $(R22_FLOW)/6_eco.odb flow/picture.tcl
	$(call run_picture,$(R22_FLOW)/final.def,$@)

# The final netlist of release 2.2 against the synthesis of its patched RTL,
# register by register, with the spare flops of release 2.1 named after the
# registers they hold.
.PHONY: r22-equiv

r22-equiv: $(R22_FLOW)/$(TOP).v $(R22_SYN)/$(TOP).v tools/equiv_r21.yaml $(R21_ECO)/registers.txt \
        scripts/eco_proof_copy.py
	$(call run_equiv_eco,$(R22_FLOW)/$(TOP).v,$(R22_SYN)/$(TOP).v,$(EQUIV_DIR)/r22_eco,$(R21_ECO)/registers.txt)

# own checks of release 2.2, on its patched RTL and testbenches or on its
# layout and netlist. The floorplan and placement are those of release 2.0.
.PHONY: r22-latency r22-xcheck r22-scan-shift r22-check-layout r22-trees r22-hold-area r22-gds-compare

r22-latency: $(R22_DIR)/design.json
	@$(MAKE) --no-print-directory latency LATENCY_RTL="$(R22_RTL)" \
	    LATENCY_TB=$(R22_DIR)/tb/latency_tb.sv LATENCY_DIR=$(R22_DIR)/verify/latency

r22-xcheck: $(R22_DIR)/design.json $(R22_FLOW)/$(TOP).v
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(R22_FLOW)/$(TOP).v \
	    XCHECK_TB=$(R22_DIR)/tb/xprop_tb.sv XCHECK_DIR=$(R22_DIR)/verify/xcheck

r22-scan-shift: $(R22_DIR)/design.json $(R22_FLOW)/$(TOP).v $(R22_FLOW)/scan_chains.txt
	$(call run_scan_shift,$(R22_FLOW)/$(TOP).v,$(R22_FLOW)/scan_chains.txt,$(R22_DIR)/dft/sim,$(R22_DIR)/tb/scan_shift_tb.sv)

r22-check-layout: r22
	python3 scripts/check_layout.py --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --placed $(R22_FLOW)/final.def --chains $(R22_FLOW)/scan_chains.txt

r22-trees: r22
	$(MAKE) --no-print-directory trees TREE_DB=$(R22_FLOW)/6_eco.odb TREES_REPORT=$(R22_FLOW)/reports/trees.rpt

r22-hold-area: r22
	$(MAKE) --no-print-directory hold-area FINAL_DEF=$(R22_FLOW)/final.def

# Every layer and datatype of the GDS of release 2.2 against that of release
# 2.1, where only metal and via layers may differ.
R22_CHANGED := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

r22-gds-compare: $(R22_FLOW)/$(TOP).gds scripts/gds_compare.py
	@$(KLAYOUT_PYTHON) scripts/gds_compare.py $(R21_FLOW)/$(TOP).gds $< --allow $(R22_CHANGED) \
	    > $(R22_DIR)/gds_compare.rpt 2>&1 || { cat $(R22_DIR)/gds_compare.rpt; exit 1; }
	@cat $(R22_DIR)/gds_compare.rpt

# The proof must refuse the final netlist of release 2.1 against the
# synthesis of release 2.2.
.PHONY: r22-equiv-test

r22-equiv-test: $(R21_FLOW)/$(TOP).v $(R22_SYN)/$(TOP).v tools/equiv_r21.yaml $(R21_ECO)/registers.txt \
        scripts/eco_proof_copy.py
	@! $(MAKE) --no-print-directory r22-equiv-run EQUIV_RUN_NETLIST=$(R21_FLOW)/$(TOP).v \
	    EQUIV_RUN_DIR=$(EQUIV_DIR)/r22_eco_test > $(EQUIV_DIR)/r22_eco_test.log 2>&1
	@grep -h "Verdict" $(EQUIV_DIR)/r22_eco_test.log | cut -c1-160
	@echo "r22-equiv-test: the proof refuses the netlist of release 2.1, as it must"

.PHONY: r22-equiv-run
r22-equiv-run:
	$(call run_equiv_eco,$(EQUIV_RUN_NETLIST),$(R22_SYN)/$(TOP).v,$(EQUIV_RUN_DIR),$(R21_ECO)/registers.txt)

r22: r21 r22-copy r22-synth $(R22_FLOW)/$(TOP).gds $(R22_FLOW)/scan_chains.txt $(R22_FLOW)/routed.png

# =============================================================================
# Own checks
# =============================================================================

# Each check has a -test target that feeds it a bad input and passes only
# when the check fails for the expected reason.

VERIFY_DIR     := $(BUILD)/verify
SEED           ?= 1
LATENCY_RTL    ?= $(RTL_FILES)
LATENCY_TB     ?= tb/latency_tb.sv
LATENCY_DIR    ?= $(VERIFY_DIR)/latency
XCHECK_NETLIST ?=
XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_TB      ?= tb/xprop_tb.sv
XCHECK_DIR     ?= $(VERIFY_DIR)/xcheck$(if $(XCHECK_NETLIST),_$(notdir $(basename $(XCHECK_NETLIST))))
TREE_DB        ?= $(FLOW_DIR)/6_eco.odb
TREES_REPORT   ?= $(FLOW_DIR)/reports/trees.rpt
FINAL_DEF      ?= $(FLOW_DIR)/final.def

.PHONY: latency latency-test xcheck xcheck-test trees trees-test hold-area hold-area-test

latency: $(LATENCY_TB) $(LATENCY_RTL)
	$(call run_latency,$(LATENCY_RTL),$(LATENCY_DIR))

# labels held back by 12 cycles in a copy of the scorer
latency-test:
	@mkdir -p $(VERIFY_DIR)/latency_test
	@sed -e 's/lb_valid <= compare_valid;/lb_valid <= late_valid[11];/' \
	     -e '/^  logic *last_pending;$$/a\  logic [11:0] late_valid;' \
	     -e '/^  logic *last_pending;$$/a\  always_ff @(posedge clk_shared or negedge rst_n) if (!rst_n) late_valid <= 0; else late_valid <= {late_valid[10:0], compare_valid};' \
	     rtl/class_scorer.sv > $(VERIFY_DIR)/latency_test/class_scorer.sv
	@! $(MAKE) --no-print-directory latency LATENCY_DIR=$(VERIFY_DIR)/latency_test \
	    LATENCY_RTL="$(subst rtl/class_scorer.sv,$(VERIFY_DIR)/latency_test/class_scorer.sv,$(RTL_FILES))"
	@grep -q "above the limit of 77" $(VERIFY_DIR)/latency_test/latency.log
	@echo "latency-test: the check fails on labels 12 cycles late, as it must"

# RTL unless XCHECK_NETLIST names a netlist, e.g. $(SYN_DIR)/$(TOP).v or $(FLOW_DIR)/$(TOP).v
xcheck: $(XCHECK_TB) $(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),$(XCHECK_RTL))
	$(call run_xcheck,$(if $(XCHECK_NETLIST),$(XCHECK_NETLIST),$(XCHECK_RTL)),$(XCHECK_DIR))

# valve register and its load phase without reset in a copy of the scheduler
xcheck-test:
	@mkdir -p $(VERIFY_DIR)/xcheck_test
	@sed -e "/^      load_phase_q <= 1'b0;$$/d" -e "/^      valve_q <= 16'd0;$$/d" \
	     rtl/valve_scheduler.sv > $(VERIFY_DIR)/xcheck_test/valve_scheduler.sv
	@! $(MAKE) --no-print-directory xcheck XCHECK_NETLIST= XCHECK_DIR=$(VERIFY_DIR)/xcheck_test \
	    XCHECK_RTL="$(subst rtl/valve_scheduler.sv,$(VERIFY_DIR)/xcheck_test/valve_scheduler.sv,$(RTL_FILES))"
	@grep -q "unknown output" $(VERIFY_DIR)/xcheck_test/xprop.log
	@echo "xcheck-test: the check fails on a valve register without reset, as it must"

# The applied scan enable taken at the end of slot 1 instead of slot 3, in a
# copy of the clock root, so that it changes inside a round; the bench's
# shift run must stop on the clock root's assertion.
HOLD_TEST_DIR := $(VERIFY_DIR)/hold_assert_test

.PHONY: hold-assert-test

hold-assert-test:
	@mkdir -p $(HOLD_TEST_DIR)
	@grep -q "^      if (slot_q == 2'd3) begin$$" rtl/hre_clock_root.sv
	@sed "s/^      if (slot_q == 2'd3) begin$$/      if (slot_q == 2'd1) begin/" rtl/hre_clock_root.sv \
	    > $(HOLD_TEST_DIR)/hre_clock_root.sv
	$(call run_bench_sim,shift,$(subst rtl/hre_clock_root.sv,$(HOLD_TEST_DIR)/hre_clock_root.sv,$(RTL_FILES)),tb/hre_tb.sv,$(HOLD_TEST_DIR))
	@grep -q "applied_at_idle_round" $(HOLD_TEST_DIR)/shift.log
	$(call run_bench_sim,shift,$(RTL_FILES),tb/hre_tb.sv,$(HOLD_TEST_DIR)/clean)
	@! grep -q "applied_at_idle_round" $(HOLD_TEST_DIR)/clean/shift.log
	@grep -q "^BENCH PASS" $(HOLD_TEST_DIR)/clean/shift.log
	@echo "hold-assert-test: the assertion stops a clock root that applies the enable inside a round, and passes the design, as it must"

# The report is written again on each call, from TREE_DB (final by default).
# The database is not a prerequisite, so that the check never starts a layout
# run.
trees: flow/report_trees.tcl constraints/hre_chip_shift.sdc
	@test -f $(TREE_DB) || { echo "no database $(TREE_DB)"; exit 1; }
	$(call run_tree_report,$(TREE_DB),$(TREES_REPORT))
	python3 scripts/check_trees.py $(TREES_REPORT)

# a group 150 ps out of balance, and a report cut short
trees-test: $(TREES_REPORT)
	@mkdir -p $(VERIFY_DIR)/trees_test
	@awk '$$1 == "test_clk2" { $$6 = sprintf("%.3f", $$4 + 0.150); $$7 = "0.150" } { print }' \
	    $(TREES_REPORT) > $(VERIFY_DIR)/trees_test/skewed.rpt
	@! python3 scripts/check_trees.py $(VERIFY_DIR)/trees_test/skewed.rpt > $(VERIFY_DIR)/trees_test/skewed.log
	@grep -q "^test_clk2 .* FAIL$$" $(VERIFY_DIR)/trees_test/skewed.log
	@head -n 9 $(TREES_REPORT) > $(VERIFY_DIR)/trees_test/short.rpt
	@! python3 scripts/check_trees.py $(VERIFY_DIR)/trees_test/short.rpt > $(VERIFY_DIR)/trees_test/short.log
	@grep -q "cut short" $(VERIFY_DIR)/trees_test/short.log
	@echo "trees-test: the check fails on a skewed group and on a cut report, as it must"

hold-area: $(FINAL_DEF)
	python3 scripts/check_hold_area.py $(FINAL_DEF)

# setup-repair buffers renamed as hold buffers, and a DEF cut short
hold-area-test: $(FINAL_DEF)
	@mkdir -p $(VERIFY_DIR)/hold_area_test
	@sed -e 's/^\( *- \)rebuffer\([0-9]* \)/\1hold9\2/' $(FINAL_DEF) > $(VERIFY_DIR)/hold_area_test/renamed.def
	@! python3 scripts/check_hold_area.py $(VERIFY_DIR)/hold_area_test/renamed.def \
	    > $(VERIFY_DIR)/hold_area_test/renamed.log
	@grep -q "FAIL hold area: .* % of the cell area" $(VERIFY_DIR)/hold_area_test/renamed.log
	@sed -e '/^END COMPONENTS/,$$d' $(FINAL_DEF) > $(VERIFY_DIR)/hold_area_test/short.def
	@! python3 scripts/check_hold_area.py $(VERIFY_DIR)/hold_area_test/short.def \
	    > $(VERIFY_DIR)/hold_area_test/short.log
	@grep -q "not closed" $(VERIFY_DIR)/hold_area_test/short.log
	@echo "hold-area-test: the check fails on too much hold buffer area and on a cut DEF, as it must"

# Worst setup slack launched by each bank of BANK_LIST, in functional mode at
# the slow corner, from the final layout and BANK_SPEF. Neither is a
# prerequisite, so that the report never starts a layout or sign-off run.
BANK_LIST   ?= flow/hold_banks.txt
BANK_SPEF   ?= $(SIGNOFF_DIR)/$(TOP)-func/parasitics/slow_1p08V_125C.spef
BANK_REPORT ?= $(FLOW_DIR)/reports/bank_slack.rpt

.PHONY: bank-slack bank-slack-test

bank-slack: flow/bank_slack.tcl $(BANK_LIST) constraints/hre_chip_func.sdc
	@test -f $(FLOW_DIR)/final.def || { echo "no layout $(FLOW_DIR)/final.def"; exit 1; }
	$(call run_bank_slack,$(BANK_LIST),$(BANK_SPEF),$(BANK_REPORT))

# a bank that matches no flop, which fails before the parasitics are read
bank-slack-test: flow/bank_slack.tcl
	@rm -rf $(VERIFY_DIR)/bank_slack_test && mkdir -p $(VERIFY_DIR)/bank_slack_test
	@echo "u_core/u_scorer/no_such_bank" > $(VERIFY_DIR)/bank_slack_test/banks.txt
	@! $(MAKE) --no-print-directory bank-slack BANK_LIST=$(VERIFY_DIR)/bank_slack_test/banks.txt \
	    BANK_REPORT=$(VERIFY_DIR)/bank_slack_test/bank_slack.rpt > $(VERIFY_DIR)/bank_slack_test/make.log 2>&1
	@grep -q "1 bank(s) match no flop: u_core/u_scorer/no_such_bank" $(VERIFY_DIR)/bank_slack_test/bank_slack.rpt.log
	@test ! -e $(VERIFY_DIR)/bank_slack_test/bank_slack.rpt
	@echo "bank-slack-test: the report fails on a bank that matches no flop, as it must"

# Metal fill is not in final.def, which the sign-off extraction reads. The
# report extracts the layout twice, the second time with every fill shape of
# FILL_GDS as grounded metal, and times each mode from both. The GDS is not
# a prerequisite, so that the report never starts a layout run.
FILL_GDS        ?= $(FLOW_DIR)/$(TOP).gds
FILL_TIMING_DIR ?= $(BUILD)/fill_timing

.PHONY: fill-timing

fill-timing: flow/fill_parasitics.tcl flow/fill_timing.tcl scripts/fill_shapes.py scripts/fill_compare.py
	@test -f $(FILL_GDS) || { echo "no GDS $(FILL_GDS)"; exit 1; }
	$(call run_fill_timing,$(FILL_GDS),$(FILL_TIMING_DIR))

# A stricter antenna check of the GDS, beyond sign-off. The kit's antenna deck
# counts a diode wherever it joins the net, even through a higher metal than
# the one being etched. The strict deck, derived from the kit's deck at run
# time into the build folder, counts a diode only from the metal that joins
# it, and always holds the limit without a diode. A probe, not part of make
# signoff: it takes about 14 minutes on the chip.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR   := $(BUILD)/antenna
ANTENNA_GDS   ?= $(FLOW_DIR)/$(TOP).gds

.PHONY: strict-antenna strict-antenna-test

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "strict deck: the kit's deck changed, 4 edited lines expected"; rm -f $@; exit 1; }

strict-antenna: $(ANTENNA_DIR)/strict.drc scripts/antenna_markers.py
	@test -f $(ANTENNA_GDS) || { echo "no GDS $(ANTENNA_GDS)"; exit 1; }
	$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
	    -rd report=$(abspath $(ANTENNA_DIR)/chip.lyrdb) > $(ANTENNA_DIR)/chip.log 2>&1
	python3 scripts/antenna_markers.py $(ANTENNA_DIR)/chip.lyrdb --top $(TOP)

# Two gates with 200 um2 of Metal1 each: one without a diode, which both decks
# must report, and one whose diode joins only through Metal2, which only the
# strict deck must report. A report cut short must fail as well.
strict-antenna-test: $(ANTENNA_DIR)/strict.drc scripts/antenna_markers.py scripts/antenna_bad_gds.py
	@mkdir -p $(ANTENNA_DIR)/test
	@$(KLAYOUT_PYTHON) scripts/antenna_bad_gds.py $(ANTENNA_DIR)/test/bad.gds
	@$(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_DIR)/test/bad.gds) -rd topcell=bad \
	    -rd report=$(abspath $(ANTENNA_DIR)/test/strict.lyrdb) > $(ANTENNA_DIR)/test/strict.log 2>&1
	@$(KLAYOUT) -b -r $(ANTENNA_DECKS)/antenna.drc -rd input=$(abspath $(ANTENNA_DIR)/test/bad.gds) -rd topcell=bad \
	    -rd report=$(abspath $(ANTENNA_DIR)/test/kit.lyrdb) > $(ANTENNA_DIR)/test/kit.log 2>&1
	@! python3 scripts/antenna_markers.py $(ANTENNA_DIR)/test/strict.lyrdb --top bad > $(ANTENNA_DIR)/test/strict.out
	@grep -q "FAIL antenna: 14 markers" $(ANTENNA_DIR)/test/strict.out
	@! python3 scripts/antenna_markers.py $(ANTENNA_DIR)/test/kit.lyrdb --top bad > $(ANTENNA_DIR)/test/kit.out
	@grep -q "FAIL antenna: 7 markers" $(ANTENNA_DIR)/test/kit.out
	@head -c 2000 $(ANTENNA_DIR)/test/strict.lyrdb > $(ANTENNA_DIR)/test/cut.lyrdb
	@! python3 scripts/antenna_markers.py $(ANTENNA_DIR)/test/cut.lyrdb --top bad > $(ANTENNA_DIR)/test/cut.out
	@grep -q "not read" $(ANTENNA_DIR)/test/cut.out
	@echo "strict-antenna-test: the strict deck reports both gates, the kit's deck only the one without a diode, and a cut report fails, as they must"

# =============================================================================
# Scan and layout checks
# =============================================================================

# Products of the stages beside their databases
$(FLOW_DIR)/1_floorplan.def: $(FLOW_DIR)/1_floorplan.odb ;
$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/3_place.odb ;

SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_CHAINS  ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SIM_DIR ?= $(BUILD)/dft/sim

.PHONY: scan-shift scan-groups check-layout check-layout-test

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan_shift_tb.sv
	$(call run_scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_SIM_DIR))

scan-groups: $(SYN_DIR)/$(TOP).v
	python3 scripts/scan_groups.py --report-only $<

check-layout: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/3_place.def $(SCAN_CHAINS)
	python3 scripts/check_layout.py --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --placed $(FLOW_DIR)/3_place.def --chains $(SCAN_CHAINS)

check-layout-test: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/3_place.def $(SCAN_CHAINS)
	python3 scripts/check_layout_test.py --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --placed $(FLOW_DIR)/3_place.def --chains $(SCAN_CHAINS) --work $(BUILD)/dft/check_layout_test

# =============================================================================
# Equivalence
# =============================================================================

# The layout netlist is proved in two steps: the synthesized netlist
# against the RTL, guided by the synthesis stages, then the layout netlist
# against the synthesized one. EQUIV_NETLIST must come from the synthesis in
# $(SYN_DIR); set to that netlist itself, only the first step runs.
EQUIV_NETLIST ?= $(FLOW_DIR)/3_place.v
EQUIV_DIR     ?= $(BUILD)/equiv
EQUIV_JOBS    := tools/equiv.yaml tools/equiv_layout.yaml tools/equiv_pads.v tools/equiv_supplies.v

.PHONY: equiv equiv-rtl

equiv-rtl: $(SYN_DIR)/$(TOP).v $(EQUIV_JOBS) $(RTL_FILES)
	$(call run_equiv_rtl,$(SYN_DIR)/$(TOP).v,$(SYN_DIR)/stages,$(EQUIV_DIR)/rtl)

# =============================================================================
# Equivalence with release 1.2
# =============================================================================

# Release 2.0 against the RTL of release 1.2, which commit f8e9eea holds with
# both of its patches folded in, in functional mode (scan_en and test_mode
# at 0), in three parts. The clock roots are proved on their own, the rest
# with every group clock joined to clk, and the first clk edge of the reset
# window on the units that changed group. Run for release 2.0 and recorded;
# not part of make ci.
EQUIV_BASE_COMMIT := f8e9eea
EQUIV_BASE_DIR    := $(EQUIV_DIR)/base_rtl
EQUIV_12_DIR      := $(EQUIV_DIR)/release_1_2
FORMAL_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FORMAL_MACROS     := core_behavioral_bm_bist 1024x64_c2_bm_bist 256x64_c2_bm_bist \
                     64x64_c2_bm_bist 1024x16_c2_bm_bist
EQUIV_JOINED_JOBS := tools/equiv_joined_rtl.yaml tools/equiv_joined_release.yaml tools/equiv_pads.v \
                     tools/equiv_supplies.v

.PHONY: equiv-1.2 equiv-1.2-test equiv-1.2-flat equiv-1.2-flat-run
.PHONY: equiv-1.2-base equiv-1.2-clock-root equiv-1.2-joined equiv-1.2-joined-copies equiv-1.2-reset
.PHONY: equiv-1.2-clock-root-test equiv-1.2-joined-test equiv-1.2-reset-test

equiv-1.2: equiv-1.2-clock-root equiv-1.2-joined equiv-1.2-reset
	@echo "equiv-1.2: clock roots, joined designs and reset window proved"

equiv-1.2-test: equiv-1.2-clock-root-test equiv-1.2-joined-test equiv-1.2-reset-test
	@echo "equiv-1.2-test: every faulty input was refused"

# RTL of release 1.2
equiv-1.2-base:
	@rm -rf $(EQUIV_BASE_DIR) && mkdir -p $(EQUIV_BASE_DIR)
	git archive $(EQUIV_BASE_COMMIT) rtl design.json | tar -x -C $(EQUIV_BASE_DIR)

# $(call formal_rtl,TREE,DIR)  the RTL of TREE without the pad ring, with a
# file list for the formal frontend
define formal_rtl
	@mkdir -p $(2)
	@for file in $$(cd $(1) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do \
	    case $$file in */hre_chip.sv) ;; *) cp $(1)/$$file $(2)/ && basename $$file >> $(2)/files.f;; esac; \
	done
endef

# $(call run_formal,DIR,SBY,TASKS)  formal tasks in DIR; each must end as
# its task expects
define run_formal
	@cd $(1) && for task in $(3); do \
	    start=$$(date +%s); \
	    sby -f $(2) $$task > $$task.log 2>&1; status=$$?; \
	    echo "$$task: exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -o 'DONE ([A-Z]*' $$task.log | tail -1 | cut -c 7-)"; \
	    grep -E "Assert failed in|Reached cover" $$task.log | sed 's/^SBY.*engine_0[^:]*: *##[^A-Z]*/    /' | sort -u; \
	    [ $$status -eq 0 ] || exit 1; \
	done
endef

# Part 1: each clock root from any power-up, and the latch enable of gate 2
# tied to 0 as the faulty input
EQUIV_ROOT_DIR := $(EQUIV_12_DIR)/clock_root

$(EQUIV_ROOT_DIR)/clock_root.sby: equiv-1.2-base formal/clock_root.sby formal/clock_root_check.v formal/kit_cells.v
	@rm -rf $(EQUIV_ROOT_DIR) && mkdir -p $(EQUIV_ROOT_DIR)/release_2_0 $(EQUIV_ROOT_DIR)/release_1_2 $(EQUIV_ROOT_DIR)/fault
	@for file in sync_2ff clock_gate hre_clock_root; do \
	    cp rtl/$$file.sv $(EQUIV_ROOT_DIR)/release_2_0/ && cp rtl/$$file.sv $(EQUIV_ROOT_DIR)/fault/ && \
	    cp $(EQUIV_BASE_DIR)/rtl/$$file.sv $(EQUIV_ROOT_DIR)/release_1_2/; \
	done
	@sed -i 's/gate_en_q\[2\] | ~test_mode/1'"'"'b0/' $(EQUIV_ROOT_DIR)/fault/hre_clock_root.sv
	@grep -q "enable      (1'b0)" $(EQUIV_ROOT_DIR)/fault/hre_clock_root.sv || { echo "no fault put into the clock root"; exit 1; }
	@cp formal/clock_root.sby formal/clock_root_check.v formal/kit_cells.v $(EQUIV_ROOT_DIR)/

equiv-1.2-clock-root: $(EQUIV_ROOT_DIR)/clock_root.sby
	$(call run_formal,$(EQUIV_ROOT_DIR),clock_root.sby,release_2_0 release_1_2 reach)

equiv-1.2-clock-root-test: $(EQUIV_ROOT_DIR)/clock_root.sby
	$(call run_formal,$(EQUIV_ROOT_DIR),clock_root.sby,fault)

# Part 2: both releases with the group clocks joined and the hold input at 1.
# The joined copy of release 2.0 is synthesized and proved against its own
# RTL, then against the joined copy of release 1.2. The faulty input is the
# copy of release 1.2 with the reset value of valve_q[0] set to 1.
EQUIV_JOINED_DIR := $(EQUIV_12_DIR)/joined

equiv-1.2-joined-copies: equiv-1.2-base scripts/join_group_clocks.py
	python3 scripts/join_group_clocks.py --tree . --out $(EQUIV_JOINED_DIR)/tree_2_0
	python3 scripts/join_group_clocks.py --tree $(EQUIV_BASE_DIR) --out $(EQUIV_JOINED_DIR)/tree_1_2
	$(call run_synth_copy,$(EQUIV_JOINED_DIR)/tree_2_0,$(EQUIV_JOINED_DIR)/syn_2_0)

equiv-1.2-joined: equiv-1.2-joined-copies $(EQUIV_JOINED_JOBS)
	$(call run_equiv_joined,$(EQUIV_JOINED_DIR)/syn_2_0,$(EQUIV_JOINED_DIR)/tree_2_0,tools/equiv_joined_rtl.yaml,$(EQUIV_JOINED_DIR)/rtl_2_0,0)
	$(call run_equiv_joined,$(EQUIV_JOINED_DIR)/syn_2_0,$(EQUIV_JOINED_DIR)/tree_1_2,tools/equiv_joined_release.yaml,$(EQUIV_JOINED_DIR)/release_1_2,0)

equiv-1.2-joined-test: equiv-1.2-joined-copies $(EQUIV_JOINED_JOBS)
	@rm -rf $(EQUIV_JOINED_DIR)/tree_fault && cp -r $(EQUIV_JOINED_DIR)/tree_1_2 $(EQUIV_JOINED_DIR)/tree_fault
	@sed -i "/if (!rst_n) begin/,/end else begin/s/valve_q <= 16'd0;/valve_q <= 16'd1;/" $(EQUIV_JOINED_DIR)/tree_fault/rtl/valve_scheduler.sv
	@grep -q "valve_q <= 16'd1;" $(EQUIV_JOINED_DIR)/tree_fault/rtl/valve_scheduler.sv || { echo "no fault put into the scheduler"; exit 1; }
	$(call run_equiv_joined,$(EQUIV_JOINED_DIR)/syn_2_0,$(EQUIV_JOINED_DIR)/tree_fault,tools/equiv_joined_release.yaml,$(EQUIV_JOINED_DIR)/fault,1)

# Part 3: the moved units with and without the first clk edge, and the
# ports of every memory wrapper in reset, on the kit's behavioural memory
# models. The run-time copies of the models drop celldefine, which the formal
# frontend reads as a black box. Faulty inputs are a clear sweep that runs in
# reset and release 2.0 with init_busy_q cleared to 0.
EQUIV_RESET_DIR := $(EQUIV_12_DIR)/reset_window
EQUIV_RESET_FILES := formal/reset_window.sby formal/first_edge_probe.sv formal/first_edge_check.v \
                     formal/driver_probe.sv formal/driver_check.v formal/kit_cells.v

$(EQUIV_RESET_DIR)/reset_window.sby: equiv-1.2-base $(EQUIV_RESET_FILES)
	@rm -rf $(EQUIV_RESET_DIR) && mkdir -p $(EQUIV_RESET_DIR)/kit
	@for macro in $(FORMAL_MACROS); do \
	    sed '/^`\(end\)\?celldefine/d' $(FORMAL_KIT)/RM_IHPSG13_1P_$$macro.v > $(EQUIV_RESET_DIR)/kit/RM_IHPSG13_1P_$$macro.v || exit 1; \
	done
	$(call formal_rtl,.,$(EQUIV_RESET_DIR)/release_2_0)
	$(call formal_rtl,$(EQUIV_BASE_DIR),$(EQUIV_RESET_DIR)/release_1_2)
	$(call formal_rtl,.,$(EQUIV_RESET_DIR)/drivers_fault)
	@sed -i '/if (!rst_n) begin/{n;s/init_busy_q <= 1.b1;/init_busy_q <= 1'"'"'b0;/}' $(EQUIV_RESET_DIR)/drivers_fault/valve_scheduler.sv
	@grep -q "init_busy_q <= 1'b0;" $(EQUIV_RESET_DIR)/drivers_fault/valve_scheduler.sv || { echo "no fault put into the scheduler"; exit 1; }
	@for unit in mbist_collar sram_256x64 sram_1024x16 projection_lane; do \
	    cmp -s $(EQUIV_RESET_DIR)/release_2_0/$$unit.sv $(EQUIV_RESET_DIR)/release_1_2/$$unit.sv \
	        || { echo "$$unit.sv differs between the releases"; exit 1; }; \
	done
	@cp $(EQUIV_RESET_FILES) $(EQUIV_RESET_DIR)/

equiv-1.2-reset: $(EQUIV_RESET_DIR)/reset_window.sby
	$(call run_formal,$(EQUIV_RESET_DIR),reset_window.sby,first_edge first_edge_reach drivers_2_0 drivers_1_2)

equiv-1.2-reset-test: $(EQUIV_RESET_DIR)/reset_window.sby
	$(call run_formal,$(EQUIV_RESET_DIR),reset_window.sby,first_edge_fault drivers_fault)

# The former single job: the synthesized netlist against the RTL of release
# 1.2 with the clock gates in place. It ended without an answer on release
# 2.0 and is kept for a later tool.
equiv-1.2-flat: $(SYN_DIR)/$(TOP).v tools/equiv_release.yaml equiv-1.2-base
	@$(MAKE) --no-print-directory equiv-1.2-flat-run EQUIV_BASE_FILES="$$(cd $(EQUIV_BASE_DIR) && \
	    python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

equiv-1.2-flat-run:
	@test -n "$(EQUIV_BASE_FILES)" || { echo "no RTL files of commit $(EQUIV_BASE_COMMIT)"; exit 1; }
	$(call run_equiv_release,$(addprefix $(EQUIV_BASE_DIR)/,$(EQUIV_BASE_FILES)),$(SYN_DIR)/$(TOP).v,$(EQUIV_DIR)/release_1_2_flat)

equiv: equiv-rtl $(EQUIV_NETLIST) $(EQUIV_JOBS)
ifneq ($(EQUIV_NETLIST),$(SYN_DIR)/$(TOP).v)
	$(call run_equiv_layout,$(EQUIV_NETLIST),$(SYN_DIR)/$(TOP).v,$(EQUIV_DIR)/$(notdir $(basename $(EQUIV_NETLIST))))
endif

# the README's picture, a reduced copy of the routed layout picture of
# release 2.2
doc/layout.png: $(R22_FLOW)/routed.png
	convert $< -resize 640x640 $@

# =============================================================================
# Continuous integration
# =============================================================================

SIGNOFF_CONFIG := signoff/$(TOP).toml
R21_CONFIG     := signoff/$(TOP)_r21.toml
R22_CONFIG     := signoff/$(TOP)_r22.toml
SIGNOFF_DIR    := $(BUILD)/signoff
CI_JOBS        ?= 3

.PHONY: early bench r21-bench r22-bench ci ci-parts

# constraints and taps of the placed chip
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $< --out $(SIGNOFF_DIR)/early

# Coverage is in the list from the RTL freeze on.
bench:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_bench

# the same checks on the patched copies of releases 2.1 and 2.2
r21-bench: $(R21_DIR)/design.json
	signoff run $(R21_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_r21_bench

r22-bench: $(R22_DIR)/design.json
	signoff run $(R22_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci_r22_bench

# The bench and mutants run beside the layout. Any failed part fails ci.
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) ci-parts; status=$$?; \
	echo "ci: exit $$status after $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-parts: bench r22-bench merge-read-flag merge-read-flag-test place check-layout check-layout-test equiv early strict-antenna-test

# =============================================================================
# Sign-off
# =============================================================================

.PHONY: signoff signoff-func signoff-shift signoff-quick signoff-2.0 signoff-2.0-func signoff-2.0-shift \
        signoff-2.1-func signoff-2.1-shift

# One whole run at a time, on a fixed core count. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

# whole runs of the two power cases of release 2.2, into
# $(SIGNOFF_DIR)/$(TOP)_r22-func and -shift
signoff-func signoff-shift: signoff-%: r22
	$(call run_signoff,$*,$(R22_CONFIG))

# the same for release 2.1, into $(SIGNOFF_DIR)/$(TOP)_r21-func and -shift
signoff-2.1-func signoff-2.1-shift: signoff-2.1-%: r21
	$(call run_signoff,$*,$(R21_CONFIG))

# the same for release 2.0, into $(SIGNOFF_DIR)/$(TOP)-func and -shift
signoff-2.0-func signoff-2.0-shift: signoff-2.0-%: gds
	$(call run_signoff,$*,$(SIGNOFF_CONFIG))

signoff-quick: gds
	$(call run_quick_signoff,$(BUILD)/flow_signoff/handoff)

# Every step runs even after an earlier one has failed, so that one call
# lists all that is open. Any failed step fails the target. make signoff
# builds release 2.0, makes the changes of releases 2.1 and 2.2 on it and
# signs off release 2.2; signoff-2.0 signs off release 2.0 alone.
R22_OWN_CHECKS := r22-scan-shift r22-check-layout r22-latency r22-xcheck r22-trees r22-hold-area \
                  activity-targets r22-gds-compare r22-equiv "merge-read-flag MERGE_PROOF_RTL=$(R22_DIR)/rtl"

signoff: r22
	@failed=""; \
	for step in signoff-func signoff-shift $(R22_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL in$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

ACTIVITY_2_0 := ACTIVITY_NETLIST=$(FLOW_DIR)/$(TOP).v ACTIVITY_CHAINS=$(FLOW_DIR)/scan_chains.txt \
                ACTIVITY_SPEF=$(SIGNOFF_DIR)/$(TOP)-shift/parasitics/typ_1p20V_25C.spef ACTIVITY_TB=tb/hre_tb.sv \
                ACTIVITY_CASES=tests/cases ACTIVITY_SCAN_TB=tb/scan_shift_tb.sv ACTIVITY_DIR=$(BUILD)/activity_2.0

signoff-2.0: gds
	@failed=""; \
	for step in signoff-2.0-func signoff-2.0-shift "scan-shift SCAN_NETLIST=$(FLOW_DIR)/$(TOP).v" check-layout latency \
	        "xcheck XCHECK_NETLIST=$(FLOW_DIR)/$(TOP).v" trees hold-area "activity-targets $(ACTIVITY_2_0)"; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-2.0: FAIL in$$failed"; exit 1; fi; \
	echo "signoff-2.0: every step passed"

# own checks of release 2.1, on its patched RTL and testbenches or on its
# layout and netlist
.PHONY: r21-check-layout r21-trees r21-hold-area

# The floorplan and placement are those of release 2.0, and the chains are
# judged on the layout of release 2.1.
r21-check-layout: r21
	python3 scripts/check_layout.py --floorplan $(FLOW_DIR)/1_floorplan.def \
	    --placed $(R21_FLOW)/final.def --chains $(R21_FLOW)/scan_chains.txt

r21-trees: r21
	$(MAKE) --no-print-directory trees TREE_DB=$(R21_FLOW)/6_eco.odb TREES_REPORT=$(R21_FLOW)/reports/trees.rpt

r21-hold-area: r21
	$(MAKE) --no-print-directory hold-area FINAL_DEF=$(R21_FLOW)/final.def

# =============================================================================
# Activity figures
# =============================================================================

# Toggle counts of the workload and shift runs of the testbench and of the
# scan shift simulation, on the final netlist, with each net weighed by its
# extracted wire capacitance and the input pin capacitance of the typical
# Liberty. No layout product is a prerequisite, so that the figures never
# start a layout run. The input stamp reruns the simulations when the
# netlist, the chains or the parasitics change. The default is release 2.1,
# with its patched testbenches and cases; another layout's figures come from
# ACTIVITY_NETLIST, ACTIVITY_CHAINS, ACTIVITY_SPEF, ACTIVITY_TB,
# ACTIVITY_CASES, ACTIVITY_SCAN_TB and ACTIVITY_DIR (ACTIVITY_2_0 gives
# those of release 2.0).
ACTIVITY_NETLIST ?= $(R22_FLOW)/$(TOP).v
ACTIVITY_CHAINS  ?= $(R22_FLOW)/scan_chains.txt
ACTIVITY_SPEF    ?= $(SIGNOFF_DIR)/$(TOP)_r22-shift/parasitics/typ_1p20V_25C.spef
ACTIVITY_DIR     ?= $(BUILD)/activity
ACTIVITY_TB      ?= $(R22_DIR)/tb/hre_tb.sv
ACTIVITY_CASES   ?= $(R22_DIR)/tests/cases
ACTIVITY_SCAN_TB ?= $(R22_DIR)/tb/scan_shift_tb.sv
ACTIVITY_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACTIVITY_LIBS    := $(ACTIVITY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(ACTIVITY_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                    $(foreach size,1024x64 256x64 64x64 1024x16,\
                        $(ACTIVITY_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)

.PHONY: activity activity-test

activity: $(ACTIVITY_DIR)/workload.log $(ACTIVITY_DIR)/shift.log $(ACTIVITY_DIR)/scan/scan_shift.log \
        $(ACTIVITY_DIR)/net_loads.txt scripts/activity_figures.py
	@python3 scripts/activity_figures.py --dir $(ACTIVITY_DIR) --netlist $(ACTIVITY_NETLIST) \
	    --spef $(ACTIVITY_SPEF) > $(ACTIVITY_DIR)/activity.rpt \
	    || { cat $(ACTIVITY_DIR)/activity.rpt; exit 1; }
	@cat $(ACTIVITY_DIR)/activity.rpt

# a cycle line cut short, and a missing net dump, each in a copy of the
# results of make activity
ACTIVITY_TEST := $(ACTIVITY_DIR)/test

activity-test:
	@for file in workload.log workload_cycles.txt shift.log shift_cycles.txt shift_nets.vcd net_loads.txt \
	        scan/scan_shift.log scan/scan_nets.vcd; do \
	    test -f $(ACTIVITY_DIR)/$$file || { echo "no $(ACTIVITY_DIR)/$$file; run make activity first"; exit 1; }; \
	done
	@rm -rf $(ACTIVITY_TEST) && mkdir -p $(ACTIVITY_TEST)/scan
	@for file in workload.log shift.log shift_cycles.txt shift_nets.vcd net_loads.txt scan/scan_shift.log; do \
	    ln -s $(abspath $(ACTIVITY_DIR))/$$file $(ACTIVITY_TEST)/$$file; \
	done
	@sed '1000s/ [01x]$$//' $(ACTIVITY_DIR)/workload_cycles.txt > $(ACTIVITY_TEST)/workload_cycles.txt
	@! python3 scripts/activity_figures.py --dir $(ACTIVITY_TEST) --netlist $(ACTIVITY_NETLIST) \
	    --spef $(ACTIVITY_SPEF) > $(ACTIVITY_TEST)/cut.log
	@grep -q "workload_cycles.txt:1000: unreadable line" $(ACTIVITY_TEST)/cut.log
	@ln -sf $(abspath $(ACTIVITY_DIR))/workload_cycles.txt $(ACTIVITY_TEST)/workload_cycles.txt
	@! python3 scripts/activity_figures.py --dir $(ACTIVITY_TEST) --netlist $(ACTIVITY_NETLIST) \
	    --spef $(ACTIVITY_SPEF) > $(ACTIVITY_TEST)/missing.log
	@grep -q "No such file .*scan_nets.vcd" $(ACTIVITY_TEST)/missing.log
	@echo "activity-test: the figures fail on a cut cycle line and on a missing dump, as they must"

$(ACTIVITY_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ -t "$(SEED)" $(ACTIVITY_NETLIST) $(ACTIVITY_CHAINS) $(ACTIVITY_SPEF)

$(ACTIVITY_DIR)/probe.sv: $(ACTIVITY_DIR)/inputs.stamp scripts/activity_probe.py
	python3 scripts/activity_probe.py $(ACTIVITY_NETLIST) $@

$(ACTIVITY_DIR)/workload.log: $(ACTIVITY_DIR)/probe.sv $(ACTIVITY_TB) $(wildcard $(ACTIVITY_CASES)/workload/*) tools/activity.mk
	$(call run_activity_bench,workload,$(ACTIVITY_NETLIST),$(ACTIVITY_DIR))

$(ACTIVITY_DIR)/shift.log: $(ACTIVITY_DIR)/probe.sv $(ACTIVITY_TB) $(wildcard $(ACTIVITY_CASES)/shift/*) tools/activity.mk
	$(call run_activity_bench,shift,$(ACTIVITY_NETLIST),$(ACTIVITY_DIR),$(ACTIVITY_DIR)/shift_nets.vcd)

$(ACTIVITY_DIR)/net_loads.txt $(ACTIVITY_DIR)/flop_loads.txt &: $(ACTIVITY_DIR)/inputs.stamp scripts/activity_loads.py
	python3 scripts/activity_loads.py --netlist $(ACTIVITY_NETLIST) --spef $(ACTIVITY_SPEF) \
	    $(addprefix --lib ,$(ACTIVITY_LIBS)) --nets $(ACTIVITY_DIR)/net_loads.txt \
	    --flops $(ACTIVITY_DIR)/flop_loads.txt

$(ACTIVITY_DIR)/scan/scan_shift.log: $(ACTIVITY_DIR)/flop_loads.txt $(ACTIVITY_SCAN_TB) tb/scan_activity.sv \
        tools/activity.mk
	$(call run_activity_scan,$(ACTIVITY_NETLIST),$(ACTIVITY_CHAINS),$(ACTIVITY_DIR)/flop_loads.txt,$(ACTIVITY_DIR)/scan)

# Scan shift switching targets of release 2.0, judged on the report of make
# activity, which runs first when its inputs have changed.
.PHONY: activity-targets activity-targets-test

activity-targets: activity
	@python3 scripts/check_activity_targets.py $(ACTIVITY_DIR)/activity.rpt

# The figures of release 1.2 and a report cut short, which must both fail.
# Release 1.2's figures are counted again from the results of make activity
# in a build of commit 7feaad3, given as ACTIVITY_R12_DIR, with the final
# netlist and SPEF of that build.
ACTIVITY_R12_DIR      ?=
ACTIVITY_R12_NETLIST  ?=
ACTIVITY_R12_SPEF     ?=
ACTIVITY_TARGETS_TEST := $(ACTIVITY_DIR)/targets_test

activity-targets-test:
	@test -f $(ACTIVITY_DIR)/activity.rpt || { echo "no $(ACTIVITY_DIR)/activity.rpt; run make activity first"; exit 1; }
	@test -d "$(ACTIVITY_R12_DIR)" -a -f "$(ACTIVITY_R12_NETLIST)" -a -f "$(ACTIVITY_R12_SPEF)" \
	    || { echo "give ACTIVITY_R12_DIR, ACTIVITY_R12_NETLIST and ACTIVITY_R12_SPEF of a build of release 1.2"; exit 1; }
	@rm -rf $(ACTIVITY_TARGETS_TEST) && mkdir -p $(ACTIVITY_TARGETS_TEST)
	@python3 scripts/activity_figures.py --dir $(ACTIVITY_R12_DIR) --netlist $(ACTIVITY_R12_NETLIST) \
	    --spef $(ACTIVITY_R12_SPEF) > $(ACTIVITY_TARGETS_TEST)/r12.rpt \
	    || { cat $(ACTIVITY_TARGETS_TEST)/r12.rpt; exit 1; }
	@! python3 scripts/check_activity_targets.py $(ACTIVITY_TARGETS_TEST)/r12.rpt > $(ACTIVITY_TARGETS_TEST)/r12.log
	@grep -q "^FAIL slot balance: busiest shift slot" $(ACTIVITY_TARGETS_TEST)/r12.log
	@grep -q "^FAIL shift round: [0-9.]* pF switched" $(ACTIVITY_TARGETS_TEST)/r12.log
	@head -n -3 $(ACTIVITY_DIR)/activity.rpt > $(ACTIVITY_TARGETS_TEST)/cut.rpt
	@! python3 scripts/check_activity_targets.py $(ACTIVITY_TARGETS_TEST)/cut.rpt > $(ACTIVITY_TARGETS_TEST)/cut.log
	@grep -q "^FAIL busiest cycle: unreadable figure" $(ACTIVITY_TARGETS_TEST)/cut.log
	@echo "activity-targets-test: the check fails on the figures of release 1.2 and on a report cut short, as it must"

# Switched capacitance of each shift slot by unit and by register bank, from
# the results of make activity. The simulations are no prerequisite, so that
# the split never starts them.
ACTIVITY_SPLIT        := $(ACTIVITY_DIR)/split
ACTIVITY_SPLIT_INPUTS := net_loads.txt flop_loads.txt scan/scan_shift.log scan/scan_nets.vcd

.PHONY: activity-split activity-split-test

activity-split:
	@for file in $(ACTIVITY_SPLIT_INPUTS); do \
	    test -f $(ACTIVITY_DIR)/$$file || { echo "no $(ACTIVITY_DIR)/$$file; run make activity first"; exit 1; }; \
	done
	@mkdir -p $(ACTIVITY_SPLIT)
	@python3 scripts/activity_split.py --dir $(ACTIVITY_DIR) --netlist $(ACTIVITY_NETLIST) \
	    --chains $(ACTIVITY_CHAINS) --csv $(ACTIVITY_SPLIT)/split.csv > $(ACTIVITY_SPLIT)/split.rpt \
	    || { cat $(ACTIVITY_SPLIT)/split.rpt; exit 1; }
	@cat $(ACTIVITY_SPLIT)/split.rpt

# a dump cut short, a load file with a net missing and a chain list with a
# wrong group, each in a copy of the results of make activity
ACTIVITY_SPLIT_TEST := $(ACTIVITY_SPLIT)/test

activity-split-test:
	@for file in $(ACTIVITY_SPLIT_INPUTS); do \
	    test -f $(ACTIVITY_DIR)/$$file || { echo "no $(ACTIVITY_DIR)/$$file; run make activity first"; exit 1; }; \
	done
	@rm -rf $(ACTIVITY_SPLIT_TEST) && mkdir -p $(ACTIVITY_SPLIT_TEST)/scan
	@for file in net_loads.txt flop_loads.txt scan/scan_shift.log; do \
	    ln -s $(abspath $(ACTIVITY_DIR))/$$file $(ACTIVITY_SPLIT_TEST)/$$file; \
	done
	@head -n $$(( $$(wc -l < $(ACTIVITY_DIR)/scan/scan_nets.vcd) / 2 )) $(ACTIVITY_DIR)/scan/scan_nets.vcd \
	    > $(ACTIVITY_SPLIT_TEST)/scan/scan_nets.vcd
	@! python3 scripts/activity_split.py --dir $(ACTIVITY_SPLIT_TEST) --netlist $(ACTIVITY_NETLIST) \
	    --chains $(ACTIVITY_CHAINS) > $(ACTIVITY_SPLIT_TEST)/cut.log
	@grep -q "scan_nets.vcd ends at .* before the end of the last round" $(ACTIVITY_SPLIT_TEST)/cut.log
	@ln -sf $(abspath $(ACTIVITY_DIR))/scan/scan_nets.vcd $(ACTIVITY_SPLIT_TEST)/scan/scan_nets.vcd
	@rm $(ACTIVITY_SPLIT_TEST)/net_loads.txt
	@sed '0,/^net[0-9]/{/^net[0-9]/d}' $(ACTIVITY_DIR)/net_loads.txt > $(ACTIVITY_SPLIT_TEST)/net_loads.txt
	@! python3 scripts/activity_split.py --dir $(ACTIVITY_SPLIT_TEST) --netlist $(ACTIVITY_NETLIST) \
	    --chains $(ACTIVITY_CHAINS) > $(ACTIVITY_SPLIT_TEST)/missing.log
	@grep -q "net_loads.txt: no load for net net" $(ACTIVITY_SPLIT_TEST)/missing.log
	@ln -sf $(abspath $(ACTIVITY_DIR))/net_loads.txt $(ACTIVITY_SPLIT_TEST)/net_loads.txt
	@awk '!/^#/ && !moved { $$4 = ($$4 + 1) % 4; moved = 1 } { print }' $(ACTIVITY_CHAINS) \
	    > $(ACTIVITY_SPLIT_TEST)/scan_chains.txt
	@! python3 scripts/activity_split.py --dir $(ACTIVITY_SPLIT_TEST) --netlist $(ACTIVITY_NETLIST) \
	    --chains $(ACTIVITY_SPLIT_TEST)/scan_chains.txt > $(ACTIVITY_SPLIT_TEST)/group.log
	@grep -q "the chain list gives group [0-9] (chain [0-9]*), its clock is group" $(ACTIVITY_SPLIT_TEST)/group.log
	@echo "activity-split-test: the split fails on a cut dump, a missing load and a wrong group, as it must"

# Power and drop of each shift slot of one round in the middle of the shift
# window, and of the capture edge after the shift, from partial sign-off runs
# with the variants slot0 to slot3 and capture. Not part of make signoff. The
# layout is not a prerequisite, so that the table never starts a layout run.
# SLOT_POWER_FLAGS takes -D syn=... and -D layout=... for another layout.
SLOT_RUNS        := $(foreach slot,0 1 2 3,$(SIGNOFF_DIR)/slot$(slot))
SLOT_POWER_FLAGS ?=

.PHONY: slot-power capture-power slot-power-test

slot-power:
	@test -f $(FLOW_DIR)/final.def || { echo "no layout $(FLOW_DIR)/final.def"; exit 1; }
	@for variant in slot0 slot1 slot2 slot3 capture; do \
	    signoff run $(SIGNOFF_CONFIG) -j 4 -D variant=$$variant $(SLOT_POWER_FLAGS) --only power,ir \
	        --out $(SIGNOFF_DIR)/$$variant > $(SIGNOFF_DIR)/$$variant.log 2>&1 \
	        || { tail -5 $(SIGNOFF_DIR)/$$variant.log; exit 1; }; \
	done
	python3 scripts/slot_power.py $(SLOT_RUNS) --capture $(SIGNOFF_DIR)/capture

# the capture window alone, beside slot runs made before on the same layout
capture-power:
	@test -f $(FLOW_DIR)/final.def || { echo "no layout $(FLOW_DIR)/final.def"; exit 1; }
	@for run in $(SLOT_RUNS); do \
	    test -f $$run/report.json || { echo "no $$run; run make slot-power first"; exit 1; }; \
	done
	@signoff run $(SIGNOFF_CONFIG) -j 4 -D variant=capture $(SLOT_POWER_FLAGS) --only power,ir \
	    --out $(SIGNOFF_DIR)/capture > $(SIGNOFF_DIR)/capture.log 2>&1 \
	    || { tail -5 $(SIGNOFF_DIR)/capture.log; exit 1; }
	python3 scripts/slot_power.py $(SLOT_RUNS) --capture $(SIGNOFF_DIR)/capture

# a drop item in a unit that the table does not read, in a copy of slot 3
slot-power-test:
	@test -f $(SIGNOFF_DIR)/slot3/report.json || { echo "no $(SIGNOFF_DIR)/slot3; run make slot-power first"; exit 1; }
	@mkdir -p $(VERIFY_DIR)/slot_power_test
	@sed 's/ mV at / millivolts at /' $(SIGNOFF_DIR)/slot3/report.json > $(VERIFY_DIR)/slot_power_test/report.json
	@! python3 scripts/slot_power.py $(VERIFY_DIR)/slot_power_test > $(VERIFY_DIR)/slot_power_test/table.log
	@grep -q "unreadable drop item" $(VERIFY_DIR)/slot_power_test/table.log
	@echo "slot-power-test: the table fails on a drop item it cannot read, as it must"

# =============================================================================
# Hand-off
# =============================================================================

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC     := $(foreach mode,func shift capture,constraints/$(TOP)_$(mode).sdc)
HANDOFF_PIECES  := $(sort $(shell sed -n 's|^ *source \(constraints/[^ ]*\).*|\1|p' $(HANDOFF_SDC)))
PAD_LEFS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
                   $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef

# views of one layout in one folder
handoff_tables = $(1)/pins.rst $(1)/scan_chains.rst $(1)/scan_chains.txt
handoff_views  = $(1)/$(TOP).gds $(1)/$(TOP).v $(1)/$(TOP).lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(1)/spef/$(TOP)_$(corner).spef $(1)/lib/$(TOP)_$(corner).lib) \
                 $(addprefix $(1)/sdc/,$(HANDOFF_SDC) $(HANDOFF_PIECES)) $(1)/pins.csv $(call handoff_tables,$(1))

# $(call handoff_rules,TARGET,FLOW,HANDOFF,RUN)  hand-off views of the layout
# in FLOW, collected in HANDOFF, with the drop results of the sign-off runs
# RUN-func and RUN-shift.
#
# The drop results come from the last whole sign-off runs and must be newer
# than the final DEF, so that they belong to this layout. Every view must be
# newer than the final DEF too, which the copies of the GDS and the netlists
# keep from their sources.
define handoff_rules
$(1): $(2)/$(TOP).gds $(call handoff_views,$(3))
	@for variant in func shift; do \
	    ir=$(SIGNOFF_DIR)/$(4)-$$$$variant/ir; \
	    if [ ! -d $$$$ir ] || [ -z "$$$$(ls -A $$$$ir)" ]; then \
	        echo "$(1): no IR results in $$$$ir; run the sign-off first"; exit 1; \
	    fi; \
	    if [ ! $$$$ir -nt $(2)/final.def ]; then \
	        echo "$(1): the IR results in $$$$ir are older than $(2)/final.def; run the sign-off again"; exit 1; \
	    fi; \
	    rm -rf $(3)/ir/$$$$variant && mkdir -p $(3)/ir && cp -r $$$$ir $(3)/ir/$$$$variant; \
	done
	python3 scripts/ir_summary.py --case func=$(SIGNOFF_DIR)/$(4)-func --case shift=$(SIGNOFF_DIR)/$(4)-shift \
	    --def $(2)/final.def --out $(3)/ir
	@for view in $(call handoff_views,$(3)) $(3)/$(TOP)_supplies.v; do \
	    if [ ! -s $$$$view ]; then echo "$(1): $$$$view is missing or empty"; exit 1; fi; \
	    if [ ! $$$$view -nt $(2)/final.def ]; then \
	        echo "$(1): $$$$view is older than $(2)/final.def"; exit 1; \
	    fi; \
	done
	@echo "$(1): views in $(3)"

$(3)/$(TOP).gds: $(2)/$(TOP).gds
	@mkdir -p $$(@D)
	cp -p $$< $$@

# The finish stage writes both netlists ahead of the GDS.
$(3)/$(TOP).v: $(2)/$(TOP).gds
	@mkdir -p $$(@D)
	cp -p $(2)/$(TOP)_supplies.v $(3)/$(TOP)_supplies.v
	cp -p $(2)/$(TOP).v $$@

$(3)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/spef/$(TOP)_$(corner).spef) &: private FLOW_DIR := $(2)
$(3)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/spef/$(TOP)_$(corner).spef) &: private HANDOFF_DIR := $(3)
$(3)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/spef/$(TOP)_$(corner).spef) &: \
        $(2)/6_eco.odb flow/handoff.tcl $(LAYOUT_COMMON)
	$$(call run_handoff_views)

$(3)/lib/$(TOP)_%.lib: private FLOW_DIR := $(2)
$(3)/lib/$(TOP)_%.lib: private HANDOFF_DIR := $(3)
$(3)/lib/$(TOP)_%.lib: $(3)/spef/$(TOP)_%.spef flow/timing_model.tcl $(HANDOFF_SDC) $(HANDOFF_PIECES) \
        $(LAYOUT_COMMON)
	$$(call run_timing_model,$$*)

# copied again with every layout, so that the whole set is newer than it
$(3)/sdc/constraints/%: constraints/% $(2)/final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/pins.csv $(3)/pins.rst &: $(2)/final.def scripts/pin_table.py doc/interface.rst doc/spec.rst
	@mkdir -p $$(@D)
	python3 scripts/pin_table.py --def $(2)/final.def $(addprefix --lef ,$(PAD_LEFS)) \
	    --interface doc/interface.rst --spec doc/spec.rst --csv $(3)/pins.csv --rst $(3)/pins.rst

$(3)/scan_chains.rst $(3)/scan_chains.txt &: $(2)/final.def $(2)/scan_chains.txt scripts/scan_table.py
	@mkdir -p $$(@D)
	python3 scripts/scan_table.py --def $(2)/final.def --chains $(2)/scan_chains.txt \
	    --rst $(3)/scan_chains.rst --order $(3)/scan_chains.txt
endef

.PHONY: handoff

# final.def is written with the database, and has no rule of its own.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/6_eco.odb ;

# make handoff collects the views of release 2.2, handoff-2.1 those of
# release 2.1 and handoff-2.0 those of release 2.0 in $(HANDOFF_DIR).
$(eval $(call handoff_rules,handoff,$(R22_FLOW),$(R22_DIR)/handoff,$(TOP)_r22))
$(eval $(call handoff_rules,handoff-2.1,$(R21_FLOW),$(R21_DIR)/handoff,$(TOP)_r21))
$(eval $(call handoff_rules,handoff-2.0,$(FLOW_DIR),$(HANDOFF_DIR),$(TOP)))

# The sign-off runs compare the committed tables in doc/ with these.
signoff-func signoff-shift: $(call handoff_tables,$(R22_DIR)/handoff)
signoff-2.1-func signoff-2.1-shift: $(call handoff_tables,$(R21_DIR)/handoff)
signoff-2.0-func signoff-2.0-shift: $(call handoff_tables,$(HANDOFF_DIR))

$(R21_FLOW)/final.def: $(R21_FLOW)/6_eco.odb ;
