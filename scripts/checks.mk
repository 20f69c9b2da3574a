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
# Metal space beside wide lines
# -----------------------------------------------------------------------------

# The kit's rules M1.e, M1.f, M2.e to M5.f and TM2.bR on the final GDS. The
# kit's deck, in the KLayout of this flow, finds them only for a narrow line
# beside a wide one, not between two wide lines (scripts/wide_space.drc).
# The check passes on its last line, "0 markers in all", alone.
WIDE_GDS     ?= $(RESULTS_DIR)/6_final.gds
WIDE_DIR     := $(RESULTS_DIR)/tests
WIDE_THREADS ?= 4

# Run the check: $(1) the GDS, $(2) the name of its log and report
define run_wide_space
	$(KLAYOUT) -b -r scripts/wide_space.drc -rd input=$(1) -rd top=$(TOP) -rd threads=$(WIDE_THREADS) \
	  -rd report=$(abspath $(WIDE_DIR))/$(2).lyrdb > $(WIDE_DIR)/$(2).log 2>&1 || \
	  { tail -5 $(WIDE_DIR)/$(2).log; echo "FAIL the wide-line space check stopped"; exit 1; }
endef

# Judge a run's log: $(1) the log, $(2) the number of markers expected
define judge_wide_space
	@count=$$(sed -n 's/^wide_space: \([0-9][0-9]*\) markers in all$$/\1/p' $(1)); \
	if [ -z "$$count" ]; then echo "FAIL the wide-line space check did not run to its end; see $(1)"; exit 1; fi; \
	grep '^wide_space: [A-Za-z0-9.]* [0-9]* markers$$' $(1) | tr '\n' ' '; echo; \
	if [ "$$count" -ne $(2) ]; then grep -m 10 '^wide_space: .* from ' $(1); \
	  echo "FAIL wide-line space: $$count markers, $(2) allowed"; exit 1; fi
endef

.PHONY: check-wide-space check-wide-space-broken

check-wide-space: $(WIDE_GDS) scripts/wide_space.drc
	@mkdir -p $(WIDE_DIR)
	$(call run_wide_space,$(WIDE_GDS),wide_space)
	$(call judge_wide_space,$(WIDE_DIR)/wide_space.log,0)
	@echo "PASS wide-line space: no marker of M1.e to TM2.bR in $(WIDE_GDS)"

# The same check on a copy of the GDS with ten line pairs below the die, of
# which four break a rule: it must find exactly those four.
check-wide-space-broken: $(WIDE_GDS) scripts/wide_space.drc tests/cases/wide_space_cases.py
	@mkdir -p $(WIDE_DIR)
	$(KLAYOUT) -b -r tests/cases/wide_space_cases.py -rd in_gds=$(WIDE_GDS) -rd top_name=$(TOP) \
	  -rd out_gds=$(WIDE_DIR)/wide_space_cases.gds > $(WIDE_DIR)/wide_space_cases.txt
	$(call run_wide_space,$(WIDE_DIR)/wide_space_cases.gds,wide_space_cases)
	$(call judge_wide_space,$(WIDE_DIR)/wide_space_cases.log,$$(grep -c '^expect' $(WIDE_DIR)/wide_space_cases.txt))
	@expected=$$(awk '/^expect/ { printf "%s:%.2f-%.2f\n", $$2, $$3, $$4 }' $(WIDE_DIR)/wide_space_cases.txt | sort); \
	found=$$(sed -n 's/^wide_space: \([A-Za-z0-9]*\.[A-Za-z]*\)\.[a-z]* from (\([-0-9.]*\), [-0-9.]*) to (\([-0-9.]*\), \([-0-9.]*\))$$/\1:\2-\3 \4/p' \
	  $(WIDE_DIR)/wide_space_cases.log | awk '$$2 < 0 { print $$1 }' | sort); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$found" ]; then \
	  echo "FAIL the wide-line space check found below the die:" $$found "expected:" $$expected; exit 1; fi; \
	echo "PASS the wide-line space check refused the pairs" $$expected "and nothing else"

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
