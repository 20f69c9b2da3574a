# =============================================================================
# bus_plan.mk : stations and layers of the long buses
# =============================================================================

.PHONY: check-bus-plan check-bus-plan-broken

# Stations of the long buses in the placed design
BUS_PLAN_DB ?= $(RESULTS_DIR)/3_place.odb

check-bus-plan: $(BUS_PLAN_DB)
	@mkdir -p $(LOG_DIR)
	@$(CHECK_ENV) CHECK_DB=$(BUS_PLAN_DB) $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/check_bus_plan.log scripts/check_bus_plan.tcl > /dev/null; status=$$?; \
	grep -E '^(PASS|FAIL|bus |[a-z_]+ +[0-9]+ )' $(LOG_DIR)/check_bus_plan.log; exit $$status

# The bus plan check must refuse a station moved out of its corridor
MOVED_STATION := $(RESULTS_DIR)/tests/3_place_moved_station.odb

$(MOVED_STATION): $(RESULTS_DIR)/3_place.odb tests/cases/move_station.tcl
	@mkdir -p $(dir $@) $(LOG_DIR)
	CHECK_DB=$< MOVED_DB=$@ $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/move_station.log tests/cases/move_station.tcl > /dev/null

check-bus-plan-broken: $(MOVED_STATION)
	@$(MAKE) --no-print-directory check-bus-plan BUS_PLAN_DB=$(MOVED_STATION) > /dev/null 2>&1; \
	if grep -q '^FAIL dac_a_stream' $(LOG_DIR)/check_bus_plan.log; then \
	  grep -E '^FAIL dac_a_stream' $(LOG_DIR)/check_bus_plan.log; \
	  echo "PASS check_bus_plan refused the moved station"; \
	else echo "FAIL check_bus_plan passed a station moved to the west edge"; exit 1; fi
