# ============================================================================
# eco3.mk : synthesis and netlist comparison of revision 4
# ============================================================================

MT_COMPARE = $(MT_DIR)/compare

# The patched copy through the project's own synthesis script
ifndef ECO_SUBMAKE
$(MT_DIR)/1_synth.v: $(MT_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory synth-netlist RESULTS_DIR=$(MT_DIR) RTL_FILES="$(MT_RTL)" ECO_SUBMAKE=1
endif

# Register by register against the netlist of revision 2, whose function
# revision 3 keeps; exit 2 (points left) when some register inputs differ
$(MT_DIR)/cones/points.txt: $(MT_BASE_NETLIST) $(MT_DIR)/1_synth.v tools/eqcheck/compare.yaml.in tools/eqcheck/points.py
	rm -rf $(MT_COMPARE)
	mkdir -p $(MT_COMPARE)/in $(dir $@)
	python3 tools/eqcheck/points.py placeholders $(MT_BASE_NETLIST) $(MT_DIR)/1_synth.v $(MT_COMPARE)/in/before.v
	cp $(MT_DIR)/1_synth.v $(MT_COMPARE)/in/after.v
	sed -e "s|@LIBERTY@|$(foreach lib,$(KIT_LIBS),'$(lib)',)|; s|,\]|]|" \
	    -e "s|@THREADS@|$(NUM_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/eqcheck/compare.yaml.in > $(MT_COMPARE)/job.yaml
	cd "$$(realpath $(MT_COMPARE))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -3 run.log; \
	  if [ $$status -gt 2 ]; then echo "eqcheck: exit $$status, no comparison"; exit 1; fi
	python3 tools/eqcheck/points.py points $(MT_COMPARE)/report.json $@
