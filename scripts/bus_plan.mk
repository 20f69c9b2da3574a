# =============================================================================
# bus_plan.mk : stations and layers of the long buses
# =============================================================================

.PHONY: check-bus-plan check-bus-plan-broken check-bus-placed check-bus-routes

# Stations of the long buses in the placed design, layers in the routed one
BUS_PLAN_DB  ?= $(RESULTS_DIR)/3_place.odb
BUS_PLAN_DEF ?= $(RESULTS_DIR)/6_final.def

check-bus-placed: $(BUS_PLAN_DB)
	@mkdir -p $(LOG_DIR)
	@$(CHECK_ENV) CHECK_DB=$(BUS_PLAN_DB) $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/check_bus_plan.log scripts/check_bus_plan.tcl > /dev/null; status=$$?; \
	grep -E '^(PASS|FAIL|Error|bus |[a-z_]+ +[0-9]+ )' $(LOG_DIR)/check_bus_plan.log; exit $$status

check-bus-routes: $(BUS_PLAN_DEF)
	@mkdir -p $(LOG_DIR)
	@$(CHECK_ENV) CHECK_DEF=$(BUS_PLAN_DEF) $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/check_bus_layers.log scripts/check_bus_layers.tcl > /dev/null; status=$$?; \
	grep -E '^(PASS|FAIL|Error|bus |  [A-Za-z])' $(LOG_DIR)/check_bus_layers.log; exit $$status

check-bus-plan:
	@status=0; \
	$(MAKE) --no-print-directory check-bus-placed || status=1; \
	$(MAKE) --no-print-directory check-bus-routes || status=1; \
	exit $$status

# The bus plan check must refuse a station moved out of its corridor, and a
# bus whose wires over the SRAMs were moved onto Metal4.
MOVED_FROM    ?= $(RESULTS_DIR)/3_place.odb
MOVED_STATION := $(RESULTS_DIR)/tests/3_place_moved_station.odb
LOWERED_BUS   := $(RESULTS_DIR)/tests/6_final_lowered_bus.def

$(MOVED_STATION): $(MOVED_FROM) tests/cases/move_station.tcl
	@mkdir -p $(dir $@) $(LOG_DIR)
	CHECK_DB=$< MOVED_DB=$@ $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/move_station.log tests/cases/move_station.tcl > /dev/null

$(LOWERED_BUS): $(RESULTS_DIR)/6_final.def tests/cases/lower_bus.py
	@mkdir -p $(dir $@)
	python3 tests/cases/lower_bus.py $< $@ u_core.u_seq.station_b

check-bus-plan-broken: $(MOVED_STATION) $(LOWERED_BUS)
	@status=0; \
	$(MAKE) --no-print-directory check-bus-placed BUS_PLAN_DB=$(MOVED_STATION) > /dev/null 2>&1; \
	if grep -q '^FAIL dac_a_stream' $(LOG_DIR)/check_bus_plan.log; then \
	  grep -E '^FAIL dac_a_stream' $(LOG_DIR)/check_bus_plan.log; \
	  echo "PASS check_bus_plan refused the moved station"; \
	else echo "FAIL check_bus_plan passed a station moved to the west edge"; status=1; fi; \
	$(MAKE) --no-print-directory check-bus-routes BUS_PLAN_DEF=$(LOWERED_BUS) > /dev/null 2>&1; \
	if grep -q '^FAIL descriptors_b: .* on Metal4' $(LOG_DIR)/check_bus_layers.log; then \
	  grep -E '^FAIL descriptors_b' $(LOG_DIR)/check_bus_layers.log; \
	  echo "PASS check_bus_layers refused the bus moved onto Metal4"; \
	else echo "FAIL check_bus_layers passed a bus moved onto Metal4 over the SRAMs"; status=1; fi; \
	exit $$status
