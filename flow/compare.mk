# set by flow/low_power.mk and flow/polarity.mk, which the nested runs of a release skip
ifdef LP_SRC
ifdef POLARITY_SRC

# Release 2.0 against 1.3 at every port of every unit under u_core, the macro
# pins of the memory wrappers and the chip's outputs, on every clk_core edge
# (adc_clk for the front end and its resets) over the bench's ten runs. Each
# run writes a running hash of every unit every 1,024 cycles, and a run that
# differs is run again over the first window that differs to name the cycle,
# the signal and both values. Differences with a reason stand in
# tests/compare/accepted.txt, each for the runs that it names. A run of 1.3
# that fails only the bench's checks, where 2.0 passes them, is judged by its
# signals alone, since the test cases hold the outputs of 2.0.
COMPARE_DIR := $(LP_DIR)/compare
COMPARE_ACCEPTED := tests/compare/accepted.txt
COMPARE_RUNS := workload limits reset_core phases reset_adc ovr_irq reset_dsp bist irq_polarity registers
COMPARE_JOBS := 4
compare_monitor = python3 scripts/release_monitor.py --old $(POLARITY_SRC)/rtl --new $(1)/rtl \
	--accepted $(COMPARE_ACCEPTED) --monitor $(2)/release_monitor.sv --layout $(2)/layout.json
compare_runs = for run in $(COMPARE_RUNS); do for folder in $(1); do echo "$$folder $$run"; done; done \
	| xargs -P $(COMPARE_JOBS) -L 1 sh tests/compare/run.sh run
compare = python3 scripts/compare_releases.py --layout $(1)/layout.json --old $(COMPARE_DIR)/1.3 --new $(2) \
	--labels "$(3)" --jobs $(COMPARE_JOBS) $(COMPARE_RUNS)

.PHONY: compare-releases test-compare-releases

# the two builds side by side with two jobs each, then four runs at a time
compare-releases: $(POLARITY_SRC)/patched.sum $(LP_SRC)/sources.sum
	rm -rf $(COMPARE_DIR)/1.3 $(COMPARE_DIR)/2.0 && mkdir -p $(COMPARE_DIR)
	$(call compare_monitor,$(LP_SRC),$(COMPARE_DIR))
	sh tests/compare/run.sh build $(COMPARE_DIR)/1.3 $(POLARITY_SRC) $(COMPARE_DIR)/release_monitor.sv & old=$$!; \
		sh tests/compare/run.sh build $(COMPARE_DIR)/2.0 $(LP_SRC) $(COMPARE_DIR)/release_monitor.sv; status=$$?; \
		wait $$old || status=1; exit $$status
	$(call compare_runs,$(COMPARE_DIR)/1.3 $(COMPARE_DIR)/2.0)
	$(call compare,$(COMPARE_DIR),$(COMPARE_DIR)/2.0,1.3 2.0) > $(COMPARE_DIR)/compare.log; status=$$?; \
		cat $(COMPARE_DIR)/compare.log; exit $$status

# A copy of 2.0 whose free-list gate in the frame store misses the slot
# releases of the decoders, against the runs of 1.3 above. The locked bench
# fails only the limits run of this copy, so bist, where the slot reservations
# of 2.0 keep to those of 1.3, must pass the bench and fail here.
COMPARE_BAD := $(COMPARE_DIR)/release_term

test-compare-releases: compare-releases
	rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)/src
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(COMPARE_BAD)/src/
	sed -i '/clock_gate u_gate_free (/,/);/ s/ || (|slot_release)//' $(COMPARE_BAD)/src/rtl/frame_store.sv
	test $$(diff $(LP_SRC)/rtl/frame_store.sv $(COMPARE_BAD)/src/rtl/frame_store.sv | grep -c "^> .*\.enable(slot_reserve || pop_now || !rst_n)") -eq 1
	$(call compare_monitor,$(COMPARE_BAD)/src,$(COMPARE_BAD))
	cmp $(COMPARE_DIR)/layout.json $(COMPARE_BAD)/layout.json
	COMPARE_BUILD_JOBS=4 sh tests/compare/run.sh build $(COMPARE_BAD)/test-copy $(COMPARE_BAD)/src $(COMPARE_BAD)/release_monitor.sv
	$(call compare_runs,$(COMPARE_BAD)/test-copy)
	$(call compare,$(COMPARE_BAD),$(COMPARE_BAD)/test-copy,1.3 test-copy) > $(COMPARE_BAD)/compare.log; test $$? -eq 1
	cat $(COMPARE_BAD)/compare.log
	grep -qx "BENCH PASS" $(COMPARE_BAD)/test-copy/bist.log
	grep -q "^compare: FAIL bist: cycle [0-9]* ([0-9.]* ns), u_frame_store\.slot_reserve_index is 0x[0-9a-f]* in 1\.3 and 0x[0-9a-f]* in test-copy$$" $(COMPARE_BAD)/compare.log
	grep -q "^compare: FAIL limits: the 1\.3 run BENCH FAIL limits: " $(COMPARE_BAD)/compare.log
	grep -q "^compare: FAIL limits: the test-copy run BENCH FAIL limits: " $(COMPARE_BAD)/compare.log
	grep -q "^compare: FAIL, test-copy differs from 1.3 or a run failed$$" $(COMPARE_BAD)/compare.log

endif
endif
