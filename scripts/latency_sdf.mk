# =============================================================================
# latency_sdf.mk : trigger latency on the routed netlist with delays
# =============================================================================

# The routed netlist and the sign-off's extracted parasitics, one corner at a
# time. The slow corner is simulated with the maximum of each delay and the
# fast corner with the minimum.
SDF_NETLIST     ?= $(RESULTS_DIR)/6_final.v
SDF_SPEF_DIR    ?= build/signoff/$(DESIGN)/parasitics
SDF_SDC         ?= $(FUNC_SDC)
SDF_DIR         ?= $(RESULTS_DIR)/latency_sdf
SDF_CORNERS     ?= slow fast
SDF_UNLOADED    ?= /dev/null
STA             ?= sta
SDF_STA_THREADS ?= 4
SDF_SIM_THREADS ?= 2

# The SRAMs of the design file have no -40 C view, so their -55 C views
# stand in at the fast corner.
SDF_LIB_DIR     := $(PLATFORM_DIR)/lib
SDF_LIBS_slow   := $(SDF_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SDF_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(foreach macro,$(MACROS),$(SDF_LIB_DIR)/$(macro)_slow_1p08V_125C.lib)
SDF_LIBS_fast   := $(SDF_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(SDF_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $(foreach macro,$(MACROS),$(SDF_LIB_DIR)/$(macro)_fast_1p32V_m55C.lib)
SDF_SPEF_slow   ?= $(SDF_SPEF_DIR)/slow_1p08V_125C.spef
SDF_SPEF_fast   ?= $(SDF_SPEF_DIR)/fast_1p32V_m40C.spef
SDF_MTM_slow    := max
SDF_MTM_fast    := min

# Board loads of the functional mode from the sign-off settings, as pairs of
# port pattern and load in fF
SDF_PORT_LOADS   = $(shell python3 -c 'import tomllib; \
  ports = tomllib.load(open("signoff/$(DESIGN).toml", "rb"))["timing"]["port"]; \
  print(" ".join(name + " " + str(port["load_ff"]) for port in ports \
    if "load_ff" in port and "func" in port.get("modes", ["func"]) for name in port["name"]))')

# The kit's models with specify blocks. The kit's own clock gate model is
# taken, because its path from CLK to GCLK takes the gate's delay.
SDF_MODELS      := tests/models/pad_ring.v $(KIT_MODELS)
SDF_BENCH       := tests/latency_sdf_tb.sv tb/spi_master.sv

# The testbench runs at the chip's clocks. A level at other clocks adds
# +core_ns and +sample_ns to SDF_BENCH, since the simulation's argument file
# is written from it, and only its files are prerequisites.
SDF_SAMPLE_NS   ?= 10.0
SDF_SOURCES      = $(filter-out +%,$(SDF_BENCH))

.PHONY: latency-sdf latency-sdf-broken latency-sdf-late-bus latency-sdf-skewed-clocks
.PRECIOUS: $(SDF_DIR)/%.sdf

# -----------------------------------------------------------------------------
# SDF of each corner
# -----------------------------------------------------------------------------

$(SDF_DIR)/%.sdf: $(SDF_NETLIST) $(SDF_SDC) constraints/common.sdc scripts/write_sdf.tcl signoff/$(DESIGN).toml
	@mkdir -p $(SDF_DIR)
	@test -n "$(SDF_SPEF_$*)" -a -f "$(SDF_SPEF_$*)" || { echo "FAIL no SPEF for corner $*: $(SDF_SPEF_$*)"; exit 1; }
	DESIGN=$(DESIGN) SDF_NETLIST=$(SDF_NETLIST) SDF_SPEF=$(SDF_SPEF_$*) SDF_SDC=$(SDF_SDC) \
	  SDF_FILE=$@.new SDF_LIBS="$(SDF_LIBS_$*)" SDF_PORT_LOADS="$(SDF_PORT_LOADS)" \
	  $(STA) -no_init -no_splash -threads $(SDF_STA_THREADS) -exit scripts/write_sdf.tcl \
	  > $(SDF_DIR)/$*_sdf.log 2>&1 || { tail -20 $(SDF_DIR)/$*_sdf.log; exit 1; }
	@# Only the ports and the pads' pad pins, which the extraction leaves out, may lack parasitics,
	@# and the drivers of SDF_UNLOADED, whose outputs have no load and no wire
	@awk 'FILENAME != logfile { unloaded[$$1] = 1; next } \
	  /partially unannotated/ { listing = 0; next } /unannotated drivers/ { listing = 1; next } \
	  listing && $$1 !~ /\/pad$$/ && $$1 !~ /^[a-z_]+(\[[0-9]+\])?$$/ && !($$1 in unloaded) { bad++; print "FAIL no parasitics: " $$1 } \
	  END { exit bad > 0 }' logfile=$(SDF_DIR)/$*_sdf.log $(SDF_UNLOADED) $(SDF_DIR)/$*_sdf.log
	@grep -q '^SDF port loads on [1-9]' $(SDF_DIR)/$*_sdf.log || { echo "FAIL no port load set"; exit 1; }
	@grep -q 'written.*, 51 output pad paths' $(SDF_DIR)/$*_sdf.log || \
	  { grep 'written' $(SDF_DIR)/$*_sdf.log; echo "FAIL pulse limits not set on the 51 output pads"; exit 1; }
	mv $@.new $@

$(foreach corner,$(SDF_CORNERS),$(eval $(SDF_DIR)/$(corner).sdf: $(SDF_SPEF_$(corner))))

# -----------------------------------------------------------------------------
# Simulation of each corner
# -----------------------------------------------------------------------------

# The simulation of one corner, run_latency, stands in the tools' make
# include with the simulator's options.

# The stamp is the target, so that the log of a failed run is kept
$(SDF_DIR)/%.passed: $(SDF_DIR)/%.sdf $(SDF_SOURCES) $(SDF_NETLIST)
	$(call run_latency,$*,$*,$<)
	@touch $@

# -----------------------------------------------------------------------------
# Both corners and their table
# -----------------------------------------------------------------------------

latency-sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(corner).passed)
	@{ echo "Trigger latency at the pins of $(SDF_NETLIST)"; \
	   echo "Latency from the trigger pin edge to the first change of every data pin, ns, and the"; \
	   echo "forwarded clock edge that captures the first sample, counted by its launching"; \
	   echo "clk_sample edge from the one ahead of the trigger, by the trigger phase (ns) after"; \
	   echo "the rising edge of clk_sample at the pins and the active trigger edge, over trig[3:0]."; \
	   echo "The window row holds the triggers placed between the forwarded clock pins."; \
	   echo; \
	   awk -v corners="$(SDF_CORNERS)" ' \
	     FNR == 1 { corner = FILENAME; sub(/.*\//, "", corner); sub(/\.log$$/, "", corner) } \
	     /^TRIGGER/ { bin = ($$4 ~ /^w/) ? "window" : int($$5 + 0); k = corner " " $$22 SUBSEP bin; \
	       if (!(k in lo) || $$8 + 0 < lo[k]) lo[k] = $$8 + 0; \
	       if (!(k in hi) || $$10 + 0 > hi[k]) hi[k] = $$10 + 0; \
	       if (!(k in first) || $$17 + 0 < first[k]) first[k] = $$17 + 0; \
	       if (!(k in last) || $$17 + 0 > last[k]) last[k] = $$17 + 0; \
	       count[bin]++; count[corner, bin]++; if (bin != "window" && bin > rows) rows = bin } \
	     END { n = split(corners, name, " "); printf "%-8s", "Phase"; \
	       for (c = 1; c <= n; c++) printf "  %-21s  %-21s", name[c] " rising", name[c] " falling"; print "  triggers"; \
	       for (i = 0; i <= rows + 1; i++) { row = (i <= rows) ? i : "window"; if (!(row in count)) continue; \
	         printf "%-8s", (i <= rows) ? i " to " i + 1 : row; \
	         for (c = 1; c <= n; c++) for (e = 1; e <= 2; e++) { \
	           k = name[c] " " ((e == 1) ? "rising" : "falling") SUBSEP row; \
	           printf "  %6.2f to %6.2f %-5s", lo[k], hi[k], (first[k] == last[k]) ? first[k] : first[k] "-" last[k] } \
	         triggers = count[name[1], row]; \
	         for (c = 2; c <= n; c++) if (count[name[c], row] != count[name[1], row]) triggers = triggers "/" count[name[c], row]; \
	         print "  " triggers } }' \
	     $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(corner).log); \
	   echo; grep -hE '^(SDF|CHECKS|LATENCY|SPREAD|CAPTURE|WINDOW|CLOCK|RUNTIME)' \
	     $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(corner).log); \
	} > $(SDF_DIR)/summary.txt
	@cat $(SDF_DIR)/summary.txt

# -----------------------------------------------------------------------------
# Broken input
# -----------------------------------------------------------------------------

# One DAC B data bit's output pad is one sample clock slower in a copy of
# the fast corner's SDF. The run must fail.
SDF_BROKEN_CORNER ?= fast

$(SDF_DIR)/broken.sdf: $(SDF_DIR)/$(SDF_BROKEN_CORNER).sdf tests/cases/slow_dac_b_bit.py
	python3 tests/cases/slow_dac_b_bit.py $< $@ $(SDF_SAMPLE_NS)

latency-sdf-broken: $(SDF_DIR)/broken.sdf $(SDF_SOURCES) $(SDF_NETLIST)
	@if $(MAKE) --no-print-directory latency-sdf-run-broken > /dev/null 2>&1; then \
	  echo "FAIL the latency simulation passed a DAC B bit one sample clock late"; exit 1; \
	else \
	  grep -m 4 '^FAIL' $(SDF_DIR)/broken.log; \
	  if grep -q '^FAIL.*DAC B pin .* captured at edge' $(SDF_DIR)/broken.log && \
	     ! grep -q '^FAIL annotation' $(SDF_DIR)/broken.log; then \
	    echo "PASS the latency simulation refused the late DAC B bit"; \
	  else echo "FAIL the latency simulation failed, but not on the DAC B capture edge"; exit 1; fi; \
	fi

.PHONY: latency-sdf-run-broken
latency-sdf-run-broken:
	$(call run_latency,$(SDF_BROKEN_CORNER),broken,$(SDF_DIR)/broken.sdf)

# -----------------------------------------------------------------------------
# Late bus
# -----------------------------------------------------------------------------

# Every pattern data pad, but not the pattern clock pad, is one sample clock
# slower in a copy of the same corner's SDF. The run must fail on the
# pattern bus's capture edge, one edge after both DACs', and for no other
# reason.
$(SDF_DIR)/late_bus.sdf: $(SDF_DIR)/$(SDF_BROKEN_CORNER).sdf tests/cases/late_bus.py
	python3 tests/cases/late_bus.py $< $@ pat $(SDF_SAMPLE_NS)

latency-sdf-late-bus: $(SDF_DIR)/late_bus.sdf $(SDF_SOURCES) $(SDF_NETLIST)
	@if $(MAKE) --no-print-directory latency-sdf-run-late-bus > /dev/null 2>&1; then \
	  echo "FAIL the latency simulation passed the pattern bus one sample clock late"; exit 1; \
	else \
	  grep -m 4 '^FAIL' $(SDF_DIR)/late_bus.log; \
	  if awk '/^FAIL annotation/ || /^FAIL .* pin [0-9]+ captured at edge/ { other++ } \
	      /^FAIL .*first sample captured at edges/ { line = $$0; sub(/.*edges A /, "", line); \
	        split(line, edge, /, B |, pattern /); \
	        if (edge[1] == edge[2] && edge[3] == edge[1] + 1) late++; else other++ } \
	      /^FAIL latency_sdf corner .*faults$$/ { finished = 1 } \
	      END { exit !(late > 0 && finished && !other) }' $(SDF_DIR)/late_bus.log; then \
	    echo "PASS the latency simulation refused the pattern bus one sample clock late"; \
	  else echo "FAIL the latency simulation failed, but not on the pattern capture edge alone"; exit 1; fi; \
	fi

.PHONY: latency-sdf-run-late-bus
latency-sdf-run-late-bus:
	$(call run_latency,$(SDF_BROKEN_CORNER),late_bus,$(SDF_DIR)/late_bus.sdf)

# -----------------------------------------------------------------------------
# Skewed forwarded clocks
# -----------------------------------------------------------------------------

# DAC A's forwarded clock pad and all its data pads are slower by
# SDF_SKEW_NS (ns) in a copy of the same corner's SDF. Its data still
# leaves on the same clk_sample edge as that of the other buses, so the
# run must pass. The forwarded clock delays are compared with those of the
# unedited run, so that a skew which did not apply fails.
SDF_SKEW_NS ?= 0.1

$(SDF_DIR)/skewed_clocks.sdf: $(SDF_DIR)/$(SDF_BROKEN_CORNER).sdf tests/cases/skew_bus.py
	python3 tests/cases/skew_bus.py $< $@ dac_a $(SDF_SKEW_NS)

latency-sdf-skewed-clocks: $(SDF_DIR)/skewed_clocks.sdf $(SDF_DIR)/$(SDF_BROKEN_CORNER).passed \
                           $(SDF_SOURCES) $(SDF_NETLIST)
	@if ! $(MAKE) --no-print-directory latency-sdf-run-skewed-clocks > /dev/null 2>&1; then \
	  grep -m 4 '^FAIL' $(SDF_DIR)/skewed_clocks.log; \
	  echo "FAIL the latency simulation refused DAC A's forwarded clock and data $(SDF_SKEW_NS) ns late"; exit 1; \
	fi
	@grep -hE '^(CLOCK|CAPTURE)' $(SDF_DIR)/skewed_clocks.log
	@awk -v skew=$(SDF_SKEW_NS) ' \
	  /^CLOCK / { bus = ($$2 == "DAC") ? $$3 : $$2; line = $$0; \
	    if (!sub(/.* rises /, "", line)) { print "FAIL unparsed clock line: " $$0; bad++; next } \
	    delay[FILENAME == plain, bus] = line + 0; seen[FILENAME == plain]++ } \
	  FILENAME != plain && /^CAPTURE / { line = $$0; sub(/.* apart, /, "", line); between = line + 0 } \
	  END { if (seen[0] != 3 || seen[1] != 3) { print "FAIL clock lines missing"; exit 1 } \
	    split("A B pattern", buses, " "); \
	    for (i = 1; i <= 3; i++) { b = buses[i]; moved = delay[0, b] - delay[1, b]; \
	      want = (b == "A") ? skew : 0; \
	      printf "%s forwarded clock moved %.3f ns, %.3f ns intended\n", (b == "pattern") ? b : "DAC " b, moved, want; \
	      if (moved - want > 0.002 || want - moved > 0.002) bad++ } \
	    if (between < 1) { print "FAIL no trigger fell between the forwarded clock pins"; bad++ } \
	    exit bad > 0 }' plain=$(SDF_DIR)/$(SDF_BROKEN_CORNER).log \
	  $(SDF_DIR)/$(SDF_BROKEN_CORNER).log $(SDF_DIR)/skewed_clocks.log || \
	  { echo "FAIL the skew of DAC A's forwarded clock did not apply as intended"; exit 1; }
	@echo "PASS the latency simulation passed DAC A's forwarded clock and data $(SDF_SKEW_NS) ns late"

.PHONY: latency-sdf-run-skewed-clocks
latency-sdf-run-skewed-clocks:
	$(call run_latency,$(SDF_BROKEN_CORNER),skewed_clocks,$(SDF_DIR)/skewed_clocks.sdf)

# -----------------------------------------------------------------------------
# Forwarded clock pins on the sign-off's parasitics (a report)
# -----------------------------------------------------------------------------

.PHONY: forwarded-clocks
forwarded-clocks: $(RESULTS_DIR)/6_final.odb scripts/forwarded_clocks.tcl
	@mkdir -p $(REPORTS_DIR)
	$(CHECK_ENV) FORWARDED_SPEF_DIR=$(SDF_SPEF_DIR) FORWARDED_REPORT=$(REPORTS_DIR)/forwarded_clocks.txt \
	  $(PNR) $(PNR_FLAGS) -threads 4 -exit scripts/forwarded_clocks.tcl > $(LOG_DIR)/forwarded_clocks.log 2>&1 || \
	  { tail -20 $(LOG_DIR)/forwarded_clocks.log; exit 1; }
	@cat $(REPORTS_DIR)/forwarded_clocks.txt
