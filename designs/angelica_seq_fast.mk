# =============================================================================
# angelica_seq_fast.mk : build and sign-off of the speed grade
# =============================================================================

FAST_NAME     := angelica_seq_fast
FAST_DIR      := build/$(FAST_NAME)
# The chip's Makefile exports its netlist and constraints, which the speed
# grade's make would otherwise take from the environment. Its synthesis and
# layout were closed at 8 threads, and a stage repeats exactly only at the
# same count, so the count is fixed here.
FAST_THREADS  := 8
FAST_MAKE      = $(MAKE) --no-print-directory DESIGN=$(FAST_NAME) RESULTS_DIR=$(FAST_DIR) \
                 NETLIST=$(FAST_DIR)/1_synth.v SDC_FILE=$(FAST_DIR)/1_synth.sdc NUM_THREADS=$(FAST_THREADS)

.PHONY: fast-layout fast-signoff fast-handoff-views

ifeq ($(DESIGN),angelica_seq)

# Any target of the flow for the speed grade, for example make fast-place
fast-%:
	$(FAST_MAKE) $*

fast-layout:
	$(FAST_MAKE) gds handoff-views

fast-signoff: fast-layout
	$(FAST_MAKE) signoff-level

# make handoff writes the speed grade's views too, as it does the
# derivative's (FAST_HANDOFF=0 leaves them out).
FAST_HANDOFF ?= 1

fast-handoff-views:
	$(FAST_MAKE) handoff-views

ifeq ($(FAST_HANDOFF),1)
handoff: fast-handoff-views
endif

endif

# -----------------------------------------------------------------------------
# Own checks at the speed grade's clocks
# -----------------------------------------------------------------------------

ifeq ($(DESIGN),angelica_seq_fast)

FAST_PERIOD     = $(shell sed -n 's/^create_clock -name $(1) -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
FAST_CORE_NS   := $(call FAST_PERIOD,clk_core)
FAST_SAMPLE_NS := $(call FAST_PERIOD,clk_sample)
FAST_CLOCKS    := +core_ns=$(FAST_CORE_NS) +sample_ns=$(FAST_SAMPLE_NS)
ifneq ($(words $(FAST_CORE_NS) $(FAST_SAMPLE_NS)),2)
$(error $(FUNC_SDC) gives no single period of clk_core and clk_sample)
endif

# The four-state and SDF latency testbenches take the periods as plusargs,
# which their argument files list beside the sources. The locked testbench
# of the netlist latency check keeps its own clocks and their ratio.
SDF_BENCH       += $(FAST_CLOCKS)
SDF_SAMPLE_NS   := $(FAST_SAMPLE_NS)
XCHECK_MODELS   += $(FAST_CLOCKS)

# The flow check reads constraints/MODE.sdc for each mode
CI_MODES        := func_fast shift

# The speed grade has the chip's pad ring and package, so its pad list must
# equal the chip's, and its bonding diagram stays in its build folder.
LEVEL_PAD_LIST  := check-pad-list check-pad-list-broken
BOND_IMAGE      := $(BOND_DIR)/bonding_2000px.png

endif

# -----------------------------------------------------------------------------
# Hold slack of the repair stage's extraction against the sign-off's
# -----------------------------------------------------------------------------

# Each endpoint's hold slack at the fast corner on the final layout, as the
# repair stage extracts it and as the sign-off's timing facts give it for
# both modes. The difference sets the repair stage's hold margin.
HOLD_SIGNOFF_DIR ?= build/signoff/$(DESIGN)/timing

.PHONY: hold-correlation
hold-correlation: $(RESULTS_DIR)/6_final.odb eco/hold_slacks.tcl eco/extract.tcl eco/hold_compare.py
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(CHECK_ENV) HOLD_CORNERS=fast HOLD_SLACKS=$(REPORTS_DIR)/hold_slacks_fast.tsv \
	  $(PNR) $(PNR_FLAGS) -threads 4 -exit eco/hold_slacks.tcl > $(LOG_DIR)/hold_slacks.log 2>&1 || \
	  { tail -20 $(LOG_DIR)/hold_slacks.log; exit 1; }
	python3 eco/hold_compare.py $(REPORTS_DIR)/hold_slacks_fast.tsv fast \
	  $(HOLD_SIGNOFF_DIR)/func/fast_1p32V_m40C/sta.tsv $(HOLD_SIGNOFF_DIR)/shift/fast_1p32V_m40C/sta.tsv \
	  > $(REPORTS_DIR)/hold_correlation.txt
	@cat $(REPORTS_DIR)/hold_correlation.txt
