# =============================================================================
# Makefile : Angelica-SEQ synthesis and layout flow
# =============================================================================

DESIGN        := angelica_seq
TOP           := angelica_seq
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

export DESIGN TOP RESULTS_DIR PLATFORM_DIR FLOW_DIR SCAN_DIR NETLIST SDC_FILE NUM_THREADS

.PHONY: synth floorplan place cts groute route eco final gds handoff pad-list readme-image images ci-flow \
        timing-excerpts timing-excerpts-record timing-excerpts-broken \
        check-floorplan check-floorplan-flipped clean FORCE
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

FLOW_LIB      := $(wildcard $(FLOW_DIR)/lib/*.tcl)
SETUP         := $(DESIGN_DIR)/setup.tcl $(FLOW_LIB)
# The speed grade's settings and stage scripts read the chip's
ifeq ($(DESIGN),angelica_seq_fast)
SETUP         += $(wildcard $(FLOW_DIR)/angelica_seq/*.tcl)
endif
SETUP         += $(wildcard $(FLOW_HOOKS_DIR)/*.tcl)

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

# The stage rules build release 1.1. A make of the ECO's folder
# (ECO_SUBMAKE) takes that folder's databases as they are.
ifndef ECO_SUBMAKE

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

# The final stage writes its DEF beside the database, and the stitching
# after global placement writes the chain files
$(RESULTS_DIR)/6_final.def: $(RESULTS_DIR)/6_final.odb ;
$(RESULTS_DIR)/scan_chains.tsv $(RESULTS_DIR)/scan_chains_flops.tsv: $(RESULTS_DIR)/3_place.odb ;

endif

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
# A level whose settings read the chip's takes the chip's die
DIE_SIZE       = $(shell sed -n 's/^set die_size *//p' $(DESIGN_DIR)/setup.tcl $(FLOW_DIR)/angelica_seq/setup.tcl | head -1)

$(RESULTS_DIR)/6_seal_ring.gds: $(DESIGN_DIR)/setup.tcl
	@mkdir -p $(LOG_DIR)
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd output=$@ > $(LOG_DIR)/6_seal_ring.log 2>&1 || { tail -20 $(LOG_DIR)/6_seal_ring.log; exit 1; }

$(RESULTS_DIR)/6_merged.gds: $(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_seal_ring.gds $(FLOW_DIR)/stages/gds.py
	$(KLAYOUT_KIT) -r $(FLOW_DIR)/stages/gds.py -rd platform_dir=$(PLATFORM_DIR) \
	  -rd design_name=$(TOP) -rd def_file=$(RESULTS_DIR)/6_final.def \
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

# GDS, abstract LEF, netlist, the SDC of each mode, and Liberty, SPEF and
# timing reports of each corner, from the final database
HANDOFF_DIR     ?= $(RESULTS_DIR)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_DB      := $(RESULTS_DIR)/6_final.odb
HANDOFF_TCL     := $(FLOW_DIR)/stages/handoff.tcl $(FLOW_DIR)/stages/handoff_reports.tcl $(SETUP)

# Step, corner, mode and log of one session. One corner is loaded alone,
# since a timing view written with several corners loaded mixes them.
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_TOOL="$(PNR) $$($(PNR) -version | cut -d' ' -f1)" \
	  $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit -log $(LOG_DIR)/handoff_$(4).log \
	  $(FLOW_DIR)/stages/handoff.tcl > /dev/null || { tail -20 $(LOG_DIR)/handoff_$(4).log; exit 1; }
	@grep '^handoff:' $(LOG_DIR)/handoff_$(4).log
endef

# The common constraints are written into each mode's file. The functional
# mode's file is the one that the level's design file names.
$(HANDOFF_DIR)/$(DESIGN)_func.sdc:  $(FUNC_SDC) constraints/common.sdc
$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: constraints/shift.sdc constraints/common.sdc
$(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc:
	@mkdir -p $(dir $@)
	awk '/^source .*common\.sdc/ { while ((getline line < "constraints/common.sdc") > 0) print line; next } { print }' \
	  $< > $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_DB) $(HANDOFF_TCL)
	$(call handoff_session,abstract,none,none,abstract)

# The functional session of a corner extracts its SPEF, which the shift
# session then reads.
$(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/timing_func_%.rpt \
$(HANDOFF_DIR)/ports_func_%.rpt $(HANDOFF_DIR)/clocks_func_%.rpt: \
    $(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_TCL)
	$(call handoff_session,corner,$*,func,func_$*)

$(HANDOFF_DIR)/timing_shift_%.rpt $(HANDOFF_DIR)/ports_shift_%.rpt $(HANDOFF_DIR)/clocks_shift_%.rpt: \
    $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_DB) $(HANDOFF_DIR)/$(DESIGN)_shift.sdc $(HANDOFF_TCL)
	$(call handoff_session,corner,$*,shift,shift_$*)

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN), .gds .lef .v _func.sdc _shift.sdc) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                   $(foreach report,timing ports clocks,$(HANDOFF_DIR)/$(report)_$(mode)_$(corner).rpt)))

# The DC current and IR reports come from the DC current check, which reads
# the supply currents of the last whole sign-off run. They are copied only
# when they are newer than those currents.
SIGNOFF_OUT     ?= build/signoff/$(DESIGN)
SIGNOFF_IR      := $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv
HANDOFF_REPORTS ?= $(REPORTS_DIR)
HANDOFF_SUPPLY  := $(HANDOFF_DIR)/dc_current.rpt $(HANDOFF_DIR)/io_ir.rpt

$(SIGNOFF_IR):
	@echo "handoff: $@ is missing; the supply currents come from a whole sign-off run (make signoff)"; exit 1

$(HANDOFF_DIR)/dc_current.rpt: $(wildcard $(HANDOFF_REPORTS)/dc_current.rpt)
$(HANDOFF_DIR)/io_ir.rpt:      $(wildcard $(HANDOFF_REPORTS)/io_ir.rpt)
$(HANDOFF_SUPPLY): $(SIGNOFF_IR)
	@if [ ! -s $(HANDOFF_REPORTS)/$(@F) ]; then \
	  echo "handoff: $(HANDOFF_REPORTS)/$(@F) is missing; make check-dc-current writes it after the sign-off"; exit 1; \
	fi
	@if [ -n "$$(find $(SIGNOFF_IR) -newer $(HANDOFF_REPORTS)/$(@F))" ]; then \
	  echo "handoff: $(HANDOFF_REPORTS)/$(@F) is older than $(SIGNOFF_OUT)/ir; run make check-dc-current again"; exit 1; \
	fi
	@mkdir -p $(dir $@)
	cp $(HANDOFF_REPORTS)/$(@F) $@

.PHONY: handoff-views handoff-supply handoff-broken

handoff-views:  $(HANDOFF_VIEWS)
handoff-supply: $(HANDOFF_SUPPLY)
handoff:        handoff-views handoff-supply

# The copy must refuse a missing report and one older than the currents
HANDOFF_TEST := $(RESULTS_DIR)/tests/handoff

handoff-broken: $(SIGNOFF_IR)
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)/missing $(HANDOFF_TEST)/stale
	@for report in dc_current io_ir; do \
	  echo report > $(HANDOFF_TEST)/stale/$$report.rpt; touch -d 2000-01-01 $(HANDOFF_TEST)/stale/$$report.rpt; \
	done
	@status=0; \
	for case in missing stale; do \
	  if $(MAKE) --no-print-directory handoff-supply HANDOFF_DIR=$(HANDOFF_TEST)/$$case/out \
	      HANDOFF_REPORTS=$(HANDOFF_TEST)/$$case > $(HANDOFF_TEST)/$$case.log 2>&1; then \
	    echo "FAIL the hand-off copied $$case DC current reports"; status=1; \
	  elif grep -m 1 -E '^handoff: .*(is missing|is older than)' $(HANDOFF_TEST)/$$case.log; then \
	    echo "PASS the hand-off refused $$case DC current reports"; \
	  else \
	    tail -3 $(HANDOFF_TEST)/$$case.log; echo "FAIL the hand-off refused $$case reports without saying so"; status=1; \
	  fi; \
	done; \
	exit $$status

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

# Timing excerpts of runs/, generated from a sign-off run's reports. A sign-off
# run writes its own excerpts under build/ and compares them with the committed
# record, line by line but the one naming the run; the record is rewritten only
# on request, naming its run: make timing-excerpts-record RUN="C3, commit abc1234"
SIGNOFF_DIR   ?= build/signoff/$(DESIGN)
RUN           ?=

timing-excerpts: scripts/timing_excerpts.py
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/timing_excerpts.py $(SIGNOFF_DIR) $(REPORTS_DIR)/timing_paths.rst \
	  "this sign-off run" --compare runs/timing_paths.rst

timing-excerpts-record: scripts/timing_excerpts.py
	@test -n "$(RUN)" || { echo "FAIL timing-excerpts-record needs RUN, the name of the run"; exit 1; }
	python3 scripts/timing_excerpts.py $(SIGNOFF_DIR) runs/timing_paths.rst "the sign-off reports of run $(RUN)"

# The generator must refuse a report with a clock's paths cut out, and the
# comparison a committed record whose worst slack differs from the run's
timing-excerpts-broken: scripts/timing_excerpts.py
	@rm -rf $(RESULTS_DIR)/tests/timing_cut && mkdir -p $(RESULTS_DIR)/tests/timing_cut
	cp -r $(SIGNOFF_DIR)/timing $(SIGNOFF_DIR)/report.json $(RESULTS_DIR)/tests/timing_cut/
	sed -i 's/^Path Group: pat_clk/Path Group: pattern/' $(RESULTS_DIR)/tests/timing_cut/timing/func/slow_1p08V_125C/setup.rpt
	@if python3 scripts/timing_excerpts.py $(RESULTS_DIR)/tests/timing_cut $(RESULTS_DIR)/tests/timing_cut.rst test; then \
	  echo "FAIL the timing excerpts passed a report without pat_clk paths"; exit 1; \
	else echo "PASS the timing excerpts refused a report without pat_clk paths"; fi
	sed '0,/+0\.[0-9][0-9][0-9] /s//+9.999 /' runs/timing_paths.rst > $(RESULTS_DIR)/tests/timing_changed.rst
	@if cmp -s runs/timing_paths.rst $(RESULTS_DIR)/tests/timing_changed.rst; then \
	  echo "FAIL the changed record equals the committed one"; exit 1; fi
	@if python3 scripts/timing_excerpts.py $(SIGNOFF_DIR) $(RESULTS_DIR)/tests/timing_compare.rst test \
	    --compare $(RESULTS_DIR)/tests/timing_changed.rst; then \
	  echo "FAIL the timing excerpts passed a record with a changed slack"; exit 1; \
	else echo "PASS the timing excerpts refused a record with a changed slack"; fi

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

include scripts/checks.mk scripts/bus_plan.mk scripts/dc_current.mk scripts/bonding.mk scripts/latency_sdf.mk \
        scripts/digests.mk

# Revisions 2 to 4 are made on the chip's own layout, and the compact
# derivative is the same Makefile with DESIGN=angelica_seq_compact
ifeq ($(DESIGN),angelica_seq)
include eco/eco.mk eco/spares.mk eco/missed_trigger.mk
endif
include designs/angelica_seq_compact.mk designs/angelica_seq_fast.mk

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every result from the committed files to GDS and the hand-off views of
# each revision, the sign-off command on each, and the project's own checks
# of each final layout, each with its bad-input case. The supply reports
# join the hand-off after the DC current check, which reads the sign-off's
# currents. Each revision's part runs once its layout exists, so make -j
# runs them side by side; every part runs, the results are listed in each
# revision's reports folder, and the target fails if any part failed.
SIGNOFF_THREADS ?= 8
SIGNOFF_ARGS    ?=
OWN_CHECKS := check-dc-current check-dc-current-broken check-top-layer check-top-layer-broken \
              check-wide-space check-wide-space-broken \
              check-bus-plan check-bus-plan-broken scan-sim scan-sim-broken xcheck xcheck-netlist \
              xcheck-broken reset-write reset-write-broken netlist-latency netlist-latency-broken \
              bonding-diagram bonding-diagram-broken latency-sdf latency-sdf-broken latency-sdf-late-bus \
              latency-sdf-skewed-clocks pad-list timing-excerpts timing-excerpts-broken \
              handoff handoff-broken
# Another level writes its pad list and timing record beside the chip's. A
# level on the chip's pad ring checks its pad list against the chip's instead.
LEVEL_PAD_LIST   ?= pad-list-level
LEVEL_OWN_CHECKS ?= $(filter-out pad-list timing-excerpts timing-excerpts-broken,$(OWN_CHECKS)) \
                    $(LEVEL_PAD_LIST) timing-excerpts-level timing-excerpts-level-broken
REVISION_DIRS := $(RESULTS_DIR) $(ECO_DIR) $(SPARE_DIR) $(MT_DIR) $(COMPACT_DIR) $(FAST_DIR)

.PHONY: signoff signoff-rev1 signoff-rev1-run

# The sign-off run of the level, whose verdict the own checks then join
define run_signoff
	@mkdir -p $(REPORTS_DIR)
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) || status=1; \
	echo "$$status" > $(REPORTS_DIR)/signoff_status.txt
endef

# Every own check on the final layout, each listed with its result
define run_own_checks
	@status=$$(cat $(REPORTS_DIR)/signoff_status.txt); \
	: > $(REPORTS_DIR)/own_checks.txt; \
	for check in $(1); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check LATENCY_NETLIST=$(RESULTS_DIR)/6_final.v \
	      XCHECK_NETLIST=$(RESULTS_DIR)/6_final.v SCAN_NETLIST=$(RESULTS_DIR)/6_final.v \
	      BUS_PLAN_DB=$(RESULTS_DIR)/6_final.odb COMPACT_HANDOFF=0 FAST_HANDOFF=0; then \
	    echo "PASS $$check" >> $(REPORTS_DIR)/own_checks.txt; \
	  else \
	    echo "FAIL $$check" >> $(REPORTS_DIR)/own_checks.txt; status=1; \
	  fi; \
	done; \
	echo "=== own checks"; cat $(REPORTS_DIR)/own_checks.txt; \
	exit $$status
endef

signoff-rev1-run: gds handoff-views
	$(run_signoff)

# The hand-off check of revision 1 also copies the views of the later
# revisions, which are therefore built first.
signoff-rev1: signoff-rev1-run eco-handoff-views spares-handoff-views mt-handoff-views
	$(call run_own_checks,$(OWN_CHECKS))

# A level without later revisions, such as the compact derivative
.PHONY: signoff-level signoff-level-run

signoff-level-run: gds handoff-views
	$(run_signoff)

signoff-level: signoff-level-run
	$(call run_own_checks,$(LEVEL_OWN_CHECKS))

# Four sign-offs at once took up to 41 of the machine's 47 GB, so three
# slots run two sign-offs each, one after the other. A slot goes on to its
# second sign-off when the first has failed, too. The memory in use is
# logged every 10 s and its peak printed at the end.
SIGNOFF_SLOTS := signoff-slot-1 signoff-slot-2 signoff-slot-3
MEMORY_LOG    := build/signoff_memory.tsv

.PHONY: $(SIGNOFF_SLOTS)
signoff-slot-1: signoff-rev1 .WAIT eco-signoff
signoff-slot-2: compact-signoff .WAIT spares-signoff
signoff-slot-3: fast-signoff .WAIT mt-signoff

signoff:
	@mkdir -p $(dir $(MEMORY_LOG)); : > $(MEMORY_LOG)
	@status=0; \
	scripts/memory_log.sh $(MEMORY_LOG) & logger=$$!; trap 'kill $$logger 2>/dev/null' EXIT; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_SLOTS) || status=1; \
	kill $$logger; \
	awk -F'\t' '$$2 > peak { peak = $$2; total = $$3 } END { if (!peak) { print "FAIL no memory log"; exit 1 } \
	  printf "memory in use at most %.1f of %.1f GB over %d samples\n", peak / 1024, total / 1024, NR }' \
	  $(MEMORY_LOG) || status=1; \
	echo "=== sign-off of revisions 1 to 4, the compact derivative and the speed grade"; \
	for name in $(DESIGN) $(ECO_NAME) $(SPARE_NAME) $(MT_NAME) $(COMPACT_NAME) $(FAST_NAME); do \
	  printf '%-22s ' $$name; \
	  python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict", "no verdict"))' \
	    build/signoff/$$name/report.json 2>/dev/null || echo "no sign-off report"; \
	done; \
	for dir in $(REVISION_DIRS); do \
	  printf '%-32s %s passed, %s failed\n' $$dir/reports/own_checks.txt \
	    "$$(grep -c '^PASS' $$dir/reports/own_checks.txt 2>/dev/null)" \
	    "$$(grep -c '^FAIL' $$dir/reports/own_checks.txt 2>/dev/null)"; \
	done; \
	exit $$status

ci-flow: place check-floorplan check-ci-flow

# -----------------------------------------------------------------------------
# Clean
# -----------------------------------------------------------------------------

clean:
	rm -rf $(RESULTS_DIR)/[2-6]_* $(REPORTS_DIR) $(LOG_DIR) $(RESULTS_DIR)/gds $(RESULTS_DIR)/tests

FORCE:
