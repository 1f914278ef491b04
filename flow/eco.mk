# the nested synthesis of the patched copy, which sets SYNTH_DIR, skips these rules
ifeq ($(SYNTH_DIR),$(BUILD)/synth)

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/ovr_irq_*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-src eco-synth eco-bench

# the patched copy of the frozen sources, whose design.json names the copy
eco-src: $(ECO_SRC)/patched.sum

$(ECO_SRC)/patched.sum: $(RTL) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(filter-out FORCE,$^) > $(ECO_DIR)/patched.sum.new
	@if cmp -s $(ECO_DIR)/patched.sum.new $@; then rm $(ECO_DIR)/patched.sum.new; else \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb design.json $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
		sed -i 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json && \
		mv $(ECO_DIR)/patched.sum.new $@ && echo "eco: $(words $(ECO_PATCHES)) patches applied to $(ECO_SRC)"; fi

$(ECO_RTL): $(ECO_SRC)/patched.sum ;

# the project's synthesis on the patched RTL
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/patched.sum $(SDC)
	$(MAKE) --no-print-directory synth RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# the testbench of the patched copy, every run of 1.0.1 and the new one
ECO_BENCH_RUNS ?= workload registers reset_core reset_adc reset_dsp phases limits bist ovr_irq

eco-bench: $(ECO_SRC)/patched.sum
	BENCH_SOURCES=$(ECO_SRC) BENCH_BUILD=$(ECO_DIR)/tb sh tests/bench/run.sh $(ECO_BENCH_RUNS)

# The release's routed database, named by its own paths, since the project
# checks of the ECO's layout are run with the final layout's names set to the
# ECO's files.
ECO_START_DB := $(PNR_DIR)/finish.odb
ECO_START_NETLIST := $(PNR_DIR)/finish.v
ECO_START_ORDER := $(PNR_DIR)/scan_chains.txt

# the cones of the changed registers, against the synthesis of the release
ECO_CONES := $(ECO_DIR)/cones.tcl
ECO_PREFIX := eco_ovr_irq

$(ECO_CONES): $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_START_NETLIST) flow/eco_cones.py
	python3 flow/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) --layout $(ECO_START_NETLIST) \
		--liberty $(firstword $(LIB_SLOW)) --prefix $(ECO_PREFIX) --out $@ > $(ECO_DIR)/cones.log 2>&1 \
		|| { cat $(ECO_DIR)/cones.log; rm -f $@; exit 1; }
	grep -v "^eco_cones: changed\|^eco_cones: new" $(ECO_DIR)/cones.log

# sign-off's views: the platform's cell Liberty, the kit's pads and memories
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO_LIB_SLOW := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(LIB_SLOW))
ECO_LIB_FAST := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter-out %/sg13g2_stdcell_fast_1p32V_m40C.lib,$(LIB_FAST))
ECO_LIB_TYP := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(filter-out %/sg13g2_stdcell_typ_1p20V_25C.lib,$(LIB_TYP))

# the stage on the routed database of the release, redone when its inputs' content changes
ECO_DB := $(ECO_DIR)/eco.odb
ECO_DEF := $(ECO_DIR)/eco.def
ECO_NETLIST := $(ECO_DIR)/eco.v
ECO_GDS := $(ECO_DIR)/$(TOP).gds
ECO_ORDER := $(ECO_DIR)/scan_chains.txt

.PHONY: eco eco-gds

eco: $(ECO_DB)

$(ECO_DIR)/eco.sum: $(ECO_START_DB) $(ECO_CONES) $(ECO_START_ORDER) flow/eco.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/settings.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) FORCE
	@mkdir -p $(ECO_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DB): $(ECO_DIR)/eco.sum
	@echo "stage eco"
	@start=$$(date +%s); \
	PNR_DIR=$(ECO_DIR) ECO_START=$(ECO_START_DB) ECO_PATCH=$(ECO_CONES) ECO_START_ORDER=$(ECO_START_ORDER) \
	LIB_SLOW="$(ECO_LIB_SLOW)" LIB_FAST="$(ECO_LIB_FAST)" \
	$(PNR) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { grep "^eco:" $(ECO_DIR)/eco.log; tail -20 $(ECO_DIR)/eco.log; rm -f $@; exit 1; }; \
	echo "stage eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/eco.time
	grep "^eco:" $(ECO_DIR)/eco.log | grep -v "^eco: swept\|^eco: placed"

$(ECO_DEF) $(ECO_NETLIST) $(ECO_ORDER) $(ECO_DIR)/route.spef: $(ECO_DB) ;

# the layout of the ECO, streamed and filled as the release's
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_DEF) flow/gds.py flow/fill_front.py
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(ECO_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
		-rd width=$$side -rd height=$$side -rd output=$(abspath $(ECO_DIR))/seal_ring.gds > $(ECO_DIR)/seal_ring.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/seal_ring.log; exit 1; }
	klayout -zz -r flow/gds.py -rd final_def=$(ECO_DEF) -rd seal_gds=$(ECO_DIR)/seal_ring.gds -rd output=$(ECO_DIR)/merged.gds \
		> $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; rm -f $(ECO_DIR)/merged.gds; exit 1; }
	klayout -zz -r flow/fill_front.py -rd input=$(ECO_DIR)/merged.gds -rd output=$(basename $@).new.gds \
		> $(ECO_DIR)/fill_front.log 2>&1 || { tail -20 $(ECO_DIR)/fill_front.log; rm -f $(basename $@).new.gds; exit 1; }
	mv $(basename $@).new.gds $@
	grep -h "^gds\|^fill" $(ECO_DIR)/gds.log $(ECO_DIR)/fill_front.log

# sign-off of the ECO's layout and the project's checks on it, with the patched
# RTL in the four-state check and the ECO's chain order in the scan checks
ECO_SIGNOFF := signoff/$(TOP)_ovr_irq.toml
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_ovr_irq
ECO_RTL_PATCH := eco/ovr_irq_rtl.patch
ECO_LAYOUT = SIGNOFF=$(ECO_SIGNOFF) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) FINAL_DEF=$(ECO_DEF) FINAL_NETLIST=$(ECO_NETLIST) \
	ROUTED_SPEF=$(ECO_DIR)/route.spef SCAN_ORDER=$(ECO_ORDER) SCAN_CHAINS=$(ECO_ORDER) \
	PAD_DIR=$(ECO_DIR)/pads ANTENNA_DIR=$(ECO_DIR)/antenna CHAINS_DIR=$(ECO_DIR)/chains CLOCK_DIR=$(ECO_DIR)/clock ANTENNA_GDS=$(ECO_GDS)

.PHONY: eco-signoff eco-signoff-function eco-project-checks eco-xcheck

eco-signoff: $(ECO_GDS)
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

eco-signoff-function: $(ECO_SRC)/patched.sum
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench

eco-xcheck:
	sh tools/xcheck.sh $(ECO_RTL_PATCH)

eco-project-checks: $(ECO_GDS)
	status=0; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	$(MAKE) --no-print-directory -k $(filter-out xcheck,$(PROJECT_CHECKS)) $(ECO_LAYOUT) SCAN_NETLIST=$(ECO_NETLIST) \
		BIST_NETLISTS="$(ECO_SYNTH_NETLIST) $(ECO_NETLIST)" || status=1; \
	exit $$status

endif
