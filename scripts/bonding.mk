# =============================================================================
# bonding.mk : bonding diagram of the QFN-88 package
# =============================================================================

BOND_DEF     ?= $(RESULTS_DIR)/6_final.def
BOND_DIR     := $(RESULTS_DIR)/bonding
BOND_TESTS   := $(RESULTS_DIR)/tests
BOND_IMAGE   := doc/images/bonding$(LEVEL_SUFFIX).png
BOND_INPUTS  := scripts/bonding_diagram.py doc/interface.rst scripts/pad_list.py

BONDING       = python3 scripts/bonding_diagram.py --spec doc/interface.rst \
                  --pin-table scripts/pad_list.py --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                  --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

# Another level in the same package gives its longest wire beside the
# chip's, from the chip's final DEF, and fails when that is not built.
BOND_REFERENCE_DEF ?= build/angelica_seq/6_final.def
BOND_DIAGRAM  = $(BONDING) --def $(BOND_DEF) --output $(BOND_DIR)/bonding.png
ifneq ($(LEVEL_SUFFIX),)
BOND_DIAGRAM += --name "Angelica-SEQ $(LEVEL_NAME)" --reference-def $(BOND_REFERENCE_DEF)
endif

# The pad list goes beside the chip's, with the level's diagram
PAD_LIST_RST := doc/pad_list$(LEVEL_SUFFIX).rst
PAD_LIST      = python3 scripts/pad_list.py $(RESULTS_DIR)/6_final.def $(PAD_LIST_RST)
ifneq ($(LEVEL_SUFFIX),)
PAD_LIST     += --subject "The $(LEVEL_NAME) derivative" --figure $(patsubst doc/%,%,$(BOND_IMAGE)) \
                --make "$(LEVEL_MAKE)" --target pad-list-level
endif

.PHONY: bonding-diagram bonding-diagram-broken pad-list-level

# -----------------------------------------------------------------------------
# Diagram
# -----------------------------------------------------------------------------

# Drawn at 2400 px and committed at 2000 px in 64 colours, which keeps the
# pin numbers on the die legible at about 350 kB.
bonding-diagram: $(BOND_DEF) $(BOND_INPUTS)
	@mkdir -p $(BOND_DIR) doc/images
	$(BOND_DIAGRAM)
	convert $(BOND_DIR)/bonding.png -resize 2000x -colors 64 -strip \
	  -define png:compression-level=9 $(BOND_IMAGE)

# The pad list of the level, as the Makefile's pad-list writes the chip's
pad-list-level: $(RESULTS_DIR)/6_final.def scripts/pad_list.py
	$(PAD_LIST)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Pins 10 and 11 with their bond pads swapped, so that their wires cross, and
# the pad of pin 62 renamed, so that it has no pin and pin 62 has no pad.
$(BOND_TESTS)/bonding_swapped.def: $(BOND_DEF) tests/cases/break_bonding.py
	@mkdir -p $(dir $@)
	python3 tests/cases/break_bonding.py $< $@ swap vdd_s0 dac_b_clk

$(BOND_TESTS)/bonding_renamed.def: $(BOND_DEF) tests/cases/break_bonding.py
	@mkdir -p $(dir $@)
	python3 tests/cases/break_bonding.py $< $@ rename run run_spare

bonding-diagram-broken: $(BOND_TESTS)/bonding_swapped.def $(BOND_TESTS)/bonding_renamed.def $(BOND_INPUTS)
	@status=0; \
	$(BONDING) --def $(BOND_TESTS)/bonding_swapped.def --output $(BOND_TESTS)/bonding_swapped.png \
	  > $(BOND_TESTS)/bonding_swapped.log 2>&1 && status=1; \
	grep '^FAIL' $(BOND_TESTS)/bonding_swapped.log; \
	grep -q '^FAIL wires: pin 10 (vdd_s0) and pin 11 (dac_b_clk) cross' $(BOND_TESTS)/bonding_swapped.log || status=1; \
	$(BONDING) --def $(BOND_TESTS)/bonding_renamed.def --output $(BOND_TESTS)/bonding_renamed.png \
	  > $(BOND_TESTS)/bonding_renamed.log 2>&1 && status=1; \
	grep '^FAIL' $(BOND_TESTS)/bonding_renamed.log; \
	grep -q '^FAIL pads: pin 62 (run) has no bond pad' $(BOND_TESTS)/bonding_renamed.log || status=1; \
	grep -q '^FAIL pads: bond pad IO_BOND_u_pad_run_spare has no package pin' $(BOND_TESTS)/bonding_renamed.log || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS bonding_diagram refused the swapped and the renamed bond pads"; \
	else echo "FAIL bonding_diagram did not refuse both bad DEFs for the planted reasons"; exit 1; fi
