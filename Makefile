TOP := tulear_rx
BUILD := build

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_TYPES := 256x16 256x32 256x64 64x64

TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
SRAM_LEF := $(foreach type,$(SRAM_TYPES),$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(type)_c2_bm_bist.lef)

# liberty by corner: cells first, then pads, then macros
LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach type,$(SRAM_TYPES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(type)_c2_bm_bist_slow_1p08V_125C.lib)
LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach type,$(SRAM_TYPES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(type)_c2_bm_bist_typ_1p20V_25C.lib)
LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
	$(foreach type,$(SRAM_TYPES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(type)_c2_bm_bist_fast_1p32V_m55C.lib)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

SIGNOFF := signoff/$(TOP).toml
SIGNOFF_CORES ?= 4
# --record for a run whose figures go into runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all ci signoff signoff-function signoff-early

all: synth

# the flow first, since the tools' rules name its outputs as prerequisites
include flow/flow.mk
include tools/tools.mk

ci:
	.ci/run

signoff-function:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --early $(PLACED_DEF)

# the layout that sign-off judges, and the project's own checks on it
LAYOUT_DEF ?= $(shell sed -n 's/^def = "\(.*\)"/\1/p' $(SIGNOFF))
SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)
TECH_LEF_FLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
PROJECT_CHECKS := xcheck scan-shift bist-fault clock-report em-check utilization pad-list pad-antenna check-chains
LAYOUT_TARGET := gds

.PHONY: em-check utilization pad-list pad-antenna antenna-decks antenna-kit antenna-strict project-checks test-em test-utilization test-pads test-antenna test-checks

em-check:
	python3 scripts/em_check.py $(SIGNOFF_DIR) --lef $(TECH_LEF_FLOW) --def $(LAYOUT_DEF)

UTILIZATION_LOG ?= $(BUILD)/utilization.log

utilization:
	@mkdir -p $(dir $(UTILIZATION_LOG))
	UTILIZATION_DEF=$(LAYOUT_DEF) openroad -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/utilization.tcl \
		> $(UTILIZATION_LOG) 2>&1; status=$$?; grep '^utilization' $(UTILIZATION_LOG); exit $$status

# the pad and bonding lists, held to the committed bonding list
PAD_DIR := $(BUILD)/pads
pad_list = PAD_DEF=$(1) PAD_DIR=$(2) PAD_BONDING_DOC=$(3) openroad -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/pad_list.tcl

pad-list:
	@mkdir -p $(PAD_DIR)
	$(call pad_list,$(LAYOUT_DEF),$(PAD_DIR),doc/bonding_list.rst) > $(PAD_DIR)/pad_list.log 2>&1; \
		status=$$?; grep '^pad_list' $(PAD_DIR)/pad_list.log; exit $$status

.PHONY: bonding-list
bonding-list:
	@mkdir -p $(PAD_DIR)
	$(call pad_list,$(LAYOUT_DEF),$(PAD_DIR),) > $(PAD_DIR)/pad_list.log 2>&1; \
		status=$$?; grep '^pad_list' $(PAD_DIR)/pad_list.log; exit $$status
	cp $(PAD_DIR)/bonding_list.rst doc/bonding_list.rst

# output pads' inputs, whose gates the pad abstracts leave out of the router's
# antenna check
ANTENNA_DIR := $(BUILD)/antenna
IO_LEF_FLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef

pad-antenna:
	@mkdir -p $(ANTENNA_DIR)
	ANTENNA_DEF=$(LAYOUT_DEF) ANTENNA_DIR=$(ANTENNA_DIR) openroad -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/pad_antenna.tcl \
		> $(ANTENNA_DIR)/pad_antenna.log 2>&1; status=$$?; grep '^pad_antenna' $(ANTENNA_DIR)/pad_antenna.log; exit $$status

# the kit's antenna deck on the GDS, and the stricter reading of it in which a
# driver's diffusion protects only the metal from the layer that joins it up;
# each takes over an hour, so they run side by side under make -j 2
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

ANTENNA_GDS ?= $(GDS)

antenna-decks: antenna-kit antenna-strict
	python3 scripts/antenna_markers.py --def $(LAYOUT_DEF) --lef $(IO_LEF_FLOW) $(ANTENNA_DIR)/kit/*.lyrdb $(ANTENNA_DIR)/strict.lyrdb

# the deck's runner exits 1 on markers, which the list above then shows
ANTENNA_THREADS ?= 4

antenna-kit: $(ANTENNA_GDS)
	rm -rf $(ANTENNA_DIR)/kit
	mkdir -p $(ANTENNA_DIR)
	python3 $(KIT_DRC)/run_drc.py --path=$(ANTENNA_GDS) --topcell=$(TOP) --antenna_only --density_thr=$(ANTENNA_THREADS) --run_dir=$(abspath $(ANTENNA_DIR))/kit \
		> $(ANTENNA_DIR)/kit.log 2>&1 || grep -q "Violations were detected" $(ANTENNA_DIR)/kit.log || { tail -20 $(ANTENNA_DIR)/kit.log; exit 2; }

antenna-strict: $(ANTENNA_GDS)
	rm -f $(ANTENNA_DIR)/strict.lyrdb
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $(KIT_DRC)/rule_decks/antenna.drc > $(ANTENNA_DIR)/strict.drc
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=$(TOP) -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(ANTENNA_DIR))/strict.lyrdb \
		> $(ANTENNA_DIR)/strict.log 2>&1 || { tail -20 $(ANTENNA_DIR)/strict.log; exit 2; }

# The kit's rule TM2.bR on the whole GDS: 5 um of space beside a TopMetal2
# line wider than 5 um over a run of more than 50 um, such as the core ring's.
# The kit's deck, as the sign-off command runs it, reports a narrow line beside
# a wide one but not two wide lines facing each other (the script says how).
TOP_METAL_GDS ?= $(ANTENNA_GDS)
TOP_METAL_CELL ?= $(TOP)

.PHONY: top-metal-spacing test-top-metal-spacing

top-metal-spacing: $(TOP_METAL_GDS)
	python3 scripts/top_metal_spacing.py $(TOP_METAL_GDS) --cell $(TOP_METAL_CELL)

# two lines 10 um wide over 200 um, 3 um apart, must fail; 5 um apart they
# pass, and so do two lines 5 um wide 3 um apart
test-top-metal-spacing:
	rm -rf $(BUILD)/top_metal_test
	mkdir -p $(BUILD)/top_metal_test
	python3 tests/drc/top_metal_lines.py $(BUILD)/top_metal_test
	python3 scripts/top_metal_spacing.py $(BUILD)/top_metal_test/close.gds --cell lines > $(BUILD)/top_metal_test/close.log; \
		test $$? -eq 1
	grep -q "^top_metal_spacing: TM2.bR space 3.000 um" $(BUILD)/top_metal_test/close.log
	grep -q "^top_metal_spacing: FAIL, 1 markers" $(BUILD)/top_metal_test/close.log
	python3 scripts/top_metal_spacing.py $(BUILD)/top_metal_test/apart.gds --cell lines
	python3 scripts/top_metal_spacing.py $(BUILD)/top_metal_test/narrow.gds --cell lines
	python3 scripts/top_metal_spacing.py $(BUILD)/top_metal_test/close.gds --cell rings > $(BUILD)/top_metal_test/no_cell.log; \
		test $$? -eq 2

# every check runs, and any failure fails the whole; the scan shift runs on
# the final netlist
project-checks:
	$(MAKE) -k $(PROJECT_CHECKS) SCAN_NETLIST=$(FINAL_NETLIST)

# Release 2.0 from synthesis to the GDS with its spares, then its sign-off
# beside the kit's antenna decks on its GDS, then the project's checks on its
# layout.
signoff:
	status=0; \
	$(MAKE) low-power-spares-gds || status=1; \
	$(MAKE) -k -j 2 -Oline low-power-signoff low-power-antenna-decks || status=1; \
	$(MAKE) low-power-project-checks || status=1; \
	exit $$status

# Release 1.0.1's layout, the ECO of 1.1 on it, the spares of 1.2 on that and
# the metal-only ECO of 1.3 on the spares, then the sign-off and the project's
# checks of each. Sign-off judges two layouts side by side, each with
# ECO_SIGNOFF_CORES, while the kit's antenna decks read the GDS of 1.1, 1.2
# and 1.3. The other project checks follow one layout at a time, since they
# share the simulator's build folders.
ECO_SIGNOFF_CORES ?= 6
ANTENNA_LANE_THREADS ?= 2

.PHONY: signoff-1x signoff-first signoff-second antenna-releases

# The bench of 1.x compares with the expected outputs of the reference model of
# 1.x, and the test cases hold those of 2.0, so the chain runs in a clone at
# d360098 and stops here when the two differ.
CASES_1X := $(BUILD)/cases_1x

.PHONY: cases-1x
cases-1x:
	rm -rf $(CASES_1X) && python3 -m model.generate --release 1.x --out $(CASES_1X) > /dev/null
	for file in $(CASES_1X)/*/*.hex; do cmp -s $$file tests/cases/$${file#$(CASES_1X)/} || \
		{ echo "error: tests/cases hold the expected outputs of release 2.0, not those of 1.x; run the 1.x chain at d360098"; exit 1; }; done

signoff-1x: cases-1x $(LAYOUT_TARGET)
	status=0; \
	$(MAKE) eco-gds spares-gds metal-eco-gds || status=1; \
	$(MAKE) -k -j 3 -Oline signoff-first signoff-second antenna-releases SIGNOFF_CORES=$(ECO_SIGNOFF_CORES) || status=1; \
	for checks in project-checks eco-project-checks spares-project-checks polarity-project-checks; do \
		$(MAKE) $$checks || status=1; \
	done; \
	exit $$status

# The layouts stand by now, so the lanes call the sign-off command and the
# decks without make's prerequisites, which two lanes would otherwise check
# at the same time.
signoff-first:
	status=0; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SPARES_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

signoff-second:
	status=0; \
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(POLARITY_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# both decks of a layout side by side, the layouts one after the other
antenna-releases:
	status=0; \
	$(MAKE) -j 2 -o $(ECO_GDS) antenna-decks $(ECO_LAYOUT) ANTENNA_THREADS=$(ANTENNA_LANE_THREADS) || status=1; \
	$(MAKE) -j 2 -o $(SPARES_GDS) antenna-decks $(SPARES_LAYOUT) ANTENNA_THREADS=$(ANTENNA_LANE_THREADS) || status=1; \
	$(MAKE) -j 2 -o $(POLARITY_GDS) antenna-decks $(POLARITY_LAYOUT) ANTENNA_THREADS=$(ANTENNA_LANE_THREADS) || status=1; \
	exit $$status

# each check must refuse its bad input
test-em:
	@mkdir -p $(BUILD)
	python3 scripts/em_check.py tests/em/pass --lef $(TECH_LEF_FLOW) --def tests/em/grid.def --nets VDD
	python3 scripts/em_check.py tests/em/fail --lef $(TECH_LEF_FLOW) --def tests/em/grid.def --nets VDD > $(BUILD)/em_fail.log; test $$? -eq 1
	grep -q "Metal1 .*EXCEEDS" $(BUILD)/em_fail.log
	python3 scripts/em_check.py tests/em/garbled --lef $(TECH_LEF_FLOW) --def tests/em/grid.def --nets VDD > $(BUILD)/em_garbled.log; test $$? -eq 2
	python3 scripts/em_check.py tests/em/missing --lef $(TECH_LEF_FLOW) --def tests/em/grid.def --nets VDD > $(BUILD)/em_missing.log; test $$? -eq 2

test-utilization:
	@mkdir -p $(BUILD)
	UTILIZATION_DEF=tests/utilization/crowded.def openroad -exit -no_init -no_splash scripts/utilization.tcl > $(BUILD)/utilization_crowded.log 2>&1; test $$? -eq 1
	grep -q "utilization: FAIL" $(BUILD)/utilization_crowded.log
	UTILIZATION_DEF=tests/utilization/sparse.def openroad -exit -no_init -no_splash scripts/utilization.tcl > $(BUILD)/utilization_sparse.log 2>&1; test $$? -eq 1
	grep -q "utilization: FAIL" $(BUILD)/utilization_sparse.log

test-pads: $(PLACED_DEF)
	@mkdir -p $(PAD_DIR)/bad
	PAD_DEF=$(PLACED_DEF) BAD_DEF=$(PAD_DIR)/bad/swapped.def openroad -exit -no_init -no_splash tests/pads/swap_adc_clk.tcl \
		> $(PAD_DIR)/bad/swap_adc_clk.log 2>&1
	$(call pad_list,$(PAD_DIR)/bad/swapped.def,$(PAD_DIR)/bad,) > $(PAD_DIR)/bad/swapped.log 2>&1; test $$? -eq 1
	grep -q "adc_clk is not in the middle" $(PAD_DIR)/bad/swapped.log
	PAD_DEF=$(PLACED_DEF) BAD_DEF=$(PAD_DIR)/bad/bond_swapped.def openroad -exit -no_init -no_splash tests/pads/swap_bond_pads.tcl \
		> $(PAD_DIR)/bad/swap_bond_pads.log 2>&1
	$(call pad_list,$(PAD_DIR)/bad/bond_swapped.def,$(PAD_DIR)/bad,doc/bonding_list.rst) > $(PAD_DIR)/bad/bond_swapped.log 2>&1; \
		test $$? -eq 1
	grep -q "IO_BOND_u_pad_adc_clk is not in front of u_pad_adc_clk" $(PAD_DIR)/bad/bond_swapped.log
	grep -q "doc/bonding_list.rst differs from" $(PAD_DIR)/bad/bond_swapped.log

# a pad input with almost no gate, and a deck marker on an output pad
test-antenna: $(PLACED_DEF)
	@mkdir -p $(BUILD)/antenna_bad
	ANTENNA_GATE_AREA=0.01 ANTENNA_DEF=$(LAYOUT_DEF) ANTENNA_DIR=$(BUILD)/antenna_bad openroad -exit -no_init -no_splash scripts/pad_antenna.tcl \
		> $(BUILD)/antenna_bad/pad_antenna.log 2>&1; test $$? -eq 1
	grep -q "^pad_antenna: FAIL" $(BUILD)/antenna_bad/pad_antenna.log
	python3 scripts/antenna_markers.py --def $(PLACED_DEF) --lef $(IO_LEF_FLOW) tests/antenna/marker_at_pad.lyrdb \
		> $(BUILD)/antenna_bad/markers.log; test $$? -eq 1
	grep -q "Ant.b_Metal4 at output pad u_pad_bist_done" $(BUILD)/antenna_bad/markers.log

test-checks: test-top-metal-spacing test-xcheck test-scan-shift test-bist-fault test-em test-utilization test-pads test-antenna test-chains test-spares test-irq-delay test-mask-layers test-metal-eco

include flow/handoff.mk
include flow/eco.mk
include flow/spares.mk
include flow/polarity.mk
include flow/mask_checks.mk
include flow/spare_checks.mk
include flow/releases.mk
include flow/pictures.mk
include flow/irq_delay.mk
include flow/low_power.mk
include flow/power.mk
include flow/gating.mk
include flow/power_estimate.mk
include flow/compare.mk
include flow/port_margins.mk
include flow/gates_picture.mk
