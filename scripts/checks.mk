# =============================================================================
# checks.mk : checks of the placed design that the CI flow runs
# =============================================================================

CHECK_ENV   = DESIGN=$(DESIGN) RESULTS_DIR=$(RESULTS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
              FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(SDC_FILE)
CI_MODES   ?= func shift

.PHONY: check-ci-flow check-ci-flow-broken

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

# -----------------------------------------------------------------------------
# Trigger latency on a netlist
# -----------------------------------------------------------------------------

# The testbench's trigger run on a layout netlist, with cell models made from
# the kit's typical Liberty and zero delays. It prints the latency figure and
# fails unless all three edges start on one sample clock. The SRAM macros take
# the testbench's model, which checks the SRAM access rule at every clock edge.
LATENCY_NETLIST ?= $(RESULTS_DIR)/3_place.v
LATENCY_RUN     ?= latency
LATENCY_DIR      = $(RESULTS_DIR)/$(LATENCY_RUN)
KIT_REF         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS     := $(RESULTS_DIR)/models/cells_lib.v
SIM_MODELS      := $(CELL_MODELS) tests/models/sg13g2_slgcp_1.v tests/models/pad_ring.v \
                   tb/sram_macro_model.sv \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES     := tb/seq_model.sv tb/spi_master.sv tb/angelica_seq_tb.sv

.PHONY: netlist-latency netlist-latency-broken

$(CELL_MODELS):
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  write_verilog -noattr $@"

netlist-latency: $(LATENCY_NETLIST) $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(LATENCY_DIR)
	verilator --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --top-module angelica_seq_tb -Mdir $(LATENCY_DIR)/obj -DFUNCTIONAL \
	  $(SIM_MODELS) $(LATENCY_NETLIST) $(BENCH_FILES) > $(LATENCY_DIR)/build.log 2>&1 \
	  || { tail -20 $(LATENCY_DIR)/build.log; exit 1; }
	$(LATENCY_DIR)/obj/Vangelica_seq_tb +test=triggers +seed=2 +period_ns=8.5106 > $(LATENCY_DIR)/run.log 2>&1; \
	  grep -E '^(GROUP|FIGURE|BENCH)' $(LATENCY_DIR)/run.log; \
	  grep -v '^- ' $(LATENCY_DIR)/run.log | tail -1 | grep -q '^BENCH PASS' || \
	  { grep -m 5 'FAIL' $(LATENCY_DIR)/run.log; exit 1; }

# The same simulation must fail on a netlist whose DAC B station bit holds
netlist-latency-broken: $(LATENCY_NETLIST) tests/cases/hold_station.py
	@mkdir -p $(RESULTS_DIR)/tests
	python3 tests/cases/hold_station.py $(LATENCY_NETLIST) $(RESULTS_DIR)/tests/held_station.v
	@if $(MAKE) --no-print-directory netlist-latency LATENCY_NETLIST=$(RESULTS_DIR)/tests/held_station.v \
	    LATENCY_RUN=latency_broken > /dev/null 2>&1; then \
	  echo "FAIL the netlist simulation passed a held station bit"; exit 1; \
	else \
	  grep -m 3 'FAIL' $(RESULTS_DIR)/latency_broken/run.log; \
	  echo "PASS the netlist simulation refused the held station bit"; \
	fi

# -----------------------------------------------------------------------------
# Signal layers of the routed design
# -----------------------------------------------------------------------------

# TopMetal2 carries power only. The sign-off's own layer check also counts
# the pad cells' and bond pads' pin metal, which every bonded pad has there,
# so this check of the routed wires stands beside it.
TOP_DEF ?= $(RESULTS_DIR)/6_final.def

.PHONY: check-top-layer check-top-layer-broken

check-top-layer: $(TOP_DEF) scripts/check_top_layer.py
	python3 scripts/check_top_layer.py $(TOP_DEF) TopMetal1 TopMetal2

check-top-layer-broken: $(TOP_DEF) tests/cases/lift_wire.py
	@mkdir -p $(RESULTS_DIR)/tests
	python3 tests/cases/lift_wire.py $(TOP_DEF) $(RESULTS_DIR)/tests/lifted_wire.def
	@if python3 scripts/check_top_layer.py $(RESULTS_DIR)/tests/lifted_wire.def TopMetal1 TopMetal2; then \
	  echo "FAIL the layer check passed a signal wire on TopMetal2"; exit 1; \
	else echo "PASS the layer check refused the signal wire on TopMetal2"; fi
