# =============================================================================
# setup.tcl : Angelica-SEQ design settings for every stage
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
  $platform_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]

# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
set corner_libs [dict create \
  slow [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]]

set sram_master       RM_IHPSG13_1P_512x64_c2_bm_bist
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

# The outline is the only free size. Each side loses 70 (seal ring) + 70
# (bond pad) + 180 (pad) + 40 (core ring) = 360 um. The first layout on a
# 2750 um die reached 57.24 % at global route, 2.359 mm2 of cells and SRAM in
# a 2030 um core. A 2780 um die gives a 2060 um core (4.244 mm2), where the
# same layout stands at 55.6 % and leaves about 0.4 points for hold repair.
set die_size          2780.0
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
# Macro strips
# -----------------------------------------------------------------------------

# Sizes in um, from the south edge of the core up. A strip is two SRAM rows
# (191.34 um each) across a 100 um channel, so 482.68 um. Three strips and
# three 150 um bands above a 70 um south band and a 20 um gap leave about
# 190 um for the north band. Across the core, two SRAMs (1568.96 um) and two
# edge bands leave 321 um, of which the spine takes 280 (288 once its edges
# lie on the gcell grid) and the rest parts the SRAMs from the edge bands.
# The edge units hold some 30 cells each, so their bands stay narrow. The
# spine carries the vertical buses, for which 200 um left too few tracks,
# and the FIFOs cross it at their bands.
set edge_band         70.0
set edge_gap          20.0
set spine_width       280.0
set channel_height    100.0
set stream_band       150.0
set macro_halo        10.0

# A FIFO with its realign holds about 65,000 um2 of cells, and its region
# gets about twice that.
set fifo_area         140000.0

# Strips from south to north, each slot as {instance pattern, side, row}.
# The upper row faces down (R0) and the lower row faces up (MX), so that the
# pins on the SRAM's bottom edge open into the channel.
set macro_strips {
  {dac_b {
    {u_core/u_wave_b/u_bank_0/* west upper}
    {u_core/u_wave_b/u_bank_1/* west lower}
    {u_core/u_wave_b/u_bank_2/* east upper}
    {u_core/u_wave_b/u_bank_3/* east lower}}}
  {dac_a {
    {u_core/u_wave_a/u_bank_0/* west upper}
    {u_core/u_wave_a/u_bank_1/* west lower}
    {u_core/u_wave_a/u_bank_2/* east upper}
    {u_core/u_wave_a/u_bank_3/* east lower}}}
  {north {
    {u_core/u_pattern/u_bank_0/* west upper}
    {u_core/u_pattern/u_bank_1/* west lower}
    {u_core/u_seq/u_imem/*       east upper}}}
}

# -----------------------------------------------------------------------------
# Long buses
# -----------------------------------------------------------------------------

# Name, source registers, station registers, sink registers or macros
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
  read_back      u_core/*/gen_dout*                  u_core/u_mem/read_station*      u_core/u_mem/mem_read_data*
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# TopMetal2 carries power only. A share of 0.05 or 0.15 held back on
# TopMetal1 cut its global routing capacity by 41 %, not by the share, and
# over the SRAMs it is the only upright layer, so it keeps all its tracks.
# The global router's gcells are 15 Metal2 pitches wide.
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

# The wider fill cells carry the most dummy Activ and GatPoly (37 and 36 %
# of their area, against 29 and 23 % in sg13g2_fill_2), which the density
# rules need.
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Pin registers stand this far inside the core edge, DOUT registers this
# far from the SRAM edge (halo and one row).
set pin_inset         10.0
set dout_offset       16.0

# Hold into the SRAM inputs needs 0.1 ns of margin.
set hold_margin       0.1

# Delay behind each forwarded clock's inverter at the slow corner, so that
# the forwarded edge falls near the middle of its data window.
set forwarded_clocks {
  u_core/u_edge_a/u_clock_invert/u_inv dac_a_clk 1.50
  u_core/u_edge_b/u_clock_invert/u_inv dac_b_clk 1.50
  u_core/u_edge_p/u_clock_invert/u_inv pat_clk   1.75
}
set delay_cell        sg13g2_dlygate4sd3_1

# Cell behind each inverter on the routed database, about 0.2 ns at the slow
# corner (eco.tcl)
set forwarded_trims {
  dac_a_clk sg13g2_dlygate4sd1_1 inverter
  dac_b_clk sg13g2_dlygate4sd1_1 inverter
  pat_clk   sg13g2_dlygate4sd1_1 inverter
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
