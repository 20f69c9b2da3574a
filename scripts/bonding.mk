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

# A level on the chip's pad ring writes its list into its build folder,
# and it must equal the chip's committed list but for the generated header.
# The list names the chip's make command for the chip's bonding diagram.
PAD_LIST_CHIP  := doc/pad_list.rst
PAD_LIST_DEF   ?= $(RESULTS_DIR)/6_final.def
PAD_LIST_BUILT ?= $(BOND_DIR)/pad_list.rst
PAD_LIST_BODY   = awk 'body || (NF && !/^\.\./) { body = 1; print }'

.PHONY: bonding-diagram bonding-diagram-broken pad-list-level check-pad-list check-pad-list-broken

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
# Pad list against the chip's
# -----------------------------------------------------------------------------

# $(1) DEF, $(2) pad list written from it
define compare_pad_list
@mkdir -p $(dir $(2))
python3 scripts/pad_list.py $(1) $(2) --target "DESIGN=$(DESIGN) check-pad-list"
@$(PAD_LIST_BODY) $(PAD_LIST_CHIP) > $(2).chip; \
$(PAD_LIST_BODY) $(2) > $(2).level; \
if [ ! -s $(2).chip ] || [ ! -s $(2).level ]; then \
  echo "FAIL pad list: no table in $(PAD_LIST_CHIP) or $(2)"; exit 1; \
elif diff $(2).chip $(2).level > $(2).diff; then \
  echo "PASS pad list: the bond pads of $(1) give the pads of $(PAD_LIST_CHIP), pin for pin"; \
else \
  sed -n 's|^< |FAIL pad list: $(PAD_LIST_CHIP) has  |p; s|^> |FAIL pad list: this level has |p' $(2).diff | head -20; \
  exit 1; \
fi
endef

check-pad-list: $(PAD_LIST_DEF) scripts/pad_list.py $(PAD_LIST_CHIP)
	$(call compare_pad_list,$(PAD_LIST_DEF),$(PAD_LIST_BUILT))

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

# The pad list of the DEF with pins 10 and 11 swapped must differ from the
# chip's at those two pins
check-pad-list-broken: $(BOND_TESTS)/bonding_swapped.def scripts/pad_list.py $(PAD_LIST_CHIP)
	@if $(MAKE) --no-print-directory check-pad-list PAD_LIST_DEF=$< PAD_LIST_BUILT=$(BOND_TESTS)/pad_list_swapped.rst \
	    > $(BOND_TESTS)/pad_list_swapped.log 2>&1; then \
	  echo "FAIL the pad list check passed a DEF with pins 10 and 11 swapped"; exit 1; \
	fi; \
	grep '^FAIL' $(BOND_TESTS)/pad_list_swapped.log; \
	if [ "$$(grep -c '^FAIL' $(BOND_TESTS)/pad_list_swapped.log)" -eq 4 ] && \
	   [ "$$(grep -cE '^FAIL pad list: .*has +1[01] +south' $(BOND_TESTS)/pad_list_swapped.log)" -eq 4 ]; then \
	  echo "PASS the pad list check refused the DEF with pins 10 and 11 swapped"; \
	else echo "FAIL the pad list check failed, but not on pins 10 and 11 alone"; exit 1; fi
