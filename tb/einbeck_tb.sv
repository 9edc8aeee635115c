// Self-checking top-level testbench of the up-converter, driving the pins as the companion chip and the host do.
`timescale 1ns/1ps

module einbeck_tb;

  // STREAM GEOMETRY
  localparam int LINE_BYTES = 1728;
  localparam int ACTIVE_BYTES = 1440;
  localparam int BLANK_BYTES = 280;
  localparam int SAV_POSITION = 284;
  localparam int ACTIVE_POSITION = 288;
  localparam int GAP_LINES = 12;                  // blanking lines before the first field and after every field
  localparam int LATENCY_LINES = 10;
  localparam int VECTOR_BYTES = 46;
  localparam int BLOCKS = 90;
  localparam int HISTORY = 64;                    // input lines remembered for the output checks
  localparam int MAX_FIELDS = 16;
  localparam int MAX_LINES = 288;
  localparam int SHIFT_CYCLES = 4096;             // more than any scan chain holds
  localparam int BIST_CYCLES = 87093;             // core cycles from the START write to the rise of bist_done
  localparam int WRITE_CYCLES = 8;                // a write takes effect within 8 core cycles of its last bit
  localparam int CUT_END_LINES = 2;               // a field that a video reset cuts ends within two lines

  // CLOCKS
  localparam real VIDEO_PERIOD = 18.518;
  localparam real SPI_PERIOD = 40.0;
  localparam real SHIFT_PERIOD = 40.0;            // every clock in scan shift
  localparam real LINE_TIME = LINE_BYTES * VIDEO_PERIOD;

  // REGISTERS
  localparam logic [6:0] SCRATCH = 7'h00;
  localparam logic [6:0] CONTROL = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] FIELD_LINES = 7'h03;
  localparam logic [6:0] WEIGHT_SHIFT = 7'h04;
  localparam logic [6:0] LINE_CYCLES = 7'h05;
  localparam logic [6:0] BIST_CONTROL = 7'h06;
  localparam logic [6:0] BIST_RESULT = 7'h07;
  localparam logic [6:0] ID = 7'h0F;
  localparam logic [6:0] WEIGHT = 7'h10;

  localparam logic [15:0] ENABLE = 16'h0001;
  localparam logic [15:0] CORE_RESET = 16'h0002;
  localparam logic [15:0] VIDEO_RESET = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0008;

  localparam logic [15:0] UNDERFLOW = 16'h0001;
  localparam logic [15:0] WRITE_DROPPED = 16'h0002;
  localparam logic [15:0] BIST_REFUSED = 16'h0004;
  localparam logic [15:0] BIST_DONE = 16'h0008;
  localparam logic [15:0] VIDEO_LOST = 16'h0020;
  localparam logic [15:0] FIELD_ACTIVE = 16'h0100;
  localparam logic [15:0] BIST_RUNNING = 16'h0200;
  localparam logic [15:0] PIPELINE_CLOCK = 16'h0400;
  localparam logic [15:0] CONTROL_CLOCK = 16'h0800;
  localparam logic [15:0] EVENTS = 16'h003F;

  // VECTOR PATTERNS
  localparam int RANDOM = 0;
  localparam int CONFLICT = 1;
  localparam int PAN_8 = 2;
  localparam int PAN_64 = 3;
  localparam int EXTREMES = 4;
  localparam int ZERO = 5;
  localparam int STALL = 6;

  // MONITOR REGIONS
  localparam int WAIT_CODE = 0;                   // after a reset, blanking until the first code
  localparam int HORIZONTAL = 1;
  localparam int BLANK_LINE = 2;
  localparam int ACTIVE_LINE = 3;
  localparam int CUT_LINE = 4;                    // a line that a reset cut short, not compared

  // PINS
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       vid_clk_i = 1'b0;
  logic [7:0] vid_prev = 8'h10;
  logic [7:0] vid_next = 8'h10;
  logic [7:0] vid_vec = 8'h00;
  logic [1:0] vid_phase = 2'b00;
  logic       spi_sclk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire  [7:0] vid_out;
  wire        vid_clk_o;
  wire        spi_miso;
  wire        irq;
  wire        bist_done;

  einbeck dut (
    .vid_clk_i (vid_clk_i),
    .vid_prev  (vid_prev),
    .vid_next  (vid_next),
    .vid_vec   (vid_vec),
    .vid_phase (vid_phase),
    .vid_out   (vid_out),
    .vid_clk_o (vid_clk_o),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .bist_done (bist_done)
  );

  // RUN STATE
  string       test_name = "";
  int          case_number = 0;
  int          errors = 0;
  real         core_period = 10.0;
  real         video_period = VIDEO_PERIOD;
  bit          core_clock_run = 1'b1;
  bit          video_clock_run = 1'b1;
  longint      video_cycle = 0;

  // CASE
  logic [32:0] case_words [0:63];
  logic [32:0] register_words [0:255];
  logic [32:0] input_crcs [0:16383];
  logic [32:0] expected_crcs [0:8191];
  int unsigned seed = 0;
  int          lines = 16;
  int          fields = 0;
  int          candidates = 12;
  logic [7:0]  field_code [MAX_FIELDS];           // blanking in bit 6, phase flags in bits 5:4, vector pattern in bits 3:0
  logic [15:0] shadow [128];                      // last value written to each register

  // SOURCE STATE
  bit          source_go = 1'b0;
  int          source_line = -1;                  // input line being sent, counted from the start of the stream
  int          source_byte = LINE_BYTES - 1;
  int          source_field = -1;
  int          source_y = 0;                      // line of source_field, negative before the first field
  bit          source_v = 1'b1;
  bit          source_f = 1'b1;
  int          source_row = 0;
  int          source_part = 0;
  int unsigned prev_state = 0;
  int unsigned next_state = 0;
  event        line_begun;
  bit          enable_state = 1'b0;
  real         enable_change_time = -1.0e9;
  bit          bist_active = 1'b0;
  int          vector_x [BLOCKS];
  int          vector_y [BLOCKS];

  // INPUT HISTORY
  int          history_line [HISTORY];
  bit          history_v [HISTORY];
  bit          history_f [HISTORY];
  int          history_field [HISTORY];
  int          history_y [HISTORY];
  longint      history_eav [HISTORY];
  longint      history_sav [HISTORY];
  longint      history_cut = 0;                   // input codes sent before this cycle count as V = 1, F = 0

  // FIELD STATE
  real         field_start [MAX_FIELDS];
  bit          field_enabled [MAX_FIELDS];
  int          field_compared [MAX_FIELDS];
  int          field_shown_lines [MAX_FIELDS];
  int          field_cut_lines [MAX_FIELDS];       // output lines cut short and not compared
  int          fields_started = 0;

  // DISRUPTIONS (RESETS AND CLOCK LOSS)
  int          disruptions = 0;
  real         disruption_start [8];
  real         disruption_end [8];
  bit          disruption_video [8];

  // MONITOR STATE
  bit          monitor_on = 1'b0;
  longint      monitor_resume = 0;
  int          region = WAIT_CODE;
  int          region_count = 0;
  int          code_step = 0;
  longint      code_cycle = 0;
  bit          last_code_valid = 1'b0;
  bit          last_code_eav = 1'b0;
  longint      last_code_cycle = 0;
  bit          delay_valid = 1'b0;
  longint      delay_cycles = 0;
  bit          last_sav_v = 1'b1;
  int          line_field = 0;
  int          line_y = 0;
  bit          line_shown = 1'b0;
  int unsigned line_crc = 0;
  logic [7:0]  line_bytes [ACTIVE_BYTES];
  int          output_fields = 0;
  int          output_lines = 0;
  int          cut_lines = 0;
  int          blank_errors = 0;
  int unsigned blank_crc = 0;

  // REPORTING

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
      #1;
    end
  endtask

  task automatic fail_now(input string message);
    $display("%t ERROR: %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
    #1;
  endtask

  // PATTERN GENERATOR

  function automatic int unsigned xorshift(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned stream_start(input int unsigned key);
    int unsigned state;
    state = key * 32'd2654435761;
    return state == 0 ? 32'd1 : state;
  endfunction

  function automatic int unsigned line_key(input int field, input int stream, input int y);
    return seed ^ (32'(field) << 24) ^ (32'(stream) << 20) ^ (32'(y) << 8);
  endfunction

  function automatic logic [7:0] active_value(input int unsigned state);
    return 8'(1 + state % 254);
  endfunction

  // Fills vector_x and vector_y with one block row of a field, before saturation.
  function automatic void make_vector_row(input int field, input int row);
    int unsigned state;
    int pattern;
    pattern = int'(field_code[field][3:0]);
    state = stream_start(seed ^ (32'(field) << 24) ^ 32'h00F00000 ^ (32'(row) << 8));
    for (int b = 0; b < BLOCKS; b++) begin
      case (pattern)
        RANDOM: begin
          state = xorshift(state);
          vector_x[b] = int'(state % 151) - 75;
          vector_y[b] = int'((state >> 8) % 21) - 10;
        end
        CONFLICT: begin
          vector_x[b] = (37 * b + 11 * row) % 129 - 64;
          vector_y[b] = 4;
        end
        PAN_8: begin
          vector_x[b] = 8;
          vector_y[b] = 0;
        end
        PAN_64: begin
          vector_x[b] = 64;
          vector_y[b] = 0;
        end
        EXTREMES: begin
          vector_x[b] = (b + row) % 2 == 0 ? 64 : -64;
          vector_y[b] = (b / 2 + row) % 2 == 0 ? 8 : -8;
        end
        STALL: begin
          vector_x[b] = 4;
          vector_y[b] = (b + row) % 2 == 0 ? 4 : -4;
        end
        default: begin
          vector_x[b] = 0;
          vector_y[b] = 0;
        end
      endcase
    end
  endfunction

  // CRC-32

  function automatic int unsigned crc_byte(input int unsigned crc, input logic [7:0] value);
    crc ^= 32'(value);
    for (int i = 0; i < 8; i++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic int unsigned crc_active_line(input int field, input int stream, input int y);
    int unsigned state;
    int unsigned crc;
    state = stream_start(line_key(field, stream, y));
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < ACTIVE_BYTES; b++) begin
      state = xorshift(state);
      crc = crc_byte(crc, active_value(state));
    end
    return ~crc;
  endfunction

  function automatic int unsigned crc_vectors(input int field);
    int unsigned crc;
    crc = 32'hFFFFFFFF;
    for (int k = 0; k < lines / 4; k++) begin
      make_vector_row(field, k);
      for (int b = 0; b < BLOCKS; b++) begin
        crc = crc_byte(crc, 8'(vector_x[b]));
        crc = crc_byte(crc, 8'(vector_y[b]));
      end
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] blank_value(input int position);
    return position % 2 == 0 ? 8'h80 : 8'h10;
  endfunction

  function automatic logic [7:0] code_word(input bit f, input bit v, input bit h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h};
  endfunction

  // CASE FILES

  task automatic read_case();
    string folder;
    folder = {"tests/cases/", test_name, "/"};
    foreach (case_words[i]) case_words[i] = 33'h1_0000_0000;
    foreach (register_words[i]) register_words[i] = 33'h1_0000_0000;
    foreach (input_crcs[i]) input_crcs[i] = 33'h1_0000_0000;
    foreach (expected_crcs[i]) expected_crcs[i] = 33'h1_0000_0000;
    foreach (field_code[i]) field_code[i] = 8'h00;
    $readmemh({folder, "case.hex"}, case_words);
    $readmemh({folder, "regs.hex"}, register_words);
    $readmemh({folder, "inputs.hex"}, input_crcs);
    $readmemh({folder, "expected.hex"}, expected_crcs);

    for (int i = 0; i < 4; i++) begin
      if (case_words[i][32]) fail_now({folder, "case.hex is missing or short"});
    end
    seed = case_words[0][31:0];
    lines = int'(case_words[1][31:0]);
    fields = int'(case_words[2][31:0]);
    candidates = int'(case_words[3][31:0]);
    if (lines < 16 || lines > MAX_LINES || lines % 4 != 0) fail_now($sformatf("case.hex gives %0d lines", lines));
    if (fields > MAX_FIELDS) fail_now($sformatf("case.hex gives %0d fields, over %0d", fields, MAX_FIELDS));
    if (candidates < 8 || candidates > 16 || candidates % 2 != 0) fail_now($sformatf("case.hex gives %0d candidates", candidates));
    for (int f = 0; f < fields; f++) begin
      if (case_words[4 + f][32]) fail_now($sformatf("case.hex lacks the code of field %0d", f));
      field_code[f] = case_words[4 + f][7:0];
      if (field_code[f][3:0] > STALL) fail_now($sformatf("case.hex gives field %0d the unknown vector pattern %0d", f, field_code[f][3:0]));
    end
    if (!case_words[4 + fields][32]) fail_now("case.hex holds more words than its field count");

    if (fields > 0) begin
      if (input_crcs[fields * (2 * lines + 1) - 1][32]) fail_now({folder, "inputs.hex is missing or short"});
      if (expected_crcs[fields * lines - 1][32]) fail_now({folder, "expected.hex is missing or short"});
    end
    if (!input_crcs[fields * (2 * lines + 1)][32]) fail_now({folder, "inputs.hex is longer than the case"});
    if (!expected_crcs[fields * lines][32]) fail_now({folder, "expected.hex is longer than the case"});
  endtask

  // The pattern generator is checked against the model's input CRCs before any video is sent, so that a difference
  // between the two generators is not taken for a design fault.
  task automatic check_inputs();
    int index;
    int mismatches;
    mismatches = 0;
    index = 0;
    for (int f = 0; f < fields; f++) begin
      for (int t = 0; t < 2; t++) begin
        for (int y = 0; y < lines; y++) begin
          if (crc_active_line(f, t, y) != input_crcs[index][31:0]) begin
            mismatches++;
            if (mismatches <= 3) $display("ERROR: input line %0d of stream %0d of field %0d differs from inputs.hex", y, t, f);
          end
          index++;
        end
      end
      if (crc_vectors(f) != input_crcs[index][31:0]) begin
        mismatches++;
        $display("ERROR: the vectors of field %0d differ from inputs.hex", f);
      end
      index++;
    end
    if (mismatches > 0) fail_now($sformatf("the testbench's pattern generator disagrees with the model on %0d input CRCs", mismatches));
    $display("input pattern matches the model: %0d fields, %0d CRCs", fields, index);
  endtask

  // CLOCKS

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.0;
    #1.3;
    forever begin
      if (!core_clock_run) wait (core_clock_run);
      #(core_period / 2) clk_core = 1'b1;
      #(core_period / 2) clk_core = 1'b0;
    end
  end

  // The video clock stops low, after a whole cycle.
  initial begin
    #3.1;
    forever begin
      if (!video_clock_run) wait (video_clock_run);
      #(video_period / 2) vid_clk_i = 1'b1;
      #(video_period / 2) vid_clk_i = 1'b0;
    end
  end

  always @(posedge vid_clk_i) video_cycle <= video_cycle + 1;

  // VIDEO SOURCE

  function automatic int first_line(input int field);
    return GAP_LINES + field * (lines + GAP_LINES);
  endfunction

  function automatic int stream_end();
    return first_line(fields);
  endfunction

  // A field marked as blanking in case.hex is sent with V = 1 in every line, so the input sees no field start.
  function automatic bit sent_as_blanking(input int field);
    return field >= 0 && field_code[field][6];
  endfunction

  // Bytes change at the falling edge of vid_clk_i and are taken by the design at the next rising edge.
  always @(negedge vid_clk_i) begin
    if (source_go) send_byte();
  end

  task automatic begin_line(input int n);
    source_line = n;
    source_byte = 0;
    if (n < GAP_LINES) begin
      source_field = -1;
      source_y = n - GAP_LINES;
    end else begin
      source_field = (n - GAP_LINES) / (lines + GAP_LINES);
      source_y = (n - GAP_LINES) % (lines + GAP_LINES);
    end
    if (source_field >= fields) begin
      source_field = fields - 1;
      source_y = lines + GAP_LINES;
    end
    source_v = !(source_field >= 0 && source_y < lines) || sent_as_blanking(source_field);
    source_f = source_field < 0 ? 1'b1 : source_field[0];
    source_row = (source_y - 2) / 4;
    source_part = (source_y - 2) % 4;
    if (vector_line() && source_part == 0) make_vector_row(source_field, source_row);
    if (!source_v) begin
      prev_state = stream_start(line_key(source_field, 0, source_y));
      next_state = stream_start(line_key(source_field, 1, source_y));
    end
    -> line_begun;
  endtask

  function automatic bit vector_line();
    return source_field >= 0 && !sent_as_blanking(source_field) && source_y >= 2 && source_row < lines / 4;
  endfunction

  task automatic send_byte();
    int slot;
    int active;
    logic [7:0] vector_byte;

    if (source_byte == LINE_BYTES - 1) begin_line(source_line + 1);
    else source_byte++;
    slot = source_line % HISTORY;
    active = source_byte - ACTIVE_POSITION;

    // history of the codes
    if (source_byte == 0) begin
      history_line[slot] = source_line;
      history_v[slot] = source_v;
      history_f[slot] = source_f;
      history_field[slot] = source_field;
      history_y[slot] = source_y;
      history_eav[slot] = video_cycle + 1;
      history_sav[slot] = 64'h7FFF_FFFF_FFFF_FFFF;
      if (source_field >= 0 && source_y == 0 && !source_v) vid_phase = field_code[source_field][5:4];
    end
    if (source_byte == SAV_POSITION) begin
      history_sav[slot] = video_cycle + 1;
      if (source_field >= 0 && source_y == 0 && !source_v) start_field(source_field);
    end

    // field streams
    if (source_byte < 4 || (source_byte >= SAV_POSITION && active < 0)) begin
      case (source_byte % SAV_POSITION)
        0: vid_prev = 8'hFF;
        1: vid_prev = 8'h00;
        2: vid_prev = 8'h00;
        default: vid_prev = code_word(source_f, source_v, source_byte == 3);
      endcase
      vid_next = vid_prev;
    end else if (source_byte < SAV_POSITION) begin
      vid_prev = blank_value(source_byte - 4);
      vid_next = vid_prev;
    end else if (source_v) begin
      vid_prev = blank_value(active);
      vid_next = vid_prev;
    end else begin
      prev_state = xorshift(prev_state);
      next_state = xorshift(next_state);
      vid_prev = active_value(prev_state);
      vid_next = active_value(next_state);
    end

    // Bytes of vid_vec that carry no vector get a varying filler, which the design must ignore.
    vector_byte = 8'(source_line * 7 + source_byte);
    if (vector_line() && active >= 0 && active < VECTOR_BYTES && (source_part < 3 || active < 42)) begin
      if (active % 2 == 0) vector_byte = 8'(vector_x[23 * source_part + active / 2]);
      else vector_byte = 8'(vector_y[23 * source_part + active / 2]);
    end
    vid_vec = vector_byte;
  endtask

  task automatic start_field(input int field);
    field_start[field] = $realtime;
    field_enabled[field] = enable_state && !bist_active;
    fields_started = field + 1;
    if ($realtime - enable_change_time < 2000.0) fail($sformatf("scenario: CONTROL was written too close to the start of field %0d", field));
    $display("%t field %0d starts: %s, %s", $realtime, field, field_code[field][4] ? "interpolated" : (field_code[field][5] ? "original next" : "original previous"),
             field_enabled[field] ? "enabled" : "not enabled");
  endtask

  // DISRUPTIONS

  task automatic cut_output_line();
    if (region == ACTIVE_LINE) begin
      region = CUT_LINE;
      cut_lines++;
      field_cut_lines[line_field]++;
    end
  endtask

  task automatic disruption_begin(input bit video);
    disruption_start[disruptions] = $realtime;
    disruption_end[disruptions] = 1.0e18;
    disruption_video[disruptions] = video;
    disruptions++;
    cut_output_line();
    if (video) monitor_on = 1'b0;
  endtask

  // A video disruption ends with the release of the video domain. The output then resumes at the first input code, and
  // the input codes sent until now count as blanking in the 10-line history.
  task automatic disruption_end_now();
    disruption_end[disruptions - 1] = $realtime;
    if (disruption_video[disruptions - 1]) begin
      history_cut = video_cycle;
      resume_monitor();
    end
  endtask

  // After a video disruption the input needs a SAV with V = 1 before it sees a field start, so a release after the
  // last blanking SAV ahead of a field skips that field as well.
  function automatic bit line_is_shown(input int field);
    real skip_before;
    if (!field_enabled[field]) return 1'b0;
    for (int i = 0; i < disruptions; i++) begin
      skip_before = disruption_video[i] ? field_start[field] - LINE_TIME : field_start[field];
      if (skip_before <= disruption_end[i] && disruption_start[i] <= $realtime) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit field_disrupted(input int field);
    real window_end;
    window_end = field_start[field] + (lines + LATENCY_LINES) * LINE_TIME;
    for (int i = 0; i < disruptions; i++) begin
      if (disruption_video[i] && disruption_start[i] <= window_end && field_start[field] <= disruption_end[i] + LATENCY_LINES * LINE_TIME) return 1'b1;
    end
    return 1'b0;
  endfunction

  // OUTPUT MONITOR

  task automatic resume_monitor();
    monitor_resume = video_cycle + 64;
    monitor_on = 1'b1;
    region = WAIT_CODE;
    code_step = 0;
    last_code_valid = 1'b0;
    last_code_cycle = video_cycle;
  endtask

  // vid_out is sampled at the falling edge of vid_clk_o, where it holds the byte that the next rising edge captures.
  // This avoids a race with the launching edge in a simulation without delays.
  always @(negedge vid_clk_o) begin
    if (monitor_on && video_cycle >= monitor_resume) monitor_byte(vid_out);
  end

  task automatic monitor_byte(input logic [7:0] value);
    if (^value === 1'bx) begin
      fail($sformatf("vid_out is unknown (%h)", value));
      return;
    end
    if (video_cycle - last_code_cycle > LINE_BYTES + 8) begin
      fail("no timing code on vid_out for over a line");
      last_code_cycle = video_cycle;
    end

    case (code_step)
      0: begin
        if (value == 8'hFF) begin
          code_step = 1;
          code_cycle = video_cycle;
          return;
        end
      end
      1, 2: begin
        if (value == 8'h00) code_step++;
        else begin
          fail($sformatf("broken timing code on vid_out: FF then %h", value));
          code_step = 0;
        end
        return;
      end
      default: begin
        code_step = 0;
        timing_code(value);
        return;
      end
    endcase

    case (region)
      WAIT_CODE: begin
        if (value != 8'h80 && value != 8'h10) blank_error($sformatf("vid_out carries %h before the first timing code after a reset", value));
      end
      HORIZONTAL: begin
        if (region_count >= BLANK_BYTES) fail("missing SAV on vid_out");
        else if (value != blank_value(region_count)) blank_error($sformatf("horizontal blanking byte %0d on vid_out is %h", region_count, value));
        region_count++;
      end
      BLANK_LINE: begin
        if (region_count >= ACTIVE_BYTES) fail("missing EAV on vid_out");
        else if (value != blank_value(region_count)) blank_error($sformatf("byte %0d of a blanking line on vid_out is %h", region_count, value));
        region_count++;
      end
      ACTIVE_LINE: begin
        line_crc = crc_byte(line_crc, value);
        line_bytes[region_count] = value;
        region_count++;
        if (region_count == ACTIVE_BYTES) begin
          finish_line();
          region = CUT_LINE;
        end
      end
      default: ;
    endcase
  endtask

  task automatic blank_error(input string message);
    blank_errors++;
    if (blank_errors <= 3) fail(message);
  endtask

  task automatic timing_code(input logic [7:0] xy);
    bit h;
    bit v;
    bit f;
    int matched;
    longint input_cycle;
    int earlier;
    bit expect_v;
    bit expect_f;
    longint gap;

    h = xy[4];
    v = xy[5];
    f = xy[6];
    if (xy != code_word(f, v, h)) fail($sformatf("timing code FF 00 00 %h on vid_out has wrong protection bits", xy));
    if (region == ACTIVE_LINE) begin
      fail($sformatf("timing code on vid_out after %0d active bytes of output line %0d of field %0d", region_count, line_y, line_field));
      cut_lines++;
    end

    // spacing
    gap = code_cycle - last_code_cycle;
    if (last_code_valid) begin
      if (h == last_code_eav) fail($sformatf("two %s codes in a row on vid_out", h ? "EAV" : "SAV"));
      else if (gap != (h ? ACTIVE_BYTES + 4 : BLANK_BYTES + 4)) fail($sformatf("%s on vid_out %0d cycles after the previous code", h ? "EAV" : "SAV", gap));
    end
    last_code_valid = 1'b1;
    last_code_eav = h;
    last_code_cycle = code_cycle;

    // matching input code and delay
    matched = -1;
    for (int n = source_line; n >= 0 && n > source_line - HISTORY + LATENCY_LINES + 2; n--) begin
      input_cycle = h ? history_eav[n % HISTORY] : history_sav[n % HISTORY];
      if (history_line[n % HISTORY] == n && input_cycle <= code_cycle) begin
        matched = n;
        break;
      end
    end
    if (matched < 0) begin
      fail("timing code on vid_out with no input code before it");
      region = CUT_LINE;
      return;
    end
    if (!delay_valid) begin
      delay_cycles = code_cycle - input_cycle;
      delay_valid = 1'b1;
      $display("%t output timing codes follow the input by %0d cycles of vid_clk_i", $realtime, delay_cycles);
    end else if (code_cycle - input_cycle != delay_cycles) begin
      fail($sformatf("%s of input line %0d left %0d cycles after the input, not %0d", h ? "EAV" : "SAV", matched, code_cycle - input_cycle, delay_cycles));
    end

    // V and F of the same code 10 lines earlier
    earlier = matched - LATENCY_LINES;
    if (earlier < 0 || (h ? history_eav[earlier % HISTORY] : history_sav[earlier % HISTORY]) < history_cut) begin
      expect_v = 1'b1;
      expect_f = 1'b0;
    end else begin
      expect_v = history_v[earlier % HISTORY];
      expect_f = history_f[earlier % HISTORY];
    end
    if (v != expect_v || f != expect_f)
      fail($sformatf("%s of input line %0d has V %0d F %0d, expected V %0d F %0d", h ? "EAV" : "SAV", matched, v, f, expect_v, expect_f));

    region_count = 0;
    if (h) region = HORIZONTAL;
    else if (expect_v) region = BLANK_LINE;
    else begin
      region = ACTIVE_LINE;
      line_field = history_field[earlier % HISTORY];
      line_y = history_y[earlier % HISTORY];
      line_shown = line_is_shown(line_field);
      line_crc = 32'hFFFFFFFF;
      if (last_sav_v) output_fields++;
    end
    if (!h) last_sav_v = expect_v;
  endtask

  task automatic finish_line();
    int unsigned crc;
    int unsigned expected;
    int unsigned state;
    logic [7:0] wanted;
    int first;

    crc = ~line_crc;
    expected = line_shown ? expected_crcs[line_field * lines + line_y][31:0] : blank_crc;
    output_lines++;
    field_compared[line_field]++;
    if (line_shown) field_shown_lines[line_field]++;
    if (crc == expected) return;

    // first differing byte, where the testbench can rebuild the line
    first = -1;
    wanted = 8'h00;
    if (!line_shown || !field_code[line_field][4]) begin
      state = stream_start(line_key(line_field, int'(field_code[line_field][5]), line_y));
      for (int b = 0; b < ACTIVE_BYTES; b++) begin
        state = xorshift(state);
        wanted = line_shown ? active_value(state) : blank_value(b);
        if (line_bytes[b] != wanted) begin
          first = b;
          break;
        end
      end
    end
    if (first >= 0)
      fail($sformatf("output line %0d of field %0d (%s) differs first at byte %0d: %h, expected %h", line_y, line_field,
                     line_shown ? "shown" : "blanking", first, line_bytes[first], wanted));
    else
      fail($sformatf("output line %0d of field %0d (%s) has CRC %h, expected %h", line_y, line_field,
                     line_shown ? "shown" : "blanking", crc, expected));
  endtask

  // SPI HOST

  real spi_free_time = 0.0;
  real last_bit_time = 0.0;                       // rising edge of bit 24 of the last transfer
  real bist_done_rise = 0.0;

  always @(posedge bist_done) bist_done_rise = $realtime;

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] data, input int bits, input bit early_rise,
                              output logic [15:0] result);
    logic [39:0] frame;
    logic sampled;

    frame = {command, data, 16'h0000};
    result = 16'h0000;
    if ($realtime < spi_free_time) #(spi_free_time - $realtime);
    if (spi_miso !== 1'b0) fail("spi_miso is not 0 while spi_cs_n is high");

    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = frame[39 - i];
      #(SPI_PERIOD / 2);
      sampled = spi_miso;
      spi_sclk = 1'b1;
      if (i == 23) last_bit_time = $realtime;
      if (i < 24 && sampled !== 1'b0) fail($sformatf("spi_miso is %b before rising edge %0d, in the command or turnaround bits", sampled, i + 1));
      if (i >= 24) result[39 - i] = sampled;
      #(SPI_PERIOD / 2);
      spi_sclk = 1'b0;
    end
    #(early_rise ? 5.0 : SPI_PERIOD / 2);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    // An odd gap keeps the SPI edges from lining up with the other clocks.
    spi_free_time = $realtime + 83.7;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] unused;
    spi_transfer({1'b0, address}, value, 24, 1'b0, unused);
    shadow[address] = value;
    if (address == CONTROL) begin
      enable_state = value[0];
      enable_change_time = $realtime;
    end
  endtask

  // Every STATUS read also checks the two status pins against the value read.
  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    spi_transfer({1'b1, address}, 16'h0000, 40, 1'b0, value);
    if (^value === 1'bx) fail($sformatf("register %h reads as unknown", address));
    if (address == STATUS) begin
      if (irq !== (shadow[CONTROL][3] && (value & EVENTS) != 16'h0000)) fail($sformatf("irq is %b with STATUS %h", irq, value));
      if (bist_done !== value[3]) fail($sformatf("bist_done is %b with STATUS %h", bist_done, value));
    end
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  // REGISTER MAP

  function automatic logic [15:0] register_mask(input logic [6:0] address);
    logic [15:0] mask;
    case (address)
      SCRATCH: return 16'hFFFF;
      CONTROL: return 16'h000F;
      FIELD_LINES: return 16'h01FF;
      WEIGHT_SHIFT: return 16'h0007;
      default: begin
        if (address < WEIGHT || address >= WEIGHT + 32) return 16'h0000;
        mask = 16'h0000;
        for (int i = 0; i < 4; i++) begin
          if (4 * ((address - WEIGHT) % 4) + i < candidates) mask[4 * i +: 4] = 4'hF;
        end
        return mask;
      end
    endcase
  endfunction

  function automatic logic [3:0] reset_weight(input int class_number, input int candidate);
    case (candidate % (candidates / 2))
      0: return 4'(8 - class_number);
      1, 2: return 4'd2;
      3: return 4'(1 + class_number);
      4, 5: return 4'd1;
      default: return 4'(class_number / 2);
    endcase
  endfunction

  function automatic logic [15:0] reset_value(input logic [6:0] address);
    logic [15:0] value;
    int class_number;
    case (address)
      FIELD_LINES: return 16'd288;
      WEIGHT_SHIFT: return 16'd4;
      ID: return 16'hEB00 + 16'(candidates);
      default: begin
        if (address < WEIGHT || address >= WEIGHT + 32) return 16'h0000;
        class_number = (address - WEIGHT) / 4;
        value = 16'h0000;
        for (int i = 0; i < 4; i++) begin
          if (4 * ((address - WEIGHT) % 4) + i < candidates) value[4 * i +: 4] = reset_weight(class_number, 4 * ((address - WEIGHT) % 4) + i);
        end
        return value;
      end
    endcase
  endfunction

  task automatic check_reset_values();
    foreach (shadow[i]) shadow[i] = reset_value(7'(i));
    for (int address = 0; address < 8; address++) begin
      if (address != BIST_CONTROL) expect_register(7'(address), reset_value(7'(address)), 16'hFFFF, "reset value");
    end
    expect_register(ID, reset_value(ID), 16'hFFFF, "reset value");
    for (int address = WEIGHT; address < WEIGHT + 32; address++) expect_register(7'(address), reset_value(7'(address)), 16'hFFFF, "reset weight");
    expect_register(7'h08, 16'h0000, 16'hFFFF, "unused address");
    expect_register(7'h0E, 16'h0000, 16'hFFFF, "unused address");
    expect_register(7'h30, 16'h0000, 16'hFFFF, "unused address");
    expect_register(7'h7F, 16'h0000, 16'hFFFF, "unused address");
  endtask

  function automatic bit is_read_write(input logic [6:0] address);
    return address == SCRATCH || address == CONTROL || address == FIELD_LINES || address == WEIGHT_SHIFT ||
           (address >= WEIGHT && address < WEIGHT + 32);
  endfunction

  task automatic apply_registers();
    int i;
    for (i = 0; i < 254 && register_words[i][15:0] != 16'hFFFF; i += 2) begin
      if (register_words[i][32] || register_words[i + 1][32]) fail_now("regs.hex ends without FFFF");
      write_register(register_words[i][6:0], register_words[i + 1][15:0]);
    end
    if (register_words[i][32]) fail_now("regs.hex is missing or ends without FFFF");
    for (int j = 0; j < i; j += 2) begin
      if (is_read_write(register_words[j][6:0]))
        expect_register(register_words[j][6:0], shadow[register_words[j][6:0]], register_mask(register_words[j][6:0]), "read back after regs.hex");
    end
    if (!enable_state) fail_now("regs.hex leaves CONTROL.ENABLE clear");
  endtask

  // SCENARIO HELPERS

  task automatic wait_line(input int n, input int position);
    if (source_line > n || (source_line == n && source_byte > position))
      fail_now($sformatf("scenario: input line %0d byte %0d has already passed", n, position));
    while (source_line < n) @(line_begun);
    while (source_byte < position) #((position - source_byte) * VIDEO_PERIOD + 1.0);
  endtask

  task automatic wait_field_line(input int field, input int y, input int position);
    wait_line(first_line(field) + y, position);
  endtask

  // A CONTROL write must not meet a field start, because the testbench decides at each first SAV whether the field is
  // enabled.
  task automatic wait_clear_of_field_start();
    int y;
    forever begin
      y = (source_line - GAP_LINES) % (lines + GAP_LINES);
      if (source_line >= GAP_LINES && y >= 1 && y < lines + GAP_LINES - 2) break;
      @(line_begun);
    end
  endtask

  // The last output line leaves during input line L + 9 of the last field, and the codes of the next line close it.
  task automatic wait_stream_end();
    wait_line(first_line(fields - 1) + lines + LATENCY_LINES, ACTIVE_POSITION + 16);
  endtask

  task automatic wait_status_clear(input logic [15:0] bits, input real timeout, input string what);
    logic [15:0] value;
    real deadline;
    deadline = $realtime + timeout;
    forever begin
      read_register(STATUS, value);
      if ((value & bits) == 16'h0000) break;
      if ($realtime > deadline) fail_now($sformatf("%s: STATUS still reads %h", what, value));
      #5000.0;
    end
  endtask

  task automatic read_line_cycles(input bit figure);
    logic [15:0] value;
    read_register(LINE_CYCLES, value);
    if (value[15:12] != 4'h0) fail($sformatf("LINE_CYCLES reads %h with bits above 11 set", value));
    if (value < 16'd720) fail($sformatf("LINE_CYCLES reads %0d, below one cycle for each of the 720 pixels", value));
    if (figure) $display("FIGURE line_cycles %0d", value);
    else $display("LINE_CYCLES %0d", value);
    write_register(LINE_CYCLES, 16'h0000);
    expect_register(LINE_CYCLES, 16'h0000, 16'hFFFF, "LINE_CYCLES cleared after the last interpolated line");
  endtask

  // SCENARIOS

  task automatic run_workload();
    wait_field_line(0, 5, 600);
    expect_register(STATUS, FIELD_ACTIVE | PIPELINE_CLOCK, ~CONTROL_CLOCK, "in field 0");
    wait_stream_end();
    read_line_cycles(1'b1);
  endtask

  task automatic run_passthrough();
    wait_field_line(0, 5, 600);
    expect_register(STATUS, FIELD_ACTIVE | PIPELINE_CLOCK, 16'hFFFF, "in field 0");
    wait_stream_end();
    expect_register(LINE_CYCLES, 16'h0000, 16'hFFFF, "original fields only");
  endtask

  // With no field since reset nothing reaches the core pipeline, and between transfers nothing reaches the
  // registers, so both clocks must have stopped.
  task automatic run_idle();
    wait_line(GAP_LINES + 3, 0);
    expect_register(STATUS, 16'h0000, 16'hFFFF, "idle");
    wait_line(GAP_LINES + 3, LINE_BYTES / 2);
    expect_register(STATUS, 16'h0000, PIPELINE_CLOCK | CONTROL_CLOCK, "idle, half a line later");
  endtask

  task automatic run_interpolated(input bit figure);
    wait_stream_end();
    read_line_cycles(figure);
  endtask

  // The capture region runs through every timing code and through the active bytes of lines that carry words, or
  // vectors of an interpolated field. No pin shows that region, so the rule is applied to the stream being sent.
  task automatic check_capture_closed(input string what);
    bit vectors_used;
    vectors_used = vector_line() && field_code[source_field][4];
    if (!source_v || vectors_used || source_byte < ACTIVE_POSITION + 8 || source_byte > LINE_BYTES - 8)
      fail($sformatf("scenario: the capture region is open %s (input line %0d of field %0d, byte %0d)", what, source_y,
                     source_field, source_byte));
  endtask

  task automatic run_reset_core();
    int pulse_line;

    write_register(SCRATCH, 16'hC3A5);
    wait_field_line(0, 5, 600);
    disruption_begin(1'b0);
    write_register(CONTROL, shadow[CONTROL] | CORE_RESET);

    // writes during the reset
    write_register(FIELD_LINES, 16'h0100);
    expect_register(FIELD_LINES, 16'(lines), 16'hFFFF, "FIELD_LINES written during CORE_RESET");
    expect_register(STATUS, WRITE_DROPPED, EVENTS, "write during CORE_RESET");
    write_register(STATUS, WRITE_DROPPED);
    expect_register(STATUS, 16'h0000, EVENTS, "WRITE_DROPPED cleared");

    // first accesses after the reset
    wait_field_line(0, 7, 600);
    write_register(CONTROL, shadow[CONTROL] & ~CORE_RESET);
    disruption_end_now();
    expect_register(SCRATCH, 16'hC3A5, 16'hFFFF, "first access after CORE_RESET");
    write_register(WEIGHT_SHIFT, shadow[WEIGHT_SHIFT]);
    expect_register(STATUS, 16'h0000, EVENTS, "write after CORE_RESET");

    // A pulse within one blanking line of the input, while output line L - 6 leaves. The capture region must be
    // closed for the whole pulse, and the output must still drop the field at once rather than run the buffer empty.
    wait_field_line(1, lines + 4, 400);
    pulse_line = source_line;
    check_capture_closed("at the CORE_RESET pulse");
    disruption_begin(1'b0);
    write_register(CONTROL, shadow[CONTROL] | CORE_RESET);
    write_register(CONTROL, shadow[CONTROL] & ~CORE_RESET);
    disruption_end_now();
    if (source_line != pulse_line) fail("scenario: the CORE_RESET pulse did not stay within one input line");
    check_capture_closed("at the end of the CORE_RESET pulse");
    expect_register(STATUS, 16'h0000, EVENTS, "after a short CORE_RESET in vertical blanking");
    wait_stream_end();
  endtask

  task automatic run_reset_video();
    write_register(SCRATCH, 16'h5AC3);
    wait_field_line(1, 5, 600);
    disruption_begin(1'b1);
    write_register(CONTROL, shadow[CONTROL] | VIDEO_RESET);
    wait_field_line(1, 7, 600);
    write_register(CONTROL, shadow[CONTROL] & ~VIDEO_RESET);

    // The video domain leaves reset a few cycles after the write, while the next transfer starts at once.
    fork
      begin
        #300.0;
        disruption_end_now();
      end
    join_none
    expect_register(SCRATCH, 16'h5AC3, 16'hFFFF, "first access after VIDEO_RESET");
    expect_register(STATUS, 16'h0000, EVENTS, "after VIDEO_RESET");

    // A reset in the input's vertical blanking while output line 7 of field 2 leaves. The core still holds that
    // field's rows of vectors, and the release comes well before the last blanking SAV, so field 3 must be shown.
    wait_field_line(2, lines + 1, 600);
    disruption_begin(1'b1);
    write_register(CONTROL, shadow[CONTROL] | VIDEO_RESET);
    wait_field_line(2, lines + 3, 600);
    write_register(CONTROL, shadow[CONTROL] & ~VIDEO_RESET);
    fork
      begin
        #300.0;
        disruption_end_now();
      end
    join_none
    expect_register(STATUS, 16'h0000, EVENTS, "after VIDEO_RESET in vertical blanking");
    wait_stream_end();
    if (field_shown_lines[3] != lines)
      fail($sformatf("field 3 after a VIDEO_RESET in vertical blanking showed %0d of %0d lines", field_shown_lines[3], lines));
  endtask

  task automatic run_reset_spi();
    logic [15:0] unused;

    // aborted transfers
    wait_field_line(0, 4, 400);
    spi_transfer({1'b0, SCRATCH}, 16'hFFFF, 12, 1'b0, unused);
    expect_register(SCRATCH, 16'h5A5A, 16'hFFFF, "after a write aborted at 12 bits");
    spi_transfer({1'b1, SCRATCH}, 16'h0000, 30, 1'b0, unused);
    expect_register(SCRATCH, 16'h5A5A, 16'hFFFF, "after a read aborted at 30 bits");

    // spi_cs_n raised 5 ns after the last falling edge of a write
    write_register(SCRATCH, 16'h1357);
    spi_transfer({1'b0, CONTROL}, ENABLE, 24, 1'b1, unused);
    shadow[CONTROL] = ENABLE;
    enable_change_time = $realtime;
    expect_register(CONTROL, ENABLE, 16'hFFFF, "write with an early spi_cs_n rise");
    expect_register(SCRATCH, 16'h1357, 16'hFFFF, "after a write with an early spi_cs_n rise");
    spi_transfer({1'b0, SCRATCH}, 16'h2468, 24, 1'b1, unused);
    shadow[SCRATCH] = 16'h2468;
    expect_register(SCRATCH, 16'h2468, 16'hFFFF, "write with an early spi_cs_n rise");
    write_register(CONTROL, ENABLE | IRQ_ENABLE);
    expect_register(STATUS, 16'h0000, EVENTS, "after the SPI checks");
    wait_stream_end();
  endtask

  // One BIST run, from the START write to the rise of bist_done. Whatever else holds the core, the run must last
  // BIST_CYCLES and end with BIST_DONE and no failing macro. held gives the STATUS events that stand during the run.
  // The caller then clears every event, which these reads have already compared, so that a failed run does not carry
  // BIST_FAIL into the next one.
  task automatic run_one_bist(input logic [15:0] held, input string what);
    real deadline;
    real started;
    int run_cycles;
    logic [15:0] value;
    logic [15:0] expected;

    write_register(BIST_CONTROL, 16'h0001);
    started = last_bit_time;
    bist_active = 1'b1;
    expected = held | BIST_RUNNING | PIPELINE_CLOCK | CONTROL_CLOCK;
    read_register(STATUS, value);
    if (value != expected) fail($sformatf("BIST started %s: register %h reads %h, expected %h (mask ffff)", what, STATUS, value, expected));
    if ((value & BIST_RUNNING) == 16'h0000) fail_now({"BIST did not start ", what});
    deadline = $realtime + 3.0e6;
    while (bist_done !== 1'b1) begin
      if ($realtime > deadline) fail_now({"bist_done did not rise within 3 ms ", what});
      #1000.0;
    end
    bist_active = 1'b0;

    // run length
    run_cycles = int'((bist_done_rise - started) / core_period);
    $display("%t BIST finished %s: %0.1f ns, %0d core cycles from the START write to bist_done", $realtime, what,
             bist_done_rise - started, run_cycles);
    if (run_cycles < BIST_CYCLES - WRITE_CYCLES || run_cycles > BIST_CYCLES + WRITE_CYCLES)
      fail($sformatf("BIST %s took %0d core cycles, expected %0d within %0d", what, run_cycles, BIST_CYCLES, WRITE_CYCLES));

    // Once a field has started, every line entry runs the pipeline clock for a few cycles, so PIPELINE_CLOCK is not
    // compared between fields.
    expect_register(STATUS, held | BIST_DONE, ~PIPELINE_CLOCK, {"BIST finished ", what});
    expect_register(BIST_RESULT, 16'h0000, 16'hFFFF, {"BIST finished ", what});
  endtask

  task automatic check_shown_after_bist(input int field, input string what);
    if (field >= fields || field_shown_lines[field] != lines)
      fail($sformatf("field %0d after BIST %s showed %0d of %0d lines", field, what,
                     field < fields ? field_shown_lines[field] : 0, lines));
  endtask

  task automatic run_bist();
    // refused while video runs
    wait_field_line(0, 5, 600);
    write_register(BIST_CONTROL, 16'h0001);
    expect_register(STATUS, BIST_REFUSED | FIELD_ACTIVE | PIPELINE_CLOCK, ~CONTROL_CLOCK, "BIST requested in field 0");
    write_register(STATUS, BIST_REFUSED);
    expect_register(STATUS, FIELD_ACTIVE | PIPELINE_CLOCK, ~CONTROL_CLOCK, "BIST_REFUSED cleared");

    // stop video, then run
    wait_field_line(0, 8, 600);
    write_register(CONTROL, shadow[CONTROL] & ~ENABLE);
    wait_status_clear(FIELD_ACTIVE, 40 * LINE_TIME, "waiting for the end of field 0");
    run_one_bist(16'h0000, "with ENABLE clear");
    write_register(STATUS, EVENTS);
    expect_register(STATUS, 16'h0000, ~PIPELINE_CLOCK, "BIST_DONE cleared");

    // video resumes at field 2
    wait_clear_of_field_start();
    write_register(CONTROL, shadow[CONTROL] | ENABLE);

    // video clock stopped
    // The clock stops in input line L + 10, after the last output line of field 2 and ahead of the last blanking SAV
    // before field 3, so the input sees field 3 start and the field must be shown.
    wait_field_line(2, 8, 600);
    write_register(CONTROL, shadow[CONTROL] & ~ENABLE);
    wait_status_clear(FIELD_ACTIVE, 40 * LINE_TIME, "waiting for the end of field 2");
    wait_field_line(2, lines + LATENCY_LINES, 600);
    disruption_begin(1'b1);
    video_clock_run = 1'b0;
    #2000.0;
    expect_register(STATUS, VIDEO_LOST, EVENTS, "video clock stopped before BIST");
    run_one_bist(VIDEO_LOST, "with the video clock stopped");
    video_clock_run = 1'b1;
    repeat (32) @(negedge vid_clk_i);
    disruption_end_now();
    write_register(STATUS, EVENTS);
    expect_register(STATUS, 16'h0000, ~PIPELINE_CLOCK, "BIST_DONE and VIDEO_LOST cleared");
    write_register(CONTROL, shadow[CONTROL] | ENABLE);

    // CORE_RESET held
    // BIST ends in input line L + 9 of field 4, which leaves time to enable field 5 before its first SAV.
    wait_field_line(3, 8, 600);
    write_register(CONTROL, shadow[CONTROL] & ~ENABLE);
    wait_status_clear(FIELD_ACTIVE, 40 * LINE_TIME, "waiting for the end of field 3");
    disruption_begin(1'b0);
    write_register(CONTROL, shadow[CONTROL] | CORE_RESET);
    run_one_bist(16'h0000, "with CORE_RESET held");
    write_register(STATUS, EVENTS);
    write_register(CONTROL, (shadow[CONTROL] & ~CORE_RESET) | ENABLE);
    disruption_end_now();
    expect_register(STATUS, 16'h0000, ~PIPELINE_CLOCK, "BIST_DONE cleared after CORE_RESET");

    wait_stream_end();
    check_shown_after_bist(2, "with ENABLE clear");
    check_shown_after_bist(3, "with the video clock stopped");
    check_shown_after_bist(5, "with CORE_RESET held");
  endtask

  task automatic run_clock_stop();
    real stopped;

    // Output line 2 of field 1 is leaving when the clock stops, so the output buffer holds pixels.
    wait_field_line(1, 12, 900);
    disruption_begin(1'b1);
    video_clock_run = 1'b0;
    stopped = $realtime;
    #2000.0;
    expect_register(STATUS, VIDEO_LOST, EVENTS, "video clock stopped");
    #(stopped + 5000.0 - $realtime);
    video_clock_run = 1'b1;
    repeat (32) @(negedge vid_clk_i);
    disruption_end_now();
    expect_register(STATUS, VIDEO_LOST, EVENTS, "video clock restarted");
    write_register(STATUS, VIDEO_LOST);
    expect_register(STATUS, 16'h0000, EVENTS, "VIDEO_LOST cleared");

    // A core clock stop in the last output line of field 2 empties the output buffer. Blanking lines follow, so the
    // late pixels are dropped there and field 3 is unaffected.
    wait_field_line(2, lines + LATENCY_LINES - 1, 900);
    cut_output_line();
    core_clock_run = 1'b0;
    #4000.0;
    core_clock_run = 1'b1;
    wait_field_line(2, lines + LATENCY_LINES, 0);
    expect_register(STATUS, UNDERFLOW, EVENTS, "core clock stopped for 4 us in an output line");
    write_register(STATUS, UNDERFLOW);
    expect_register(STATUS, 16'h0000, EVENTS, "UNDERFLOW cleared");
    wait_stream_end();
  endtask

  // VIDEO RESET CUTS
  // Field 0 is cut in input line 12, byte 200, while output line 2 is produced, with ENABLE then cleared. Field 1 is
  // sent as blanking, so no field starts for L + 12 lines after field 0, and the cut field must end by itself.
  task automatic cut_field_zero();
    wait_field_line(0, 12, 200);
    disruption_begin(1'b1);
    write_register(CONTROL, shadow[CONTROL] | VIDEO_RESET);
    write_register(CONTROL, shadow[CONTROL] & ~ENABLE);
  endtask

  task automatic wait_cut_field_end(input string what);
    logic [15:0] value;
    real deadline;
    deadline = $realtime + CUT_END_LINES * LINE_TIME;
    forever begin
      read_register(STATUS, value);
      if ((value & FIELD_ACTIVE) == 16'h0000) break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: FIELD_ACTIVE still reads 1 %0.1f us after the cut with no field start, STATUS %h", what,
                       ($realtime - disruption_start[disruptions - 1]) / 1000.0, value));
        break;
      end
      #5000.0;
    end
  endtask

  // No field runs, so the pipeline clock must read 0 in the second half of an input line, away from line entries.
  task automatic check_pipeline_stopped(input string what);
    wait_line(source_line + 1, 900);
    expect_register(STATUS, 16'h0000, 16'hFFFF, what);
  endtask

  task automatic run_reset_cut();
    cut_field_zero();
    write_register(CONTROL, shadow[CONTROL] & ~VIDEO_RESET);
    fork
      begin
        #300.0;
        disruption_end_now();
      end
    join_none
    wait_cut_field_end("VIDEO_RESET pulse");
    check_pipeline_stopped("second half of a line after a VIDEO_RESET pulse cut field 0");
    run_one_bist(16'h0000, "after a VIDEO_RESET pulse cut field 0");
    write_register(STATUS, EVENTS);
    expect_register(STATUS, 16'h0000, ~PIPELINE_CLOCK, "BIST_DONE cleared");
    write_register(CONTROL, shadow[CONTROL] | ENABLE);
    wait_stream_end();
    check_shown_after_bist(2, "after a VIDEO_RESET pulse cut field 0");
  endtask

  // The request follows the fall of FIELD_ACTIVE at once, and the run passes under the held reset.
  task automatic run_reset_held();
    cut_field_zero();
    wait_cut_field_end("VIDEO_RESET held");
    run_one_bist(16'h0000, "with VIDEO_RESET held after it cut field 0");
    write_register(STATUS, EVENTS);
    check_pipeline_stopped("second half of a line after BIST with VIDEO_RESET held");
    write_register(CONTROL, shadow[CONTROL] & ~VIDEO_RESET);
    fork
      begin
        #300.0;
        disruption_end_now();
      end
    join_none
    write_register(CONTROL, shadow[CONTROL] | ENABLE);
    wait_stream_end();
    check_shown_after_bist(2, "with VIDEO_RESET held after it cut field 0");
  endtask

  // RESET IN TEST MODE
  // In test mode rst_n reaches every flop directly, so a reset while every clock stands still must leave the design
  // as a normal reset does. rst_n rises for a moment first, so that its fall is an edge. The clocks start after the
  // release, and test_mode falls once each domain has seen enough edges for its reset synchronizer to hold 1.
  task automatic reset_in_test_mode();
    test_mode = 1'b1;
    core_clock_run = 1'b0;
    video_clock_run = 1'b0;
    #0.5 rst_n = 1'b1;
    #0.5 rst_n = 1'b0;
    #100.0 rst_n = 1'b1;
    history_cut = video_cycle;
    #50.0;
    core_clock_run = 1'b1;
    video_clock_run = 1'b1;
    #500.0;
    test_mode = 1'b0;
  endtask

  // SCAN OUTPUTS
  // Zeros are shifted into every chain for more cycles than a chain holds, and then every scan output must read 0.
  // The RTL ties its chain ends low, while a netlist passes the zeros along its stitched chains, so both must pass.
  task automatic check_scan_outputs();
    int wrong;
    logic [9:0] first_wrong;

    source_go = 1'b0;
    monitor_on = 1'b0;
    vid_prev = 8'h00;
    vid_next = 8'h00;
    vid_vec = 8'h00;
    vid_phase = 2'b00;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_period = SHIFT_PERIOD;
    video_period = SHIFT_PERIOD;

    wrong = 0;
    first_wrong = '0;
    for (int i = 0; i < SHIFT_CYCLES + 256; i++) begin
      #(SHIFT_PERIOD / 2) spi_sclk = 1'b1;
      #(SHIFT_PERIOD / 2) spi_sclk = 1'b0;
      if (i >= SHIFT_CYCLES && {vid_out, irq, bist_done} !== 10'd0) begin
        if (wrong == 0) first_wrong = {vid_out, irq, bist_done};
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("scan shift: vid_out, irq and bist_done read %h, %b and %b after %0d shifts of zeros, in %0d of 256 cycles",
                     first_wrong[9:2], first_wrong[1], first_wrong[0], SHIFT_CYCLES, wrong));
    else $display("%t scan shift: every scan output reads 0 after %0d shifts of zeros", $realtime, SHIFT_CYCLES);
  endtask

  // FINAL CHECKS

  task automatic final_checks();
    int shown_fields;
    logic [15:0] value;

    // Entries from the input still run the pipeline clock for a few cycles near the start of each line after the
    // last field. The last read therefore falls at byte 900, two lines after the last output line has left, where
    // both core clocks must have stopped.
    if (fields > 0) wait_field_line(fields - 1, lines + LATENCY_LINES + 2, 900);
    read_register(STATUS, value);
    if ((value & UNDERFLOW) != 16'h0000) fail("STATUS.UNDERFLOW is set: the output buffer ran empty at an active pixel");
    if ((value & PIPELINE_CLOCK) != 16'h0000) fail("end of run: STATUS.PIPELINE_CLOCK reads 1 with no video left to process");
    if ((value & ~(UNDERFLOW | PIPELINE_CLOCK)) != 16'h0000) fail($sformatf("end of run: STATUS reads %h, expected 0000", value));
    expect_register(ID, 16'hEB00 + 16'(candidates), 16'hFFFF, "ID against CANDIDATES of the case");
    if (!delay_valid) fail("no timing code was seen on vid_out");

    shown_fields = 0;
    for (int f = 0; f < fields; f++) begin
      if (sent_as_blanking(f)) continue;
      if (f >= fields_started) fail($sformatf("field %0d was never sent", f));
      else if (field_disrupted(f)) begin
        if (field_compared[f] > lines) fail($sformatf("field %0d gave %0d output lines, over %0d", f, field_compared[f], lines));
      end else if (field_compared[f] != lines - field_cut_lines[f]) begin
        fail($sformatf("field %0d gave %0d output lines, expected %0d", f, field_compared[f], lines - field_cut_lines[f]));
      end
      if (field_shown_lines[f] == lines) shown_fields++;
      $display("field %0d: %0d output lines compared, %0d of them shown", f, field_compared[f], field_shown_lines[f]);
    end
    $display("%0d output fields, %0d lines compared, %0d cut short, %0d fields shown whole", output_fields, output_lines, cut_lines, shown_fields);
  endtask

  // CASE STATE
  // Every case of a run starts from the state of power-up, so that one run can hold several cases.
  task automatic clear_case_state();
    foreach (shadow[i]) shadow[i] = 16'h0000;
    source_line = -1;
    source_byte = LINE_BYTES - 1;
    source_field = -1;
    source_y = 0;
    source_v = 1'b1;
    source_f = 1'b1;
    enable_state = 1'b0;
    enable_change_time = -1.0e9;
    bist_active = 1'b0;

    foreach (history_line[i]) begin
      history_line[i] = -1;
      history_v[i] = 1'b1;
      history_f[i] = 1'b0;
      history_field[i] = -1;
      history_y[i] = 0;
      history_eav[i] = 0;
      history_sav[i] = 0;
    end
    history_cut = 0;

    foreach (field_start[i]) begin
      field_start[i] = 0.0;
      field_enabled[i] = 1'b0;
      field_compared[i] = 0;
      field_shown_lines[i] = 0;
      field_cut_lines[i] = 0;
    end
    fields_started = 0;

    disruptions = 0;
    foreach (disruption_start[i]) begin
      disruption_start[i] = 0.0;
      disruption_end[i] = 0.0;
      disruption_video[i] = 1'b0;
    end

    monitor_on = 1'b0;
    region = WAIT_CODE;
    code_step = 0;
    last_code_valid = 1'b0;
    delay_valid = 1'b0;
    last_sav_v = 1'b1;
    foreach (line_bytes[i]) line_bytes[i] = 8'h00;
    output_fields = 0;
    output_lines = 0;
    cut_lines = 0;
    blank_errors = 0;
  endtask

  task automatic watchdog(input int number, input real limit);
    #(limit);
    if (number == case_number) fail_now($sformatf("watchdog: test %s still running after %0.3f ms", test_name, limit / 1.0e6));
  endtask

  // A later case of the run powers the design down first, with the source and the monitor stopped.
  task automatic run_case(input int number);
    if (number > 0) begin
      source_go = 1'b0;
      monitor_on = 1'b0;
      rst_n = 1'b0;
      #1000.0;
    end
    case_number = number;
    clear_case_state();
    read_case();
    $display("%t test %s: seed %h, %0d lines, %0d fields, %0d candidates", $realtime, test_name, seed, lines, fields, candidates);
    check_inputs();
    fork
      watchdog(number, (stream_end() + 60) * LINE_TIME);
    join_none

    // The video stream runs through the reset, except in test=idle, which resets in test mode with the clocks
    // stopped. Codes sent before the release count as blanking in the history.
    source_go = 1'b1;
    if (test_name == "idle") begin
      reset_in_test_mode();
    end else begin
      #200.7;
      rst_n = 1'b1;
      history_cut = video_cycle + 4;
    end
    resume_monitor();

    // The first transfer starts 80 ns after the release of rst_n, or of test_mode in test=idle.
    spi_free_time = $realtime + 80.0;
    if (test_name == "reset_spi") begin
      write_register(SCRATCH, 16'h5A5A);
      expect_register(SCRATCH, 16'h5A5A, 16'hFFFF, "first write after rst_n");
    end else if (test_name == "idle") begin
      check_reset_values();
    end
    apply_registers();

    case (test_name)
      "workload": run_workload();
      "passthrough": run_passthrough();
      "idle": run_idle();
      "conflict": run_interpolated(1'b0);
      "pan": run_interpolated(1'b1);
      "edges": wait_stream_end();
      "reset_core": run_reset_core();
      "reset_video": run_reset_video();
      "reset_spi": run_reset_spi();
      "bist": run_bist();
      "clock_stop": run_clock_stop();
      "stalls": run_interpolated(1'b1);
      "reset_cut": run_reset_cut();
      "reset_held": run_reset_held();
      default: fail_now({"unknown test ", test_name});
    endcase

    final_checks();
    if (test_name == "idle") check_scan_outputs();
    $display("%t test %s ends", $realtime, test_name);
  endtask

  // MAIN
  // +test takes one case, or several separated by commas, which run one after the other.

  initial begin
    string tests;
    int first;
    int number;
    int unsigned crc;

    if (!$value$plusargs("test=%s", tests)) fail_now("no +test=NAME given");
    crc = 32'hFFFFFFFF;
    for (int b = 0; b < ACTIVE_BYTES; b++) crc = crc_byte(crc, blank_value(b));
    blank_crc = ~crc;

    first = 0;
    number = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        test_name = tests.substr(first, i - 1);
        run_case(number);
        first = i + 1;
        number++;
      end
    end

    if (errors > 0) $display("BENCH FAIL: %0d errors in test %s", errors, tests);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
