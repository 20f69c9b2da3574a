# =============================================================================
# angelica_seq_compact.mk : build and sign-off of the compact derivative
# =============================================================================

COMPACT_NAME  := angelica_seq_compact
COMPACT_DIR   := build/$(COMPACT_NAME)
# The chip's Makefile exports its netlist and constraints, which the
# derivative's make would otherwise take from the environment.
COMPACT_MAKE   = $(MAKE) --no-print-directory DESIGN=$(COMPACT_NAME) RESULTS_DIR=$(COMPACT_DIR) \
                 NETLIST=$(COMPACT_DIR)/1_synth.v SDC_FILE=$(COMPACT_DIR)/1_synth.sdc

.PHONY: compact-layout compact-signoff compact-handoff-views

ifeq ($(DESIGN),angelica_seq)

# Any target of the flow for the derivative, for example make compact-place
compact-%:
	$(COMPACT_MAKE) $*

compact-layout:
	$(COMPACT_MAKE) gds handoff-views

# The derivative's sign-off runs beside the four of the chip. Four at once
# took up to 41 of the machine's 47 GB in release 1.3, so a fifth needs
# swap space or fewer SIGNOFF_THREADS on such a machine.
compact-signoff: compact-layout
	$(COMPACT_MAKE) signoff-level

# make handoff writes the derivative's views too. Its supply reports follow
# its own sign-off, whose own checks copy them, and the own checks of the
# chip leave its views to those of the derivative (COMPACT_HANDOFF=0).
COMPACT_HANDOFF ?= 1

compact-handoff-views:
	$(COMPACT_MAKE) handoff-views

ifeq ($(COMPACT_HANDOFF),1)
handoff: compact-handoff-views
endif

endif
