# the nested synthesis of the patched copy, which sets SYNTH_DIR, skips these rules
ifeq ($(SYNTH_DIR),$(BUILD)/synth)

# spare cells of release 1.2 on the routed database of release 1.1
SPARES_DIR := $(BUILD)/spares
SPARES_START_DB := $(ECO_DB)
SPARES_START_ORDER := $(ECO_ORDER)
SPARES_DB := $(SPARES_DIR)/spares.odb
SPARES_DEF := $(SPARES_DIR)/spares.def
SPARES_NETLIST := $(SPARES_DIR)/spares.v
SPARES_ORDER := $(SPARES_DIR)/scan_chains.txt
SPARES_LIST := $(SPARES_DIR)/spare_list.txt
SPARES_GDS := $(SPARES_DIR)/$(TOP).gds

.PHONY: spares spares-gds

spares: $(SPARES_DB)

# redone when its inputs' content changes, not their dates
$(SPARES_DIR)/spares.sum: $(SPARES_START_DB) $(SPARES_START_ORDER) flow/spares.tcl flow/eco_common.tcl flow/eco_extract.tcl \
		flow/settings.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) FORCE
	@mkdir -p $(SPARES_DIR)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@$(if $(strip $(SPARES_ORIGIN)$(SPARES_START_FROZEN)$(SPARES_CLUSTERS)$(SPARES_GAP_CLUSTERS)),echo "SPARES_ORIGIN $(SPARES_ORIGIN) SPARES_START_FROZEN $(SPARES_START_FROZEN) SPARES_CLUSTERS $(SPARES_CLUSTERS)$(if $(SPARES_GAP_CLUSTERS), SPARES_GAP_CLUSTERS $(SPARES_GAP_CLUSTERS))" >> $@.new,true)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARES_DB): $(SPARES_DIR)/spares.sum
	@echo "stage spares"
	@start=$$(date +%s); \
	PNR_DIR=$(SPARES_DIR) SPARES_START=$(SPARES_START_DB) SPARES_START_ORDER=$(SPARES_START_ORDER) \
	LIB_SLOW="$(ECO_LIB_SLOW)" LIB_FAST="$(ECO_LIB_FAST)" \
	$(PNR) flow/spares.tcl > $(SPARES_DIR)/spares.log 2>&1 || { grep "^spares:" $(SPARES_DIR)/spares.log; tail -20 $(SPARES_DIR)/spares.log; rm -f $@; exit 1; }; \
	echo "stage spares: $$(( $$(date +%s) - start )) s" | tee $(SPARES_DIR)/spares.time
	grep "^spares:" $(SPARES_DIR)/spares.log

$(SPARES_DEF) $(SPARES_NETLIST) $(SPARES_ORDER) $(SPARES_DIR)/route.spef $(SPARES_LIST): $(SPARES_DB) ;

# streamed and filled as the release's
spares-gds: $(SPARES_GDS)

$(SPARES_GDS): $(SPARES_DEF) flow/gds.py flow/fill_front.py
	side=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(SPARES_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
		-rd width=$$side -rd height=$$side -rd output=$(abspath $(SPARES_DIR))/seal_ring.gds > $(SPARES_DIR)/seal_ring.log 2>&1 \
		|| { tail -20 $(SPARES_DIR)/seal_ring.log; exit 1; }
	klayout -zz -r flow/gds.py -rd final_def=$(SPARES_DEF) -rd seal_gds=$(SPARES_DIR)/seal_ring.gds -rd output=$(SPARES_DIR)/merged.gds \
		> $(SPARES_DIR)/gds.log 2>&1 || { tail -20 $(SPARES_DIR)/gds.log; rm -f $(SPARES_DIR)/merged.gds; exit 1; }
	klayout -zz -r flow/fill_front.py -rd input=$(SPARES_DIR)/merged.gds -rd output=$(basename $@).new.gds $(FILL_FRONT_ARGS) \
		> $(SPARES_DIR)/fill_front.log 2>&1 || { tail -20 $(SPARES_DIR)/fill_front.log; rm -f $(basename $@).new.gds; exit 1; }
	mv $(basename $@).new.gds $@
	grep -h "^gds\|^fill" $(SPARES_DIR)/gds.log $(SPARES_DIR)/fill_front.log

endif
