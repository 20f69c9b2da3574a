# =============================================================================
# angelica_seq_fast.mk : build and sign-off of the speed grade
# =============================================================================

FAST_NAME     := angelica_seq_fast
FAST_DIR      := build/$(FAST_NAME)
# The chip's Makefile exports its netlist and constraints, which the speed
# grade's make would otherwise take from the environment.
FAST_MAKE      = $(MAKE) --no-print-directory DESIGN=$(FAST_NAME) RESULTS_DIR=$(FAST_DIR) \
                 NETLIST=$(FAST_DIR)/1_synth.v SDC_FILE=$(FAST_DIR)/1_synth.sdc

.PHONY: fast-layout fast-signoff fast-handoff-views

ifeq ($(DESIGN),angelica_seq)

# Any target of the flow for the speed grade, for example make fast-place
fast-%:
	$(FAST_MAKE) $*

fast-layout:
	$(FAST_MAKE) gds handoff-views

# Six sign-offs at once do not fit the machine's memory, so the speed
# grade's starts once revision 1's has ended.
fast-signoff: fast-layout | signoff-rev1-run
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
