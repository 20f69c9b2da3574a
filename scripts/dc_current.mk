# =============================================================================
# dc_current.mk : DC current and IR drop of the supplies
# =============================================================================

# Reads the current files of the last whole sign-off run, which solved each
# supply net at the workload's power, and the final DEF.
SIGNOFF_OUT  ?= build/signoff/$(DESIGN)
DC_DEF       ?= $(RESULTS_DIR)/6_final.def
DC_VDD       ?= $(SIGNOFF_OUT)/ir/VDD.current.csv
DC_VSS       ?= $(SIGNOFF_OUT)/ir/VSS.current.csv
DC_LEFS      := --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                --macro-lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                --macro-lef $(PLATFORM_DIR)/lef/sg13g2_io.lef --macro-lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                --macro-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: check-dc-current check-dc-current-broken

check-dc-current: $(DC_DEF) $(DC_VDD) $(DC_VSS) scripts/check_dc_current.py
	python3 scripts/check_dc_current.py $(DC_LEFS) --def $(DC_DEF) --current VDD=$(DC_VDD) --current VSS=$(DC_VSS)

# The same check must fail on the VDD currents scaled by 30
check-dc-current-broken: $(DC_DEF) $(DC_VDD) tests/cases/scale_current.py
	@mkdir -p $(RESULTS_DIR)/tests
	python3 tests/cases/scale_current.py $(DC_VDD) $(RESULTS_DIR)/tests/VDD_scaled.current.csv 30
	@if python3 scripts/check_dc_current.py $(DC_LEFS) --def $(DC_DEF) \
	    --current VDD=$(RESULTS_DIR)/tests/VDD_scaled.current.csv > $(RESULTS_DIR)/tests/dc_broken.log 2>&1; then \
	  echo "FAIL the DC current check passed currents scaled by 30"; exit 1; \
	else \
	  grep -m 3 FAIL $(RESULTS_DIR)/tests/dc_broken.log; echo "PASS the DC current check refused the scaled currents"; \
	fi
