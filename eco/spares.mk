# ============================================================================
# spares.mk : revision 3, spare cells in the routed revision 2 database
# ============================================================================

SPARE_NAME  := $(DESIGN)_eco2
SPARE_DIR   := build/$(SPARE_NAME)
SPARE_START := build/$(DESIGN)_eco1/6_final.odb

# One stage of a later revision: folder, stage, script, start database and
# further variables of the script
define revision_stage
	@mkdir -p $(1)/logs $(1)/reports
	@start=$$(date +%s); \
	RESULTS_DIR=$(1) ECO_START=$(4) $(5) \
	  $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit -log $(1)/logs/$(2).log $(3) > /dev/null; \
	status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(1)/reports/runtimes.txt; \
	if [ $$status -ne 0 ] || grep -q '^Error' $(1)/logs/$(2).log; then \
	  tail -20 $(1)/logs/$(2).log; rm -f $(1)/$(2).stamp; exit 1; fi
	@grep '^eco:' $(1)/logs/$(2).log | tail -4
endef

# Drivers of a final database with no load and outputs with no net, which
# the SDF check allows to lack parasitics
define unloaded_list
	ECO_DB=$(1)/6_final.odb ECO_UNLOADED=$@ $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(1)/logs/unloaded.log eco/unloaded.tcl > /dev/null
	@test -f $@ || { tail -5 $(1)/logs/unloaded.log; exit 1; }
	ECO_DB=$(1)/6_final.odb ECO_UNLOADED=$@ $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(1)/logs/open_outputs.log eco/spares/open_outputs.tcl > /dev/null
	@grep -q '^open outputs:' $(1)/logs/open_outputs.log || { tail -5 $(1)/logs/open_outputs.log; rm -f $@; exit 1; }
endef

# The final DEF, read afresh and extracted by OpenROAD as the sign-off
# does, must have no net whose wiring falls apart; the nets that do are
# written again in joining order, and the DEF is checked once more. The
# router's own reader joins such nets, so it cannot serve here.
define joined_def
	@mkdir -p $(1)/logs
	DEF_FILE=$(1)/6_final.def SPEF_FILE=$(1)/6_final_reread.spef RESULTS_DIR=$(1) \
	  $(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit -log $(1)/logs/6_final_reread.log eco/extract_def.tcl > /dev/null
	python3 eco/spef_split.py $(1)/6_final_reread.spef --list $(1)/6_final_split.txt
	python3 eco/def_order.py $(1)/6_final.def --nets $(1)/6_final_split.txt
	DEF_FILE=$(1)/6_final.def SPEF_FILE=$(1)/6_final_reread.spef RESULTS_DIR=$(1) \
	  $(OPENROAD) -no_splash -threads $(NUM_THREADS) -exit -log $(1)/logs/6_final_reread.log eco/extract_def.tcl > /dev/null
	python3 eco/spef_split.py $(1)/6_final_reread.spef --list $(1)/6_final_split_after.txt
	@if [ -s $(1)/6_final_split_after.txt ]; then \
	  echo "joined_def: nets still split in $(1)/6_final.def"; rm -f $(1)/6_final.odb; exit 1; fi
	@rm -f $(1)/6_final_reread.spef
endef

# The sign-off command, then the own checks of section 8.4 of the
# implementation specification on one revision: folder, configuration,
# revision and the make call of its checks
define revision_signoff
	@mkdir -p $(1)/reports
	@status=0; \
	signoff run $(2) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	echo "$$status" > $(1)/reports/signoff_status.txt; \
	: > $(1)/reports/own_checks.txt; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "=== $$check (revision $(3))"; \
	  if $(4) $$check; then \
	    echo "PASS $$check" >> $(1)/reports/own_checks.txt; \
	  else \
	    echo "FAIL $$check" >> $(1)/reports/own_checks.txt; status=1; \
	  fi; \
	done; \
	echo "=== own checks of revision $(3)"; cat $(1)/reports/own_checks.txt; \
	exit $$status
endef

# Revision 2's insertion stage writes its chain files.
ifndef ECO_SUBMAKE
build/$(DESIGN)_eco1/scan_chains.tsv build/$(DESIGN)_eco1/scan_chains_flops.tsv: build/$(DESIGN)_eco1/6_1_cells.odb ;
endif

# The spares join no chain, so the chains are those of revision 2.
$(SPARE_DIR)/scan_chains.tsv $(SPARE_DIR)/scan_chains_flops.tsv: $(SPARE_DIR)/%: build/$(DESIGN)_eco1/%
	@mkdir -p $(dir $@)
	cp $< $@

ifndef ECO_SUBMAKE

.PHONY: spares-layout spares-gds spares-image spares-handoff-views spares-signoff

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# Every cell of revision 2 stays locked; only the tie nets are routed.
$(SPARE_DIR)/6_1_cells.stamp: $(SPARE_START) eco/spares/insert.tcl eco/fill.tcl $(ECO_SETUP) FORCE ; $(write_stamp)
$(SPARE_DIR)/6_2_route.stamp: $(SPARE_DIR)/6_1_cells.odb eco/route.tcl $(ECO_SETUP) FORCE ; $(write_stamp)
$(SPARE_DIR)/6_final.stamp:   $(SPARE_DIR)/6_2_route.odb eco/spares/final.tcl $(ECO_SETUP) FORCE ; $(write_stamp)

$(SPARE_DIR)/6_1_cells.odb: $(SPARE_DIR)/6_1_cells.stamp
	$(call revision_stage,$(SPARE_DIR),6_1_cells,eco/spares/insert.tcl,$(SPARE_START))

$(SPARE_DIR)/6_2_route.odb: $(SPARE_DIR)/6_2_route.stamp
	$(call revision_stage,$(SPARE_DIR),6_2_route,eco/route.tcl,$(SPARE_START))

$(SPARE_DIR)/6_final.odb: $(SPARE_DIR)/6_final.stamp eco/extract_def.tcl eco/spef_split.py eco/def_order.py
	$(call revision_stage,$(SPARE_DIR),6_final,eco/spares/final.tcl,$(SPARE_START))
	$(call joined_def,$(SPARE_DIR))

$(SPARE_DIR)/6_final.def $(SPARE_DIR)/6_final.v $(SPARE_DIR)/spare_cells.tsv: $(SPARE_DIR)/6_final.odb ;

spares-layout: $(SPARE_DIR)/6_final.odb

$(SPARE_DIR)/unloaded.txt: $(SPARE_DIR)/6_final.odb eco/unloaded.tcl eco/spares/open_outputs.tcl
	$(call unloaded_list,$(SPARE_DIR))

SPARE_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(SPARE_DIR) ECO_SUBMAKE=1

spares-gds: $(SPARE_DIR)/6_final.odb
	@$(SPARE_MAKE) gds

# The map of the spare groups over the core in the run record: grid groups
# red, groups at far registers blue, registers grey
spares-image: $(SPARE_DIR)/6_final.odb eco/spares/plot.py
	@mkdir -p doc/images
	python3 eco/spares/plot.py $(SPARE_DIR)/6_final.def $(SPARE_DIR)/spare_cells.tsv $(SPARE_DIR)/spares.svg
	convert $(SPARE_DIR)/spares.svg -resize 640x640 -colors 64 -strip doc/images/eco2_spares.png

# -----------------------------------------------------------------------------
# Hand-off views and sign-off of revision 3
# -----------------------------------------------------------------------------

# Revision 3 has the function, sources and netlist of revision 2.
SPARE_SIGNOFF_OUT := build/signoff/$(SPARE_NAME)
SPARE_CHECK = $(SPARE_MAKE) SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) SIGNOFF_DIR=$(SPARE_SIGNOFF_OUT) \
              SDF_SPEF_DIR=$(SPARE_SIGNOFF_OUT)/parasitics RTL_FILES="$(ECO_RTL)" \
              BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BASE_BENCH))" \
              LATENCY_NETLIST=$(SPARE_DIR)/6_final.v XCHECK_NETLIST=$(SPARE_DIR)/6_final.v \
              SCAN_NETLIST=$(SPARE_DIR)/6_final.v BUS_PLAN_DB=$(SPARE_DIR)/6_final.odb \
              BOND_IMAGE=$(SPARE_DIR)/reports/bonding.png HANDOFF_DIR=$(SPARE_DIR)/handoff \
              SDF_UNLOADED=$(SPARE_DIR)/unloaded.txt MOVED_FROM=$(SPARE_DIR)/6_final.odb

spares-handoff-views: spares-gds
	@$(SPARE_CHECK) handoff-views

spares-check-%: $(SPARE_DIR)/unloaded.txt
	@$(SPARE_CHECK) $*

spares-signoff: spares-gds spares-handoff-views $(SPARE_DIR)/unloaded.txt $(ECO_SRC)/design.json
	$(call revision_signoff,$(SPARE_DIR),signoff/$(SPARE_NAME).toml,3,$(SPARE_CHECK))

endif
