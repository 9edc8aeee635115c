// Line store: eight bank columns, the line sequence and the pass-through reader.
module line_store
  import einbeck_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [IN_ENTRY_BITS-1:0] in_entry,
  input  logic                     in_open,            // the input FIFO's read side is out of reset
  input  logic [8:0]               cfg_lines,
  output logic                     field_start,
  output logic                     field_cut,
  output logic [8:0]               field_lines,
  output logic                     field_interp,
  output logic                     field_active,
  output logic                     line_start,
  output logic [8:0]               line_y,
  input  logic                     line_done,
  input  logic [BANKS-1:0]         bank_read,
  input  logic [BANKS-1:0][9:0]    bank_addr,
  output logic [BANKS-1:0]         bank_busy,
  output logic [BANKS-1:0][63:0]   bank_rdata,
  output logic [BANKS-1:0]         bank_rvalid,
  input  logic                     out_space,
  output logic                     orig_valid,
  output logic [15:0]              orig_pixel,
  output logic                     active,
  input  logic                     bist_rst_n,
  input  logic                     bist_enable,
  input  logic                     bist_hold,
  input  logic [BANKS-1:0]         bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [9:0]               bist_addr,
  input  logic                     bist_data
);

  // INPUT ENTRY
  logic [1:0]  entry_kind;
  logic [9:0]  entry_line;
  logic [7:0]  entry_word;
  logic [63:0] entry_prev;
  logic [63:0] entry_next;
  logic        take_field;
  logic        take_line;
  logic        take_word;
  logic        field_ok;

  assign entry_kind = in_entry[147:146];
  assign entry_line = in_entry[145:136];
  assign entry_word = in_entry[135:128];
  assign entry_prev = in_entry[127:64];
  assign entry_next = in_entry[63:0];

  // A full write buffer announces its forced write on bank_busy, and the input waits for that cycle.
  assign in_ready = !(|bank_busy);
  assign take_field = in_valid && in_ready && (entry_kind == ENTRY_FIELD);
  assign take_line = in_valid && in_ready && (entry_kind == ENTRY_LINE);
  assign take_word = in_valid && in_ready && (entry_kind == ENTRY_WORD);

  // A field that starts while memory BIST holds the banks is not processed.
  assign field_ok = entry_prev[2] && !bist_hold;

  // FIELD STATE
  logic show_next;
  logic running;                       // lines of the current field are started and written
  logic last_started;
  logic reader_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_start <= 1'b0;
      field_lines <= 9'(MAX_LINES);
      field_interp <= 1'b0;
      show_next <= 1'b0;
      running <= 1'b0;
    end else begin
      field_start <= take_field && field_ok;
      if (take_field) begin
        running <= field_ok;
      end else if (!in_open) begin
        running <= 1'b0;
      end
      if (take_field && field_ok) begin
        field_lines <= cfg_lines;
        field_interp <= entry_prev[0];
        show_next <= entry_prev[1];
      end
    end
  end

  // LINE SEQUENCE
  // Output line y starts at the line entry of input line y + 9, when its deepest candidate line is stored.
  logic start_now;
  logic last_now;

  assign start_now = take_line && running && (entry_line >= 10'd9) && (entry_line <= 10'(field_lines) + 10'd8);
  assign last_now = entry_line == 10'(field_lines) + 10'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start <= 1'b0;
      line_y <= '0;
    end else begin
      line_start <= start_now;
      if (start_now) begin
        line_y <= 9'(entry_line - 10'd9);
      end
    end
  end

  // A field stays active until its last output line is produced. A video-domain reset resets the input FIFO's read
  // side, which cuts the field: no line entry of it comes any more, so no further line starts, and the field ends
  // once the line in production, if any, has been produced. The read side leaves reset a few cycles after a short
  // reset, often before that line ends, so the cut is held until then. A field entry wins over the cut, because the
  // read side leaves reset at the first pipeline clock edge after the release, which may be the edge that takes it.
  logic line_open;                     // an output line of the field is in production
  logic line_end;
  logic cut;                           // a video-domain reset has cut the active field
  logic cut_now;
  logic field_end;

  assign line_end = field_interp ? line_done : reader_finished;
  assign cut_now = field_active && (cut || !in_open) && !line_start && !line_open;
  assign field_end = (last_started && line_end) || cut_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
    end else begin
      line_open <= line_start || (line_open && !line_end);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_active <= 1'b0;
      last_started <= 1'b0;
      field_cut <= 1'b0;
      cut <= 1'b0;
    end else begin
      field_cut <= !take_field && cut_now;
      cut <= !take_field && field_active && !field_end && (cut || !in_open);
      if (take_field) begin
        field_active <= field_ok;
        last_started <= 1'b0;
      end else if (start_now && last_now) begin
        last_started <= 1'b1;
      end else if (field_end) begin
        field_active <= 1'b0;
        last_started <= 1'b0;
      end
    end
  end

  // FIELD WRITES
  // Input line n goes to bank n mod 4 of each field, slot (n / 4) mod 5. An original field writes only the shown
  // stream.
  logic [9:0]       write_addr;
  logic [BANKS-1:0] write;
  logic [1:0][63:0] write_data;        // previous-field word, next-field word

  assign write_data = {entry_next, entry_prev};

  assign write_addr = 10'(WORDS * (int'(entry_line[8:2]) % SLOTS)) + 10'(entry_word);

  assign write[3:0] = {3'b000, take_word && running && (field_interp || !show_next)} << entry_line[1:0];
  assign write[7:4] = {3'b000, take_word && running && (field_interp || show_next)} << entry_line[1:0];

  // PASS-THROUGH READER
  logic [BANKS-1:0] reader_read;
  logic [9:0]       reader_addr;
  logic             reader_active;

  line_reader u_reader (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (line_start && !field_interp),
    .line      (line_y),
    .show_next (show_next),
    .out_space (out_space),
    .bank_busy (bank_busy),
    .bank_rdata(bank_rdata),
    .read      (reader_read),
    .read_addr (reader_addr),
    .finished  (reader_finished),
    .active    (reader_active),
    .orig_valid(orig_valid),
    .orig_pixel(orig_pixel)
  );

  // BANK COLUMNS
  // Fetch and the pass-through reader never read in the same field, so their requests are merged here.
  logic [BANKS-1:0] column_active;

  for (genvar j = 0; j < BANKS; j++) begin : gen_column
    bank_column u_column (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .read       (bank_read[j] || reader_read[j]),
      .read_addr  (reader_read[j] ? reader_addr : bank_addr[j]),
      .write      (write[j]),
      .write_addr (write_addr),
      .write_data (write_data[j / 4]),
      .busy       (bank_busy[j]),
      .rdata      (bank_rdata[j]),
      .rvalid     (bank_rvalid[j]),
      .active     (column_active[j]),
      .bist_rst_n (bist_rst_n),
      .bist_enable(bist_enable),
      .bist_hold  (bist_hold),
      .bist_men   (bist_men[j]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data)
    );
  end

  // PIPELINE CLOCK REQUEST
  // Entries from the input FIFO request the pipeline clock by themselves. Beyond them, the line store changes only
  // while a field is active, a line start or a cut is passed on, the reader works, or a column holds a write or a
  // read.
  assign active = field_start | field_cut | line_start | field_active | reader_active | (|column_active);

endmodule
