// Chip top with the pad ring around the up-converter core.
module einbeck #(
  parameter int CANDIDATES = 10
) (
  input  logic       vid_clk_i,
  input  logic [7:0] vid_prev,
  input  logic [7:0] vid_next,
  input  logic [7:0] vid_vec,
  input  logic [1:0] vid_phase,
  output logic [7:0] vid_out,
  output logic       vid_clk_o,
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       bist_done
);

  // CORE SIDE OF THE PADS
  logic       core_vid_clk;
  logic [7:0] core_vid_prev;
  logic [7:0] core_vid_next;
  logic [7:0] core_vid_vec;
  logic [1:0] core_vid_phase;
  logic [7:0] core_vid_out;
  logic       core_vid_clk_out;
  logic       core_clk;
  logic       core_rst_n;
  logic       core_test_mode;
  logic       core_scan_en;
  logic       core_spi_sclk;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_irq;
  logic       core_bist_done;
  logic [9:0] core_scan_out;

  logic       scan_shift;
  logic [7:0] pad_vid_out;
  logic       pad_irq;
  logic       pad_bist_done;

  // CORE
  einbeck_core #(
    .CANDIDATES(CANDIDATES)
  ) u_core (
    .clk_core   (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .vid_clk    (core_vid_clk),
    .vid_prev   (core_vid_prev),
    .vid_next   (core_vid_next),
    .vid_vec    (core_vid_vec),
    .vid_phase  (core_vid_phase),
    .vid_out    (core_vid_out),
    .vid_clk_out(core_vid_clk_out),
    .spi_sclk   (core_spi_sclk),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .irq        (core_irq),
    .bist_done  (core_bist_done),
    .scan_out   (core_scan_out)
  );

  // SCAN-OUT SELECT
  assign scan_shift = core_test_mode & core_scan_en;
  assign pad_vid_out = scan_shift ? core_scan_out[7:0] : core_vid_out;
  assign pad_irq = scan_shift ? core_scan_out[8] : core_irq;
  assign pad_bist_done = scan_shift ? core_scan_out[9] : core_bist_done;

  // VIDEO INPUT PADS
  sg13g2_IOPadIn u_vid_clk_i (.pad(vid_clk_i), .p2c(core_vid_clk));

  for (genvar i = 0; i < 8; i++) begin : gen_vid_in
    sg13g2_IOPadIn u_prev (.pad(vid_prev[i]), .p2c(core_vid_prev[i]));
    sg13g2_IOPadIn u_next (.pad(vid_next[i]), .p2c(core_vid_next[i]));
    sg13g2_IOPadIn u_vec (.pad(vid_vec[i]), .p2c(core_vid_vec[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : gen_vid_phase
    sg13g2_IOPadIn u_phase (.pad(vid_phase[i]), .p2c(core_vid_phase[i]));
  end

  // VIDEO OUTPUT PADS
  // 16 mA drive: 4.3 ns into 10 pF at the slow corner against 8.6 ns for 4 mA, and 30 mA gains 0.2 ns for twice the switching current.
  for (genvar i = 0; i < 8; i++) begin : gen_vid_out
    sg13g2_IOPadOut16mA u_out (.pad(vid_out[i]), .c2p(pad_vid_out[i]));
  end

  sg13g2_IOPadOut16mA u_vid_clk_o (.pad(vid_clk_o), .c2p(core_vid_clk_out));

  // CLOCK, RESET AND TEST PADS
  sg13g2_IOPadIn u_clk_core (.pad(clk_core), .p2c(core_clk));
  sg13g2_IOPadIn u_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_scan_en (.pad(scan_en), .p2c(core_scan_en));

  // SPI AND STATUS PADS
  sg13g2_IOPadIn u_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadOut16mA u_irq (.pad(irq), .c2p(pad_irq));
  sg13g2_IOPadOut16mA u_bist_done (.pad(bist_done), .c2p(pad_bist_done));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_5 ();
  (* keep *) sg13g2_IOPadVss u_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_vss_5 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_5 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_4 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_5 ();

endmodule
