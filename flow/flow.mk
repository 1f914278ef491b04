PNR_DIR := $(BUILD)/pnr
PNR_STAGES := floorplan macros scan_replace power_grid global_place scan_stitch place
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
FLOW_HOOKS ?= tools/hooks
PLACED_DEF := $(PNR_DIR)/place.def
PLACED_NETLIST := $(PNR_DIR)/place.v
STITCHED_NETLIST := $(PNR_DIR)/scan_stitch.v

export PNR_DIR PNR_THREADS FLOW_NETLIST FLOW_SDC FLOW_HOOKS

.PHONY: $(subst _,-,$(PNR_STAGES)) check-floorplan test-flow pictures FORCE

# each stage reads the one before it
floorplan_inputs := $(FLOW_NETLIST)
macros_inputs := $(PNR_DIR)/floorplan.odb
scan_replace_inputs := $(PNR_DIR)/macros.odb
power_grid_inputs := $(PNR_DIR)/scan_replace.odb
global_place_inputs := $(PNR_DIR)/power_grid.odb
scan_stitch_inputs := $(PNR_DIR)/global_place.odb
place_inputs := $(PNR_DIR)/scan_stitch.odb

# a stage is redone when the content of its inputs changes, not their dates
define pnr_stage
$(PNR_DIR)/$(1).sum: $$($(1)_inputs) flow/$(1).tcl flow/settings.tcl $(FLOW_SDC) $(SDC) $$(wildcard $(FLOW_HOOKS)/$(1).tcl) FORCE
	@mkdir -p $(PNR_DIR)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sum
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; rm -f $$@; exit 1; }; \
	echo "stage $(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(PNR_DIR)/$(1).time

$(subst _,-,$(1)): $(PNR_DIR)/$(1).odb
endef
$(foreach stage,$(PNR_STAGES),$(eval $(call pnr_stage,$(stage))))

$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/place.odb
$(STITCHED_NETLIST): $(PNR_DIR)/scan_stitch.odb

check-floorplan: $(PNR_DIR)/place.odb
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/check_floorplan.tcl

# a floorplan that breaks the rules must be refused
test-flow:
	@mkdir -p $(PNR_DIR)
	! CHECK_DEF=tests/flow/bad_floorplan.def openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(PNR_DIR)/bad_floorplan.log 2>&1
	grep -q "turned to R90" $(PNR_DIR)/bad_floorplan.log

pictures: $(PNR_DIR)/place.odb
	for stage in floorplan global_place place; do \
		PICTURE_DEF=$(PNR_DIR)/$$stage.def PICTURE_PNG=$(abspath $(PNR_DIR))/$$stage.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(PNR_DIR)/picture_$$stage.log 2>&1 || exit 1; \
	done

FORCE:
