# =============================================================================
# Makefile : Angelica-SEQ synthesis and layout flow
# =============================================================================

DESIGN        := angelica_seq
RESULTS_DIR   ?= build/$(DESIGN)
REPORTS_DIR   := $(RESULTS_DIR)/reports
LOG_DIR       := $(RESULTS_DIR)/logs
NUM_THREADS   ?= 4

PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_DIR      := flow
DESIGN_DIR    := $(FLOW_DIR)/$(DESIGN)
SCAN_DIR      := $(FLOW_DIR)/scan

# Tool commands and the synthesis rules
TOOLS_MK      ?= tools/tools.mk
include $(TOOLS_MK)

NETLIST       ?= $(RESULTS_DIR)/1_synth.v
SDC_FILE      ?= $(RESULTS_DIR)/1_synth.sdc
OPENROAD      ?= openroad
KLAYOUT       ?= klayout

.DEFAULT_GOAL := ci-flow

export DESIGN RESULTS_DIR PLATFORM_DIR FLOW_DIR SCAN_DIR NETLIST SDC_FILE NUM_THREADS

.PHONY: synth floorplan place cts groute route eco final gds handoff pad-list readme-image images ci-flow \
        timing-excerpts timing-excerpts-broken \
        check-floorplan check-floorplan-flipped clean FORCE
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

FLOW_LIB      := $(wildcard $(FLOW_DIR)/lib/*.tcl)
SETUP         := $(DESIGN_DIR)/setup.tcl $(FLOW_LIB)

FLOORPLAN_IN  := $(NETLIST) $(SDC_FILE) $(SETUP) $(DESIGN_DIR)/floorplan.tcl \
                 $(DESIGN_DIR)/pdn.tcl $(FLOW_DIR)/stages/floorplan.tcl \
                 $(wildcard $(SCAN_DIR)/swap.tcl)
PLACE_IN      := $(RESULTS_DIR)/2_floorplan.odb $(SDC_FILE) $(SETUP) \
                 $(FLOW_DIR)/stages/place.tcl $(wildcard $(SCAN_DIR)/stitch.tcl)
CTS_IN        := $(RESULTS_DIR)/3_place.odb $(SDC_FILE) $(SETUP) \
                 $(DESIGN_DIR)/clock.tcl $(FLOW_DIR)/stages/cts.tcl
GROUTE_IN     := $(RESULTS_DIR)/4_cts.odb $(SDC_FILE) $(SETUP) $(FLOW_DIR)/stages/groute.tcl
ROUTE_IN      := $(RESULTS_DIR)/5_1_groute.odb $(SDC_FILE) $(SETUP) $(FLOW_DIR)/stages/route.tcl
ECO_IN        := $(RESULTS_DIR)/5_route.odb $(SDC_FILE) $(SETUP) $(DESIGN_DIR)/eco.tcl $(FLOW_DIR)/stages/eco.tcl
FINAL_IN      := $(RESULTS_DIR)/5_2_eco.odb $(SDC_FILE) $(SETUP) $(FLOW_DIR)/stages/final.tcl

# A stage reruns when the sha256 of its inputs changes. The stamp is rewritten
# only then, so a new date alone leaves the stage as it is.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); \
	   echo "$(PLATFORM_DIR) $(PNR) $(PNR_FLAGS)"; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(RESULTS_DIR)/2_floorplan.stamp: $(FLOORPLAN_IN) FORCE ; $(write_stamp)
$(RESULTS_DIR)/3_place.stamp:     $(PLACE_IN) FORCE     ; $(write_stamp)
$(RESULTS_DIR)/4_cts.stamp:       $(CTS_IN) FORCE       ; $(write_stamp)
$(RESULTS_DIR)/5_1_groute.stamp:  $(GROUTE_IN) FORCE    ; $(write_stamp)
$(RESULTS_DIR)/5_route.stamp:     $(ROUTE_IN) FORCE     ; $(write_stamp)
$(RESULTS_DIR)/5_2_eco.stamp:    $(ECO_IN) FORCE       ; $(write_stamp)
$(RESULTS_DIR)/6_final.stamp:     $(FINAL_IN) FORCE     ; $(write_stamp)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each stage restarts from the database of the one before it, and logs its
# wall time beside its figures.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@start=$$(date +%s); \
	$(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit -log $(LOG_DIR)/$(1).log \
	  $(FLOW_DIR)/stages/$(2).tcl > /dev/null; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LOG_DIR)/$(1).log; exit $$status; fi
endef

$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.stamp
	$(call run_stage,2_floorplan,floorplan)

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.stamp
	$(call run_stage,3_place,place)

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.stamp
	$(call run_stage,4_cts,cts)

$(RESULTS_DIR)/5_1_groute.odb: $(RESULTS_DIR)/5_1_groute.stamp
	$(call run_stage,5_1_groute,groute)

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.stamp
	$(call run_stage,5_route,route)

$(RESULTS_DIR)/5_2_eco.odb: $(RESULTS_DIR)/5_2_eco.stamp
	$(call run_stage,5_2_eco,eco)

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/6_final.stamp
	$(call run_stage,6_final,final)

synth:     $(NETLIST) $(SDC_FILE)
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place:     $(RESULTS_DIR)/3_place.odb
cts:       $(RESULTS_DIR)/4_cts.odb
groute:    $(RESULTS_DIR)/5_1_groute.odb
route:     $(RESULTS_DIR)/5_route.odb
eco:       $(RESULTS_DIR)/5_2_eco.odb
final:     $(RESULTS_DIR)/6_final.odb

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# The seal ring and the metal fill come from the kit's own scripts, which
# want the kit named and the technology loaded.
KIT_SCRIPTS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT   := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
                 $(KLAYOUT) -n sg13g2 -zz
DIE_SIZE       = $(shell sed -n 's/^set die_size *//p' $(DESIGN_DIR)/setup.tcl)

$(RESULTS_DIR)/6_seal_ring.gds: $(DESIGN_DIR)/setup.tcl
	@mkdir -p $(LOG_DIR)
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd output=$@ > $(LOG_DIR)/6_seal_ring.log 2>&1 || { tail -20 $(LOG_DIR)/6_seal_ring.log; exit 1; }

$(RESULTS_DIR)/6_merged.gds: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_seal_ring.gds $(FLOW_DIR)/stages/gds.py
	$(KLAYOUT_KIT) -r $(FLOW_DIR)/stages/gds.py -rd platform_dir=$(PLATFORM_DIR) \
	  -rd design_name=$(DESIGN) -rd def_file=$(RESULTS_DIR)/6_final.def \
	  -rd seal_file=$(RESULTS_DIR)/6_seal_ring.gds -rd out_file=$@ \
	  > $(LOG_DIR)/6_merge.log 2>&1 || { tail -20 $(LOG_DIR)/6_merge.log; exit 1; }

# The merge adds Activ and GatPoly filler of its own, clear of every cell, and
# the kit's script adds the metal filler. The kit's Activ and poly step is
# left out for its run time at this die size.
$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_merged.gds
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	  > $(LOG_DIR)/6_fill.log 2>&1 || { tail -20 $(LOG_DIR)/6_fill.log; exit 1; }

gds: $(RESULTS_DIR)/6_final.gds

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# GDS, abstract LEF, Liberty and SPEF of each corner, netlist and SDC
HANDOFF_DIR   := $(RESULTS_DIR)/handoff

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(RESULTS_DIR)/6_final.odb $(FLOW_DIR)/stages/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/handoff_$*.log $(FLOW_DIR)/stages/handoff.tcl > /dev/null \
	  || { tail -20 $(LOG_DIR)/handoff_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_fast.lib $(HANDOFF_DIR)/$(DESIGN).gds

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

$(RESULTS_DIR)/%.png: $(RESULTS_DIR)/%.odb $(FLOW_DIR)/stages/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(RESULTS_DIR)/$*.def IMAGE_FILE=$@ \
	  $(OPENROAD) -threads $(NUM_THREADS) -exit $(FLOW_DIR)/stages/image.tcl \
	  > $(LOG_DIR)/$*_image.log 2>&1 || { tail -20 $(LOG_DIR)/$*_image.log; exit 1; }

images: $(RESULTS_DIR)/2_floorplan.png $(RESULTS_DIR)/3_place.png

# The README's picture, generated from the last layout stage that has one
README_STAGE  ?= 3_place

# The pad list and bonding table, generated from the final DEF
pad-list: $(RESULTS_DIR)/6_final.def scripts/pad_list.py
	python3 scripts/pad_list.py $< doc/pad_list.rst

# Timing excerpts of runs/, generated from a sign-off run's reports
SIGNOFF_DIR   ?= build/signoff/$(DESIGN)
RUN_LABEL     ?= the last sign-off run

timing-excerpts: scripts/timing_excerpts.py
	python3 scripts/timing_excerpts.py $(SIGNOFF_DIR) runs/timing_paths.rst "$(RUN_LABEL)"

# The generator must refuse a report with a clock's paths cut out
timing-excerpts-broken: scripts/timing_excerpts.py
	@rm -rf $(RESULTS_DIR)/tests/timing_cut && mkdir -p $(RESULTS_DIR)/tests/timing_cut
	cp -r $(SIGNOFF_DIR)/timing $(SIGNOFF_DIR)/report.json $(RESULTS_DIR)/tests/timing_cut/
	sed -i 's/^Path Group: pat_clk/Path Group: pattern/' $(RESULTS_DIR)/tests/timing_cut/timing/func/slow_1p08V_125C/setup.rpt
	@if python3 scripts/timing_excerpts.py $(RESULTS_DIR)/tests/timing_cut $(RESULTS_DIR)/tests/timing_cut.rst test; then \
	  echo "FAIL the timing excerpts passed a report without pat_clk paths"; exit 1; \
	else echo "PASS the timing excerpts refused a report without pat_clk paths"; fi

readme-image: $(RESULTS_DIR)/$(README_STAGE).png
	@mkdir -p doc/images
	convert $< -resize 480x480 -strip doc/images/layout.png

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

CHECK_DB ?= $(RESULTS_DIR)/3_place.odb

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|ERROR|Error)' $(LOG_DIR)/check_floorplan.log; exit $$status

# The check must refuse a placed database with one SRAM flipped.
FLIPPED_DB := $(RESULTS_DIR)/tests/3_place_flipped.odb

$(FLIPPED_DB): $(RESULTS_DIR)/3_place.odb tests/cases/flip_sram.tcl
	@mkdir -p $(dir $@) $(LOG_DIR)
	CHECK_DB=$< FLIPPED_DB=$@ $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/flip_sram.log tests/cases/flip_sram.tcl > /dev/null

check-floorplan-flipped: $(FLIPPED_DB)
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLIPPED_DB) > /dev/null 2>&1; \
	if grep -q '^FAIL macro_orientation' $(LOG_DIR)/check_floorplan.log; then \
	  grep -E '^FAIL' $(LOG_DIR)/check_floorplan.log; \
	  echo "PASS check_floorplan refused the flipped SRAM"; \
	else \
	  echo "FAIL check_floorplan passed a database with a flipped SRAM"; exit 1; \
	fi

include scripts/checks.mk scripts/bus_plan.mk scripts/dc_current.mk scripts/bonding.mk scripts/latency_sdf.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every result from the committed files to GDS and the hand-off views, the
# sign-off command on them, and the project's own checks of the final
# layout. Each part runs, and the target fails if any part failed.
SIGNOFF_THREADS ?= 8
OWN_CHECKS := check-dc-current check-dc-current-broken check-top-layer check-top-layer-broken \
              check-bus-plan check-bus-plan-broken scan-sim scan-sim-broken xcheck xcheck-netlist \
              xcheck-broken netlist-latency netlist-latency-broken

.PHONY: signoff

signoff: gds handoff
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check LATENCY_NETLIST=$(RESULTS_DIR)/6_final.v \
	    XCHECK_NETLIST=$(RESULTS_DIR)/6_final.v SCAN_NETLIST=$(RESULTS_DIR)/6_final.v \
	    BUS_PLAN_DB=$(RESULTS_DIR)/6_final.odb || status=1; \
	done; \
	exit $$status

ci-flow: place check-floorplan check-ci-flow

# -----------------------------------------------------------------------------
# Clean
# -----------------------------------------------------------------------------

clean:
	rm -rf $(RESULTS_DIR)/[2-6]_* $(REPORTS_DIR) $(LOG_DIR) $(RESULTS_DIR)/gds $(RESULTS_DIR)/tests

FORCE:
