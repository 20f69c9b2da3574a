# ============================================================================
# eco.mk : synthesis and netlist comparison of the ECO
# ============================================================================

ECO_DIR     ?= build/$(DESIGN)_eco1
ECO_SRC     ?= $(ECO_DIR)/src
ECO_RTL      = $(addprefix $(ECO_SRC)/,$(BASE_RTL))
ECO_COMPARE  = $(ECO_DIR)/compare

# The patched copy through the project's own synthesis script, in a make of
# its own that keeps the synthesis rules' content stamps
ifndef ECO_SUBMAKE
$(ECO_DIR)/1_synth.v: $(ECO_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory synth-netlist RESULTS_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" ECO_SUBMAKE=1
endif

# Register by register against the release 1.1 netlist. The job lists every
# register input that differs and must leave none undecided; its exit is 2
# (points left) when some differ.
$(ECO_DIR)/cones/points.txt: $(SYNTH_NETLIST) $(ECO_DIR)/1_synth.v tools/eqcheck/compare.yaml.in tools/eqcheck/points.py
	rm -rf $(ECO_COMPARE)
	mkdir -p $(ECO_COMPARE)/in $(dir $@)
	python3 tools/eqcheck/points.py placeholders $(SYNTH_NETLIST) $(ECO_DIR)/1_synth.v $(ECO_COMPARE)/in/before.v
	cp $(ECO_DIR)/1_synth.v $(ECO_COMPARE)/in/after.v
	sed -e "s|@LIBERTY@|$(foreach lib,$(KIT_LIBS),'$(lib)',)|; s|,\]|]|" \
	    -e "s|@THREADS@|$(NUM_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/eqcheck/compare.yaml.in > $(ECO_COMPARE)/job.yaml
	cd "$$(realpath $(ECO_COMPARE))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -3 run.log; \
	  if [ $$status -gt 2 ]; then echo "eqcheck: exit $$status, no comparison"; exit 1; fi
	python3 tools/eqcheck/points.py points $(ECO_COMPARE)/report.json $@
