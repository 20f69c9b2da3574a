# =============================================================================
# dc_current.mk : DC current and IR drop of the supplies
# =============================================================================

# Reads the last whole sign-off run, which solved each core supply net at
# the workload's power, and the final DEF.
SIGNOFF_OUT       ?= build/signoff/$(DESIGN)
DC_DEF            ?= $(RESULTS_DIR)/6_final.def
DC_VDD            ?= $(SIGNOFF_OUT)/ir/VDD.current.csv
DC_VSS            ?= $(SIGNOFF_OUT)/ir/VSS.current.csv
DC_VDD_VOLTAGE    ?= $(SIGNOFF_OUT)/ir/VDD.voltage.csv
DC_VSS_VOLTAGE    ?= $(SIGNOFF_OUT)/ir/VSS.voltage.csv
DC_ACTIVITY       ?= $(SIGNOFF_OUT)/activity/activity.tcl
DC_BENCH_LOG      ?= $(SIGNOFF_OUT)/activity/run.log
DC_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
DC_POWER          ?= $(SIGNOFF_OUT)/power/instances.tsv
DC_REPORTS        ?= $(REPORTS_DIR)
DC_TESTS          := $(RESULTS_DIR)/tests

DC_TECH_LEF       ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
DC_PAD_LEF        ?= $(PLATFORM_DIR)/lef/sg13g2_io.lef
DC_PAD_LIB        := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
DC_MACRO_LEFS     := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
DC_LEFS           := --tech-lef $(DC_TECH_LEF) \
                     $(addprefix --macro-lef ,$(DC_MACRO_LEFS)) \
                     --macro-lef $(DC_PAD_LEF) --macro-lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                     --macro-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# The forwarded clocks run through the whole workload run, and every other
# output toggles only while the streams play
DC_CLOCKS         := dac_a_clk,dac_b_clk,pat_clk

DC_CORE_IN        := $(DC_DEF) $(DC_VDD) $(DC_VSS) $(DC_VDD_VOLTAGE) $(DC_VSS_VOLTAGE) scripts/check_dc_current.py
DC_IO_IN          := $(DC_DEF) $(DC_ACTIVITY) $(DC_BENCH_LOG) $(DC_SIGNOFF_REPORT) $(DC_POWER) \
                     scripts/check_io_supply.py scripts/check_dc_current.py

DC_CORE = python3 scripts/check_dc_current.py $(DC_LEFS) --def $(DC_DEF) \
            --voltage VDD 1.2 $(DC_VDD_VOLTAGE) --voltage VSS 0 $(DC_VSS_VOLTAGE) \
            --current VDD=$(DC_VDD) --current VSS=$(DC_VSS)
DC_IO   = python3 scripts/check_io_supply.py --tech-lef $(DC_TECH_LEF) --pad-lef $(DC_PAD_LEF) \
            --liberty $(DC_PAD_LIB) --def $(DC_DEF) --activity $(DC_ACTIVITY) --bench-log $(DC_BENCH_LOG) \
            --signoff-report $(DC_SIGNOFF_REPORT) --power-table $(DC_POWER) --free-running $(DC_CLOCKS) \
            --board-load-pf 10 --io-volts 3.3 --ir-limit-pct 3 --ir-report $(DC_REPORTS)/io_ir.rpt

.PHONY: check-dc-current check-dc-current-core check-dc-current-io check-dc-current-broken

# -----------------------------------------------------------------------------
# Core and pad ring supplies
# -----------------------------------------------------------------------------

check-dc-current: $(DC_CORE_IN) $(DC_IO_IN)
	@mkdir -p $(DC_REPORTS)
	@{ echo "DC current and IR drop of $(DESIGN): $(DC_DEF), sign-off run $(SIGNOFF_OUT)"; echo; \
	   $(DC_CORE); core=$$?; echo; $(DC_IO); io=$$?; } > $(DC_REPORTS)/dc_current.rpt 2>&1; \
	cat $(DC_REPORTS)/dc_current.rpt; test $$core -eq 0 -a $$io -eq 0

check-dc-current-core: $(DC_CORE_IN)
	@mkdir -p $(DC_REPORTS)
	$(DC_CORE)

check-dc-current-io: $(DC_IO_IN)
	@mkdir -p $(DC_REPORTS)
	$(DC_IO)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# $(1) case, $(2) bad input, $(3) line the refusal must print, $(4) target and inputs
define dc_refuses
@if $(MAKE) --no-print-directory $(4) DC_REPORTS=$(DC_TESTS)/$(1) > $(DC_TESTS)/$(1).log 2>&1; then \
  echo "FAIL the DC current check passed $(2)"; exit 1; \
elif grep -q -- '$(3)' $(DC_TESTS)/$(1).log; then \
  grep -m 1 -- '$(3)' $(DC_TESTS)/$(1).log; echo "PASS the DC current check refused $(2)"; \
else \
  tail -3 $(DC_TESTS)/$(1).log; echo "FAIL the DC current check refused $(2) without saying so"; exit 1; \
fi
endef
DC_BROKEN := $(DC_TESTS)/VDD_scaled.current.csv $(DC_TESTS)/VDD_scaled.voltage.csv $(DC_TESTS)/VSS_cut.voltage.csv \
             $(DC_TESTS)/activity_scaled.tcl $(DC_TESTS)/no_iovdd_pads.def $(DC_TESTS)/io_narrow.lef \
             $(DC_TESTS)/tech_sheet_scaled.lef

$(DC_TESTS)/VDD_scaled.current.csv: $(DC_VDD) tests/cases/scale_current.py
	@mkdir -p $(dir $@)
	python3 tests/cases/scale_current.py $< $@ 30

$(DC_TESTS)/VDD_scaled.voltage.csv: $(DC_VDD_VOLTAGE) tests/cases/scale_drop.py
	@mkdir -p $(dir $@)
	python3 tests/cases/scale_drop.py $< $@ 1.2 5

# A file cut at a line's end, as a run stopped while writing can leave it
$(DC_TESTS)/VSS_cut.voltage.csv: $(DC_VSS_VOLTAGE)
	@mkdir -p $(dir $@)
	head -n 2000 $< > $@

$(DC_TESTS)/activity_scaled.tcl: $(DC_ACTIVITY) tests/cases/scale_activity.py
	@mkdir -p $(dir $@)
	python3 tests/cases/scale_activity.py $< $@ 300

$(DC_TESTS)/no_iovdd_pads.def: $(DC_DEF) tests/cases/swap_supply_pads.py
	@mkdir -p $(dir $@)
	python3 tests/cases/swap_supply_pads.py $< $@ sg13g2_IOPadIOVdd sg13g2_IOPadIn

$(DC_TESTS)/io_narrow.lef: $(DC_PAD_LEF) tests/cases/narrow_rail.py
	@mkdir -p $(dir $@)
	python3 tests/cases/narrow_rail.py $< $@ iovdd 0.05

$(DC_TESTS)/tech_sheet_scaled.lef: $(DC_TECH_LEF) tests/cases/scale_sheet.py
	@mkdir -p $(dir $@)
	python3 tests/cases/scale_sheet.py $< $@ 1000

# Each part must refuse its own bad input
check-dc-current-broken: $(DC_BROKEN)
	$(call dc_refuses,core_currents,VDD currents scaled by 30,FAIL .*of the DC limit,check-dc-current-core DC_VDD=$(DC_TESTS)/VDD_scaled.current.csv)
	$(call dc_refuses,core_drop,the VDD drop scaled by 5,FAIL VDD,check-dc-current-core DC_VDD_VOLTAGE=$(DC_TESTS)/VDD_scaled.voltage.csv)
	$(call dc_refuses,core_cut,a VSS voltage file cut short,have no node,check-dc-current-core DC_VSS_VOLTAGE=$(DC_TESTS)/VSS_cut.voltage.csv)
	$(call dc_refuses,io_currents,output pad currents scaled by 300,FAIL ring,check-dc-current-io DC_ACTIVITY=$(DC_TESTS)/activity_scaled.tcl)
	$(call dc_refuses,io_pads,a ring without IOVDD supply pads,reach no IOVDD supply pad,check-dc-current-io DC_DEF=$(DC_TESTS)/no_iovdd_pads.def)
	$(call dc_refuses,io_narrow,IOVDD rails narrowed to 0.05 um,FAIL ring,check-dc-current-io DC_PAD_LEF=$(DC_TESTS)/io_narrow.lef)
	$(call dc_refuses,io_drop,sheet resistances scaled by 1000,FAIL static IR drop,check-dc-current-io DC_TECH_LEF=$(DC_TESTS)/tech_sheet_scaled.lef)
