// =============================================================================
// baryte_chip.sv : pad ring around the tracking core
// =============================================================================
module baryte_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       link_in_clk,
  input  wire       link_in_frame,
  input  wire [7:0] link_in_data,
  output wire       cmd_out_clk,
  output wire       cmd_out_frame,
  output wire [7:0] cmd_out_data,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out
);

  // Core side of the pads
  wire       core_clk;
  wire       core_rst_n;
  wire       core_link_in_clk;
  wire       core_link_in_frame;
  wire [7:0] core_link_in_data;
  wire       core_cmd_out_clk;
  wire       core_cmd_out_frame;
  wire [7:0] core_cmd_out_data;
  wire       core_spi_sclk;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_irq;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [7:0] core_scan_in;
  wire [7:0] core_scan_out;

  // Input pads
  sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_link_in_clk (.pad(link_in_clk), .p2c(core_link_in_clk));
  sg13g2_IOPadIn u_pad_link_in_frame (.pad(link_in_frame), .p2c(core_link_in_frame));
  sg13g2_IOPadIn u_pad_link_in_data_0 (.pad(link_in_data[0]), .p2c(core_link_in_data[0]));
  sg13g2_IOPadIn u_pad_link_in_data_1 (.pad(link_in_data[1]), .p2c(core_link_in_data[1]));
  sg13g2_IOPadIn u_pad_link_in_data_2 (.pad(link_in_data[2]), .p2c(core_link_in_data[2]));
  sg13g2_IOPadIn u_pad_link_in_data_3 (.pad(link_in_data[3]), .p2c(core_link_in_data[3]));
  sg13g2_IOPadIn u_pad_link_in_data_4 (.pad(link_in_data[4]), .p2c(core_link_in_data[4]));
  sg13g2_IOPadIn u_pad_link_in_data_5 (.pad(link_in_data[5]), .p2c(core_link_in_data[5]));
  sg13g2_IOPadIn u_pad_link_in_data_6 (.pad(link_in_data[6]), .p2c(core_link_in_data[6]));
  sg13g2_IOPadIn u_pad_link_in_data_7 (.pad(link_in_data[7]), .p2c(core_link_in_data[7]));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(core_scan_in[4]));
  sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(core_scan_in[5]));
  sg13g2_IOPadIn u_pad_scan_in_6 (.pad(scan_in[6]), .p2c(core_scan_in[6]));
  sg13g2_IOPadIn u_pad_scan_in_7 (.pad(scan_in[7]), .p2c(core_scan_in[7]));

  // Output pads, 30 mA on the command link
  sg13g2_IOPadOut30mA u_pad_cmd_out_clk (.pad(cmd_out_clk), .c2p(core_cmd_out_clk));
  sg13g2_IOPadOut30mA u_pad_cmd_out_frame (.pad(cmd_out_frame), .c2p(core_cmd_out_frame));
  sg13g2_IOPadOut30mA u_pad_cmd_out_data_0 (.pad(cmd_out_data[0]), .c2p(core_cmd_out_data[0]));
  sg13g2_IOPadOut30mA u_pad_cmd_out_data_1 (.pad(cmd_out_data[1]), .c2p(core_cmd_out_data[1]));
  sg13g2_IOPadOut30mA u_pad_cmd_out_data_2 (.pad(cmd_out_data[2]), .c2p(core_cmd_out_data[2]));
  sg13g2_IOPadOut30mA u_pad_cmd_out_data_3 (.pad(cmd_out_data[3]), .c2p(core_cmd_out_data[3]));
  sg13g2_IOPadOut30mA u_pad_cmd_out_data_4 (.pad(cmd_out_data[4]), .c2p(core_cmd_out_data[4]));
  sg13g2_IOPadOut30mA u_pad_cmd_out_data_5 (.pad(cmd_out_data[5]), .c2p(core_cmd_out_data[5]));
  sg13g2_IOPadOut30mA u_pad_cmd_out_data_6 (.pad(cmd_out_data[6]), .c2p(core_cmd_out_data[6]));
  sg13g2_IOPadOut30mA u_pad_cmd_out_data_7 (.pad(cmd_out_data[7]), .c2p(core_cmd_out_data[7]));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(core_scan_out[4]));
  sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(core_scan_out[5]));
  sg13g2_IOPadOut16mA u_pad_scan_out_6 (.pad(scan_out[6]), .c2p(core_scan_out[6]));
  sg13g2_IOPadOut16mA u_pad_scan_out_7 (.pad(scan_out[7]), .c2p(core_scan_out[7]));

  // Supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // Core
  baryte_core u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .link_in_clk   (core_link_in_clk),
    .link_in_frame (core_link_in_frame),
    .link_in_data  (core_link_in_data),
    .cmd_out_clk   (core_cmd_out_clk),
    .cmd_out_frame (core_cmd_out_frame),
    .cmd_out_data  (core_cmd_out_data),
    .spi_sclk      (core_spi_sclk),
    .spi_cs_n      (core_spi_cs_n),
    .spi_mosi      (core_spi_mosi),
    .spi_miso      (core_spi_miso),
    .irq           (core_irq),
    .test_mode     (core_test_mode),
    .scan_en       (core_scan_en),
    .scan_in       (core_scan_in),
    .scan_out      (core_scan_out)
  );

endmodule
