# release 1.2 against the metal-only release 1.3
MASK_OLD ?= $(BUILD)/spares/$(TOP).gds
MASK_NEW ?= $(BUILD)/polarity/$(TOP).gds
MASK_DIR ?= $(BUILD)/masks
MASK_THREADS ?= 4
mask_layers = klayout -b -r scripts/mask_layers.py -rd old=$(1) -rd new=$(2) -rd topcell=$(TOP) -rd threads=$(MASK_THREADS) -rd report=$(3)

.PHONY: mask-layers test-mask-layers

# every layer of the two layouts, of which only metal and via layers may differ
mask-layers:
	@mkdir -p $(MASK_DIR)
	$(call mask_layers,$(MASK_OLD),$(MASK_NEW),$(MASK_DIR)/mask_layers.txt) > $(MASK_DIR)/mask_layers.log 2>&1; status=$$?; \
		grep "^mask_layers: " $(MASK_DIR)/mask_layers.log; exit $$status

# an Activ shape moved by 1 um, the layout against itself, and a missing layout
test-mask-layers:
	@mkdir -p $(MASK_DIR)/test
	klayout -b -r tests/masks/move_shape.py -rd input=$(MASK_OLD) -rd output=$(MASK_DIR)/test/moved.gds > $(MASK_DIR)/test/move_shape.log 2>&1 \
		|| { cat $(MASK_DIR)/test/move_shape.log; exit 1; }
	$(call mask_layers,$(MASK_OLD),$(MASK_DIR)/test/moved.gds,$(MASK_DIR)/test/moved.txt) > $(MASK_DIR)/test/moved.log 2>&1; test $$? -eq 1
	grep -q "^mask_layers: FAIL base layers differ: Activ.drawing 1/0$$" $(MASK_DIR)/test/moved.log
	test $$(grep -c " changed [1-9]" $(MASK_DIR)/test/moved.log) -eq 1
	$(call mask_layers,$(MASK_OLD),$(MASK_OLD),$(MASK_DIR)/test/same.txt) > $(MASK_DIR)/test/same.log 2>&1; test $$? -eq 0
	grep -q "^mask_layers: PASS$$" $(MASK_DIR)/test/same.log
	rm -f $(MASK_DIR)/test/missing.gds
	$(call mask_layers,$(MASK_OLD),$(MASK_DIR)/test/missing.gds,$(MASK_DIR)/test/missing.txt) > $(MASK_DIR)/test/missing.log 2>&1; test $$? -eq 2
	grep -q "^mask_layers: error: .*missing.gds does not exist$$" $(MASK_DIR)/test/missing.log
