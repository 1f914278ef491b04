# rst_n to host_irq at the pads, timed as sign-off times a corner
IRQ_DEF ?= $(ECO_DEF)
IRQ_DIR ?= $(BUILD)/irq_delay
IRQ_CORNERS ?= slow fast
IRQ_SDC ?= constraints/func.sdc
IRQ_LIMIT ?=
irq_scale_slow := 1.12
irq_scale_typ := 1
irq_scale_fast := 0.88
irq_libs_slow = $(ECO_LIB_SLOW)
irq_libs_typ = $(ECO_LIB_TYP)
irq_libs_fast = $(ECO_LIB_FAST)

irq_session = IRQ_CORNER=$(1) IRQ_DEF=$(IRQ_DEF) IRQ_SPEF=$(IRQ_DIR)/$(1).spef IRQ_SDC=$(IRQ_SDC) IRQ_LIMIT=$(IRQ_LIMIT) IRQ_REPORTS=$(IRQ_DIR) \
	IRQ_LEFS="$(FLOW_LEFS)" IRQ_LIBS="$(irq_libs_$(1))" \
	openroad -exit -no_init -no_splash -threads $(PNR_THREADS) scripts/reset_irq_delay.tcl

.PHONY: irq-delay

irq-delay: $(IRQ_DEF)
	@mkdir -p $(IRQ_DIR)
	@rm -f $(IRQ_DIR)/*.spef $(IRQ_DIR)/*.log $(IRQ_DIR)/*.rpt
	EXTRACT_DEF=$(IRQ_DEF) EXTRACT_SPEF=$(IRQ_DIR)/nominal.spef \
		openroad -exit -no_init -no_splash -threads $(PNR_THREADS) flow/eco_extract.tcl > $(IRQ_DIR)/extract.log 2>&1 \
		&& test -s $(IRQ_DIR)/nominal.spef || { tail -20 $(IRQ_DIR)/extract.log; exit 1; }
	$(foreach corner,$(IRQ_CORNERS),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(irq_scale_$(corner)) PF/' $(IRQ_DIR)/nominal.spef \
		> $(IRQ_DIR)/$(corner).spef && grep -q '^\*C_UNIT $(irq_scale_$(corner)) PF$$' $(IRQ_DIR)/$(corner).spef \
		|| { echo "irq_delay: error: no capacitance unit of 1 PF in $(IRQ_DIR)/nominal.spef"; exit 1; };)
	@status=0; \
	$(foreach corner,$(IRQ_CORNERS),$(call irq_session,$(corner)) > $(IRQ_DIR)/$(corner).log 2>&1 \
		|| { status=1; echo "irq_delay: error: the $(corner) session failed, see $(IRQ_DIR)/$(corner).log"; };) \
	grep -h "^irq_delay: " $(foreach corner,$(IRQ_CORNERS),$(IRQ_DIR)/$(corner).log); \
	exit $$status
