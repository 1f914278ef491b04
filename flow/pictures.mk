# change_pictures: start DEF, final DEF, picture of the whole die, close view.
# The list of changes is written beside the first picture, and PICTURE_AREA
# (x0 y0 x1 y1 in um) sets the close view.
define change_pictures
$(3): $(1) $(2) flow/layout_diff.py flow/eco_picture.tcl flow/settings.tcl
	@mkdir -p $$(dir $(3)) $$(dir $(4))
	python3 flow/layout_diff.py $(1) $(2) --out $(basename $(3)).diff
	PICTURE_DEF=$(2) PICTURE_DIFF=$(basename $(3)).diff PICTURE_PNG=$(abspath $(3)) PICTURE_DETAIL_PNG=$(abspath $(4)) \
	QT_QPA_PLATFORM=offscreen openroad -exit -gui -no_init -no_splash -threads 4 flow/eco_picture.tcl \
		> $(basename $(3))_picture.log 2>&1 || { tail -20 $(basename $(3))_picture.log; rm -f $(3); exit 1; }
	grep "^eco_picture" $(basename $(3))_picture.log

$(4): $(3) ;
endef

# the ECO of release 1.1 on the layout of 1.0.1
ifdef ECO_DEF

.PHONY: eco-pictures

eco-pictures: $(ECO_DIR)/eco.png $(ECO_DIR)/eco_detail.png

$(eval $(call change_pictures,$(PNR_DIR)/finish.def,$(ECO_DEF),$(ECO_DIR)/eco.png,$(ECO_DIR)/eco_detail.png))

endif

# the spares of release 1.2 on the layout of 1.1
ifdef SPARES_DEF

.PHONY: spares-pictures

spares-pictures: $(SPARES_DIR)/spares.png $(SPARES_DIR)/spares_detail.png

# the close view of one cluster, spare_c18 in the middle of the die
$(SPARES_DIR)/spares.png: export PICTURE_AREA := 1222 1381 1292 1451

$(eval $(call change_pictures,$(ECO_DEF),$(SPARES_DEF),$(SPARES_DIR)/spares.png,$(SPARES_DIR)/spares_detail.png))

endif

# the metal-only ECO of release 1.3 on the layout of 1.2
ifdef POLARITY_DEF

.PHONY: polarity-pictures

polarity-pictures: $(POLARITY_DIR)/metal_eco.png $(POLARITY_DIR)/metal_eco_detail.png

# the close view of cluster 14, which gives four of the five spares
$(POLARITY_DIR)/metal_eco.png: export PICTURE_AREA := 995 1145 1070 1210

$(eval $(call change_pictures,$(SPARES_DEF),$(POLARITY_DEF),$(POLARITY_DIR)/metal_eco.png,$(POLARITY_DIR)/metal_eco_detail.png))

endif
