# ============================================================================
# tools.mk : tool commands, synthesis, equivalence and scan shift rules
# ============================================================================

DESIGN      ?= angelica_seq
TOP         ?= angelica_seq
RESULTS_DIR ?= build/$(DESIGN)
NUM_THREADS ?= 4

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH       := gatesyn
PNR         := laypnr
SIM         := poppy
EQUIV       := eqcheck

PNR_FLAGS   := -no_splash

# Stage hooks of the router's own options. The repair stages of every level
# pad hold only at endpoints under their margins; the derivative takes the
# chip's hook. Each level sets its own, so that a level built from another's
# make never inherits it.
ifeq ($(DESIGN),angelica_seq_fast)
export FLOW_HOOKS_DIR := tools/hooks/angelica_seq_fast
else
export FLOW_HOOKS_DIR := tools/hooks/angelica_seq
endif
SIM_FLAGS   := --threads $(NUM_THREADS) -nospecify
EQ_BUDGET_S ?= 3600

# The level's design file names its RTL and its SRAM macros
DESIGN_JSON ?= $(firstword $(wildcard designs/$(DESIGN).json) design.json)
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACROS      := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
FUNC_SDC    := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["flow"]["sdc"][0])')

KIT_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_LIBS  := $(foreach macro,$(MACROS),$(KIT_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_LIBS    := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(MACRO_LIBS)
KIT_MODELS  := $(KIT_DIR)/verilog/sg13g2_stdcell.v \
               $(KIT_DIR)/verilog/sg13g2_io.v \
               $(foreach macro,$(MACROS),$(KIT_DIR)/verilog/$(macro).v) \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: synth-netlist equivalence equivalence-broken scan-sim scan-sim-broken tools-inputs

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_NETLIST := $(RESULTS_DIR)/1_synth.v
SYNTH_SDC     := $(RESULTS_DIR)/1_synth.sdc
SYNTH_INPUTS  := tools/synth.tcl $(DESIGN_JSON) $(FUNC_SDC) constraints/common.sdc $(RTL_FILES)

# Synthesis reruns when the content of its inputs changes, not their dates
$(RESULTS_DIR)/1_synth.stamp: $(SYNTH_INPUTS) tools-inputs
	@mkdir -p $(dir $@)
	@{ sha256sum $(SYNTH_INPUTS); echo $(MACRO_LIBS); $(SYNTH) --version; } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi

$(SYNTH_NETLIST): $(RESULTS_DIR)/1_synth.stamp
	@mkdir -p $(RESULTS_DIR)/logs
	MACRO_LIBS="$(MACRO_LIBS)" $(SYNTH) tools/synth.tcl $(RESULTS_DIR) $(FUNC_SDC) $(NUM_THREADS) $(RTL_FILES) \
	  > $(RESULTS_DIR)/logs/1_synth.log 2>&1 || { tail -30 $(RESULTS_DIR)/logs/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(RESULTS_DIR)/logs/1_synth.log || true

# The layout reads one file, so the common part is written into it
$(SYNTH_SDC): $(FUNC_SDC) constraints/common.sdc
	@mkdir -p $(dir $@)
	awk '/^source .*common\.sdc/ { while ((getline line < "constraints/common.sdc") > 0) print line; next } { print }' \
	  $(FUNC_SDC) > $@

synth-netlist: $(SYNTH_NETLIST) $(SYNTH_SDC)

tools-inputs:

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last netlist of the CI flow, after global placement with scan stitched.
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one level below.
EQ_NETLIST ?= $(RESULTS_DIR)/3_place.v
EQ_NAME    ?= equivalence
EQ_DIR      = $(RESULTS_DIR)/$(EQ_NAME)

# The signal pads are read as the wires of tools/eqcheck/pads.v, so their
# library is left out. Supply pads, pad fillers, corners and bond pads hold
# no logic and are left out of the netlist's copy.
EQ_LIBS    := $(filter-out %sg13g2_io_slow_1p08V_3p0V_125C.lib,$(KIT_LIBS))
EQ_DRAWN   := 'bondpad_70x70|sg13g2_Corner|sg13g2_Filler[0-9]+|sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)'

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST) tools/eqcheck/job.yaml.in tools/eqcheck/pads.v tools/eqcheck/strip_cells.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --threads $(NUM_THREADS) \
	  --findings $(EQ_DIR)/in/reference.found -o $(EQ_DIR)/in/reference.v $(RTL_FILES) tools/eqcheck/pads.v \
	  > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/eqcheck/strip_cells.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v $(EQ_DRAWN)
	cp tools/eqcheck/pads.v $(EQ_DIR)/in/pads.v
	cp -r $(RESULTS_DIR)/stages $(EQ_DIR)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/reference.found; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|; s|,\]|]|" \
	    -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@THREADS@|$(NUM_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status, not proved"; exit 1; fi

# The same job must fail on a copy with one gate changed
equivalence-broken: $(EQ_NETLIST) tests/cases/break_gate.py
	@mkdir -p $(RESULTS_DIR)/tests
	python3 tests/cases/break_gate.py $(EQ_NETLIST) $(RESULTS_DIR)/tests/broken_gate.v
	@if $(MAKE) --no-print-directory equivalence EQ_NETLIST=$(RESULTS_DIR)/tests/broken_gate.v EQ_NAME=equivalence_broken > /dev/null 2>&1; then \
	  echo "FAIL the equivalence check passed a netlist with a changed gate"; exit 1; \
	else \
	  grep -h 'Verdict' $(RESULTS_DIR)/equivalence_broken/run.log; \
	  echo "PASS the equivalence check refused the changed gate"; \
	fi

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# The stitched netlist and the chains that the stitching wrote
SCAN_NETLIST ?= $(RESULTS_DIR)/3_place.v
SCAN_CHAINS  ?= $(RESULTS_DIR)/scan_chains.tsv
SCAN_FLOPS   ?= $(RESULTS_DIR)/scan_chains_flops.tsv
SCAN_RUN     ?= stitched
SCAN_SIM_DIR  = $(RESULTS_DIR)/scan_sim
SCAN_LENGTHS  = $(shell awk '$$1 ~ /^[0-9]+$$/ { printf "+length_%s=%s ", $$1, $$5 }' $(SCAN_CHAINS))

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv tests/scan/scan_cells.v
	@mkdir -p $(SCAN_SIM_DIR)
	printf '%s\n' tests/scan/scan_cells.v tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) \
	  $(foreach model,$(KIT_MODELS),-v $(model)) > $(SCAN_SIM_DIR)/$(SCAN_RUN).f
	$(SIM) sim $(SIM_FLAGS) -f $(SCAN_SIM_DIR)/$(SCAN_RUN).f --top scan_shift_tb $(SCAN_LENGTHS) \
	  > $(SCAN_SIM_DIR)/$(SCAN_RUN).log 2>&1; status=$$?; \
	  grep -E '^(CHAIN|SCAN)' $(SCAN_SIM_DIR)/$(SCAN_RUN).log; exit $$status

# The same simulation must fail on a copy with one chain cut
scan-sim-broken: $(SCAN_NETLIST) $(SCAN_FLOPS) tests/cases/break_chain.py
	@mkdir -p $(SCAN_SIM_DIR)
	python3 tests/cases/break_chain.py $(SCAN_NETLIST) $(SCAN_FLOPS) $(SCAN_SIM_DIR)/broken.v
	@if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SCAN_SIM_DIR)/broken.v SCAN_RUN=broken > /dev/null 2>&1; then \
	  echo "FAIL the scan shift simulation passed a netlist with a cut chain"; exit 1; \
	else \
	  grep -E '^(CHAIN|SCAN)' $(SCAN_SIM_DIR)/broken.log; \
	  echo "PASS the scan shift simulation refused the cut chain"; \
	fi

# ----------------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------------

# tests/xcheck_tb.sv in four states, on the RTL and on a layout netlist, with
# cell models made from the kit's Liberty. No output may be unknown after
# reset, in an idle period and through an SPI read.
XCHECK_NETLIST ?= $(RESULTS_DIR)/3_place.v
XCHECK_RUN     ?= netlist
XCHECK_DIR      = $(RESULTS_DIR)/xcheck
XCHECK_MODELS   = $(RESULTS_DIR)/models/cells_lib.v tests/models/sg13g2_slgcp_1.v tests/models/pad_ring.v \
                  -DFUNCTIONAL $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: xcheck xcheck-netlist xcheck-broken

xcheck: $(RESULTS_DIR)/models/cells_lib.v tests/xcheck_tb.sv $(RTL_FILES)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_MODELS) $(RTL_FILES) tests/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	$(SIM) sim -f $(XCHECK_DIR)/rtl.f --top xcheck_tb --seed 1 > $(XCHECK_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -E 'passed|XCHECK' $(XCHECK_DIR)/rtl.log | tail -3; exit $$status

xcheck-netlist: $(RESULTS_DIR)/models/cells_lib.v tests/xcheck_tb.sv $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_MODELS) $(XCHECK_NETLIST) tests/xcheck_tb.sv > $(XCHECK_DIR)/$(XCHECK_RUN).f
	$(SIM) sim -f $(XCHECK_DIR)/$(XCHECK_RUN).f --top xcheck_tb --seed 1 > $(XCHECK_DIR)/$(XCHECK_RUN).log 2>&1; status=$$?; \
	  grep -E 'passed|XCHECK' $(XCHECK_DIR)/$(XCHECK_RUN).log | tail -3; exit $$status

# The same check must fail on a netlist whose first ERRORS bit has no reset
xcheck-broken: $(XCHECK_NETLIST) tests/cases/unreset_error.py
	@mkdir -p $(RESULTS_DIR)/tests
	python3 tests/cases/unreset_error.py $(XCHECK_NETLIST) $(RESULTS_DIR)/tests/unreset_error.v
	@if $(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(RESULTS_DIR)/tests/unreset_error.v \
	    XCHECK_RUN=broken > /dev/null 2>&1; then \
	  echo "FAIL the four-state check passed an unreset ERRORS bit"; exit 1; \
	else \
	  grep -m 2 'XCHECK FAIL' $(RESULTS_DIR)/xcheck/broken.log; \
	  echo "PASS the four-state check refused the unreset ERRORS bit"; \
	fi

# ----------------------------------------------------------------------------
# SPI memory writes across the chip reset
# ----------------------------------------------------------------------------

# tests/reset_write_tb.sv on the level's RTL at the clocks of its functional
# constraints, with the testbench's SRAM models and the kit's cell and pad
# models. A run passes only if it exits cleanly and its summary counts no
# failed case.
RESET_WRITE_RTL     ?= $(RTL_FILES)
RESET_WRITE_RUN     ?= rtl
RESET_WRITE_DIR      = $(RESULTS_DIR)/reset_write
RESET_WRITE_PERIOD   = $(shell sed -n 's/^create_clock -name $(1) -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
RESET_WRITE_CORE     = $(call RESET_WRITE_PERIOD,clk_core)
RESET_WRITE_SAMPLE   = $(call RESET_WRITE_PERIOD,clk_sample)
RESET_WRITE_MODELS   = $(SRAM_MODELS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                       -v $(KIT_DIR)/verilog/sg13g2_stdcell.v -v $(KIT_DIR)/verilog/sg13g2_io.v
RESET_WRITE_RELEASE := 15b1e93

.PHONY: reset-write reset-write-broken

reset-write: tests/reset_write_tb.sv tb/spi_master.sv $(RESET_WRITE_RTL)
	$(if $(SRAM_UNMODELLED),@echo "FAIL no testbench model for $(SRAM_UNMODELLED)"; exit 1)
	$(if $(filter 2,$(words $(RESET_WRITE_CORE) $(RESET_WRITE_SAMPLE))),,@echo "FAIL $(FUNC_SDC) gives no single period of clk_core and clk_sample"; exit 1)
	@mkdir -p $(RESET_WRITE_DIR)
	printf '%s\n' $(RESET_WRITE_MODELS) $(RESET_WRITE_RTL) tb/spi_master.sv tests/reset_write_tb.sv \
	  +core_ns=$(RESET_WRITE_CORE) +sample_ns=$(RESET_WRITE_SAMPLE) > $(RESET_WRITE_DIR)/$(RESET_WRITE_RUN).f
	$(SIM) sim -nospecify -f $(RESET_WRITE_DIR)/$(RESET_WRITE_RUN).f --top reset_write_tb --seed 1 \
	  > $(RESET_WRITE_DIR)/$(RESET_WRITE_RUN).log 2>&1; status=$$?; \
	  grep -E '^(RUN|PASS|FAIL|SUMMARY|- )' $(RESET_WRITE_DIR)/$(RESET_WRITE_RUN).log; \
	  grep -q '^SUMMARY' $(RESET_WRITE_DIR)/$(RESET_WRITE_RUN).log || \
	    { tail -5 $(RESET_WRITE_DIR)/$(RESET_WRITE_RUN).log; echo "FAIL no testbench summary, simulation exit $$status"; exit 1; }; \
	  [ $$status -eq 0 ] && grep -qE '^SUMMARY [0-9]+ cases, [0-9]+ passed, 0 failed$$' $(RESET_WRITE_DIR)/$(RESET_WRITE_RUN).log

# The same testbench must fail on the RTL of release 1.6, the last before the
# rules of writes across the chip reset and of WR_FAIL. The files of the
# level's list that differ from the release are taken from it, with a
# revision's own patch of each applied again.
reset-write-broken: tests/cases/release_rtl.py tests/reset_write_tb.sv $(RESET_WRITE_RTL)
	@rm -rf $(RESET_WRITE_DIR)/release_rtl $(RESET_WRITE_DIR)/release.log
	@mkdir -p $(RESET_WRITE_DIR)
	python3 tests/cases/release_rtl.py $(RESET_WRITE_RELEASE) $(RESET_WRITE_DIR)/release_rtl $(RESET_WRITE_RTL) \
	  > $(RESET_WRITE_DIR)/release_rtl.txt
	@if $(MAKE) --no-print-directory reset-write RESET_WRITE_RTL="$$(cat $(RESET_WRITE_DIR)/release_rtl.txt)" \
	    RESET_WRITE_RUN=release > /dev/null 2>&1; then \
	  echo "FAIL the testbench passed the RTL of release $(RESET_WRITE_RELEASE)"; exit 1; \
	elif grep -qE '^SUMMARY [0-9]+ cases, [0-9]+ passed, [1-9][0-9]* failed' $(RESET_WRITE_DIR)/release.log; then \
	  grep -E '^(FAIL|SUMMARY)' $(RESET_WRITE_DIR)/release.log; \
	  echo "PASS the testbench refused the RTL of release $(RESET_WRITE_RELEASE)"; \
	else \
	  tail -5 $(RESET_WRITE_DIR)/release.log; \
	  echo "FAIL the RTL of release $(RESET_WRITE_RELEASE) gave no testbench result"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Trigger latency with delays
# ----------------------------------------------------------------------------

# One corner of the routed netlist with its SDF, for scripts/latency_sdf.mk.
# Arguments: corner, run name, SDF. A run passes only if nearly every entry
# of the SDF was applied, no timing check failed outside the synchronizer
# first stages and the windows that the testbench prints (in ps, as the
# timing check report counts; "only" and a pattern limit a window to the
# instances that match), and the testbench printed its PASS line and nothing
# that failed.
define run_latency
	@mkdir -p $(SDF_DIR)
	printf '%s\n' $(SDF_BENCH) $(SDF_NETLIST) $(foreach model,$(SDF_MODELS),-v $(model)) > $(SDF_DIR)/$(2).f
	@start=$$(date +%s); \
	$(SIM) sim --threads $(SDF_SIM_THREADS) -f $(SDF_DIR)/$(2).f --top latency_sdf_tb \
	  -sdf $(SDF_MTM_$(1)):latency_sdf_tb.dut=$(3) -tchk_report $(SDF_DIR)/$(2)_checks.tsv +corner=$(1) \
	  > $(SDF_DIR)/$(2).log 2>&1 || echo "FAIL simulation exit $$?" >> $(SDF_DIR)/$(2).log; \
	echo "RUNTIME $(2) $$(( $$(date +%s) - start )) s" >> $(SDF_DIR)/$(2).log; \
	awk '/^\[sdf\]/ { seen = 1; \
	    match($$0, /cells [0-9]+\/[0-9]+/); split(substr($$0, RSTART + 6, RLENGTH - 6), c, "/"); \
	    match($$0, /IOPATH [0-9]+ \([0-9]+/); split(substr($$0, RSTART + 7, RLENGTH - 7), p, " [(]"); \
	    match($$0, /INTERCONNECT\/PORT [0-9]+ \([0-9]+/); split(substr($$0, RSTART + 18, RLENGTH - 18), w, " [(]"); \
	    match($$0, /TIMINGCHECK [0-9]+ \([0-9]+/); split(substr($$0, RSTART + 12, RLENGTH - 12), t, " [(]"); \
	    print "SDF cells " c[1] "/" c[2] ", IOPATH " p[2] "/" p[1] ", INTERCONNECT " w[2] "/" w[1] ", TIMINGCHECK " t[2] "/" t[1]; \
	    if (c[1] != c[2] || p[2] < 0.99 * p[1] || w[2] < 0.99 * w[1] || p[1] == 0 || w[1] == 0) \
	      print "FAIL annotation: fewer than 99% of the entries applied" } \
	  END { if (!seen) print "FAIL annotation: no SDF summary in the log" }' \
	  $(SDF_DIR)/$(2).log > $(SDF_DIR)/$(2).found; \
	awk -F'\t' 'FNR == NR { if ($$1 ~ /^EXEMPT /) { split($$1, w, " "); low[++windows] = w[2]; high[windows] = w[3]; \
	    only[windows] = (w[4] == "only") ? w[5] : "" } next } \
	  FNR == 1 { header = ($$2 == "instance" && $$4 == "check") } \
	  FNR > 1 { all++; exempt = ($$2 ~ /sync_stage1/); \
	    for (i = 1; i <= windows; i++) if ($$1 >= low[i] && $$1 <= high[i] && (only[i] == "" || $$2 ~ only[i])) exempt = 1; \
	    if (!exempt) { bad++; if (bad <= 5) print "FAIL timing check " $$4 " at " $$2 " at " $$1 " ps" } } \
	  END { if (!header || windows < 2) print "FAIL no timing check report or reset windows"; \
	    else print "CHECKS " all + 0 " timing check violations, " bad + 0 " outside synchronizer first stages and reset windows" }' \
	  $(SDF_DIR)/$(2).log $(SDF_DIR)/$(2)_checks.tsv >> $(SDF_DIR)/$(2).found 2>&1 \
	  || echo "FAIL no timing check report" >> $(SDF_DIR)/$(2).found; \
	cat $(SDF_DIR)/$(2).found >> $(SDF_DIR)/$(2).log; \
	grep -E '^(SDF|CHECKS|CLOCK|WINDOW|LATENCY|SPREAD|CAPTURE|REGISTER|RUNTIME|PASS|FAIL)' $(SDF_DIR)/$(2).log; \
	grep -q '^PASS latency_sdf' $(SDF_DIR)/$(2).log && ! grep -q '^FAIL' $(SDF_DIR)/$(2).log
endef
