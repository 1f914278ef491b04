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

.PHONY: all ci signoff signoff-function signoff-early

all: synth

include tools/tools.mk
include flow/flow.mk

ci:
	.ci/run

signoff-function:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --early $(PLACED_DEF)

signoff:
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES)
