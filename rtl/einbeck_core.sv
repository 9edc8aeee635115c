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
  logic pipeline_request;
  logic pipeline_enable;
  logic pipeline_clk;                  // line store, vector unit, fetch, median, core side of the FIFOs
  logic control_request;
  logic control_enable;
  logic control_awake;
  logic control_clk;                   // registers and memory BIST

  // SPI COMMANDS AND UNDERFLOW
  logic write_toggle;
  logic read_toggle;
  logic write_sync;
  logic read_sync;
  logic underflow_toggle;
  logic underflow_event;

  clk_rst u_clk_rst (
    .clk_core        (clk_core),
    .vid_clk         (vid_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .cfg_core_reset  (cfg_core_reset),
    .cfg_video_reset (cfg_video_reset),
    .write_toggle    (write_toggle),
    .read_toggle     (read_toggle),
    .underflow_toggle(underflow_toggle),
    .pipeline_request(pipeline_request),
    .control_request (control_request),
    .core_rst_n      (core_rst_n),
    .core_por_n      (core_por_n),
    .vid_rst_n       (vid_rst_n),
    .vid_por_n       (vid_por_n),
    .video_lost      (video_lost),
    .write_sync      (write_sync),
    .read_sync       (read_sync),
    .underflow_event (underflow_event),
    .pipeline_enable (pipeline_enable),
    .pipeline_clk    (pipeline_clk),
    .control_enable  (control_enable),
    .control_awake   (control_awake),
    .control_clk     (control_clk),
    .vid_clk_out     (vid_clk_out)
  );

  // CONFIGURATION
  logic                  cfg_enable;
  logic [8:0]            cfg_lines;
  logic [2:0]            cfg_weight_shift;
  logic [TABLE_BITS-1:0] cfg_weights;
  logic                  bist_start;

  // STATUS
  logic        bist_refused;
  logic        bist_finished;
  logic        bist_running;
  logic [8:0]  bist_fail;
  logic        field_active;
  logic        line_done;
  logic        line_ending;
  logic [11:0] line_cycles;

  // VIDEO INPUT TO CORE
  logic                     in_valid;
  logic                     in_ready;
  logic [IN_ENTRY_BITS-1:0] in_entry;
  logic                     in_open;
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
    .core_root_clk (clk_core),
    .core_clk      (pipeline_clk),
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
    .in_open       (in_open),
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
  logic       field_cut;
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
  logic                   bist_data;
  logic [15:0]            vec_rdata;

  // PASS-THROUGH PIXELS
  logic        orig_valid;
  logic [15:0] orig_pixel;

  // UNIT ACTIVITY
  logic line_store_active;
  logic vector_active;
  logic fetch_active;
  logic median_active;
  logic output_active;
  logic registers_active;

  line_store u_line_store (
    .clk          (pipeline_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_entry     (in_entry),
    .in_open      (in_open),
    .cfg_lines    (cfg_lines),
    .field_start  (field_start),
    .field_cut    (field_cut),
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
    .active       (line_store_active),
    .bist_rst_n   (core_por_n),
    .bist_enable  (bist_enable),
    .bist_hold    (bist_hold),
    .bist_men     (bist_men[7:0]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data)
  );

  vector_unit #(
    .CANDIDATES(CANDIDATES)
  ) u_vector_unit (
    .clk              (pipeline_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .vec_valid        (vec_in_valid),
    .vec_ready        (vec_in_ready),
    .vec_entry        (vec_in_entry),
    .field_start      (field_start),
    .field_cut        (field_cut),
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
    .bist_rst_n       (core_por_n),
    .bist_enable      (bist_enable),
    .bist_hold        (bist_hold),
    .bist_men         (bist_men[8]),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr[8:0]),
    .bist_data        (bist_data),
    .vec_rdata        (vec_rdata),
    .active           (vector_active)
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
    .clk           (pipeline_clk),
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
    .line_cycles   (line_cycles),
    .line_ending   (line_ending),
    .active        (fetch_active)
  );

  // INTERPOLATED PIXELS
  logic        interp_valid;
  logic [15:0] interp_pixel;

  median #(
    .CANDIDATES(CANDIDATES)
  ) u_median (
    .clk          (pipeline_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cand_valid   (cand_valid),
    .cand_ready   (cand_ready),
    .cand_luma    (cand_luma),
    .cand_chroma  (cand_chroma),
    .cand_weights (cand_weights),
    .pixel_valid  (interp_valid),
    .pixel        (interp_pixel),
    .active       (median_active)
  );

  out_fmt u_out_fmt (
    .core_clk           (pipeline_clk),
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
    .active             (output_active),
    .underflow_toggle   (underflow_toggle),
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
    .clk              (control_clk),
    .rst_n            (core_por_n),
    .async_rst_n      (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .spi_sclk         (spi_sclk),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .write_toggle     (write_toggle),
    .read_toggle      (read_toggle),
    .write_sync       (write_sync),
    .read_sync        (read_sync),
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
    .pipeline_enable  (pipeline_enable),
    .control_awake    (control_awake),
    .irq              (irq),
    .bist_done        (bist_done),
    .active           (registers_active)
  );

  mbist u_mbist (
    .clk           (control_clk),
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
    .bist_data     (bist_data),
    .bank_rdata    (bank_rdata),
    .bank_rvalid   (bank_rvalid),
    .vec_rdata     (vec_rdata)
  );

  // REGION REQUESTS
  // The pipeline clock runs while an input entry or a vector waits, while BIST holds the macros, and while any of
  // its units is busy. The control clock runs while the registers or BIST have work. The end of an interpolated
  // line reaches LINE_CYCLES as a single-cycle pulse, so fetch announces it a cycle ahead.
  assign pipeline_request = in_valid | vec_in_valid | bist_hold | line_store_active | vector_active | fetch_active |
                            median_active | output_active;
  assign control_request = registers_active | bist_running | bist_refused | bist_finished | line_ending;

  // CHECKS
  // While a region's clock stands still its units hold still, unless a request reached them in this cycle, and no
  // single-cycle pulse waits for the region.
  logic pipeline_busy;
  logic pipeline_called;
  logic control_pulse;

  assign pipeline_busy = line_store_active | vector_active | fetch_active | median_active | output_active;
  assign pipeline_called = in_valid | vec_in_valid | bist_hold;
  assign control_pulse = line_done | underflow_event | bist_start | bist_running | bist_refused | bist_finished;

  always @(posedge clk_core) begin
    pipeline_clock_running: assert (pipeline_enable | scan_en | pipeline_called | !pipeline_busy);
    control_clock_running: assert (control_enable | scan_en | !control_pulse);
  end

  // SCAN CHAIN ENDS
  // Driven low until the chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
