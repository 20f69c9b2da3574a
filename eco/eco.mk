# ============================================================================
# eco.mk : revision 2, a functional ECO on the routed 1.1 database
# ============================================================================

ECO_NAME     := $(DESIGN)_eco1
ECO_DIR      := build/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/seq_pc_rtl.patch eco/seq_pc_tb.patch
BASE_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BASE_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_START    := $(RESULTS_DIR)/6_final.odb

include tools/eco.mk

# A make of the ECO's folder runs the 1.1 rules alone
ifndef ECO_SUBMAKE

.PHONY: eco-sources eco-cones eco-layout eco-gds eco-image eco-handoff-views eco-signoff

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# RTL, testbench and design.json are copied and patched; design.json then
# names the copies.
$(ECO_DIR)/src.stamp: $(ECO_PATCHES) design.json $(BASE_RTL) $(BASE_BENCH) eco/eco.mk FORCE ; $(write_stamp)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents design.json $(BASE_RTL) $(BASE_BENCH) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_SRC)

eco-sources: $(ECO_SRC)/design.json

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

ECO_LIBERTY := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(KIT_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

$(ECO_DIR)/cones/patch.tcl: $(ECO_DIR)/cones/points.txt $(SYNTH_NETLIST) $(ECO_DIR)/1_synth.v eco/cones.py
	python3 eco/cones.py $(SYNTH_NETLIST) $(ECO_DIR)/1_synth.v $< $(ECO_DIR)/cones/compare.txt \
	  $(ECO_DIR)/cones/patch.json --liberty $(ECO_LIBERTY) > /dev/null
	@head -4 $(ECO_DIR)/cones/compare.txt

eco-cones: $(ECO_DIR)/cones/patch.tcl

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

ECO_SETUP := $(SETUP) $(SDC_FILE)

$(ECO_DIR)/6_1_cells.stamp: $(ECO_START) $(ECO_DIR)/cones/patch.tcl eco/insert.tcl eco/fill.tcl $(ECO_SETUP) \
    $(RESULTS_DIR)/scan_chains.tsv $(RESULTS_DIR)/scan_chains_flops.tsv FORCE ; $(write_stamp)
$(ECO_DIR)/6_2_route.stamp: $(ECO_DIR)/6_1_cells.odb eco/route.tcl $(ECO_SETUP) FORCE ; $(write_stamp)
$(ECO_DIR)/6_3_repair.stamp: $(ECO_DIR)/6_2_route.odb eco/repair.tcl eco/fill.tcl $(ECO_SETUP) FORCE ; $(write_stamp)
$(ECO_DIR)/6_final.stamp:   $(ECO_DIR)/6_3_repair.odb eco/final.tcl $(ECO_SETUP) FORCE ; $(write_stamp)

# Each stage opens the one before it in the ECO's folder; the first opens
# the routed 1.1 database.
define eco_stage
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@start=$$(date +%s); \
	RESULTS_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_DIR)/cones/patch.tcl \
	ECO_CHAINS=$(RESULTS_DIR)/scan_chains.tsv ECO_CHAIN_FLOPS=$(RESULTS_DIR)/scan_chains_flops.tsv \
	  $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit -log $(ECO_DIR)/logs/$(1).log eco/$(2).tcl > /dev/null; \
	status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/reports/runtimes.txt; \
	if [ $$status -ne 0 ] || grep -q '^Error' $(ECO_DIR)/logs/$(1).log; then \
	  tail -20 $(ECO_DIR)/logs/$(1).log; rm -f $(ECO_DIR)/$(1).stamp; exit 1; fi
	@grep '^eco:' $(ECO_DIR)/logs/$(1).log | tail -4
endef

$(ECO_DIR)/6_1_cells.odb: $(ECO_DIR)/6_1_cells.stamp
	$(call eco_stage,6_1_cells,insert)

$(ECO_DIR)/6_2_route.odb: $(ECO_DIR)/6_2_route.stamp
	$(call eco_stage,6_2_route,route)

$(ECO_DIR)/6_3_repair.odb: $(ECO_DIR)/6_3_repair.stamp
	$(call eco_stage,6_3_repair,repair)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	$(call eco_stage,6_final,final)

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v: $(ECO_DIR)/6_final.odb ;

eco-layout: $(ECO_DIR)/6_final.odb

# Drivers of the final database with no load, which the SDF check allows to
# lack parasitics
$(ECO_DIR)/unloaded.txt: $(ECO_DIR)/6_final.odb eco/unloaded.tcl
	ECO_DB=$(ECO_DIR)/6_final.odb ECO_UNLOADED=$@ $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(ECO_DIR)/logs/unloaded.log eco/unloaded.tcl > /dev/null
	@test -f $@ || { tail -5 $(ECO_DIR)/logs/unloaded.log; exit 1; }

# The GDS of revision 2 comes from the same seal ring, merge and fill as
# release 1.1, run on the ECO's folder, whose final database the 1.1 stage
# rules then leave as it is.
ECO_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(ECO_DIR) ECO_SUBMAKE=1

eco-gds: $(ECO_DIR)/6_final.odb
	@$(ECO_MAKE) gds

# The picture of the changed area in the run record, with the new cells
# highlighted
eco-image: $(ECO_DIR)/6_final.odb eco/image.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_DIR)/6_final.def ECO_CELLS=$(ECO_DIR)/eco_cells.txt \
	  IMAGE_FILE=$(ECO_DIR)/eco_area.png $(OPENROAD) -gui -threads $(NUM_THREADS) eco/image.tcl \
	  > $(ECO_DIR)/logs/eco_image.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_image.log; exit 1; }
	convert $(ECO_DIR)/eco_area.png -resize 640x640 -colors 64 -strip doc/images/eco1_area.png

# -----------------------------------------------------------------------------
# Hand-off views and sign-off of revision 2
# -----------------------------------------------------------------------------

# The 1.1 rules of the checks and views, run on the ECO's folder with the
# patched RTL and testbench and the ECO's own sign-off results
ECO_SIGNOFF_OUT := build/signoff/$(ECO_NAME)
ECO_CHECK = $(ECO_MAKE) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SIGNOFF_DIR=$(ECO_SIGNOFF_OUT) \
            SDF_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics RTL_FILES="$(ECO_RTL)" \
            BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BASE_BENCH))" \
            LATENCY_NETLIST=$(ECO_DIR)/6_final.v XCHECK_NETLIST=$(ECO_DIR)/6_final.v \
            SCAN_NETLIST=$(ECO_DIR)/6_final.v BUS_PLAN_DB=$(ECO_DIR)/6_final.odb \
            BOND_IMAGE=$(ECO_DIR)/reports/bonding.png HANDOFF_DIR=$(ECO_DIR)/handoff \
            SDF_UNLOADED=$(ECO_DIR)/unloaded.txt MOVED_FROM=$(ECO_DIR)/6_final.odb

eco-handoff-views: eco-gds
	@$(ECO_CHECK) handoff-views

handoff: eco-handoff-views

# The checks of section 8.4 of the implementation specification: scan shift,
# four-state, SPI writes across the chip reset, trigger latency with and
# without SDF, DC current, signal layers, wide-line space, bus plan, bonding
# and the hand-off, each with its bad-input case
ECO_OWN_CHECKS := check-dc-current check-dc-current-broken check-top-layer check-top-layer-broken \
                  check-wide-space check-wide-space-broken \
                  check-bus-plan check-bus-plan-broken scan-sim scan-sim-broken xcheck xcheck-netlist \
                  xcheck-broken reset-write reset-write-broken netlist-latency netlist-latency-broken \
                  bonding-diagram bonding-diagram-broken latency-sdf latency-sdf-broken latency-sdf-late-bus \
                  latency-sdf-skewed-clocks handoff handoff-broken

# One check alone, as eco-check-NAME
eco-check-%: $(ECO_DIR)/unloaded.txt
	@$(ECO_CHECK) $*

eco-signoff: eco-gds eco-handoff-views $(ECO_DIR)/unloaded.txt
	@mkdir -p $(ECO_DIR)/reports
	@status=0; \
	signoff run signoff/$(ECO_NAME).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	: > $(ECO_DIR)/reports/own_checks.txt; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "=== $$check (revision 2)"; \
	  if $(ECO_CHECK) $$check; then \
	    echo "PASS $$check" >> $(ECO_DIR)/reports/own_checks.txt; \
	  else \
	    echo "FAIL $$check" >> $(ECO_DIR)/reports/own_checks.txt; status=1; \
	  fi; \
	done; \
	echo "=== own checks of revision 2"; cat $(ECO_DIR)/reports/own_checks.txt; \
	exit $$status

endif
