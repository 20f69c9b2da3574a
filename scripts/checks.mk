# =============================================================================
# checks.mk : checks of the placed design that the CI flow runs
# =============================================================================

CHECK_ENV   = DESIGN=$(DESIGN) RESULTS_DIR=$(RESULTS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
              FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(SDC_FILE)
CI_MODES   ?= func shift

.PHONY: check-ci-flow check-ci-flow-broken check-bus-plan check-bus-plan-broken

# Constraints of each mode, macros and supplies of the placed database
check-ci-flow: $(RESULTS_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@status=0; for mode in $(CI_MODES); do \
	  $(CHECK_ENV) CHECK_DB=$< CHECK_SDC=constraints/$$mode.sdc $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	    -log $(LOG_DIR)/check_ci_flow_$$mode.log scripts/check_ci_flow.tcl > /dev/null || status=1; \
	  grep -E '^(PASS|FAIL|Error|\[ERROR)' $(LOG_DIR)/check_ci_flow_$$mode.log | cut -c1-300; \
	done; exit $$status

# The same check must refuse broken constraints and a broken database
BROKEN_PLACED := $(RESULTS_DIR)/tests/3_place_broken.odb

$(BROKEN_PLACED): $(RESULTS_DIR)/3_place.odb tests/cases/break_placed.tcl
	@mkdir -p $(dir $@) $(LOG_DIR)
	CHECK_DB=$< BROKEN_DB=$@ $(PNR) $(PNR_FLAGS) -threads $(NUM_THREADS) -exit \
	  -log $(LOG_DIR)/break_placed.log tests/cases/break_placed.tcl > /dev/null

check-ci-flow-broken: $(BROKEN_PLACED) tests/cases/bad_func.sdc
	@mkdir -p $(LOG_DIR)
	@$(CHECK_ENV) CHECK_DB=$(BROKEN_PLACED) CHECK_SDC=tests/cases/bad_func.sdc $(PNR) $(PNR_FLAGS) \
	  -threads $(NUM_THREADS) -exit -log $(LOG_DIR)/check_ci_flow_broken.log scripts/check_ci_flow.tcl > /dev/null; \
	found=$$(grep -cE '^FAIL (sdc|check_setup|macro|supply):' $(LOG_DIR)/check_ci_flow_broken.log); \
	grep -E '^FAIL' $(LOG_DIR)/check_ci_flow_broken.log | cut -c1-200; \
	if [ "$$found" -ge 4 ]; then echo "PASS check_ci_flow refused the broken constraints and database"; \
	else echo "FAIL check_ci_flow found $$found of the 4 planted faults"; exit 1; fi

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
