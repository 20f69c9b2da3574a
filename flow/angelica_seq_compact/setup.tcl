# =============================================================================
# setup.tcl : compact derivative settings for every stage
# =============================================================================

set design_name       angelica_seq
set platform_dir      $::env(PLATFORM_DIR)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set tech_lef          $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
  $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]

# The SRAMs have no -40 C view, so their -55 C views stand in at the fast
# corner.
set corner_libs [dict create \
  slow [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]]

# Both SRAM masters. The queries of the flow and its checks take the list.
set sram_master       {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set sram_count        6
set site_name         CoreSite
set rc_rules          $platform_dir/rcx_patterns.rules

# Pads never serve as buffers. The rest follows the platform's list, less the
# scan clock gate that the RTL instantiates.
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Each side loses 70 (seal ring) + 70 (bond pad) + 180 (pad) + 40 (core
# ring) = 360 um, as on the chip.
set die_size          2670.0
set seal_offset       70.0
set bondpad_size      70.0
set pad_depth         180.0
set ring_space        40.0

set io_offset         [expr {$seal_offset + $bondpad_size}]
set core_margin       [expr {$io_offset + $pad_depth + $ring_space}]
set utilization_target 56.0

# -----------------------------------------------------------------------------
# Pad order
# -----------------------------------------------------------------------------

# Counted counter-clockwise from the south-west corner, as in the pin list:
# south west to east, east south to north, north east to west, west north to
# south. Signal pads are named by their port, supply pads by rail and edge.
set pad_order [dict create \
  south {
    dac_b_data[0] dac_b_data[1] dac_b_data[2] dac_b_data[3] iovdd_s0 iovss_s0
    dac_b_data[4] dac_b_data[5] dac_b_data[6] vdd_s0 dac_b_clk vss_s0
    dac_b_data[7] dac_b_data[8] dac_b_data[9] iovdd_s1 iovss_s1
    dac_b_data[10] dac_b_data[11] dac_b_data[12] dac_b_data[13] dac_b_marker
  } \
  east {
    dac_a_data[0] dac_a_data[1] dac_a_data[2] dac_a_data[3] iovdd_e0 iovss_e0
    dac_a_data[4] dac_a_data[5] dac_a_data[6] vdd_e0 dac_a_clk vss_e0
    dac_a_data[7] dac_a_data[8] dac_a_data[9] iovdd_e1 iovss_e1
    dac_a_data[10] dac_a_data[11] dac_a_data[12] dac_a_data[13] dac_a_marker
  } \
  north {
    error spi_miso spi_mosi spi_cs_n spi_sclk vdd_n0 vss_n0 trig[3] trig[2]
    clk_core iovss_n0 iovdd_n0 clk_sample trig[1] trig[0] vss_n1 vdd_n1
    run rst_n test_mode scan_en
  } \
  west {
    pat_data[15] pat_data[14] pat_data[13] pat_data[12] iovss_w0 iovdd_w0
    pat_data[11] pat_data[10] pat_data[9] pat_data[8] pat_clk
    pat_data[7] pat_data[6] pat_data[5] pat_data[4] iovss_w1 iovdd_w1
    pat_data[3] pat_data[2] pat_data[1] pat_data[0]
  }]

set supply_rails      {vdd vss iovdd iovss}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set io_corner         sg13g2_Corner
set bondpad_master    bondpad_70x70

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------

# One row of two SRAMs for each stream, west and east of the spine, every
# SRAM in R0 with its pins facing the band below it. The checks call such a
# row the upper row of its strip. Rows from south to north, each slot as
# {instance pattern, side, row}.
set macro_strips {
  {dac_b {
    {u_core/u_wave_b/u_bank_0/* west upper}
    {u_core/u_wave_b/u_bank_1/* east upper}}}
  {dac_a {
    {u_core/u_wave_a/u_bank_0/* west upper}
    {u_core/u_wave_a/u_bank_1/* east upper}}}
  {north {
    {u_core/u_pattern/u_bank_0/* west upper}
    {u_core/u_seq/u_imem/*       east upper}}}
}

# Sizes in um. The edge bands are those of the chip. The SRAMs stand one
# halo inside the east and west bands, and the spine takes the rest of the
# core's width. The north band gets at least its figure here, and the three
# stream bands share, on whole rows, what the rows leave of the core's
# height. The channel is the strip of a band right below its SRAMs, for the
# DOUT registers, the bank mux and the SRAM input drivers.
set edge_band         70.0
set north_band        190.0
set channel_height    80.0
set macro_halo        10.0

# A FIFO with its realign holds about 65,000 um2 of cells, and its region
# gets about twice that.
set fifo_area         140000.0

# -----------------------------------------------------------------------------
# Long buses
# -----------------------------------------------------------------------------

# Name, source registers, station registers, sink registers or macros. The
# read-back source takes the DOUT registers of both wave engines
# (gen_dout*.held_word) and of the pattern engine, whose one bank has no
# gen_dout (dout_word).
set long_buses {
  dac_a_stream   u_core/u_hub/u_realign_a/head_out*  u_core/u_edge_a/station*        u_core/u_edge_a/data_out*
  dac_b_stream   u_core/u_hub/u_realign_b/head_out*  u_core/u_edge_b/station*        u_core/u_edge_b/data_out*
  pattern_stream u_core/u_hub/u_realign_p/head_out*  u_core/u_edge_p/station*        u_core/u_edge_p/data_out*
  descriptors_a  u_core/u_seq/exec_pc*               u_core/u_seq/station_a*         u_core/u_wave_a/word_address*
  descriptors_b  u_core/u_seq/exec_pc*               u_core/u_seq/station_b*         u_core/u_wave_b/word_address*
  descriptors_p  u_core/u_seq/exec_pc*               u_core/u_seq/station_p*         u_core/u_pattern/word_address*
  gain_a         u_core/u_stream/act_gain_a*         u_core/u_wave_a/gain_station*   u_core/u_wave_a/u_lane_*/gain_digits*
  gain_b         u_core/u_stream/act_gain_b*         u_core/u_wave_b/gain_station*   u_core/u_wave_b/u_lane_*/gain_digits*
  spi_write      u_core/u_regs/*                     u_core/u_mem/spi_write_data*    u_core/*/u_bank_*/u_macro
  read_back      u_core/*/*dout*_word*               u_core/u_mem/read_station*      u_core/u_mem/mem_read_data*
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# TopMetal2 carries power only, and TopMetal1, the only upright layer over
# the SRAMs, keeps all its tracks. The global router's gcells are 15 Metal2
# pitches wide.
set signal_layers     Metal2-TopMetal1
set gcell_size        7.2
set clock_layers      Metal2-Metal5
set layer_adjustments {
  Metal2    0.65
  Metal3    0.50
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.0
}

# -----------------------------------------------------------------------------
# Placement and timing
# -----------------------------------------------------------------------------

set place_density     0.60
set test_ports        {scan_en test_mode}
set max_fanout        8

# The wider fill cells carry the most dummy Activ and GatPoly, which the
# density rules need.
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Pin registers stand this far inside the core edge, DOUT registers this
# far from the SRAM edge (halo and one row).
set pin_inset         10.0
set dout_offset       16.0

# Hold into the SRAM inputs needs 0.1 ns of margin.
set hold_margin       0.1

# The 1024 x 64 SRAM gives DOUT 7.27 to 7.41 ns after A_CLK at the slow
# corner, which leaves no room for the wire to its DOUT registers. Each
# SRAM's clock pin is therefore hung higher in the tree than its DOUT
# registers, so that A_CLK leads their clock by this much at the slow
# corner, in ns.
set sram_clock_lead   {0.3 0.6}

# Delay behind each forwarded clock's inverter at the slow corner, so that
# the forwarded edge falls near the middle of its data window.
set forwarded_clocks {
  u_core/u_edge_a/u_clock_invert/u_inv dac_a_clk 1.50
  u_core/u_edge_b/u_clock_invert/u_inv dac_b_clk 1.50
  u_core/u_edge_p/u_clock_invert/u_inv pat_clk   1.75
}
set delay_cell        sg13g2_dlygate4sd3_1

# The forwarded clocks leave different leaves of the tree, which reach their
# inverters up to 60 ps apart in the sign-off's extraction. These ports get
# one more cell on the routed database (eco.tcl), behind their inverter or
# in front of their pad, chosen from the sign-off's parasitics of the routed
# layout: with no trim the DAC B pin came 57 and 63 ps after the DAC A and
# pattern pins at the slow corner and 32 and 30 ps at the fast; a buf_1 in
# front of the pad adds about 92 and 37 ps there, behind the inverter 95 to
# 110 and 40 to 45, and a buf_2 in front of the pad takes 40 ps off.
set forwarded_trims {
  dac_a_clk sg13g2_buf_1 pad
  pat_clk   sg13g2_buf_1 pad
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Each plain flop and its scan twin, which has the same pins and SCD, SCE
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Chain, scan input, scan output and the clock pad of every flop on it.
set scan_chains {
  0 trig[0]  pat_data[0] clk_core
  1 trig[1]  pat_data[1] clk_core
  2 trig[2]  pat_data[2] clk_core
  3 trig[3]  pat_data[3] clk_core
  4 spi_mosi pat_data[4] clk_sample
  5 spi_cs_n pat_data[5] spi_sclk
}
