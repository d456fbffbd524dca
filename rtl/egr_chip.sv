// Beysehir-EGR chip: pad ring around the egress core.

module egr_chip (
  input  logic [31:0] host_data,
  input  logic host_valid,
  input  logic host_sop,
  input  logic host_eop,
  input  logic [1:0] host_bytes,
  output logic host_ready,
  output logic [1:0] txa_txd,
  output logic txa_tx_en,
  output logic [1:0] txb_txd,
  output logic txb_tx_en,
  input  logic core_clk,
  input  logic io_clk,
  input  logic core_rst_n,
  input  logic io_rst_n,
  input  logic cycle_start,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // CORE SIDE OF THE PADS
  logic [31:0] host_data_core;
  logic host_valid_core;
  logic host_sop_core;
  logic host_eop_core;
  logic [1:0] host_bytes_core;
  logic host_ready_core;
  logic [1:0] txa_txd_core;
  logic txa_tx_en_core;
  logic [1:0] txb_txd_core;
  logic txb_tx_en_core;
  logic core_clk_core;
  logic io_clk_core;
  logic core_rst_n_core;
  logic io_rst_n_core;
  logic cycle_start_core;
  logic test_mode_core;
  logic scan_en_core;
  logic [3:0] scan_in_core;
  logic [3:0] scan_out_core;

  // WEST: HOST CONTROL AND LOW DATA
  sg13g2_IOPadOut16mA u_pad_host_ready (.pad(host_ready), .c2p(host_ready_core));
  sg13g2_IOPadIn u_pad_host_valid (.pad(host_valid), .p2c(host_valid_core));
  sg13g2_IOPadIn u_pad_host_sop (.pad(host_sop), .p2c(host_sop_core));
  sg13g2_IOPadIn u_pad_host_eop (.pad(host_eop), .p2c(host_eop_core));
  sg13g2_IOPadIn u_pad_host_bytes_0 (.pad(host_bytes[0]), .p2c(host_bytes_core[0]));
  sg13g2_IOPadIn u_pad_host_bytes_1 (.pad(host_bytes[1]), .p2c(host_bytes_core[1]));
  sg13g2_IOPadIn u_pad_host_data_0 (.pad(host_data[0]), .p2c(host_data_core[0]));
  sg13g2_IOPadIn u_pad_host_data_1 (.pad(host_data[1]), .p2c(host_data_core[1]));
  sg13g2_IOPadIn u_pad_host_data_2 (.pad(host_data[2]), .p2c(host_data_core[2]));
  sg13g2_IOPadIn u_pad_host_data_3 (.pad(host_data[3]), .p2c(host_data_core[3]));
  sg13g2_IOPadIn u_pad_host_data_4 (.pad(host_data[4]), .p2c(host_data_core[4]));
  sg13g2_IOPadIn u_pad_host_data_5 (.pad(host_data[5]), .p2c(host_data_core[5]));
  sg13g2_IOPadIn u_pad_host_data_6 (.pad(host_data[6]), .p2c(host_data_core[6]));
  sg13g2_IOPadIn u_pad_host_data_7 (.pad(host_data[7]), .p2c(host_data_core[7]));
  sg13g2_IOPadIn u_pad_host_data_8 (.pad(host_data[8]), .p2c(host_data_core[8]));
  sg13g2_IOPadIn u_pad_host_data_9 (.pad(host_data[9]), .p2c(host_data_core[9]));
  sg13g2_IOPadIn u_pad_host_data_10 (.pad(host_data[10]), .p2c(host_data_core[10]));
  sg13g2_IOPadIn u_pad_host_data_11 (.pad(host_data[11]), .p2c(host_data_core[11]));
  sg13g2_IOPadIn u_pad_host_data_12 (.pad(host_data[12]), .p2c(host_data_core[12]));
  sg13g2_IOPadIn u_pad_host_data_13 (.pad(host_data[13]), .p2c(host_data_core[13]));
  sg13g2_IOPadIn u_pad_host_data_14 (.pad(host_data[14]), .p2c(host_data_core[14]));
  sg13g2_IOPadIn u_pad_host_data_15 (.pad(host_data[15]), .p2c(host_data_core[15]));
  sg13g2_IOPadIn u_pad_host_data_16 (.pad(host_data[16]), .p2c(host_data_core[16]));
  sg13g2_IOPadIn u_pad_host_data_17 (.pad(host_data[17]), .p2c(host_data_core[17]));

  // SOUTH: HIGH DATA
  sg13g2_IOPadIn u_pad_host_data_18 (.pad(host_data[18]), .p2c(host_data_core[18]));
  sg13g2_IOPadIn u_pad_host_data_19 (.pad(host_data[19]), .p2c(host_data_core[19]));
  sg13g2_IOPadIn u_pad_host_data_20 (.pad(host_data[20]), .p2c(host_data_core[20]));
  sg13g2_IOPadIn u_pad_host_data_21 (.pad(host_data[21]), .p2c(host_data_core[21]));
  sg13g2_IOPadIn u_pad_host_data_22 (.pad(host_data[22]), .p2c(host_data_core[22]));
  sg13g2_IOPadIn u_pad_host_data_23 (.pad(host_data[23]), .p2c(host_data_core[23]));
  sg13g2_IOPadIn u_pad_host_data_24 (.pad(host_data[24]), .p2c(host_data_core[24]));
  sg13g2_IOPadIn u_pad_host_data_25 (.pad(host_data[25]), .p2c(host_data_core[25]));
  sg13g2_IOPadIn u_pad_host_data_26 (.pad(host_data[26]), .p2c(host_data_core[26]));
  sg13g2_IOPadIn u_pad_host_data_27 (.pad(host_data[27]), .p2c(host_data_core[27]));
  sg13g2_IOPadIn u_pad_host_data_28 (.pad(host_data[28]), .p2c(host_data_core[28]));
  sg13g2_IOPadIn u_pad_host_data_29 (.pad(host_data[29]), .p2c(host_data_core[29]));
  sg13g2_IOPadIn u_pad_host_data_30 (.pad(host_data[30]), .p2c(host_data_core[30]));
  sg13g2_IOPadIn u_pad_host_data_31 (.pad(host_data[31]), .p2c(host_data_core[31]));

  // SOUTH: CLOCKS, RESETS, CYCLE START AND TEST
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_io_clk (.pad(io_clk), .p2c(io_clk_core));
  sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_core));
  sg13g2_IOPadIn u_pad_io_rst_n (.pad(io_rst_n), .p2c(io_rst_n_core));
  sg13g2_IOPadIn u_pad_cycle_start (.pad(cycle_start), .p2c(cycle_start_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));

  // NORTH: CHANNEL A
  sg13g2_IOPadOut16mA u_pad_txa_txd_0 (.pad(txa_txd[0]), .c2p(txa_txd_core[0]));
  sg13g2_IOPadOut16mA u_pad_txa_txd_1 (.pad(txa_txd[1]), .c2p(txa_txd_core[1]));
  sg13g2_IOPadOut16mA u_pad_txa_tx_en (.pad(txa_tx_en), .c2p(txa_tx_en_core));

  // EAST: CHANNEL B
  sg13g2_IOPadOut16mA u_pad_txb_txd_0 (.pad(txb_txd[0]), .c2p(txb_txd_core[0]));
  sg13g2_IOPadOut16mA u_pad_txb_txd_1 (.pad(txb_txd[1]), .c2p(txb_txd_core[1]));
  sg13g2_IOPadOut16mA u_pad_txb_tx_en (.pad(txb_tx_en), .c2p(txb_tx_en_core));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  // CORE
  egr_core u_core (
    .host_data(host_data_core),
    .host_valid(host_valid_core),
    .host_sop(host_sop_core),
    .host_eop(host_eop_core),
    .host_bytes(host_bytes_core),
    .host_ready(host_ready_core),
    .txa_txd(txa_txd_core),
    .txa_tx_en(txa_tx_en_core),
    .txb_txd(txb_txd_core),
    .txb_tx_en(txb_tx_en_core),
    .core_clk(core_clk_core),
    .io_clk(io_clk_core),
    .core_rst_n(core_rst_n_core),
    .io_rst_n(io_rst_n_core),
    .cycle_start(cycle_start_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core)
  );

endmodule
