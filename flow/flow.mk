PNR_DIR := $(BUILD)/pnr
PNR_STAGES := floorplan macros scan_replace power_grid global_place scan_stitch place cts global_route route finish
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_SHIFT_SDC ?= constraints/shift.sdc
FLOW_HOOKS ?= tools/hooks
# the RTL whose hierarchy names the synchronizers for the scan stitch
FLOW_RTL_DIR ?= rtl
PLACED_DEF := $(PNR_DIR)/place.def
PLACED_NETLIST := $(PNR_DIR)/place.v
STITCHED_NETLIST := $(PNR_DIR)/scan_stitch.v
ROUTED_DEF := $(PNR_DIR)/route.def
FINAL_DEF := $(PNR_DIR)/finish.def
FINAL_NETLIST := $(PNR_DIR)/finish.v
GDS := $(PNR_DIR)/$(TOP).gds
ROUTED_SPEF := $(PNR_DIR)/route.spef
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOW_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
	$(PLATFORM_LEF)/bondpad_70x70.lef $(SRAM_LEF)

# at most eight threads for a layout run, set before the export so that it is not empty
PNR_THREADS ?= 8
export PNR_DIR PNR_THREADS FLOW_NETLIST FLOW_SDC FLOW_SHIFT_SDC FLOW_HOOKS FLOW_RTL_DIR LIB_SLOW LIB_FAST

.PHONY: $(subst _,-,$(PNR_STAGES)) check-floorplan check-chains test-chains test-flow pictures clock-report gds FORCE

# each stage reads the one before it
floorplan_inputs := $(FLOW_NETLIST)
macros_inputs := $(PNR_DIR)/floorplan.odb
scan_replace_inputs := $(PNR_DIR)/macros.odb
power_grid_inputs := $(PNR_DIR)/scan_replace.odb
global_place_inputs := $(PNR_DIR)/power_grid.odb
scan_stitch_inputs := $(PNR_DIR)/global_place.odb $(wildcard $(FLOW_RTL_DIR)/*.sv)
place_inputs := $(PNR_DIR)/scan_stitch.odb
cts_inputs := $(PNR_DIR)/place.odb
global_route_inputs := $(PNR_DIR)/cts.odb
route_inputs := $(PNR_DIR)/global_route.odb
finish_inputs := $(PNR_DIR)/route.odb

# a stage is redone when the content of its inputs changes, not their dates
define pnr_stage
$(PNR_DIR)/$(1).sum: $$($(1)_inputs) flow/$(1).tcl flow/settings.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) $(SDC) $$(wildcard $(FLOW_HOOKS)/$(1).tcl) FORCE
	@mkdir -p $(PNR_DIR)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@$(if $(strip $(SCAN_OUT_HOLD)$(FLOW_PLACE_BLOCKAGES)$(FLOW_RING_SPACING)),echo "SCAN_OUT_HOLD $(SCAN_OUT_HOLD) FLOW_PLACE_BLOCKAGES $(FLOW_PLACE_BLOCKAGES)$(if $(FLOW_RING_SPACING), FLOW_RING_SPACING $(FLOW_RING_SPACING))" >> $$@.new,true)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sum
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	$$(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; rm -f $$@; exit 1; }; \
	echo "stage $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(PNR_DIR)/$(1).time

$(subst _,-,$(1)): $(PNR_DIR)/$(1).odb
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

# Empty recipes, so that make reads the dates of these files again after their
# stage. They name the files by path rather than by the variables, which the
# checks of an ECO's layout set to the ECO's files, whose own rules stand in
# flow/eco.mk.
$(PNR_DIR)/place.def $(PNR_DIR)/place.v: $(PNR_DIR)/place.odb ;
$(PNR_DIR)/scan_stitch.v $(PNR_DIR)/scan_chains.txt: $(PNR_DIR)/scan_stitch.odb ;
$(PNR_DIR)/route.def $(PNR_DIR)/route.spef: $(PNR_DIR)/route.odb ;
$(PNR_DIR)/finish.def $(PNR_DIR)/finish.v: $(PNR_DIR)/finish.odb ;

# the layout with the kit's cells, pads, bond pads, memories and seal ring, then
# the fill of the front end and of the metal that the router leaves short
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

gds: $(GDS)

$(GDS): $(FINAL_DEF) flow/gds.py flow/fill_front.py
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(FINAL_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
		-rd width=$$side -rd height=$$side -rd output=$(abspath $(PNR_DIR))/seal_ring.gds > $(PNR_DIR)/seal_ring.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/seal_ring.log; exit 1; }
	klayout -zz -r flow/gds.py -rd final_def=$(FINAL_DEF) -rd seal_gds=$(PNR_DIR)/seal_ring.gds -rd output=$(PNR_DIR)/merged.gds \
		> $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; rm -f $(PNR_DIR)/merged.gds; exit 1; }
	klayout -zz -r flow/fill_front.py -rd input=$(PNR_DIR)/merged.gds -rd output=$(basename $@).new.gds $(FILL_FRONT_ARGS) \
		> $(PNR_DIR)/fill_front.log 2>&1 || { tail -20 $(PNR_DIR)/fill_front.log; rm -f $(basename $@).new.gds; exit 1; }
	mv $(basename $@).new.gds $@
	grep -h "^gds\|^fill" $(PNR_DIR)/gds.log $(PNR_DIR)/fill_front.log

# skew, insertion delay, tree and hold buffers of each clock, in every mode at
# both corners, one report per domain, on the final layout with its fill and
# sign-off's extraction of it
CLOCK_DIR ?= $(BUILD)/clock
CLOCK_SDC_DIR ?= constraints
CLOCK_WORK = $(CLOCK_DIR)/work
CLOCK_DOMAINS := clk_core clk_adc clk_spi
CLOCK_MODES := func bist shift
CLOCK_CORNERS := slow fast
clock_report = CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(3) CLOCK_MODE=$(4) CLOCK_CORNER=$(5) \
	CLOCK_LIBS="$(if $(filter slow,$(5)),$(LIB_SLOW),$(LIB_FAST))" CLOCK_SECTIONS=$(6) CLOCK_LEFS="$(FLOW_LEFS)" \
	openroad -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/clock_report.tcl
clock_logs = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_WORK)/$(mode)_$(corner).log))

# The capacitance is scaled 1.12 at the slow corner and 0.88 at the fast one,
# as sign-off scales it. This extraction, unlike the router's, gives the port
# nets no parasitics, since they have no wire.
clock-report: $(FINAL_DEF)
	@rm -rf $(CLOCK_WORK); mkdir -p $(CLOCK_WORK) $(CLOCK_DIR)
	EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$(CLOCK_WORK)/final.spef \
		openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/eco_extract.tcl > $(CLOCK_WORK)/extract.log 2>&1 \
		&& grep -q '^\*C_UNIT 1 PF$$' $(CLOCK_WORK)/final.spef || { tail -20 $(CLOCK_WORK)/extract.log; echo "error: no extraction of $(FINAL_DEF)"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(CLOCK_WORK)/final.spef > $(CLOCK_WORK)/final_slow.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(CLOCK_WORK)/final.spef > $(CLOCK_WORK)/final_fast.spef
	@status=0; \
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),\
	$(call clock_report,$(FINAL_DEF),$(CLOCK_WORK)/final_$(corner).spef,$(CLOCK_SDC_DIR)/$(mode).sdc,$(mode),$(corner),$(CLOCK_WORK)) \
		> $(CLOCK_WORK)/$(mode)_$(corner).log 2>&1 || status=1;)) \
	for domain in $(CLOCK_DOMAINS); do \
		cat $(CLOCK_WORK)/$$domain.layout $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_WORK)/$$domain.$(mode).$(corner))) \
			> $(CLOCK_DIR)/$$domain.rpt || status=1; \
	done; \
	grep -hi "^clk_\|^all\|^clock report\|^error" $(clock_logs) | awk '!seen[$$0]++'; \
	exit $$status

SCAN_ORDER := $(PNR_DIR)/scan_chains.txt
CHAINS_DIR := $(BUILD)/chains
check_floorplan = CHECK_DEF=$(1) CHECK_SCAN_ORDER=$(SCAN_ORDER) \
	openroad -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/place.odb
	$(call check_floorplan,$(PLACED_DEF))

# the same rules on the final layout, whose chains pass through the hold buffers of routing
check-chains: $(FINAL_DEF)
	@mkdir -p $(CHAINS_DIR)
	$(call check_floorplan,$(FINAL_DEF)) > $(CHAINS_DIR)/final.log 2>&1; status=$$?; \
	grep "^chain\|^spares\|^scan order\|^fail\|^floorplan check\|rror" $(CHAINS_DIR)/final.log; exit $$status

# a chain without its lockup latch, two flops swapped in a chain, an inverted
# scan input, an inverted scan enable and a scan output held by bist_en rather
# than test_mode, each made from the final layout, must be refused
test-chains: $(FINAL_DEF)
	@mkdir -p $(CHAINS_DIR)
	CHAIN_DEF=$(FINAL_DEF) BAD_DEF=$(CHAINS_DIR)/no_lockup.def \
		openroad -exit -no_init -no_splash tests/chains/drop_lockup.tcl > $(CHAINS_DIR)/no_lockup_write.log 2>&1
	$(call check_floorplan,$(CHAINS_DIR)/no_lockup.def) > $(CHAINS_DIR)/no_lockup.log 2>&1; test $$? -eq 1
	grep -q "^fail: chain 0 changes from adc_clk to clk_core at .* without a lockup latch" $(CHAINS_DIR)/no_lockup.log
	CHAIN_DEF=$(FINAL_DEF) CHAIN_ORDER=$(SCAN_ORDER) BAD_DEF=$(CHAINS_DIR)/swapped.def \
		openroad -exit -no_init -no_splash tests/chains/swap_flops.tcl > $(CHAINS_DIR)/swapped_write.log 2>&1
	$(call check_floorplan,$(CHAINS_DIR)/swapped.def) > $(CHAINS_DIR)/swapped.log 2>&1; test $$? -eq 1
	grep -q "^fail: chain 2 leaves placement order at " $(CHAINS_DIR)/swapped.log
	grep -q "^fail: chain 2 holds .* at position 300, where the stitch put " $(CHAINS_DIR)/swapped.log
	! grep -q "forks or breaks\|the chains hold" $(CHAINS_DIR)/swapped.log
	CHAIN_DEF=$(FINAL_DEF) CHAIN_ORDER=$(SCAN_ORDER) BAD_DEF=$(CHAINS_DIR)/inverted.def \
		openroad -exit -no_init -no_splash tests/chains/invert_scan.tcl > $(CHAINS_DIR)/inverted_write.log 2>&1
	$(call check_floorplan,$(CHAINS_DIR)/inverted.def) > $(CHAINS_DIR)/inverted.log 2>&1; test $$? -eq 1
	grep -q "^fail: chain 3 arrives inverted at " $(CHAINS_DIR)/inverted.log
	CHAIN_DEF=$(FINAL_DEF) CHAIN_ORDER=$(SCAN_ORDER) BAD_DEF=$(CHAINS_DIR)/inverted_enable.def \
		openroad -exit -no_init -no_splash tests/chains/invert_scan_en.tcl > $(CHAINS_DIR)/inverted_enable_write.log 2>&1
	$(call check_floorplan,$(CHAINS_DIR)/inverted_enable.def) > $(CHAINS_DIR)/inverted_enable.log 2>&1; test $$? -eq 1
	grep -q "^fail: scan_en reaches 1 scan enables inverted$$" $(CHAINS_DIR)/inverted_enable.log
	CHAIN_DEF=$(FINAL_DEF) BAD_DEF=$(CHAINS_DIR)/hold_elsewhere.def \
		openroad -exit -no_init -no_splash tests/chains/move_hold_input.tcl > $(CHAINS_DIR)/hold_elsewhere_write.log 2>&1
	$(call check_floorplan,$(CHAINS_DIR)/hold_elsewhere.def) > $(CHAINS_DIR)/hold_elsewhere.log 2>&1; test $$? -eq 1
	grep -q "^fail: chain 0 passes the and gate scan_out_hold_0 before u_pad_scan_out_0, whose other input is not test_mode" \
		$(CHAINS_DIR)/hold_elsewhere.log
	! grep -q "forks or breaks\|does not end" $(CHAINS_DIR)/hold_elsewhere.log

# a floorplan that breaks the rules and a clock tree that is skewed must be refused
test-flow:
	@mkdir -p $(PNR_DIR)
	! CHECK_DEF=tests/flow/bad_floorplan.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(PNR_DIR)/bad_floorplan.log 2>&1
	grep -q "turned to R90" $(PNR_DIR)/bad_floorplan.log
	@mkdir -p $(BUILD)/clock/test
	! $(call clock_report,tests/flow/skewed_clock.def,,tests/flow/skewed_clock.sdc,func,slow,$(BUILD)/clock/test) \
		> $(BUILD)/clock/test/skewed_clock.log 2>&1
	grep -q "^clk_core func slow: skew .*FAIL" $(BUILD)/clock/test/skewed_clock.log
	grep -q "^all: hold buffers .*FAIL" $(BUILD)/clock/test/skewed_clock.log

pictures: $(PNR_DIR)/route.odb
	for stage in floorplan global_place place route; do \
		PICTURE_DEF=$(PNR_DIR)/$$stage.def PICTURE_PNG=$(abspath $(PNR_DIR))/$$stage.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(PNR_DIR)/picture_$$stage.log 2>&1 || exit 1; \
	done

FORCE:
