# ============================================================================
# missed_trigger.mk : revision 4, a metal-only change on revision 3
# ============================================================================

MT_NAME          := $(DESIGN)_eco3
MT_DIR           := build/$(MT_NAME)
MT_SRC           := $(MT_DIR)/src
MT_PATCHES       := eco/seq_pc_rtl.patch eco/seq_pc_tb.patch eco/missed_trigger_rtl.patch eco/missed_trigger_tb.patch
MT_RTL            = $(addprefix $(MT_SRC)/,$(BASE_RTL))
MT_START         := $(SPARE_DIR)/6_final.odb
MT_BASE_NETLIST  := build/$(DESIGN)_eco1/1_synth.v

include tools/eco3.mk

ifndef ECO_SUBMAKE

.PHONY: mt-sources mt-compare mt-layout mt-layers-broken mt-paths mt-gds mt-image mt-handoff-views mt-signoff

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The patches of revision 2, then those of revision 4, on a copy
$(MT_DIR)/src.stamp: $(MT_PATCHES) design.json $(BASE_RTL) $(BASE_BENCH) eco/eco.mk eco/missed_trigger.mk \
    FORCE ; $(write_stamp)

$(MT_SRC)/design.json: $(MT_DIR)/src.stamp
	rm -rf $(MT_SRC)
	mkdir -p $(MT_SRC)
	cp --parents design.json $(BASE_RTL) $(BASE_BENCH) $(MT_SRC)/
	for patch in $(MT_PATCHES); do patch -s -p1 -d $(MT_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(MT_SRC)

mt-sources: $(MT_SRC)/design.json

# -----------------------------------------------------------------------------
# Comparison with revision 2
# -----------------------------------------------------------------------------

# The register inputs that the comparison finds changed must be exactly
# those that the connection script realizes.
$(MT_DIR)/cones/points.checked: $(MT_DIR)/cones/points.txt eco/missed_trigger/points.txt
	@sort $< > $@.found
	@sort eco/missed_trigger/points.txt > $@.expected
	@if cmp -s $@.found $@.expected; then \
	  echo "compare: $$(wc -l < $<) register inputs differ, as the patch expects"; touch $@; \
	else \
	  echo "compare: the changed register inputs differ from eco/missed_trigger/points.txt:"; \
	  diff $@.expected $@.found; exit 1; \
	fi

mt-compare: $(MT_DIR)/cones/points.checked

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

MT_VARIABLES := ECO_CHAINS=$(SPARE_DIR)/scan_chains.tsv ECO_CHAIN_FLOPS=$(SPARE_DIR)/scan_chains_flops.tsv

$(MT_DIR)/6_1_cells.stamp: $(MT_START) $(MT_DIR)/cones/points.checked eco/missed_trigger/connect.tcl $(ECO_SETUP) \
    $(SPARE_DIR)/scan_chains.tsv $(SPARE_DIR)/scan_chains_flops.tsv FORCE ; $(write_stamp)
$(MT_DIR)/6_2_route.stamp: $(MT_DIR)/6_1_cells.odb eco/missed_trigger/route.tcl $(ECO_SETUP) FORCE ; $(write_stamp)
$(MT_DIR)/6_final.stamp:   $(MT_DIR)/6_2_route.odb eco/missed_trigger/final.tcl eco/extract.tcl $(ECO_SETUP) FORCE ; $(write_stamp)

$(MT_DIR)/6_1_cells.odb: $(MT_DIR)/6_1_cells.stamp
	$(call revision_stage,$(MT_DIR),6_1_cells,eco/missed_trigger/connect.tcl,$(MT_START),$(MT_VARIABLES))

$(MT_DIR)/6_2_route.odb: $(MT_DIR)/6_2_route.stamp
	$(call revision_stage,$(MT_DIR),6_2_route,eco/missed_trigger/route.tcl,$(MT_START))

$(MT_DIR)/6_final.odb: $(MT_DIR)/6_final.stamp eco/extract_def.tcl eco/spef_split.py eco/def_order.py
	$(call revision_stage,$(MT_DIR),6_final,eco/missed_trigger/final.tcl,$(MT_START))
	$(call joined_def,$(MT_DIR))

$(MT_DIR)/6_final.def $(MT_DIR)/6_final.v $(MT_DIR)/scan_chains.tsv $(MT_DIR)/scan_chains_flops.tsv: $(MT_DIR)/6_1_cells.odb ;

mt-layout: $(MT_DIR)/6_final.odb

# Metal and via layers that the change altered, against revision 3
$(MT_DIR)/reports/layers.txt: $(MT_DIR)/6_final.odb eco/layers.py
	python3 eco/layers.py $(SPARE_DIR)/6_final.def $(MT_DIR)/6_final.def --report $@ \
	  --frozen TopMetal2 TopVia2 > /dev/null || { cat $@; exit 1; }
	@cat $@

# The comparison must refuse a layout whose rerouted nets use a layer that
# it holds frozen, here TopMetal1
mt-layers-broken: $(MT_DIR)/6_final.odb eco/layers.py
	@if python3 eco/layers.py $(SPARE_DIR)/6_final.def $(MT_DIR)/6_final.def --report $(MT_DIR)/reports/layers_broken.txt \
	    --frozen TopMetal1 > /dev/null; then \
	  echo "FAIL the layer comparison passed a change on TopMetal1"; exit 1; \
	else echo "PASS the layer comparison refused the change on TopMetal1"; fi

# Worst paths through the spares on the parasitics of the last sign-off run
# of revision 4, for the run record
mt-paths: $(MT_DIR)/6_final.odb eco/missed_trigger/paths.tcl
	RESULTS_DIR=$(MT_DIR) SIGNOFF_PARASITICS=$(MT_SIGNOFF_OUT)/parasitics \
	  $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit -log $(MT_DIR)/logs/signoff_paths.log \
	  eco/missed_trigger/paths.tcl > /dev/null || { tail -5 $(MT_DIR)/logs/signoff_paths.log; exit 1; }
	@grep -E '^(Endpoint|-|[a-z_].*\((MET|VIOLATED)\))' $(MT_DIR)/reports/6_final_signoff_paths.timing | head -40

$(MT_DIR)/unloaded.txt: $(MT_DIR)/6_final.odb eco/unloaded.tcl eco/spares/open_outputs.tcl
	$(call unloaded_list,$(MT_DIR))

MT_MAKE = $(MAKE) --no-print-directory RESULTS_DIR=$(MT_DIR) ECO_SUBMAKE=1

mt-gds: $(MT_DIR)/6_final.odb $(MT_DIR)/reports/layers.txt
	@$(MT_MAKE) gds

# The map of the changed area in the run record: the spares used (red, by
# the patch's gate names), the cells of revision 3 on their nets (blue),
# the free spares (pink) and the registers (grey)
mt-image: $(MT_DIR)/6_final.odb eco/missed_trigger/plot.py
	@mkdir -p doc/images
	python3 eco/missed_trigger/plot.py $(MT_DIR)/6_final.def $(MT_DIR)/spare_use.tsv $(MT_DIR)/eco_area.svg
	convert $(MT_DIR)/eco_area.svg -resize 640x640 -colors 64 -strip doc/images/eco3_area.png

# -----------------------------------------------------------------------------
# Hand-off views and sign-off of revision 4
# -----------------------------------------------------------------------------

MT_SIGNOFF_OUT := build/signoff/$(MT_NAME)
MT_CHECK = $(MT_MAKE) SIGNOFF_OUT=$(MT_SIGNOFF_OUT) SIGNOFF_DIR=$(MT_SIGNOFF_OUT) \
           SDF_SPEF_DIR=$(MT_SIGNOFF_OUT)/parasitics RTL_FILES="$(MT_RTL)" \
           BENCH_FILES="$(addprefix $(MT_SRC)/,$(BASE_BENCH))" \
           LATENCY_NETLIST=$(MT_DIR)/6_final.v XCHECK_NETLIST=$(MT_DIR)/6_final.v \
           SCAN_NETLIST=$(MT_DIR)/6_final.v BUS_PLAN_DB=$(MT_DIR)/6_final.odb \
           BOND_IMAGE=$(MT_DIR)/reports/bonding.png HANDOFF_DIR=$(MT_DIR)/handoff \
           SDF_UNLOADED=$(MT_DIR)/unloaded.txt MOVED_FROM=$(MT_DIR)/6_final.odb

mt-handoff-views: mt-gds
	@$(MT_CHECK) handoff-views

handoff: mt-handoff-views

mt-check-%: $(MT_DIR)/unloaded.txt
	@$(MT_CHECK) $*

mt-signoff: mt-gds mt-layers-broken mt-handoff-views $(MT_DIR)/unloaded.txt $(MT_SRC)/design.json
	$(call revision_signoff,$(MT_DIR),signoff/$(MT_NAME).toml,4,$(MT_CHECK))

endif
