# the nested synthesis of the patched copy, which sets SYNTH_DIR, skips these rules
ifeq ($(SYNTH_DIR),$(BUILD)/synth)

# release 1.3: the interrupt polarity bit, made on the spares of release 1.2
POLARITY_DIR := $(BUILD)/polarity
POLARITY_SRC := $(POLARITY_DIR)/src
POLARITY_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/irq_polarity_*.patch))
POLARITY_RTL := $(addprefix $(POLARITY_SRC)/,$(RTL))
POLARITY_SDC := $(POLARITY_SRC)/constraints/func.sdc
POLARITY_SYNTH_DIR := $(POLARITY_DIR)/synth
POLARITY_SYNTH_NETLIST := $(POLARITY_SYNTH_DIR)/$(TOP).v

.PHONY: polarity-src polarity-synth polarity-bench

# the copy of the frozen sources with the patches of 1.1 and then those of 1.3
polarity-src: $(POLARITY_SRC)/patched.sum

$(POLARITY_SRC)/patched.sum: $(RTL) $(wildcard tb/*.sv) design.json $(SDC) $(POLARITY_PATCHES) FORCE
	@mkdir -p $(POLARITY_DIR)
	@sha256sum $(filter-out FORCE,$^) > $(POLARITY_DIR)/patched.sum.new
	@if cmp -s $(POLARITY_DIR)/patched.sum.new $@; then rm $(POLARITY_DIR)/patched.sum.new; else \
		rm -rf $(POLARITY_SRC) && mkdir -p $(POLARITY_SRC) && cp -r rtl tb constraints design.json $(POLARITY_SRC)/ && \
		for patch in $(POLARITY_PATCHES); do patch -s -p1 -d $(POLARITY_SRC) < $$patch || exit 1; done && \
		sed -i 's#"\(rtl\|tb\)/#"$(POLARITY_SRC)/\1/#g' $(POLARITY_SRC)/design.json && \
		mv $(POLARITY_DIR)/patched.sum.new $@ && echo "polarity: $(words $(POLARITY_PATCHES)) patches applied to $(POLARITY_SRC)"; fi

$(POLARITY_RTL) $(POLARITY_SDC): $(POLARITY_SRC)/patched.sum ;

polarity-synth: $(POLARITY_SYNTH_NETLIST)

$(POLARITY_SYNTH_NETLIST): $(POLARITY_SRC)/patched.sum $(SDC)
	$(MAKE) --no-print-directory synth RTL="$(POLARITY_RTL)" SYNTH_DIR=$(POLARITY_SYNTH_DIR)

POLARITY_BENCH_RUNS ?= workload registers reset_core reset_adc reset_dsp phases limits bist ovr_irq irq_polarity

polarity-bench: $(POLARITY_SRC)/patched.sum
	BENCH_SOURCES=$(POLARITY_SRC) BENCH_BUILD=$(POLARITY_DIR)/tb sh tests/bench/run.sh $(POLARITY_BENCH_RUNS)

# The cones of the changed registers against the synthesis of release 1.1,
# whose function 1.2 keeps. The metal-only stage maps them onto spares by the
# plan in eco/ and checks that the plan covers every changed endpoint.
POLARITY_CONES_LOG := $(POLARITY_DIR)/cones.log

$(POLARITY_CONES_LOG): $(POLARITY_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(SPARES_NETLIST) flow/eco_cones.py
	python3 flow/eco_cones.py --old $(ECO_SYNTH_NETLIST) --new $(POLARITY_SYNTH_NETLIST) --layout $(SPARES_NETLIST) \
		--liberty $(firstword $(LIB_SLOW)) --prefix irq_polarity --out $(POLARITY_DIR)/cones.tcl > $@.new 2>&1 \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	grep "^eco_cones: " $@ | grep -v "^eco_cones: swept"

# the metal-only stage on the routed database of release 1.2
POLARITY_PLAN := eco/irq_polarity_spares.tcl
POLARITY_DB := $(POLARITY_DIR)/metal_eco.odb
POLARITY_DEF := $(POLARITY_DIR)/metal_eco.def
POLARITY_NETLIST := $(POLARITY_DIR)/metal_eco.v
POLARITY_ORDER := $(POLARITY_DIR)/scan_chains.txt
POLARITY_LIST := $(POLARITY_DIR)/spare_list.txt
POLARITY_GDS := $(POLARITY_DIR)/$(TOP).gds

.PHONY: metal-eco metal-eco-gds

metal-eco: $(POLARITY_DB)

$(POLARITY_DIR)/metal_eco.sum: $(SPARES_DB) $(SPARES_ORDER) $(SPARES_LIST) $(POLARITY_CONES_LOG) $(POLARITY_PLAN) \
		flow/metal_eco.tcl flow/eco_common.tcl flow/eco_extract.tcl flow/settings.tcl $(POLARITY_SDC) \
		$(FLOW_SHIFT_SDC) constraints/bist.sdc FORCE
	@mkdir -p $(POLARITY_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(POLARITY_DB): $(POLARITY_DIR)/metal_eco.sum
	@echo "stage metal_eco"
	@start=$$(date +%s); \
	PNR_DIR=$(POLARITY_DIR) METAL_ECO_START=$(SPARES_DB) METAL_ECO_PLAN=$(POLARITY_PLAN) METAL_ECO_CONES=$(POLARITY_CONES_LOG) \
	METAL_ECO_SPARES=$(SPARES_LIST) METAL_ECO_START_ORDER=$(SPARES_ORDER) \
	FLOW_SDC=$(POLARITY_SDC) METAL_ECO_BIST_SDC=constraints/bist.sdc \
	LIB_SLOW="$(ECO_LIB_SLOW)" LIB_TYP="$(ECO_LIB_TYP)" LIB_FAST="$(ECO_LIB_FAST)" \
	$(PNR) flow/metal_eco.tcl > $(POLARITY_DIR)/metal_eco.log 2>&1 \
		|| { grep "^metal_eco:" $(POLARITY_DIR)/metal_eco.log; tail -20 $(POLARITY_DIR)/metal_eco.log; rm -f $@; exit 1; }; \
	echo "stage metal_eco: $$(( $$(date +%s) - start )) s" | tee $(POLARITY_DIR)/metal_eco.time
	grep "^metal_eco:" $(POLARITY_DIR)/metal_eco.log | grep -v "^metal_eco: moved\|^metal_eco: endpoint"

$(POLARITY_DEF) $(POLARITY_NETLIST) $(POLARITY_ORDER) $(POLARITY_DIR)/route.spef $(POLARITY_LIST): $(POLARITY_DB) ;

# streamed and filled as the releases before it
metal-eco-gds: $(POLARITY_GDS)

$(POLARITY_GDS): $(POLARITY_DEF) flow/gds.py flow/fill_front.py
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(POLARITY_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
		-rd width=$$side -rd height=$$side -rd output=$(abspath $(POLARITY_DIR))/seal_ring.gds > $(POLARITY_DIR)/seal_ring.log 2>&1 \
		|| { tail -20 $(POLARITY_DIR)/seal_ring.log; exit 1; }
	klayout -zz -r flow/gds.py -rd final_def=$(POLARITY_DEF) -rd seal_gds=$(POLARITY_DIR)/seal_ring.gds -rd output=$(POLARITY_DIR)/merged.gds \
		> $(POLARITY_DIR)/gds.log 2>&1 || { tail -20 $(POLARITY_DIR)/gds.log; rm -f $(POLARITY_DIR)/merged.gds; exit 1; }
	klayout -zz -r flow/fill_front.py -rd input=$(POLARITY_DIR)/merged.gds -rd output=$(basename $@).new.gds \
		> $(POLARITY_DIR)/fill_front.log 2>&1 || { tail -20 $(POLARITY_DIR)/fill_front.log; rm -f $(basename $@).new.gds; exit 1; }
	mv $(basename $@).new.gds $@
	grep -h "^gds\|^fill" $(POLARITY_DIR)/gds.log $(POLARITY_DIR)/fill_front.log

# sign-off of the layout of 1.3 and the project's checks on it, with both RTL
# patches in the four-state check, the interface manual's limit on the delay
# from rst_n to host_irq, and the masks against release 1.2
POLARITY_SIGNOFF := signoff/$(TOP)_irq_polarity.toml
POLARITY_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_irq_polarity
POLARITY_RTL_PATCH := $(POLARITY_DIR)/rtl_patches/irq_polarity_rtl.patch
POLARITY_LAYOUT = SIGNOFF=$(POLARITY_SIGNOFF) SIGNOFF_DIR=$(POLARITY_SIGNOFF_DIR) FINAL_DEF=$(POLARITY_DEF) FINAL_NETLIST=$(POLARITY_NETLIST) \
	ROUTED_SPEF=$(POLARITY_DIR)/route.spef SCAN_ORDER=$(POLARITY_ORDER) SCAN_CHAINS=$(POLARITY_ORDER) \
	PAD_DIR=$(POLARITY_DIR)/pads ANTENNA_DIR=$(POLARITY_DIR)/antenna CHAINS_DIR=$(POLARITY_DIR)/chains CLOCK_DIR=$(POLARITY_DIR)/clock \
	SPARE_REACH_DEF=$(POLARITY_DEF) SPARE_CHECK_DIR=$(POLARITY_DIR)/reach ANTENNA_GDS=$(POLARITY_GDS)
POLARITY_IRQ = IRQ_DEF=$(POLARITY_DEF) IRQ_DIR=$(POLARITY_DIR)/irq_delay IRQ_SDC=$(POLARITY_SDC) IRQ_CORNERS="slow typ fast" IRQ_LIMIT=sdc

.PHONY: polarity-signoff polarity-signoff-function polarity-project-checks polarity-xcheck polarity-irq-delay

polarity-signoff: $(POLARITY_GDS)
	signoff run $(POLARITY_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

polarity-signoff-function: $(POLARITY_SRC)/patched.sum
	signoff run $(POLARITY_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench

# the RTL patches of 1.1 and 1.3 as one, which the four-state check applies to its copy
polarity-xcheck:
	@mkdir -p $(dir $(POLARITY_RTL_PATCH))
	cat $(ECO_RTL_PATCH) eco/irq_polarity_rtl.patch > $(POLARITY_RTL_PATCH)
	sh tools/xcheck.sh $(POLARITY_RTL_PATCH)

polarity-irq-delay: $(POLARITY_DEF) $(POLARITY_SDC)
	@$(MAKE) --no-print-directory irq-delay $(POLARITY_IRQ)

polarity-project-checks: $(POLARITY_GDS)
	status=0; \
	$(MAKE) --no-print-directory polarity-xcheck || status=1; \
	$(MAKE) --no-print-directory -k $(filter-out xcheck,$(PROJECT_CHECKS)) spare-reach $(POLARITY_LAYOUT) \
		SCAN_NETLIST=$(POLARITY_NETLIST) BIST_NETLISTS="$(POLARITY_SYNTH_NETLIST) $(POLARITY_NETLIST)" SPARE_REACH_FLAGS="--used $(POLARITY_LIST)" || status=1; \
	$(MAKE) --no-print-directory polarity-irq-delay || status=1; \
	$(MAKE) --no-print-directory mask-layers MASK_OLD=$(SPARES_GDS) MASK_NEW=$(POLARITY_GDS) MASK_DIR=$(POLARITY_DIR)/masks || status=1; \
	exit $$status

endif

# the limit check must refuse a limit below the path and constraints without one
ifeq ($(SYNTH_DIR),$(BUILD)/synth)
.PHONY: test-irq-delay

test-irq-delay: $(POLARITY_DEF) $(POLARITY_SDC)
	@mkdir -p $(POLARITY_DIR)/irq_bad
	sed 's/^set_max_delay 14.284 -from/set_max_delay 5.0 -from/' $(POLARITY_SDC) > $(POLARITY_DIR)/irq_bad/tight.sdc
	grep -q "^set_max_delay 5.0 -from \[get_ports rst_n\]" $(POLARITY_DIR)/irq_bad/tight.sdc
	$(MAKE) --no-print-directory irq-delay $(POLARITY_IRQ) IRQ_DIR=$(POLARITY_DIR)/irq_bad/tight IRQ_CORNERS=slow \
		IRQ_SDC=$(POLARITY_DIR)/irq_bad/tight.sdc > $(POLARITY_DIR)/irq_bad/tight.log 2>&1; test $$? -ne 0
	grep -q "^irq_delay: FAIL: slow max .* is over the limit of 5.0 ns" $(POLARITY_DIR)/irq_bad/tight.log
	grep -v "host_irq\]$$" $(POLARITY_SDC) > $(POLARITY_DIR)/irq_bad/none.sdc
	$(MAKE) --no-print-directory irq-delay $(POLARITY_IRQ) IRQ_DIR=$(POLARITY_DIR)/irq_bad/none IRQ_CORNERS=slow \
		IRQ_SDC=$(POLARITY_DIR)/irq_bad/none.sdc > $(POLARITY_DIR)/irq_bad/none.log 2>&1; test $$? -ne 0
	grep -q "states no single maximum delay from rst_n to host_irq" $(POLARITY_DIR)/irq_bad/none.log
endif

# the stage must refuse a plan that misses a changed endpoint, and one that
# puts a ninth sink on a clock leaf
ifeq ($(SYNTH_DIR),$(BUILD)/synth)
.PHONY: test-metal-eco

metal_eco_trial = PNR_DIR=$(POLARITY_DIR)/bad/$(1) METAL_ECO_START=$(SPARES_DB) METAL_ECO_PLAN=$(POLARITY_DIR)/bad/$(1).tcl \
	METAL_ECO_CONES=$(POLARITY_CONES_LOG) METAL_ECO_SPARES=$(SPARES_LIST) METAL_ECO_START_ORDER=$(SPARES_ORDER) \
	FLOW_SDC=$(POLARITY_SDC) METAL_ECO_BIST_SDC=constraints/bist.sdc \
	LIB_SLOW="$(ECO_LIB_SLOW)" LIB_TYP="$(ECO_LIB_TYP)" LIB_FAST="$(ECO_LIB_FAST)" \
	$(PNR) flow/metal_eco.tcl > $(POLARITY_DIR)/bad/$(1).log 2>&1

test-metal-eco: $(SPARES_DB) $(POLARITY_CONES_LOG) $(POLARITY_PLAN)
	@mkdir -p $(POLARITY_DIR)/bad/endpoint $(POLARITY_DIR)/bad/fanout
	grep -v '^    {u_core.u_host_regs.ret_data\[5\]' $(POLARITY_PLAN) > $(POLARITY_DIR)/bad/endpoint.tcl
	$(call metal_eco_trial,endpoint); test $$? -eq 1
	grep -q "^metal_eco: error: the cones change .*, the plan " $(POLARITY_DIR)/bad/endpoint.log
	sed 's/spare_c14_dff0 CLK clknet_6_22__f__00494_/spare_c14_dff0 CLK clknet_leaf_180__00494_/' $(POLARITY_PLAN) > $(POLARITY_DIR)/bad/fanout.tcl
	grep -q "CLK clknet_leaf_180__00494_" $(POLARITY_DIR)/bad/fanout.tcl
	$(call metal_eco_trial,fanout); test $$? -eq 1
	grep -q "^metal_eco: error: clknet_leaf_180__00494_ drives 9 loads, over the limit of 8" $(POLARITY_DIR)/bad/fanout.log
endif
