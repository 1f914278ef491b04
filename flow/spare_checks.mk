SPARE_REACH_DEF ?= $(BUILD)/spares/spares.def
SPARE_CHECK_DIR := $(BUILD)/spares
SPARE_REACH_FLAGS ?=
spare_reach = python3 scripts/spare_reach.py --def $(1) --lef $(filter-out %/sg13g2_tech.lef,$(FLOW_LEFS))

.PHONY: spare-reach test-spares

# the distance from every standard cell to a spare of each type, and the spares' ties
spare-reach: $(SPARE_REACH_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_reach,$(SPARE_REACH_DEF)) $(SPARE_REACH_FLAGS) > $(SPARE_CHECK_DIR)/reach.log; status=$$?; cat $(SPARE_CHECK_DIR)/reach.log; exit $$status

# a cluster taken out, a spare input off its tie, and a missing or cut short layout
test-spares: $(SPARE_REACH_DEF)
	@mkdir -p $(SPARE_CHECK_DIR)/bad
	python3 tests/spares/drop_cluster.py $(SPARE_REACH_DEF) $(SPARE_CHECK_DIR)/bad/no_cluster.def
	$(call spare_reach,$(SPARE_CHECK_DIR)/bad/no_cluster.def) > $(SPARE_CHECK_DIR)/bad/no_cluster.log; test $$? -eq 1
	grep -q "^fail: .* um from the nearest sg13g2_sdfrbpq_1, over " $(SPARE_CHECK_DIR)/bad/no_cluster.log
	! grep -q "^fail: spare_" $(SPARE_CHECK_DIR)/bad/no_cluster.log
	python3 tests/spares/untie_pin.py $(SPARE_REACH_DEF) $(SPARE_CHECK_DIR)/bad/untied.def
	$(call spare_reach,$(SPARE_CHECK_DIR)/bad/untied.def) > $(SPARE_CHECK_DIR)/bad/untied.log; test $$? -eq 1
	grep -q "^fail: spare_c03_nand A is on no net$$" $(SPARE_CHECK_DIR)/bad/untied.log
	test $$(grep -c "^fail: spare_" $(SPARE_CHECK_DIR)/bad/untied.log) -eq 1
	rm -f $(SPARE_CHECK_DIR)/bad/missing.def
	$(call spare_reach,$(SPARE_CHECK_DIR)/bad/missing.def) > $(SPARE_CHECK_DIR)/bad/missing.log; test $$? -eq 2
	grep -q "^spare_reach: error: " $(SPARE_CHECK_DIR)/bad/missing.log
	head -n 2000 $(SPARE_REACH_DEF) > $(SPARE_CHECK_DIR)/bad/cut_short.def
	$(call spare_reach,$(SPARE_CHECK_DIR)/bad/cut_short.def) > $(SPARE_CHECK_DIR)/bad/cut_short.log; test $$? -eq 2
	grep -q "^spare_reach: error: .* no complete COMPONENTS section" $(SPARE_CHECK_DIR)/bad/cut_short.log
	printf 'spare_c99_mux sg13g2_mux2_1 0 0 N A0=x used=nothing\n' > $(SPARE_CHECK_DIR)/bad/used.txt
	$(call spare_reach,$(SPARE_REACH_DEF)) --used $(SPARE_CHECK_DIR)/bad/used.txt > $(SPARE_CHECK_DIR)/bad/used.log; test $$? -eq 2
	grep -q "^spare_reach: error: used spare spare_c99_mux of .* is not in " $(SPARE_CHECK_DIR)/bad/used.log
