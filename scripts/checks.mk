# =============================================================================
# checks.mk : own checks of the layout, and files of each level
# =============================================================================

# -----------------------------------------------------------------------------
# Files of each level
# -----------------------------------------------------------------------------

# The chip's files under doc/ and runs/ keep their names. Another level's
# take the end of its name, so the compact derivative writes
# doc/pad_list_compact.rst and runs/timing_paths_compact.rst.
LEVEL_SUFFIX := $(patsubst angelica_seq%,%,$(DESIGN))
LEVEL_NAME   := $(patsubst _%,%,$(LEVEL_SUFFIX))
LEVEL_MAKE   := make$(if $(LEVEL_SUFFIX), DESIGN=$(DESIGN))

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------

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
# fails unless all three edges start on one sample clock. Each SRAM macro of
# the design file takes the testbench's model of its size, which checks the
# SRAM access rule at every clock edge.
LATENCY_NETLIST ?= $(RESULTS_DIR)/3_place.v
LATENCY_RUN     ?= latency
LATENCY_DIR      = $(RESULTS_DIR)/$(LATENCY_RUN)
KIT_REF         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS     := $(RESULTS_DIR)/models/cells_lib.v

SRAM_MODEL_RM_IHPSG13_1P_512x64_c2_bm_bist  := tb/sram_macro_model.sv
SRAM_MODEL_RM_IHPSG13_1P_1024x64_c2_bm_bist := tb/sram_1024x64_macro_model.sv
SRAM_MODELS     := $(foreach macro,$(MACROS),$(SRAM_MODEL_$(macro)))
SRAM_UNMODELLED := $(strip $(foreach macro,$(MACROS),$(if $(SRAM_MODEL_$(macro)),,$(macro))))

SIM_MODELS      := $(CELL_MODELS) tests/models/sg13g2_slgcp_1.v tests/models/pad_ring.v \
                   $(SRAM_MODELS) \
                   $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_FILES     := tb/seq_model.sv tb/spi_master.sv tb/angelica_seq_tb.sv

.PHONY: netlist-latency netlist-latency-broken

$(CELL_MODELS):
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	  write_verilog -noattr $@"

netlist-latency: $(LATENCY_NETLIST) $(SIM_MODELS) $(BENCH_FILES)
	$(if $(SRAM_UNMODELLED),@echo "FAIL no testbench model for $(SRAM_UNMODELLED)"; exit 1)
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

# -----------------------------------------------------------------------------
# TopMetal2 space beside wide lines
# -----------------------------------------------------------------------------

# The kit's rule TM2.bR on the final GDS. The kit's deck, in the KLayout of
# this flow, finds it only for a narrow line beside a wide one, not between
# two wide lines (scripts/topmetal2_wide_space.drc). The check passes on its
# count line, "0 markers", alone.
TM2_GDS     ?= $(RESULTS_DIR)/6_final.gds
TM2_DIR     := $(RESULTS_DIR)/tests

# Judge a run's log: $(1) the log, $(2) the number of markers expected
define judge_topmetal2
	@count=$$(sed -n 's/^topmetal2_wide_space: \([0-9][0-9]*\) markers$$/\1/p' $(1)); \
	if [ -z "$$count" ]; then echo "FAIL the TopMetal2 check did not run to its end; see $(1)"; exit 1; fi; \
	grep '^topmetal2_wide_space: TM2' $(1) | head -5; \
	if [ "$$count" -ne $(2) ]; then echo "FAIL TM2.bR: $$count markers, $(2) allowed"; exit 1; fi
endef

.PHONY: check-topmetal2-space check-topmetal2-space-broken

check-topmetal2-space: $(TM2_GDS) scripts/topmetal2_wide_space.drc
	@mkdir -p $(TM2_DIR)
	$(KLAYOUT) -b -r scripts/topmetal2_wide_space.drc -rd input=$(TM2_GDS) -rd top=$(TOP) \
	  -rd report=$(TM2_DIR)/topmetal2_space.lyrdb > $(TM2_DIR)/topmetal2_space.log 2>&1 || \
	  { tail -5 $(TM2_DIR)/topmetal2_space.log; echo "FAIL the TopMetal2 check stopped"; exit 1; }
	$(call judge_topmetal2,$(TM2_DIR)/topmetal2_space.log,0)
	@echo "PASS TM2.bR: no TopMetal2 line closer than 5 um beside a wide one in $(TM2_GDS)"

# The same check on a copy of the GDS with five line pairs below the die, of
# which two break the rule: it must find exactly those two.
check-topmetal2-space-broken: $(TM2_GDS) scripts/topmetal2_wide_space.drc tests/cases/topmetal2_cases.py
	@mkdir -p $(TM2_DIR)
	$(KLAYOUT) -b -r tests/cases/topmetal2_cases.py -rd in_gds=$(TM2_GDS) -rd top_name=$(TOP) \
	  -rd out_gds=$(TM2_DIR)/topmetal2_cases.gds > $(TM2_DIR)/topmetal2_cases.txt
	$(KLAYOUT) -b -r scripts/topmetal2_wide_space.drc -rd input=$(TM2_DIR)/topmetal2_cases.gds -rd top=$(TOP) \
	  -rd report=$(TM2_DIR)/topmetal2_cases.lyrdb > $(TM2_DIR)/topmetal2_cases.log 2>&1 || \
	  { tail -5 $(TM2_DIR)/topmetal2_cases.log; echo "FAIL the TopMetal2 check stopped"; exit 1; }
	$(call judge_topmetal2,$(TM2_DIR)/topmetal2_cases.log,$$(grep -c '^expect' $(TM2_DIR)/topmetal2_cases.txt))
	@expected=$$(awk '/^expect/ { printf "%.2f-%.2f\n", $$3, $$4 }' $(TM2_DIR)/topmetal2_cases.txt | sort); \
	found=$$(sed -n 's/^topmetal2_wide_space: TM2[^(]*(\([-0-9.]*\), [-0-9.]*) to (\([-0-9.]*\), \([-0-9.]*\))$$/\1-\2 \3/p' \
	  $(TM2_DIR)/topmetal2_cases.log | awk '$$2 < 0 { print $$1 }' | sort); \
	inside=$$(sed -n 's/^topmetal2_wide_space: TM2[^(]*([-0-9.]*, [-0-9.]*) to ([-0-9.]*, \([-0-9.]*\))$$/\1/p' \
	  $(TM2_DIR)/topmetal2_cases.log | awk '$$1 >= 0' | wc -l); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$found" ] || [ "$$inside" -ne 0 ]; then \
	  echo "FAIL the TopMetal2 check found below the die: $$found, expected: $$expected, and $$inside on the die"; exit 1; fi; \
	echo "PASS the TopMetal2 check refused the pairs at" $$expected "and nothing else"

# -----------------------------------------------------------------------------
# Timing excerpts of a level
# -----------------------------------------------------------------------------

# The timing excerpts as the Makefile's rules make them, against the level's
# own record. For the chip they run exactly those rules' commands.
TIMING_RECORD := runs/timing_paths$(LEVEL_SUFFIX).rst

.PHONY: timing-excerpts-level timing-excerpts-level-record timing-excerpts-level-broken

timing-excerpts-level: scripts/timing_excerpts.py
	$(if $(wildcard $(TIMING_RECORD)),,@echo "FAIL no record $(TIMING_RECORD) to compare with; $(LEVEL_MAKE) timing-excerpts-level-record RUN=NAME writes it from a whole sign-off run"; exit 1)
	@mkdir -p $(REPORTS_DIR)
	python3 scripts/timing_excerpts.py $(SIGNOFF_DIR) $(REPORTS_DIR)/timing_paths.rst \
	  "this sign-off run" --compare $(TIMING_RECORD)

timing-excerpts-level-record: scripts/timing_excerpts.py
	@test -n "$(RUN)" || { echo "FAIL timing-excerpts-level-record needs RUN, the name of the run"; exit 1; }
	python3 scripts/timing_excerpts.py $(SIGNOFF_DIR) $(TIMING_RECORD) "the sign-off reports of run $(RUN)"

# The generator must refuse a report with a clock's paths cut out, and the
# comparison a record whose worst slack differs from the run's
timing-excerpts-level-broken: scripts/timing_excerpts.py
	$(if $(wildcard $(TIMING_RECORD)),,@echo "FAIL no record $(TIMING_RECORD) to change; $(LEVEL_MAKE) timing-excerpts-level-record RUN=NAME writes it"; exit 1)
	@rm -rf $(RESULTS_DIR)/tests/timing_cut && mkdir -p $(RESULTS_DIR)/tests/timing_cut
	cp -r $(SIGNOFF_DIR)/timing $(SIGNOFF_DIR)/report.json $(RESULTS_DIR)/tests/timing_cut/
	sed -i 's/^Path Group: pat_clk/Path Group: pattern/' $(RESULTS_DIR)/tests/timing_cut/timing/func/slow_1p08V_125C/setup.rpt
	@if python3 scripts/timing_excerpts.py $(RESULTS_DIR)/tests/timing_cut $(RESULTS_DIR)/tests/timing_cut.rst test; then \
	  echo "FAIL the timing excerpts passed a report without pat_clk paths"; exit 1; \
	else echo "PASS the timing excerpts refused a report without pat_clk paths"; fi
	sed '0,/+0\.[0-9][0-9][0-9] /s//+9.999 /' $(TIMING_RECORD) > $(RESULTS_DIR)/tests/timing_changed.rst
	@if cmp -s $(TIMING_RECORD) $(RESULTS_DIR)/tests/timing_changed.rst; then \
	  echo "FAIL the changed record equals the committed one"; exit 1; fi
	@if python3 scripts/timing_excerpts.py $(SIGNOFF_DIR) $(RESULTS_DIR)/tests/timing_compare.rst test \
	    --compare $(RESULTS_DIR)/tests/timing_changed.rst; then \
	  echo "FAIL the timing excerpts passed a record with a changed slack"; exit 1; \
	else echo "PASS the timing excerpts refused a record with a changed slack"; fi
