HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# jobs side by side, each on one thread
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1

# The views that sign-off times with: the flow platform's cell Liberty and,
# where the platform has one, its SRAM Liberty, with the kit's pads. The flow
# reads the kit's newer cell Liberty, whose pin capacitance ranges load every
# net more at the late corner, so that the signed-off layout reads 0.261 ns of
# func setup slack at the slow corner with it instead of 0.449 ns.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
handoff_sram_lib = $(firstword $(wildcard $(PLATFORM_LIB)/RM_IHPSG13_1P_$(1)_c2_bm_bist_$(2).lib) \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(1)_c2_bm_bist_$(2).lib)
HANDOFF_LIB_slow_1p08V_125C := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach type,$(SRAM_TYPES),$(call handoff_sram_lib,$(type),slow_1p08V_125C))
HANDOFF_LIB_fast_1p32V_m40C := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach type,$(SRAM_TYPES),$(call handoff_sram_lib,$(type),fast_1p32V_m55C))
HANDOFF_RC_slow_1p08V_125C := max
HANDOFF_RC_fast_1p32V_m40C := min

# sign-off's func setup slack at the slow corner and hold slack at the fast
# one, in ns. Left empty, each is read from the last sign-off report, or else
# from the recorded figures.
HANDOFF_SETUP_SLACK ?=
HANDOFF_HOLD_SLACK ?=
HANDOFF_REPORT ?= $(SIGNOFF_DIR)/report.json
HANDOFF_RECORD ?= runs/signoff.csv
HANDOFF_RECORD_NAME ?= $(TOP)

# the layout and GDS that sign-off judges
LAYOUT_GDS ?= $(shell sed -n 's/^gds = "\(.*\)"/\1/p' $(SIGNOFF))

VIEW := $(HANDOFF_DIR)/$(TOP)
HANDOFF_SPEFS := $(VIEW)_max.spef $(VIEW)_nom.spef $(VIEW)_min.spef
HANDOFF_CLOCKS := $(foreach domain,clk_core clk_adc clk_spi,$(HANDOFF_DIR)/clock/$(domain).rpt)
HANDOFF_VIEWS := $(VIEW).gds $(VIEW).v $(VIEW).pg.v $(VIEW).lef $(HANDOFF_SPEFS) \
	$(foreach mode,$(HANDOFF_MODES),$(VIEW)_$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),$(VIEW)_$(corner).lib) \
	$(HANDOFF_DIR)/bonding_list.csv $(HANDOFF_DIR)/pad_list.csv $(HANDOFF_CLOCKS)

# the spare list of a release with spares, for a later metal-only ECO, and the
# changed masks of a metal-only release
HANDOFF_SPARE_LIST ?=
HANDOFF_VIEWS += $(if $(HANDOFF_SPARE_LIST),$(HANDOFF_DIR)/spare_list.txt)
HANDOFF_MASK_LIST ?=
HANDOFF_VIEWS += $(if $(HANDOFF_MASK_LIST),$(HANDOFF_DIR)/mask_layers.txt)

# a release whose constraints add to the functional mode's, or that has its own
HANDOFF_FUNC_SDC ?= constraints/func.sdc
HANDOFF_SDC_DIR ?= constraints

HANDOFF_OPENROAD = PNR_THREADS=$(HANDOFF_THREADS) openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

# one step: its command, its log and its time
handoff_step = @start=$$(date +%s); \
	$(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }; \
	echo "handoff $(1): $$(( $$(date +%s) - start )) s" | tee $(HANDOFF_WORK)/$(1).time

.PHONY: handoff-release handoff-views handoff-check handoff-readback test-handoff-release

# Every view is built afresh from the final layout, which this target only
# reads. It names none of the flow's files as a prerequisite, so that it can
# never start a layout stage, and the clock report is told the same with -o.
handoff-release:
	@for file in $(LAYOUT_DEF) $(LAYOUT_GDS) $(FINAL_NETLIST) $(FINAL_DEF); do \
		test -s $$file || { echo "handoff: error: no $$file, which make gds builds"; exit 2; }; \
	done
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)
	@date +%s > $(HANDOFF_WORK)/start
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	@$(MAKE) --no-print-directory handoff-check
	@echo "handoff: $$(( $$(date +%s) - $$(cat $(HANDOFF_WORK)/start) )) s in all"

handoff-views: $(HANDOFF_VIEWS)

$(VIEW).gds:
	cp $(LAYOUT_GDS) $@

$(VIEW).v:
	cp $(FINAL_NETLIST) $@

$(VIEW).pg.v $(VIEW).lef $(HANDOFF_SPEFS) &:
	$(call handoff_step,views,HANDOFF_DEF=$(LAYOUT_DEF) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff_views.tcl)

$(VIEW)_%.sdc:
	$(call handoff_step,sdc_$*,HANDOFF_MODE=$* HANDOFF_SDC=$(if $(filter func,$*),$(HANDOFF_FUNC_SDC),$(HANDOFF_SDC_DIR)/$*.sdc) HANDOFF_OUTPUT=$@ \
		HANDOFF_NETLIST=$(FINAL_NETLIST) HANDOFF_LIBS="$(HANDOFF_LIB_slow_1p08V_125C)" $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl)

$(foreach corner,$(HANDOFF_CORNERS),$(VIEW)_$(corner).lib): $(VIEW)_%.lib: $(VIEW)_func.sdc $(HANDOFF_SPEFS)
	$(call handoff_step,liberty_$*,HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIB_$*)" \
		HANDOFF_SPEF=$(VIEW)_$(HANDOFF_RC_$*).spef HANDOFF_SDC=$(VIEW)_func.sdc HANDOFF_NETLIST=$(FINAL_NETLIST) \
		HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_OUTPUT=$@ $(HANDOFF_OPENROAD) flow/handoff_liberty.tcl)

$(HANDOFF_DIR)/bonding_list.csv $(HANDOFF_DIR)/pad_list.csv &:
	$(call handoff_step,pad_list,$(MAKE) --no-print-directory pad-list PNR_THREADS=$(HANDOFF_THREADS))
	cp $(PAD_DIR)/bonding_list.csv $(PAD_DIR)/pad_list.csv $(HANDOFF_DIR)/

$(HANDOFF_DIR)/spare_list.txt:
	cp $(HANDOFF_SPARE_LIST) $@

$(HANDOFF_DIR)/mask_layers.txt:
	grep -q "^mask_layers: PASS" $(HANDOFF_MASK_LIST) || { echo "handoff: error: $(HANDOFF_MASK_LIST) holds no passed mask comparison"; exit 2; }
	cp $(HANDOFF_MASK_LIST) $@

$(HANDOFF_CLOCKS) &:
	$(call handoff_step,clock_report,$(MAKE) --no-print-directory -o $(FINAL_DEF) clock-report \
		CLOCK_DIR=$(HANDOFF_DIR)/clock PNR_THREADS=$(HANDOFF_THREADS))

# each view read back once by the tool that would use it
HANDOFF_TIMING := func_slow func_fast shift_slow bist_slow $(foreach mode,$(HANDOFF_MODES),$(mode)_view) flat_slow flat_fast
HANDOFF_SESSIONS := $(HANDOFF_TIMING) $(foreach corner,$(HANDOFF_CORNERS),model_$(corner)) gds netlist \
	$(if $(HANDOFF_SPARE_LIST),spares)
HANDOFF_SDC_func_slow := $(HANDOFF_FUNC_SDC)
HANDOFF_SDC_func_fast := $(HANDOFF_FUNC_SDC)
HANDOFF_SDC_shift_slow := $(HANDOFF_SDC_DIR)/shift.sdc
HANDOFF_SDC_bist_slow := $(HANDOFF_SDC_DIR)/bist.sdc
HANDOFF_SDC_flat_slow := $(HANDOFF_WORK)/func_flat.sdc
HANDOFF_SDC_flat_fast := $(HANDOFF_WORK)/func_flat.sdc
HANDOFF_SDC_func_view := $(VIEW)_func.sdc
HANDOFF_SDC_shift_view := $(VIEW)_shift.sdc
HANDOFF_SDC_bist_view := $(VIEW)_bist.sdc
handoff_corner = $(if $(filter %_fast,$(1)),fast_1p32V_m40C,slow_1p08V_125C)

handoff_checker = HANDOFF_DIR=$(1) HANDOFF_RESULT=$(2) HANDOFF_SETUP_SLACK=$(3) HANDOFF_REPORT=$(4) HANDOFF_HOLD_SLACK=$(HANDOFF_HOLD_SLACK) \
	HANDOFF_TOP=$(TOP) HANDOFF_RECORD_NAME=$(HANDOFF_RECORD_NAME) HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_VIEWS="$(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS))" \
	HANDOFF_RECORD=$(HANDOFF_RECORD) tclsh flow/handoff_check.tcl

handoff-check:
	@rm -f $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(session).log) $(HANDOFF_DIR)/readback.txt
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-readback
	@$(call handoff_checker,$(HANDOFF_DIR),$(HANDOFF_DIR)/readback.txt,$(HANDOFF_SETUP_SLACK),$(HANDOFF_REPORT))

handoff-readback: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/$(session).log)

# The timing models leave the board's driving cells out and carry the derates.
# Flat timing keeps the derates, and the board reads the models without them.
$(HANDOFF_WORK)/func_flat.sdc: $(VIEW)_func.sdc
	grep -v -E '^(set_driving_cell|current_design) ' $< > $@

$(HANDOFF_WORK)/func_board.sdc: $(VIEW)_func.sdc
	grep -v -E '^(set_driving_cell|set_timing_derate|current_design) ' $< > $@

$(foreach session,$(HANDOFF_TIMING),$(HANDOFF_WORK)/$(session).log): $(HANDOFF_WORK)/%.log: $(HANDOFF_SPEFS) $(HANDOFF_WORK)/func_flat.sdc
	$(call handoff_step,$*,HANDOFF_LABEL=$* HANDOFF_SDC=$(HANDOFF_SDC_$*) \
		HANDOFF_LIBS="$(HANDOFF_LIB_$(call handoff_corner,$*))" HANDOFF_SPEF=$(VIEW)_$(HANDOFF_RC_$(call handoff_corner,$*)).spef \
		HANDOFF_NETLIST=$(VIEW).v HANDOFF_TOP=$(TOP) sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_timing.tcl)

$(HANDOFF_WORK)/model_%.log: $(VIEW)_%.lib $(VIEW).lef $(HANDOFF_WORK)/func_board.sdc
	$(call handoff_step,model_$*,HANDOFF_CORNER=$* HANDOFF_MODEL=$(VIEW)_$*.lib HANDOFF_LEF=$(VIEW).lef \
		HANDOFF_SDC=$(HANDOFF_WORK)/func_board.sdc HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_OPENROAD) flow/handoff_model.tcl)

$(HANDOFF_WORK)/gds.log: $(VIEW).gds
	$(call handoff_step,gds,klayout -zz -r flow/handoff_gds.py -rd gds=$<)

$(HANDOFF_WORK)/spares.log: $(HANDOFF_DIR)/spare_list.txt $(VIEW).v
	$(call handoff_step,spares,python3 flow/handoff_spares.py $< $(VIEW).v)

$(HANDOFF_WORK)/netlist.log: $(VIEW).pg.v
	$(call handoff_step,netlist,HANDOFF_NETLIST=$< $(HANDOFF_OPENROAD) flow/handoff_netlist.tcl)

# a wrong sign-off figure, a sign-off report without the figure, an empty view,
# a fast timing model with the slow corner's delays, as a session with both
# corners loaded would write it, a slow model written without the derates and
# a spare list that names a missing spare and a wrong tie net must each fail
# the check
HANDOFF_BAD := $(BUILD)/handoff_bad

test-handoff-release:
	@test -s $(HANDOFF_DIR)/readback.txt || { echo "test-handoff: error: no hand-off to test; run make handoff"; exit 2; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/empty_view/clock $(HANDOFF_BAD)/empty_view/work
	$(call handoff_checker,$(HANDOFF_DIR),$(HANDOFF_BAD)/wrong_slack.txt,0.400,$(HANDOFF_REPORT)) \
		> $(HANDOFF_BAD)/wrong_slack.log; test $$? -eq 1
	grep -q "disagrees with sign-off's 0.4000 ns" $(HANDOFF_BAD)/wrong_slack.log
	$(call handoff_checker,$(HANDOFF_DIR),$(HANDOFF_BAD)/partial_report.txt,,tests/handoff/partial_report.json) \
		> $(HANDOFF_BAD)/partial_report.log; test $$? -eq 1
	grep -q "cannot read setup_slack_func_slow_1p08V_125C_ns" $(HANDOFF_BAD)/partial_report.log
	for view in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) $(patsubst $(HANDOFF_DIR)/%,%,$(wildcard $(HANDOFF_WORK)/*.log)); do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/empty_view/$$view; \
	done
	rm $(HANDOFF_BAD)/empty_view/$(TOP).lef
	touch $(HANDOFF_BAD)/empty_view/$(TOP).lef
	$(call handoff_checker,$(HANDOFF_BAD)/empty_view,$(HANDOFF_BAD)/empty_view.txt,,$(HANDOFF_REPORT)) \
		> $(HANDOFF_BAD)/empty_view.log; test $$? -eq 1
	grep -q "$(TOP).lef is empty" $(HANDOFF_BAD)/empty_view.log
	mkdir -p $(HANDOFF_BAD)/slow_in_fast/clock $(HANDOFF_BAD)/slow_in_fast/work
	for view in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) $(patsubst $(HANDOFF_DIR)/%,%,$(wildcard $(HANDOFF_WORK)/*.log)); do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/slow_in_fast/$$view; \
	done
	rm $(HANDOFF_BAD)/slow_in_fast/work/model_fast_1p32V_m40C.log
	HANDOFF_CORNER=fast_1p32V_m40C HANDOFF_MODEL=$(VIEW)_slow_1p08V_125C.lib HANDOFF_LEF=$(VIEW).lef \
		HANDOFF_SDC=$(HANDOFF_WORK)/func_board.sdc HANDOFF_WORK=$(HANDOFF_BAD)/slow_in_fast/work \
		$(HANDOFF_OPENROAD) flow/handoff_model.tcl > $(HANDOFF_BAD)/slow_in_fast/work/model_fast_1p32V_m40C.log 2>&1
	$(call handoff_checker,$(HANDOFF_BAD)/slow_in_fast,$(HANDOFF_BAD)/slow_in_fast.txt,,$(HANDOFF_REPORT)) \
		> $(HANDOFF_BAD)/slow_in_fast.log; test $$? -eq 1
	grep -q "the fast_1p32V_m40C model gives adc_data\[[0-9]*\] slack" $(HANDOFF_BAD)/slow_in_fast.log
	mkdir -p $(HANDOFF_BAD)/no_derate/clock $(HANDOFF_BAD)/no_derate/work
	for view in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) $(patsubst $(HANDOFF_DIR)/%,%,$(wildcard $(HANDOFF_WORK)/*.log)); do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/no_derate/$$view; \
	done
	rm $(HANDOFF_BAD)/no_derate/$(TOP)_slow_1p08V_125C.lib $(HANDOFF_BAD)/no_derate/work/model_slow_1p08V_125C.log \
		$(HANDOFF_BAD)/no_derate/work/liberty_slow_1p08V_125C.log
	grep -v '^set_timing_derate ' $(VIEW)_func.sdc > $(HANDOFF_BAD)/no_derate/work/func_no_derate.sdc
	HANDOFF_CORNER=slow_1p08V_125C HANDOFF_LIBS="$(HANDOFF_LIB_slow_1p08V_125C)" HANDOFF_SPEF=$(VIEW)_max.spef \
		HANDOFF_SDC=$(HANDOFF_BAD)/no_derate/work/func_no_derate.sdc HANDOFF_NETLIST=$(FINAL_NETLIST) \
		HANDOFF_WORK=$(HANDOFF_BAD)/no_derate/work HANDOFF_OUTPUT=$(HANDOFF_BAD)/no_derate/$(TOP)_slow_1p08V_125C.lib \
		$(HANDOFF_OPENROAD) flow/handoff_liberty.tcl > $(HANDOFF_BAD)/no_derate/work/liberty_slow_1p08V_125C.log 2>&1
	HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODEL=$(HANDOFF_BAD)/no_derate/$(TOP)_slow_1p08V_125C.lib HANDOFF_LEF=$(VIEW).lef \
		HANDOFF_SDC=$(HANDOFF_WORK)/func_board.sdc HANDOFF_WORK=$(HANDOFF_BAD)/no_derate/work \
		$(HANDOFF_OPENROAD) flow/handoff_model.tcl > $(HANDOFF_BAD)/no_derate/work/model_slow_1p08V_125C.log 2>&1
	$(call handoff_checker,$(HANDOFF_BAD)/no_derate,$(HANDOFF_BAD)/no_derate.txt,,$(HANDOFF_REPORT)) \
		> $(HANDOFF_BAD)/no_derate.log; test $$? -eq 1
	grep -q "the slow_1p08V_125C model gives .* flat timing with the derates" $(HANDOFF_BAD)/no_derate.log
	if [ -n "$(HANDOFF_SPARE_LIST)" ]; then \
		sed 's/^spare_c00_dff0 /spare_c00_dffx /; s/^\(spare_c01_nand .*\) A=\S*/\1 A=spare_c01_lo2/' $(HANDOFF_DIR)/spare_list.txt \
			> $(HANDOFF_BAD)/spare_list.txt; \
		python3 flow/handoff_spares.py $(HANDOFF_BAD)/spare_list.txt $(VIEW).v > $(HANDOFF_BAD)/spares.log; test $$? -eq 1 \
		&& grep -q "spare_c00_dffx (sg13g2_sdfrbpq_1) is not in" $(HANDOFF_BAD)/spares.log \
		&& grep -q "spare_c01_nand A is on spare_c01_lo[01] in the netlist, spare_c01_lo2 in the list" $(HANDOFF_BAD)/spares.log; \
	fi

# Sign-off's worst func setup path at the slow corner and its worst func hold
# path at the fast one, each timed in sign-off's session, in the flow's, and in
# sessions that change one view at a time, to show where the two part. It reads
# the hand-off's parasitics.
CORRELATE_DIR := $(BUILD)/correlation
CORRELATE_CHECKS := setup hold
CORRELATE_SESSIONS := signoff flow_liberty no_ranges sram_liberty nominal_rc flow_rc flow_views flow
correlate_corner_setup := slow_1p08V_125C
correlate_corner_hold := fast_1p32V_m40C
correlate_rc_setup := max
correlate_rc_hold := min
correlate_delay_setup := max
correlate_delay_hold := min
correlate_flow_libs_setup := $(LIB_SLOW)
correlate_flow_libs_hold := $(LIB_FAST)

# the views of each session for a check, the flow's cell Liberty without its
# pin capacitance ranges in a run-time copy
correlate_signoff_libs = $(HANDOFF_LIB_$(correlate_corner_$(1)))
correlate_flow_rest = $(wordlist 2,$(words $(correlate_flow_libs_$(1))),$(correlate_flow_libs_$(1)))
correlate_libs_signoff = $(call correlate_signoff_libs,$(1))
correlate_spef_signoff = $(VIEW)_$(correlate_rc_$(1)).spef
correlate_libs_flow_liberty = $(correlate_flow_libs_$(1))
correlate_spef_flow_liberty = $(VIEW)_$(correlate_rc_$(1)).spef
correlate_libs_no_ranges = $(CORRELATE_DIR)/$(1)/stdcell_no_ranges.lib $(call correlate_flow_rest,$(1))
correlate_spef_no_ranges = $(VIEW)_$(correlate_rc_$(1)).spef
correlate_libs_sram_liberty = $(firstword $(call correlate_signoff_libs,$(1))) $(call correlate_flow_rest,$(1))
correlate_spef_sram_liberty = $(VIEW)_$(correlate_rc_$(1)).spef
correlate_libs_nominal_rc = $(call correlate_signoff_libs,$(1))
correlate_spef_nominal_rc = $(VIEW)_nom.spef
correlate_libs_flow_rc = $(call correlate_signoff_libs,$(1))
correlate_spef_flow_rc = $(ROUTED_SPEF)
correlate_libs_flow_views = $(correlate_flow_libs_$(1))
correlate_spef_flow_views = $(ROUTED_SPEF)

.PHONY: correlation

correlation:
	@test -s $(VIEW)_max.spef || { echo "correlation: error: no hand-off parasitics; run make handoff"; exit 2; }
	rm -rf $(CORRELATE_DIR)
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) $(foreach check,$(CORRELATE_CHECKS),$(CORRELATE_DIR)/$(check).txt)

define correlate_check
$(CORRELATE_DIR)/$(1)/path.txt:
	mkdir -p $$(@D)
	CORRELATE_LABEL=signoff CORRELATE_DELAY=$(correlate_delay_$(1)) CORRELATE_LIBS="$(call correlate_libs_signoff,$(1))" \
		CORRELATE_SPEF=$(call correlate_spef_signoff,$(1)) CORRELATE_NETLIST=$(FINAL_NETLIST) CORRELATE_TOP=$(TOP) \
		sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/correlate_sta.tcl > $(CORRELATE_DIR)/$(1)/signoff.log 2>&1
	grep -m1 '^correlate signoff worst ' $(CORRELATE_DIR)/$(1)/signoff.log > $$@
	sed '/capacitance_range/d' $(firstword $(correlate_flow_libs_$(1))) > $(CORRELATE_DIR)/$(1)/stdcell_no_ranges.lib

$(foreach session,$(filter-out signoff flow,$(CORRELATE_SESSIONS)),$(CORRELATE_DIR)/$(1)/$(session).log): $(CORRELATE_DIR)/$(1)/%.log: $(CORRELATE_DIR)/$(1)/path.txt
	CORRELATE_LABEL=$$* CORRELATE_DELAY=$(correlate_delay_$(1)) CORRELATE_LIBS="$$(call correlate_libs_$$*,$(1))" \
		CORRELATE_SPEF=$$(call correlate_spef_$$*,$(1)) CORRELATE_NETLIST=$(FINAL_NETLIST) CORRELATE_TOP=$(TOP) \
		CORRELATE_PATH=$$< sta -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/correlate_sta.tcl > $$@ 2>&1

$(CORRELATE_DIR)/$(1)/flow.log: $(CORRELATE_DIR)/$(1)/path.txt
	CORRELATE_LABEL=flow CORRELATE_DELAY=$(correlate_delay_$(1)) CORRELATE_SCENE=func_$(firstword $(subst _, ,$(correlate_corner_$(1)))) \
		CORRELATE_PATH=$$< $(PNR) flow/correlate_flow.tcl > $$@ 2>&1

$(CORRELATE_DIR)/$(1).txt: $(foreach session,$(filter-out signoff,$(CORRELATE_SESSIONS)),$(CORRELATE_DIR)/$(1)/$(session).log)
	CORRELATE_SESSIONS="$(foreach session,$(CORRELATE_SESSIONS),$(session) $(CORRELATE_DIR)/$(1)/$(session).log)" \
		CORRELATE_OUTPUT=$$@ CORRELATE_TITLE="func $(1) at $(correlate_corner_$(1))" tclsh flow/correlate_table.tcl
endef
$(foreach check,$(CORRELATE_CHECKS),$(eval $(call correlate_check,$(check))))
