// Video input: timing codes, line count, word and vector capture, and the crossings into the core.
module vid_in
  import einbeck_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      core_root_clk,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [7:0]                vid_prev,
  input  logic [7:0]                vid_next,
  input  logic [7:0]                vid_vec,
  input  logic [1:0]                vid_phase,
  input  logic                      cfg_enable,
  input  logic                      out_active,
  output logic                      in_valid,
  input  logic                      in_ready,
  output logic [IN_ENTRY_BITS-1:0]  in_entry,
  output logic                      in_open,
  output logic                      vec_valid,
  input  logic                      vec_ready,
  output logic [VEC_ENTRY_BITS-1:0] vec_entry,
  output logic [2:0]                timing_kind,
  output logic                      timing_h,
  output logic                      timing_v,
  output logic                      timing_f,
  output logic                      field_valid
);

  localparam logic [2:0] KIND_BLANK = 3'd0;
  localparam logic [2:0] KIND_ACTIVE = 3'd1;
  localparam logic [2:0] KIND_CODE = 3'd2;       // first byte of a timing code, the others follow as 3 to 5
  localparam int ACTIVE_BYTES = 2 * PIXELS;
  localparam int IN_DEPTH = 4;
  localparam int VEC_DEPTH = 8;

  // INPUT REGISTERS AND ALIGNMENT
  // All streams are decoded two bytes behind the input register, where vid_prev shows the whole preamble of a
  // timing code (FF 00 00) before its first byte is passed on. Every port register stays on the root clock and out
  // of the capture region, because vid_clk has no balanced tree and a gate ahead of some of them would skew the
  // input port. The port registers also take every byte, since synthesis turns a register enable into a gate. The
  // hold enables of the unused streams act on the two stages behind them.
  logic [2:0][7:0] prev_delay;
  logic [7:0]      next_port;
  logic [7:0]      vec_port;
  logic [1:0][7:0] next_delay;
  logic [1:0][7:0] vec_delay;
  logic [2:0][1:0] phase_delay;
  logic            hold_next;
  logic            hold_vec;
  logic            capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_delay <= '0;
      next_port <= '0;
      vec_port <= '0;
      phase_delay <= '0;
    end else begin
      prev_delay <= {prev_delay[1:0], vid_prev};
      next_port <= vid_next;
      vec_port <= vid_vec;
      phase_delay <= {phase_delay[1:0], vid_phase};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_delay <= '0;
    end else if (!hold_next) begin
      next_delay <= {next_delay[0], next_port};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_delay <= '0;
    end else if (!hold_vec) begin
      vec_delay <= {vec_delay[0], vec_port};
    end
  end

  // TIMING CODES
  logic [7:0] current;                           // the byte being decoded
  logic [1:0] code_byte;                         // byte of a timing code after the first, else 0
  logic       code_start;
  logic       code_xy;
  logic       sav;
  logic       eav;
  logic [2:0] kind;

  assign current = prev_delay[2];
  assign code_start = (code_byte == 2'd0) & (current == 8'hFF) & (prev_delay[1] == 8'h00) & (prev_delay[0] == 8'h00);
  assign code_xy = code_byte == 2'd3;
  assign sav = code_xy & !current[4];
  assign eav = code_xy & current[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_byte <= '0;
    end else if (code_start | (code_byte != 2'd0)) begin
      code_byte <= code_byte + 1'b1;
    end
  end

  // ACTIVE BYTES
  logic        active;                           // current is one of the 1440 bytes after a SAV
  logic [10:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
    end else if (sav) begin
      active <= 1'b1;
      position <= '0;
    end else if (active) begin
      active <= position != 11'(ACTIVE_BYTES - 1);
      position <= position + 1'b1;
    end
  end

  always_comb begin
    if (code_start) begin
      kind = KIND_CODE;
    end else if (code_byte != 2'd0) begin
      kind = KIND_CODE + {1'b0, code_byte};
    end else if (active) begin
      kind = KIND_ACTIVE;
    end else begin
      kind = KIND_BLANK;
    end
  end

  // LINE COUNT
  logic       field_begin;
  logic       after_blank;                       // the last SAV had V = 1
  logic       counting;                          // a field has started since reset
  logic [9:0] line;
  logic [9:0] line_next;
  logic       line_shown;                        // V = 0 in a counted field

  assign field_begin = sav & !current[5] & after_blank;

  always_comb begin
    if (field_begin) begin
      line_next = '0;
    end else begin
      line_next = line + {9'd0, line != 10'h3FF};
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      after_blank <= 1'b0;
      counting <= 1'b0;
      line <= '0;
      line_shown <= 1'b0;
    end else if (sav) begin
      after_blank <= current[5];
      counting <= counting | field_begin;
      line <= line_next;
      line_shown <= (counting | field_begin) & !current[5];
    end
  end

  // FIELD STATE
  logic enable_sync;
  logic in_wr_ready;
  logic in_wr_active;
  logic running;
  logic start_valid;
  logic field_interp;
  logic field_show_next;

  sync_bit u_enable_sync (
    .clk     (capture_clk),
    .rst_n   (rst_n),
    .async_in(cfg_enable),
    .sync_out(enable_sync)
  );

  assign running = in_wr_active & out_active;
  assign start_valid = enable_sync & running;

  // field_valid follows running, which falls at any time with a reset of either domain, so it is clocked by the
  // root clock. Behind the capture gate it would keep a stale 1 through the active bytes of a blanking line, and the
  // output would take pixels from an empty buffer once the core is back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else if (field_begin) begin
      field_valid <= start_valid;
    end else begin
      field_valid <= field_valid & running;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_interp <= 1'b0;
      field_show_next <= 1'b0;
    end else if (field_begin) begin
      field_interp <= phase_delay[2][0];
      field_show_next <= phase_delay[2][1];
    end
  end

  // In an original field only the shown stream is captured. vid_prev always runs because it carries the codes.
  logic use_prev;
  logic use_next;

  assign use_prev = field_interp | !field_show_next;
  assign use_next = field_interp | field_show_next;
  assign hold_next = active & field_valid & !use_next;
  assign hold_vec = active & !(field_valid & field_interp);

  // WORD CAPTURE
  logic        capture;
  logic        word_push;
  logic [55:0] prev_pack;                        // bytes 0 to 6 of the word being filled
  logic [55:0] next_pack;

  assign capture = active & line_shown & field_valid;
  assign word_push = capture & (position[2:0] == 3'd7);

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_pack <= '0;
    end else if (capture & use_prev & !word_push) begin
      for (int b = 0; b < 7; b++) begin
        if (position[2:0] == 3'(b)) begin
          prev_pack[b * 8 +: 8] <= current;
        end
      end
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pack <= '0;
    end else if (capture & use_next & !word_push) begin
      for (int b = 0; b < 7; b++) begin
        if (position[2:0] == 3'(b)) begin
          next_pack[b * 8 +: 8] <= next_delay[1];
        end
      end
    end
  end

  // INPUT FIFO ENTRIES
  logic                     field_push;
  logic                     line_push;
  logic                     entry_push;
  logic [IN_ENTRY_BITS-1:0] entry;

  assign field_push = field_begin;
  assign line_push = eav & counting;
  assign entry_push = field_push | line_push | word_push;

  always_comb begin
    if (field_push) begin
      entry = {ENTRY_FIELD, 10'd0, 8'd0, 61'd0, start_valid, phase_delay[2][1], phase_delay[2][0], 64'd0};
    end else if (line_push) begin
      entry = {ENTRY_LINE, line, 8'd0, 64'd0, 64'd0};
    end else begin
      entry = {ENTRY_WORD, line, position[10:3], current, prev_pack, next_delay[1], next_pack};
    end
  end

  cdc_fifo #(
    .WIDTH(IN_ENTRY_BITS),
    .DEPTH(IN_DEPTH)
  ) u_input_fifo (
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .wr_reset_clk(clk),
    .wr_clk      (capture_clk),
    .wr_rst_n    (rst_n),
    .wr_valid    (entry_push),
    .wr_ready    (in_wr_ready),
    .wr_data     (entry),
    .wr_active   (in_wr_active),
    .wr_free     (),
    .rd_root_clk (core_root_clk),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_valid    (in_valid),
    .rd_ready    (in_ready),
    .rd_data     (in_entry),
    .rd_active   (in_open)
  );

  // VECTORS
  // Line n carries row (n - 2) / 4. Lines 0 and 1 wrap round to large row numbers and drop out with rows from 72 up.
  logic              vector_line;
  logic [6:0]        vector_row;
  logic              vector_last;                // the fourth line of the row
  logic [6:0]        vector_block;
  logic [7:0]        vector_high;
  logic [9:0]        row_line;
  logic              vector_take;
  logic              vector_push;
  logic signed [7:0] raw_vx;
  logic signed [7:0] raw_vy;
  logic [7:0]        vx;
  logic [4:0]        vy;
  logic              vec_wr_ready;
  logic              vec_wr_active;

  assign row_line = line_next - 10'd2;

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_line <= 1'b0;
      vector_row <= '0;
      vector_last <= 1'b0;
    end else if (sav) begin
      vector_line <= (counting | field_begin) & (row_line < 10'(MAX_LINES));
      vector_row <= row_line[8:2];
      vector_last <= row_line[1:0] == 2'd3;
    end
  end

  assign vector_take = active & vector_line & field_valid & field_interp & (position < (vector_last ? 11'd42 : 11'd46));
  assign vector_push = vector_take & position[0];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_block <= '0;
    end else if (sav) begin
      vector_block <= 7'd23 * {5'd0, row_line[1:0]};
    end else if (vector_push) begin
      vector_block <= vector_block + 1'b1;
    end
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_high <= '0;
    end else if (vector_take & !position[0]) begin
      vector_high <= vec_delay[1];
    end
  end

  // Saturation to the vector ranges
  assign raw_vx = vector_high;
  assign raw_vy = vec_delay[1];

  always_comb begin
    if (raw_vx > 8'sd64) begin
      vx = 8'd64;
    end else if (raw_vx < -8'sd64) begin
      vx = -8'sd64;
    end else begin
      vx = raw_vx;
    end

    if (raw_vy > 8'sd8) begin
      vy = 5'd8;
    end else if (raw_vy < -8'sd8) begin
      vy = 5'b11000;
    end else begin
      vy = raw_vy[4:0];
    end
  end

  cdc_fifo #(
    .WIDTH(VEC_ENTRY_BITS),
    .DEPTH(VEC_DEPTH)
  ) u_vector_fifo (
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .wr_reset_clk(clk),
    .wr_clk      (capture_clk),
    .wr_rst_n    (rst_n),
    .wr_valid    (vector_push),
    .wr_ready    (vec_wr_ready),
    .wr_data     ({vector_row, vector_block, vx, vy}),
    .wr_active   (vec_wr_active),
    .wr_free     (),
    .rd_root_clk (core_root_clk),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_valid    (vec_valid),
    .rd_ready    (vec_ready),
    .rd_data     (vec_entry),
    .rd_active   ()
  );

  // CAPTURE CLOCK
  // The capture registers and the write sides of both FIFOs sit behind a regional gate. Its clock runs through every
  // timing code, which updates the line count and pushes field and line entries, and through the active bytes of
  // lines that carry words of a valid field or vectors of an interpolated one. The request is registered and opens
  // the gate a cycle later, so the first byte of a code gives the write side's synchronizers two edges before a
  // push. The gate is open in reset, so that the registers behind it see clock edges while their reset is low.
  logic capture_request;
  logic capture_enable;

  assign capture_request = code_start | (code_byte != 2'd0) |
                           field_valid & active & (line_shown | vector_line & field_interp);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b1;
    end else begin
      capture_enable <= capture_request;
    end
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // CHECKS
  // The core drains an entry every cycle and the vector store keeps pace, so neither FIFO fills in a valid field.
  // Nothing is decoded, captured or pushed while the capture clock stands still.
  logic checked_field;

  assign checked_field = field_valid | field_begin & start_valid;

  always @(posedge clk) begin
    input_fifo_overflow: assert (!(entry_push & in_wr_active & !in_wr_ready & checked_field));
    vector_fifo_overflow: assert (!(vector_push & vec_wr_active & !vec_wr_ready));
    capture_clock_running: assert (capture_enable | scan_en | !(code_xy | capture | entry_push | vector_take));
  end

  // TIMING TO THE OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_kind <= KIND_BLANK;
      timing_h <= 1'b0;
      timing_v <= 1'b1;
      timing_f <= 1'b0;
    end else begin
      timing_kind <= kind;
      if (code_xy) begin
        timing_h <= current[4];
        timing_v <= current[5];
        timing_f <= current[6];
      end
    end
  end

endmodule
