// Core logic of the up-converter, below the pad ring.
module einbeck_core
  import einbeck_pkg::*;
#(
  parameter int CANDIDATES = 10
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       vid_clk,
  input  logic [7:0] vid_prev,
  input  logic [7:0] vid_next,
  input  logic [7:0] vid_vec,
  input  logic [1:0] vid_phase,
  output logic [7:0] vid_out,
  output logic       vid_clk_out,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       bist_done,
  output logic [9:0] scan_out          // chain ends, stitched after synthesis
);

  localparam int WEIGHT_BITS = CANDIDATES * 4;
  localparam int TABLE_BITS = 8 * WEIGHT_BITS;

  // RESETS AND CLOCKS
  logic core_rst_n;                    // core pipeline: rst_n, soft reset, video lost
  logic core_por_n;                    // rst_n alone
  logic vid_rst_n;                     // video pipeline: rst_n, soft reset, video lost
  logic vid_por_n;                     // rst_n alone
  logic video_lost;
  logic cfg_core_reset;
  logic cfg_video_reset;

  clk_rst u_clk_rst (
    .clk_core       (clk_core),
    .vid_clk        (vid_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cfg_core_reset (cfg_core_reset),
    .cfg_video_reset(cfg_video_reset),
    .core_rst_n     (core_rst_n),
    .core_por_n     (core_por_n),
    .vid_rst_n      (vid_rst_n),
    .vid_por_n      (vid_por_n),
    .video_lost     (video_lost),
    .vid_clk_out    (vid_clk_out)
  );

  // CONFIGURATION
  logic                  cfg_enable;
  logic [8:0]            cfg_lines;
  logic [2:0]            cfg_weight_shift;
  logic [TABLE_BITS-1:0] cfg_weights;
  logic                  bist_start;

  // STATUS
  logic        underflow_event;
  logic        bist_refused;
  logic        bist_finished;
  logic        bist_running;
  logic [8:0]  bist_fail;
  logic        field_active;
  logic        line_done;
  logic [11:0] line_cycles;

  // VIDEO INPUT TO CORE
  logic                     in_valid;
  logic                     in_ready;
  logic [IN_ENTRY_BITS-1:0] in_entry;
  logic                      vec_in_valid;
  logic                      vec_in_ready;
  logic [VEC_ENTRY_BITS-1:0] vec_in_entry;

  // VIDEO TIMING TO OUTPUT FORMATTER
  logic [2:0] timing_kind;
  logic       timing_h;
  logic       timing_v;
  logic       timing_f;
  logic       timing_field_valid;
  logic       out_active;

  vid_in u_vid_in (
    .clk           (vid_clk),
    .rst_n         (vid_rst_n),
    .core_clk      (clk_core),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .vid_prev      (vid_prev),
    .vid_next      (vid_next),
    .vid_vec       (vid_vec),
    .vid_phase     (vid_phase),
    .cfg_enable    (cfg_enable),
    .out_active    (out_active),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_entry      (in_entry),
    .vec_valid     (vec_in_valid),
    .vec_ready     (vec_in_ready),
    .vec_entry     (vec_in_entry),
    .timing_kind   (timing_kind),
    .timing_h      (timing_h),
    .timing_v      (timing_v),
    .timing_f      (timing_f),
    .field_valid   (timing_field_valid)
  );

  // LINE SEQUENCE
  logic       field_start;
  logic [8:0] field_lines;
  logic       field_interp;
  logic       line_start;
  logic [8:0] line_y;
  logic       out_space;

  // BLOCK VECTORS AND WEIGHTS
  logic                   block_valid;
  logic                   block_ready;
  logic [7:0]             block_vx;
  logic [4:0]             block_vy;
  logic [WEIGHT_BITS-1:0] block_weights;

  // BANK ACCESS
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0][9:0]  bank_addr;
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [BANKS-1:0]       bank_rvalid;

  // MEMORY BIST
  logic                   bist_enable;
  logic                   bist_hold;
  logic [8:0]             bist_men;
  logic                   bist_wen;
  logic                   bist_ren;
  logic [9:0]             bist_addr;
  logic [63:0]            bist_din;
  logic [15:0]            vec_rdata;

  // PASS-THROUGH PIXELS
  logic        orig_valid;
  logic [15:0] orig_pixel;

  line_store u_line_store (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_entry     (in_entry),
    .cfg_lines    (cfg_lines),
    .field_start  (field_start),
    .field_lines  (field_lines),
    .field_interp (field_interp),
    .field_active (field_active),
    .line_start   (line_start),
    .line_y       (line_y),
    .line_done    (line_done),
    .bank_read    (bank_read),
    .bank_addr    (bank_addr),
    .bank_busy    (bank_busy),
    .bank_rdata   (bank_rdata),
    .bank_rvalid  (bank_rvalid),
    .out_space    (out_space),
    .orig_valid   (orig_valid),
    .orig_pixel   (orig_pixel),
    .bist_enable  (bist_enable),
    .bist_hold    (bist_hold),
    .bist_men     (bist_men[7:0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din)
  );

  vector_unit #(
    .CANDIDATES(CANDIDATES)
  ) u_vector_unit (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .vec_valid        (vec_in_valid),
    .vec_ready        (vec_in_ready),
    .vec_entry        (vec_in_entry),
    .field_start      (field_start),
    .field_lines      (field_lines),
    .field_interp     (field_interp),
    .line_start       (line_start),
    .line_y           (line_y),
    .cfg_weight_shift (cfg_weight_shift),
    .cfg_weights      (cfg_weights),
    .block_valid      (block_valid),
    .block_ready      (block_ready),
    .block_vx         (block_vx),
    .block_vy         (block_vy),
    .block_weights    (block_weights),
    .bist_enable      (bist_enable),
    .bist_hold        (bist_hold),
    .bist_men         (bist_men[8]),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr[8:0]),
    .bist_din         (bist_din[15:0]),
    .vec_rdata        (vec_rdata)
  );

  // CANDIDATES TO THE SORT NETWORK
  logic                   cand_valid;
  logic                   cand_ready;
  logic [CANDIDATES*8-1:0] cand_luma;
  logic [CANDIDATES*8-1:0] cand_chroma;
  logic [WEIGHT_BITS-1:0]  cand_weights;

  fetch #(
    .CANDIDATES(CANDIDATES)
  ) u_fetch (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .field_lines   (field_lines),
    .field_interp  (field_interp),
    .line_start    (line_start),
    .line_y        (line_y),
    .block_valid   (block_valid),
    .block_ready   (block_ready),
    .block_vx      (block_vx),
    .block_vy      (block_vy),
    .block_weights (block_weights),
    .bank_read     (bank_read),
    .bank_addr     (bank_addr),
    .bank_busy     (bank_busy),
    .bank_rdata    (bank_rdata),
    .out_space     (out_space),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_luma     (cand_luma),
    .cand_chroma   (cand_chroma),
    .cand_weights  (cand_weights),
    .line_done     (line_done),
    .line_cycles   (line_cycles)
  );

  // INTERPOLATED PIXELS
  logic        interp_valid;
  logic [15:0] interp_pixel;

  median #(
    .CANDIDATES(CANDIDATES)
  ) u_median (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_luma    (cand_luma),
    .cand_chroma  (cand_chroma),
    .cand_weights (cand_weights),
    .pixel_valid  (interp_valid),
    .pixel        (interp_pixel)
  );

  out_fmt u_out_fmt (
    .core_clk           (clk_core),
    .core_rst_n         (core_rst_n),
    .clk                (vid_clk),
    .rst_n              (vid_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .interp_valid       (interp_valid),
    .interp_pixel       (interp_pixel),
    .orig_valid         (orig_valid),
    .orig_pixel         (orig_pixel),
    .out_space          (out_space),
    .underflow_event    (underflow_event),
    .timing_kind        (timing_kind),
    .timing_h           (timing_h),
    .timing_v           (timing_v),
    .timing_f           (timing_f),
    .field_valid        (timing_field_valid),
    .out_active         (out_active),
    .vid_out            (vid_out)
  );

  spi_regs #(
    .CANDIDATES(CANDIDATES)
  ) u_spi_regs (
    .clk              (clk_core),
    .rst_n            (core_por_n),
    .async_rst_n      (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .spi_sclk         (spi_sclk),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .cfg_enable       (cfg_enable),
    .cfg_core_reset   (cfg_core_reset),
    .cfg_video_reset  (cfg_video_reset),
    .cfg_lines        (cfg_lines),
    .cfg_weight_shift (cfg_weight_shift),
    .cfg_weights      (cfg_weights),
    .bist_start       (bist_start),
    .underflow_event  (underflow_event),
    .video_lost       (video_lost),
    .field_active     (field_active),
    .line_done        (line_done),
    .line_cycles      (line_cycles),
    .bist_refused     (bist_refused),
    .bist_finished    (bist_finished),
    .bist_running     (bist_running),
    .bist_fail        (bist_fail),
    .irq              (irq),
    .bist_done        (bist_done)
  );

  mbist u_mbist (
    .clk           (clk_core),
    .rst_n         (core_por_n),
    .scan_en       (scan_en),
    .bist_start    (bist_start),
    .video_busy    (cfg_enable | field_active),
    .bist_refused  (bist_refused),
    .bist_finished (bist_finished),
    .bist_running  (bist_running),
    .bist_fail     (bist_fail),
    .bist_enable   (bist_enable),
    .bist_hold     (bist_hold),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bank_rdata    (bank_rdata),
    .bank_rvalid   (bank_rvalid),
    .vec_rdata     (vec_rdata)
  );

  // SCAN CHAIN ENDS
  // Driven low until the chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
