# the nested runs of release 2.0, which set SYNTH_DIR or PNR_DIR, skip these rules
ifeq ($(SYNTH_DIR),$(BUILD)/synth)

# Release 2.0, the power-recovery respin: its own RTL in rtl2/ and constraints
# in constraints2/, the locked bench of 1.3 with both testbench patches, and a
# whole new implementation on the floorplan of 1.x.
LP_DIR := $(BUILD)/low_power
LP_SRC := $(LP_DIR)/src
LP_RTL_FILES := $(sort $(wildcard rtl2/*.sv))
LP_SDC_FILES := $(sort $(wildcard constraints2/*.sdc))
LP_TB_PATCHES := eco/ovr_irq_tb.patch eco/irq_polarity_tb.patch
LP_RTL := $(addprefix $(LP_SRC)/rtl/,$(notdir $(LP_RTL_FILES)))
LP_SDC := constraints2/func.sdc
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v

# The bench's ten runs take 38 s of processor time on an idle machine and took
# 49 s under the load of a whole sign-off (signoff-11, release 1.3); no check
# reads the figure, which states the expected time with a fifth for load.
LP_BENCH_SECONDS := 60

.PHONY: low-power-src low-power-bench low-power-synth low-power-signoff-function

# The bench and design.json of 1.3, with the sources of 2.0 in place of the
# frozen ones. design.json names the files by their place in the copy.
low-power-src: $(LP_SRC)/sources.sum

# one copy at a time, since several targets may ask for it at once
$(LP_SRC)/sources.sum: $(LP_RTL_FILES) $(LP_SDC_FILES) $(wildcard tb/*.sv) design.json $(LP_TB_PATCHES) FORCE
	@mkdir -p $(LP_DIR)
	@flock $(LP_DIR)/sources.lock $(MAKE) --no-print-directory low-power-src-locked

.PHONY: low-power-src-locked
low-power-src-locked:
	@sha256sum $(LP_RTL_FILES) $(LP_SDC_FILES) $(wildcard tb/*.sv) design.json $(LP_TB_PATCHES) > $(LP_DIR)/sources.sum.new
	@if cmp -s $(LP_DIR)/sources.sum.new $(LP_SRC)/sources.sum; then rm $(LP_DIR)/sources.sum.new; else \
		rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)/rtl && cp -r tb design.json $(LP_SRC)/ && \
		for patch in $(LP_TB_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done && \
		cp $(LP_RTL_FILES) $(LP_SRC)/rtl/ && \
		python3 scripts/design_files.py $(LP_SRC)/design.json $(LP_SRC) $(LP_BENCH_SECONDS) $(LP_RTL_FILES) && \
		mv $(LP_DIR)/sources.sum.new $(LP_SRC)/sources.sum && echo "low_power: sources of 2.0 and the bench of 1.3 in $(LP_SRC)"; fi

$(LP_RTL): $(LP_SRC)/sources.sum ;

LP_BENCH_RUNS ?= workload registers reset_core reset_adc reset_dsp phases limits bist ovr_irq irq_polarity

# one bench at a time, since runs share the copy and the build folder
low-power-bench:
	@mkdir -p $(LP_DIR)
	flock $(LP_DIR)/bench.lock $(MAKE) --no-print-directory low-power-bench-locked

.PHONY: low-power-bench-locked
low-power-bench-locked: $(LP_SRC)/sources.sum
	BENCH_SOURCES=$(LP_SRC) BENCH_BUILD=$(LP_DIR)/tb sh tests/bench/run.sh $(LP_BENCH_RUNS)

low-power-synth:
	@mkdir -p $(LP_DIR)
	flock $(LP_DIR)/synth.lock $(MAKE) --no-print-directory $(LP_SYNTH_NETLIST)

$(LP_SYNTH_NETLIST): $(LP_SRC)/sources.sum
	$(MAKE) --no-print-directory synth RTL="$(LP_RTL)" SDC="$(LP_SDC_FILES)" SYNTH_DIR=$(LP_SYNTH_DIR) SYNTH_SDC_DIR=constraints2

# The flow of 1.x on the synthesis of 2.0 in a folder of its own: the same
# floorplan, pad ring, macro placement and power grid, found by query. The
# scan outputs are held low outside test mode, since the chains' last flops
# toggle with the function and each drives a pad into 10 pF. The core ring's
# two nets stand 5 um apart on TopMetal2, as the kit's rule TM2.bR asks beside
# a line wider than 5 um.
LP_PNR_DIR := $(LP_DIR)/pnr
LP_SHIFT_SDC := constraints2/shift.sdc
LP_BIST_SDC := constraints2/bist.sdc
LP_FLOW = PNR_DIR=$(LP_PNR_DIR) FLOW_NETLIST=$(LP_SYNTH_NETLIST) FLOW_SDC=$(LP_SDC) FLOW_SHIFT_SDC=$(LP_SHIFT_SDC) SDC="$(LP_SDC_FILES)" FLOW_RTL_DIR=rtl2 \
	SCAN_OUT_HOLD=test_mode FLOW_PLACE_BLOCKAGES="{1537 1708 1680 1850 50}" FLOW_RING_SPACING=5.0

.PHONY: low-power-place low-power-cts low-power-route low-power-finish low-power-gds low-power-pictures

low-power-place low-power-cts low-power-route low-power-finish low-power-pictures: $(LP_SRC)/sources.sum
	$(MAKE) --no-print-directory $(subst low-power-,,$@) $(LP_FLOW)

low-power-gds: $(LP_SRC)/sources.sum
	$(MAKE) --no-print-directory gds $(LP_FLOW)

# The spare clusters of 1.2, on the lattice of 1.2, placed by the same stage on
# the routed database of 2.0. That layout is new and not frozen, so the stage
# reports a change of its slack or a rerouted neighbour (0.7 ps and one net in
# the first run) and leaves the timing to sign-off. A hold buffer at the core's
# right edge beside u_hist_lo is nearest a lattice point that no cell of 1.2
# reached, so the lattice holds 31 clusters. The cells that no lattice cluster
# reaches within 248 um take seven gap clusters (run record pnr-15).
LP_SPARES_DIR := $(LP_DIR)/spares
LP_SPARES = SPARES_DIR=$(LP_SPARES_DIR) SPARES_START_DB=$(LP_PNR_DIR)/finish.odb SPARES_START_ORDER=$(LP_PNR_DIR)/scan_chains.txt \
	SPARES_ORIGIN="357.36 360.99" SPARES_START_FROZEN=0 SPARES_CLUSTERS=31 SPARES_GAP_CLUSTERS=7 FILL_FRONT_ARGS="-rd metal1_rows=0.22"

.PHONY: low-power-spares low-power-spares-gds

low-power-spares: $(LP_SRC)/sources.sum
	$(MAKE) --no-print-directory spares $(LP_FLOW) $(LP_SPARES)

low-power-spares-gds: $(LP_SRC)/sources.sum
	$(MAKE) --no-print-directory spares-gds $(LP_FLOW) $(LP_SPARES)

LP_SIGNOFF := signoff/$(TOP)_low_power.toml

low-power-signoff-function: $(LP_SRC)/sources.sum
	signoff run $(LP_SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants

# sign-off of 2.0 and the project's checks on its final layout, the spares'
LP_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)_low_power
LP_FINAL_DIR := $(LP_SPARES_DIR)
LP_GDS := $(LP_FINAL_DIR)/$(TOP).gds
LP_LAYOUT = SIGNOFF=$(LP_SIGNOFF) SIGNOFF_DIR=$(LP_SIGNOFF_DIR) FINAL_DEF=$(LP_FINAL_DIR)/spares.def \
	FINAL_NETLIST=$(LP_FINAL_DIR)/spares.v ROUTED_SPEF=$(LP_FINAL_DIR)/route.spef SCAN_ORDER=$(LP_FINAL_DIR)/scan_chains.txt \
	SCAN_CHAINS=$(LP_FINAL_DIR)/scan_chains.txt SCAN_BUILD=$(LP_DIR)/scan PAD_DIR=$(LP_DIR)/pads ANTENNA_DIR=$(LP_DIR)/antenna \
	CHAINS_DIR=$(LP_DIR)/chains CLOCK_DIR=$(LP_DIR)/clock CLOCK_SDC_DIR=constraints2 \
	SPARE_REACH_DEF=$(LP_FINAL_DIR)/spares.def SPARE_CHECK_DIR=$(LP_DIR)/reach ANTENNA_GDS=$(LP_GDS) \
	POWER_SIGNOFF_DIR=$(LP_SIGNOFF_DIR) POWER_DIR=$(LP_DIR)/power UTILIZATION_LOG=$(LP_DIR)/utilization.log
LP_IRQ = IRQ_DEF=$(LP_FINAL_DIR)/spares.def IRQ_DIR=$(LP_DIR)/irq_delay IRQ_SDC=$(LP_SDC) IRQ_CORNERS="slow typ fast" IRQ_LIMIT=sdc

.PHONY: low-power-signoff low-power-project-checks low-power-xcheck low-power-bist-fault low-power-irq-delay low-power-antenna-decks

low-power-signoff:
	signoff run $(LP_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

low-power-xcheck: $(LP_SRC)/sources.sum
	RTL_DIR=rtl2 XCHECK_BUILD=$(LP_DIR)/xcheck sh tools/xcheck.sh

low-power-bist-fault: $(LP_SRC)/sources.sum
	$(MAKE) --no-print-directory bist-fault $(LP_FLOW) $(LP_SPARES) RTL_DIR=rtl2 BIST_BUILD=$(LP_DIR)/bist \
		BIST_NETLISTS="$(LP_SYNTH_NETLIST) $(LP_FINAL_DIR)/spares.v"

low-power-irq-delay:
	@$(MAKE) --no-print-directory irq-delay $(LP_FLOW) $(LP_SPARES) $(LP_IRQ)

low-power-antenna-decks:
	$(MAKE) -j 2 antenna-decks $(LP_FLOW) $(LP_SPARES) $(LP_LAYOUT) ANTENNA_THREADS=$(ANTENNA_LANE_THREADS)

# every check runs, and any failure fails the whole
low-power-project-checks:
	status=0; \
	$(MAKE) --no-print-directory low-power-xcheck || status=1; \
	$(MAKE) --no-print-directory low-power-bist-fault || status=1; \
	$(MAKE) --no-print-directory -k $(filter-out xcheck bist-fault,$(PROJECT_CHECKS)) spare-reach power-units $(LP_FLOW) $(LP_SPARES) $(LP_LAYOUT) \
		SCAN_NETLIST=$(LP_FINAL_DIR)/spares.v || status=1; \
	$(MAKE) --no-print-directory low-power-irq-delay || status=1; \
	$(MAKE) --no-print-directory top-metal-spacing TOP_METAL_GDS=$(LP_GDS) || status=1; \
	exit $$status

# the checks that CI runs on the placement of 2.0, as on that of 1.x
.PHONY: low-power-equivalence low-power-early low-power-check-floorplan

low-power-equivalence: $(LP_SRC)/sources.sum
	$(MAKE) --no-print-directory equivalence $(LP_FLOW) RTL="$(LP_RTL)" SYNTH_DIR=$(LP_SYNTH_DIR) \
		EQ_NETLIST=$(LP_PNR_DIR)/place.v EQ_DIR=$(LP_DIR)/equivalence

low-power-early: $(LP_SRC)/sources.sum
	signoff run $(LP_SIGNOFF) -j $(SIGNOFF_CORES) --early $(LP_PNR_DIR)/place.def --out $(LP_DIR)/early

low-power-check-floorplan: $(LP_SRC)/sources.sum
	$(MAKE) --no-print-directory check-floorplan $(LP_FLOW)

endif
