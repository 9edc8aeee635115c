// Output buffer into the video domain and the BT.656 output encoder.
module out_fmt
  import einbeck_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        interp_valid,
  input  logic [15:0] interp_pixel,
  input  logic        orig_valid,
  input  logic [15:0] orig_pixel,
  output logic        out_space,
  output logic        active,
  output logic        underflow_toggle,
  input  logic [2:0]  timing_kind,
  input  logic        timing_h,
  input  logic        timing_v,
  input  logic        timing_f,
  input  logic        field_valid,
  output logic        out_active,
  output logic [7:0]  vid_out
);

  localparam logic [2:0] KIND_ACTIVE = 3'd1;
  localparam logic [2:0] KIND_CODE = 3'd2;       // FF, then 00 and 00 as 3 and 4
  localparam logic [2:0] KIND_XY = 3'd5;

  // Eight pixels may still arrive after out_space falls: one in F1, two in F2 to the candidate register and four in
  // the sort network, which each take a pixel at most every second cycle, and the one taken as out_space falls.
  // The free count lags a push by one cycle, and that push is taken off before the comparison.
  localparam int SPACE_FREE = 9;

  // CORE SIDE
  logic        pixel_valid;
  logic [15:0] pixel;
  logic        push;
  logic        buffer_ready;
  logic        buffer_wr_active;
  logic [6:0]  buffer_free;

  assign pixel_valid = interp_valid | orig_valid;
  assign pixel = interp_valid ? interp_pixel : orig_pixel;
  assign push = pixel_valid & buffer_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_space <= 1'b0;
    end else begin
      out_space <= buffer_free - {6'd0, push} >= 7'(SPACE_FREE);
    end
  end

  // The core side changes only while a pixel arrives or the buffer holds pixels. After a reset out_space rises at
  // the first edge that the pipeline clock passes, before any line can start.
  assign active = pixel_valid | (buffer_free != 7'(OUT_DEPTH));

  // CHECKS
  always @(posedge core_clk) begin
    single_producer: assert (!(interp_valid & orig_valid & buffer_wr_active));
    buffer_overflow: assert (!(pixel_valid & buffer_wr_active & !buffer_ready));
  end

  // OUTPUT BUFFER
  // The write side leaves reset on the pipeline clock. A line starts only from an input entry, which opens that
  // region, and its first pixel comes several edges after the three that the write side needs.
  logic        buffer_valid;
  logic        buffer_pop;
  logic [15:0] buffer_pixel;

  cdc_fifo #(
    .WIDTH(16),
    .DEPTH(OUT_DEPTH)
  ) u_buffer (
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .wr_reset_clk(core_clk),
    .wr_clk      (core_clk),
    .wr_rst_n    (core_rst_n),
    .wr_valid    (pixel_valid),
    .wr_ready    (buffer_ready),
    .wr_data     (pixel),
    .wr_active   (buffer_wr_active),
    .wr_free     (buffer_free),
    .rd_root_clk (clk),
    .rd_clk      (clk),
    .rd_rst_n    (rst_n),
    .rd_valid    (buffer_valid),
    .rd_ready    (buffer_pop),
    .rd_data     (buffer_pixel),
    .rd_active   (out_active)
  );

  // CODE HISTORY
  // V and F of the last ten SAVs and the last ten EAVs, newest in bit 0, so that each output code repeats the same
  // code of ten lines before. An EAV can differ from the SAV before it, because it already carries the next line's
  // V. Codes before a reset count as blanking of field 0.
  logic       xy_byte;
  logic [9:0] sav_v;
  logic [9:0] sav_f;
  logic [9:0] eav_v;
  logic [9:0] eav_f;
  logic       line_v;                            // V of the output line, from the SAV ten lines back

  assign xy_byte = timing_kind == KIND_XY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sav_v <= '1;
      sav_f <= '0;
      line_v <= 1'b1;
    end else if (xy_byte & !timing_h) begin
      sav_v <= {sav_v[8:0], timing_v};
      sav_f <= {sav_f[8:0], timing_f};
      line_v <= sav_v[9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eav_v <= '1;
      eav_f <= '0;
    end else if (xy_byte & timing_h) begin
      eav_v <= {eav_v[8:0], timing_v};
      eav_f <= {eav_f[8:0], timing_f};
    end
  end

  // PIXEL SELECTION
  // Pixels are taken only in the active bytes of output lines with V = 0 in a valid field. Active bytes of any
  // other line drop what the buffer holds, which clears pixels left by a reset before the next field needs it.
  logic       byte_odd;                          // second byte of a pair: Y, or 10 in blanking
  logic       pixel_line;
  logic       pixel_due;
  logic       underflow;
  logic [7:0] y_hold;
  logic       pixel_taken;                       // y_hold holds a pixel, else the pair underflowed

  assign pixel_line = !line_v & field_valid & out_active;
  assign pixel_due = (timing_kind == KIND_ACTIVE) & pixel_line & !byte_odd;
  assign underflow = pixel_due & !buffer_valid;
  assign buffer_pop = buffer_valid & (pixel_due | (timing_kind == KIND_ACTIVE) & !pixel_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_odd <= 1'b0;
    end else begin
      byte_odd <= (timing_kind < KIND_CODE) & !byte_odd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_hold <= '0;
      pixel_taken <= 1'b0;
    end else if (pixel_due) begin
      y_hold <= buffer_pixel[7:0];
      pixel_taken <= buffer_valid;
    end
  end

  // OUTPUT BYTE
  logic       code_v;
  logic       code_f;
  logic [7:0] xy;
  logic [7:0] blank;
  logic [7:0] out_next;

  assign code_v = timing_h ? eav_v[9] : sav_v[9];
  assign code_f = timing_h ? eav_f[9] : sav_f[9];
  assign xy = {1'b1, code_f, code_v, timing_h, code_v ^ timing_h, code_f ^ timing_h, code_f ^ code_v,
                    code_f ^ code_v ^ timing_h};
  assign blank = byte_odd ? 8'h10 : 8'h80;

  always_comb begin
    case (timing_kind)
      KIND_CODE: out_next = 8'hFF;
      KIND_CODE + 3'd1: out_next = 8'h00;
      KIND_CODE + 3'd2: out_next = 8'h00;
      KIND_XY: out_next = xy;
      KIND_ACTIVE: begin
        if (pixel_due & buffer_valid) begin
          out_next = buffer_pixel[15:8];
        end else if (pixel_line & byte_odd & pixel_taken) begin
          out_next = y_hold;
        end else begin
          out_next = blank;
        end
      end
      default: out_next = blank;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_out <= 8'h10;
    end else begin
      vid_out <= out_next;
    end
  end

  // UNDERFLOW REPORT
  // The toggle is cleared by either domain's reset, as is its receiver in clk_rst, so a reset never leaves them
  // apart and never reads as an event.
  logic toggle_rst_n;

  reset_sync u_toggle_reset (
    .clk        (clk),
    .async_rst_n(rst_n & core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (toggle_rst_n)
  );

  always_ff @(posedge clk or negedge toggle_rst_n) begin
    if (!toggle_rst_n) begin
      underflow_toggle <= 1'b0;
    end else begin
      underflow_toggle <= underflow_toggle ^ underflow;
    end
  end

endmodule
