# ============================================================================
# angelica_seq_fast.toml : sign-off configuration of the speed grade
# ============================================================================

include = "signoff/angelica_seq_fast.limits.toml"
design  = "designs/angelica_seq_fast.json"

[vars]
results = "build/angelica_seq_fast"

[files]
synth = "$results/1_synth.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Corners: the pad ring's libraries beside the standard cells
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Views: the kit's cells with its pad ring and bond pads
# ----------------------------------------------------------------------------

[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = [
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
  "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl",
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The simulation model is the kit's behavioural core behind a shell of the
# testbench's that checks the SRAM access rule at every clock edge
# (implementation specification, section 2).
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_macro_model.sv",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The board loads every output with 10 pF, the load of the data windows
[[timing.port]]
name    = ["pat_data*", "dac_a_clk", "dac_b_clk", "pat_clk", "spi_miso", "error"]
load_ff = 10000.0

# Scan shift at 25 MHz. The tester drives a scan input from 5 ns to 20 ns
# after its clock edge and strobes each output 10 ns before the next edge.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [5.0, 20.0]
output_ns = [0.0, 10.0]
load_ff   = 10000.0

# The output pads' own Liberty limits (2.1 pF, 1.2 ns) lie below the board's
# 10 pF, which their tables reach up to 15 pF
[[timing.macro_pin]]
name   = ["u_pad_dac_a_*/pad", "u_pad_dac_b_*/pad", "u_pad_pat_*/pad", "u_pad_spi_miso/pad", "u_pad_error/pad"]
reason = "the board load of 10 pF lies within the pad tables and above the pad's own capacitance limit"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "the scan swap after the floorplan and the stitching after global placement add the scan inputs, the chains and the test enables of the clock gates"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["trig", "run"]
reason = "asynchronous pins, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo_a.wr_pointer_gray", "u_core.u_fifo_b.wr_pointer_gray", "u_core.u_fifo_p.wr_pointer_gray",
          "u_core.u_fifo_a.rd_pointer_gray", "u_core.u_fifo_b.rd_pointer_gray", "u_core.u_fifo_p.rd_pointer_gray"]
reason = "FIFO pointers in Gray code, one bit changes per count"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_bridge.request_toggle", "u_core.u_bridge.response_toggle",
          "u_core.u_stream.release_request", "u_core.u_stream.stream_sample_released",
          "u_core.u_stream.settings_toggle", "u_core.u_stream.settings_seen",
          "u_core.u_stream.soft_toggle", "u_core.u_stream.underrun_toggle",
          "u_core.u_stream.missed_toggle", "u_core.u_stream.missed_seen"]
reason = "toggles and levels of the SPI, stream reset, settings and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hub.u_realign_a.playing", "u_core.u_hub.u_trigger.waiting"]
reason = "sample-domain status levels that the register file reads, which may be a few core clocks old"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_fifo_a.rd_ready", "u_core.u_fifo_b.rd_ready", "u_core.u_fifo_p.rd_ready", "u_core.u_bridge.core_ready"]
reason = "flags that each side is out of reset, synchronized into the other side"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_reset_core.*", "u_core.u_reset_sample.*", "u_core.u_mem.u_sync_reset.*"]
modes  = ["func"]
reason = "the chip reset, asserted at once and released through each domain's synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*", "u_core.u_bridge.write_pending", "u_core.u_bridge.write_fail_flag",
          "u_core.u_bridge.u_ready_sync.*"]
modes  = ["func"]
reason = "the SPI domain leaves the chip reset at once, since spi_sclk stops between frames, and rst_n must rise while spi_cs_n is high, 50 ns before the next frame"

[[crossing]]
scheme = "other"
from   = ["u_core.u_mem.path_enable"]
to     = ["u_core.u_bridge.held_*", "u_core.u_bridge.request_toggle", "u_core.u_bridge.u_response_sync.*"]
modes  = ["func"]
reason = "the write path reset of the SPI half, from a clk_core register: it is asserted twelve clk_core cycles after the chip reset is seen, while the frame logic is in reset and no request loads, and released while the SPI half loads no request, so each register holds its reset value across both edges"

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n"]
to     = ["u_core.u_bridge.u_request_sync.sync_stage1"]
reason = "the chip select pin into the clk_core synchronizer that tells the SPI bridge a frame has ended"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fifo_a.gen_row[*].row_data", "u_core.u_fifo_b.gen_row[*].row_data", "u_core.u_fifo_p.gen_row[*].row_data"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_stream.settings_hold", "u_core.u_stream.settings_hold_final", "u_core.u_stream.missed_hold"]
reason = "settings and the missed count, held while their toggle crosses"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bridge.held_address", "u_core.u_bridge.held_data", "u_core.u_bridge.held_write", "u_core.u_bridge.held_bad",
          "u_core.u_bridge.response_word", "u_core.u_bridge.response_fault"]
reason = "SPI requests and responses, held while their toggle crosses"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and take over an hour on this die;
# they are left out as at a release of over 10,000 cells.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power and the IR drop count over the sustained workload's window, in which
# all three streams play, not over the whole run with its loading phase.
# The testbench's sample clock stays at 10 ns, so the workload run takes the
# core clock at its constrained period and plays the streams at 100 MHz.
[power]
workload = "test=workload,seed=1 +period_ns=7.7369"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The SRAM access rule's check in the testbench's macro model fails on a
# wrapper that holds the read enable high during writes.
[[fault]]
name  = "sram_read_during_write"
patch = "tests/faults/sram_read_during_write.patch"
fails = "bench"
