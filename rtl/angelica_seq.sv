// ============================================================================
// angelica_seq.sv : chip top with pad ring
// ============================================================================

module angelica_seq (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        run,
  input  logic [3:0]  trig,
  output logic        error,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [13:0] dac_a_data,
  output logic        dac_a_marker,
  output logic        dac_a_clk,
  output logic [13:0] dac_b_data,
  output logic        dac_b_marker,
  output logic        dac_b_clk,
  output logic [15:0] pat_data,
  output logic        pat_clk
);

  logic        clk_core_p2c;
  logic        clk_sample_p2c;
  logic        spi_sclk_p2c;
  logic        spi_cs_n_p2c;
  logic        spi_mosi_p2c;
  logic        rst_n_p2c;
  logic        run_p2c;
  logic [3:0]  trig_p2c;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic        spi_miso_c2p;
  logic        error_c2p;
  logic [13:0] dac_a_data_c2p;
  logic        dac_a_marker_c2p;
  logic        dac_a_clk_c2p;
  logic [13:0] dac_b_data_c2p;
  logic        dac_b_marker_c2p;
  logic        dac_b_clk_c2p;
  logic [15:0] pat_data_core;
  logic [15:0] pat_data_c2p;
  logic        pat_clk_c2p;

  // ==========================================================================
  // Core
  // ==========================================================================

  seq_core u_core (
    .clk_core     (clk_core_p2c),
    .clk_sample   (clk_sample_p2c),
    .spi_sclk     (spi_sclk_p2c),
    .rst_n        (rst_n_p2c),
    .run          (run_p2c),
    .trig         (trig_p2c),
    .spi_cs_n     (spi_cs_n_p2c),
    .spi_mosi     (spi_mosi_p2c),
    .test_mode    (test_mode_p2c),
    .scan_en      (scan_en_p2c),
    .spi_miso     (spi_miso_c2p),
    .error        (error_c2p),
    .dac_a_data   (dac_a_data_c2p),
    .dac_a_marker (dac_a_marker_c2p),
    .dac_a_clk    (dac_a_clk_c2p),
    .dac_b_data   (dac_b_data_c2p),
    .dac_b_marker (dac_b_marker_c2p),
    .dac_b_clk    (dac_b_clk_c2p),
    .pat_data     (pat_data_core),
    .pat_clk      (pat_clk_c2p)
  );

  // ==========================================================================
  // Scan outputs of chains 0 to 5
  // ==========================================================================

  scan_mux u_scan_mux_0 (
    .data_in   (pat_data_core[0]),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .data_out  (pat_data_c2p[0])
  );

  scan_mux u_scan_mux_1 (
    .data_in   (pat_data_core[1]),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .data_out  (pat_data_c2p[1])
  );

  scan_mux u_scan_mux_2 (
    .data_in   (pat_data_core[2]),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .data_out  (pat_data_c2p[2])
  );

  scan_mux u_scan_mux_3 (
    .data_in   (pat_data_core[3]),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .data_out  (pat_data_c2p[3])
  );

  scan_mux u_scan_mux_4 (
    .data_in   (pat_data_core[4]),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .data_out  (pat_data_c2p[4])
  );

  scan_mux u_scan_mux_5 (
    .data_in   (pat_data_core[5]),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .data_out  (pat_data_c2p[5])
  );

  assign pat_data_c2p[15:6] = pat_data_core[15:6];

  // ==========================================================================
  // Pad ring
  // ==========================================================================

  // Supply pins stay open here. The ring's rails join them by abutment.

  // North edge, east to west
  sg13g2_IOPadOut16mA            u_pad_error          (.pad (error), .c2p (error_c2p));
  sg13g2_IOPadOut16mA            u_pad_spi_miso       (.pad (spi_miso), .c2p (spi_miso_c2p));
  sg13g2_IOPadIn                 u_pad_spi_mosi       (.pad (spi_mosi), .p2c (spi_mosi_p2c));
  sg13g2_IOPadIn                 u_pad_spi_cs_n       (.pad (spi_cs_n), .p2c (spi_cs_n_p2c));
  sg13g2_IOPadIn                 u_pad_spi_sclk       (.pad (spi_sclk), .p2c (spi_sclk_p2c));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n0         ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_n0         ();
  sg13g2_IOPadIn                 u_pad_trig_3         (.pad (trig[3]), .p2c (trig_p2c[3]));
  sg13g2_IOPadIn                 u_pad_trig_2         (.pad (trig[2]), .p2c (trig_p2c[2]));
  sg13g2_IOPadIn                 u_pad_clk_core       (.pad (clk_core), .p2c (clk_core_p2c));
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_n0       ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_n0       ();
  sg13g2_IOPadIn                 u_pad_clk_sample     (.pad (clk_sample), .p2c (clk_sample_p2c));
  sg13g2_IOPadIn                 u_pad_trig_1         (.pad (trig[1]), .p2c (trig_p2c[1]));
  sg13g2_IOPadIn                 u_pad_trig_0         (.pad (trig[0]), .p2c (trig_p2c[0]));
  (* keep *) sg13g2_IOPadVss     u_pad_vss_n1         ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n1         ();
  sg13g2_IOPadIn                 u_pad_run            (.pad (run), .p2c (run_p2c));
  sg13g2_IOPadIn                 u_pad_rst_n          (.pad (rst_n), .p2c (rst_n_p2c));
  sg13g2_IOPadIn                 u_pad_test_mode      (.pad (test_mode), .p2c (test_mode_p2c));
  sg13g2_IOPadIn                 u_pad_scan_en        (.pad (scan_en), .p2c (scan_en_p2c));

  // East edge, south to north
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_0   (.pad (dac_a_data[0]), .c2p (dac_a_data_c2p[0]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_1   (.pad (dac_a_data[1]), .c2p (dac_a_data_c2p[1]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_2   (.pad (dac_a_data[2]), .c2p (dac_a_data_c2p[2]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_3   (.pad (dac_a_data[3]), .c2p (dac_a_data_c2p[3]));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_e0       ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_e0       ();
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_4   (.pad (dac_a_data[4]), .c2p (dac_a_data_c2p[4]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_5   (.pad (dac_a_data[5]), .c2p (dac_a_data_c2p[5]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_6   (.pad (dac_a_data[6]), .c2p (dac_a_data_c2p[6]));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_e0         ();
  sg13g2_IOPadOut16mA            u_pad_dac_a_clk      (.pad (dac_a_clk), .c2p (dac_a_clk_c2p));
  (* keep *) sg13g2_IOPadVss     u_pad_vss_e0         ();
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_7   (.pad (dac_a_data[7]), .c2p (dac_a_data_c2p[7]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_8   (.pad (dac_a_data[8]), .c2p (dac_a_data_c2p[8]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_9   (.pad (dac_a_data[9]), .c2p (dac_a_data_c2p[9]));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_e1       ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_e1       ();
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_10  (.pad (dac_a_data[10]), .c2p (dac_a_data_c2p[10]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_11  (.pad (dac_a_data[11]), .c2p (dac_a_data_c2p[11]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_12  (.pad (dac_a_data[12]), .c2p (dac_a_data_c2p[12]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_data_13  (.pad (dac_a_data[13]), .c2p (dac_a_data_c2p[13]));
  sg13g2_IOPadOut16mA            u_pad_dac_a_marker   (.pad (dac_a_marker), .c2p (dac_a_marker_c2p));

  // South edge, west to east
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_0   (.pad (dac_b_data[0]), .c2p (dac_b_data_c2p[0]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_1   (.pad (dac_b_data[1]), .c2p (dac_b_data_c2p[1]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_2   (.pad (dac_b_data[2]), .c2p (dac_b_data_c2p[2]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_3   (.pad (dac_b_data[3]), .c2p (dac_b_data_c2p[3]));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s0       ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_s0       ();
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_4   (.pad (dac_b_data[4]), .c2p (dac_b_data_c2p[4]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_5   (.pad (dac_b_data[5]), .c2p (dac_b_data_c2p[5]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_6   (.pad (dac_b_data[6]), .c2p (dac_b_data_c2p[6]));
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_s0         ();
  sg13g2_IOPadOut16mA            u_pad_dac_b_clk      (.pad (dac_b_clk), .c2p (dac_b_clk_c2p));
  (* keep *) sg13g2_IOPadVss     u_pad_vss_s0         ();
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_7   (.pad (dac_b_data[7]), .c2p (dac_b_data_c2p[7]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_8   (.pad (dac_b_data[8]), .c2p (dac_b_data_c2p[8]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_9   (.pad (dac_b_data[9]), .c2p (dac_b_data_c2p[9]));
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s1       ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_s1       ();
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_10  (.pad (dac_b_data[10]), .c2p (dac_b_data_c2p[10]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_11  (.pad (dac_b_data[11]), .c2p (dac_b_data_c2p[11]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_12  (.pad (dac_b_data[12]), .c2p (dac_b_data_c2p[12]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_data_13  (.pad (dac_b_data[13]), .c2p (dac_b_data_c2p[13]));
  sg13g2_IOPadOut16mA            u_pad_dac_b_marker   (.pad (dac_b_marker), .c2p (dac_b_marker_c2p));

  // West edge, north to south
  sg13g2_IOPadOut16mA            u_pad_pat_data_15    (.pad (pat_data[15]), .c2p (pat_data_c2p[15]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_14    (.pad (pat_data[14]), .c2p (pat_data_c2p[14]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_13    (.pad (pat_data[13]), .c2p (pat_data_c2p[13]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_12    (.pad (pat_data[12]), .c2p (pat_data_c2p[12]));
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_w0       ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_w0       ();
  sg13g2_IOPadOut16mA            u_pad_pat_data_11    (.pad (pat_data[11]), .c2p (pat_data_c2p[11]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_10    (.pad (pat_data[10]), .c2p (pat_data_c2p[10]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_9     (.pad (pat_data[9]), .c2p (pat_data_c2p[9]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_8     (.pad (pat_data[8]), .c2p (pat_data_c2p[8]));
  sg13g2_IOPadOut16mA            u_pad_pat_clk        (.pad (pat_clk), .c2p (pat_clk_c2p));
  sg13g2_IOPadOut16mA            u_pad_pat_data_7     (.pad (pat_data[7]), .c2p (pat_data_c2p[7]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_6     (.pad (pat_data[6]), .c2p (pat_data_c2p[6]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_5     (.pad (pat_data[5]), .c2p (pat_data_c2p[5]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_4     (.pad (pat_data[4]), .c2p (pat_data_c2p[4]));
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_w1       ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_w1       ();
  sg13g2_IOPadOut16mA            u_pad_pat_data_3     (.pad (pat_data[3]), .c2p (pat_data_c2p[3]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_2     (.pad (pat_data[2]), .c2p (pat_data_c2p[2]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_1     (.pad (pat_data[1]), .c2p (pat_data_c2p[1]));
  sg13g2_IOPadOut16mA            u_pad_pat_data_0     (.pad (pat_data[0]), .c2p (pat_data_c2p[0]));

endmodule
