// Block vector store, inconsistency measure and weight lookup.
module vector_unit
  import einbeck_pkg::*;
#(
  parameter int CANDIDATES = 10
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      vec_valid,
  output logic                      vec_ready,
  input  logic [VEC_ENTRY_BITS-1:0] vec_entry,
  input  logic                      field_start,
  input  logic                      field_cut,
  input  logic [8:0]                field_lines,
  input  logic                      field_interp,
  input  logic                      line_start,
  input  logic [8:0]                line_y,
  input  logic [2:0]                cfg_weight_shift,
  input  logic [8*CANDIDATES*4-1:0] cfg_weights,
  output logic                      block_valid,
  input  logic                      block_ready,
  output logic [7:0]                block_vx,
  output logic [4:0]                block_vy,
  output logic [CANDIDATES*4-1:0]   block_weights,
  input  logic                      bist_rst_n,
  input  logic                      bist_enable,
  input  logic                      bist_hold,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic                      bist_data,
  output logic [15:0]               vec_rdata,
  output logic                      active
);

  localparam int WEIGHT_BITS = CANDIDATES * 4;

  // CLOCK GATE
  logic gated_clk;
  logic unit_enable;
  logic walking;                       // reads of the current line are still to come
  logic store_men;
  logic inconsistency_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign unit_enable = vec_valid | field_start | field_cut | (line_start & field_interp) | bist_hold | walking |
                       store_men | inconsistency_valid | block_valid;
  assign active = unit_enable;

  // FIELD SETTINGS
  logic [2:0] field_shift;
  logic [6:0] field_rows;
  logic [6:0] row;
  logic [1:0] centre_slot;
  logic       up_valid;
  logic       down_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_shift <= '0;
    end else if (field_start) begin
      field_shift <= cfg_weight_shift;
    end
  end

  assign field_rows = field_lines[8:2];
  assign row = line_y[8:2];
  assign centre_slot = line_y[3:2];
  assign up_valid = row != 7'd0;
  assign down_valid = row + 7'd1 < field_rows;

  // VECTOR WRITES
  // A write always wins the store port, so vectors are taken as they come and the FIFO never backs up.
  logic [6:0] entry_row;
  logic [6:0] entry_block;
  logic [7:0] entry_vx;
  logic [4:0] entry_vy;
  logic       write;

  assign {entry_row, entry_block, entry_vx, entry_vy} = vec_entry;
  assign vec_ready = 1'b1;
  assign write = vec_valid & (entry_row < field_rows);

  // READ SEQUENCE
  // A step shifts the 3x3 window one block to the right once column b + 1 (rows r - 1, r and r + 1) has landed.
  logic       loading;
  logic [6:0] column;
  logic [1:0] row_select;
  logic       column_loaded;
  logic       read;
  logic [1:0] read_slot;
  logic       step;
  logic       landed_valid;
  logic [1:0] landed_row;

  assign read = loading & !write;
  assign read_slot = centre_slot + row_select - 2'd1;
  assign step = walking & (column_loaded | column == 7'(BLOCKS)) & !inconsistency_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      loading <= 1'b0;
      column <= '0;
      row_select <= '0;
      column_loaded <= 1'b0;
    end else if (line_start && field_interp) begin
      walking <= 1'b1;
      loading <= 1'b1;
      column <= '0;
      row_select <= '0;
      column_loaded <= 1'b0;
    end else begin
      if (read) begin
        row_select <= row_select == 2'd2 ? 2'd0 : row_select + 2'd1;
        loading <= row_select != 2'd2;
      end
      if (landed_valid && landed_row == 2'd2) begin
        column_loaded <= 1'b1;
      end
      if (step) begin
        walking <= column != 7'(BLOCKS);
        loading <= column < 7'(BLOCKS - 1);
        column <= column + 7'd1;
        column_loaded <= 1'b0;
      end
    end
  end

  // STORE PORT
  logic        store_wen;
  logic [8:0]  store_addr;
  logic [12:0] store_din;
  logic [15:0] store_dout;
  logic        pin_data;                 // BIST write data, registered beside the macro

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_men <= 1'b0;
      store_wen <= 1'b0;
      store_addr <= '0;
      store_din <= '0;
    end else begin
      store_men <= write | read;
      store_wen <= write;
      if (write) begin
        store_addr <= {entry_row[1:0], entry_block};
        store_din <= {entry_vx, entry_vy};
      end else if (read) begin
        store_addr <= {read_slot, column};
      end
    end
  end

  sram_512x16 u_store (
    .clk       (gated_clk),
    .men       (store_men & !bist_hold),
    .wen       (store_wen),
    .ren       (!store_wen),
    .addr      (store_addr),
    .din       ({3'b000, store_din}),
    .dout      (store_dout),
    .bist_en   (bist_enable),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({16{pin_data}})
  );

  // BIST write data is registered beside the macro, as in the bank columns
  always_ff @(posedge gated_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      pin_data <= 1'b0;
    end else begin
      pin_data <= bist_data;
    end
  end

  // Read data is registered at the macro pins with no logic in front. BIST reads return here too, so the register
  // takes the BIST reset.
  always_ff @(posedge gated_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      vec_rdata <= '0;
    end else begin
      vec_rdata <= store_dout;
    end
  end

  // READ TAGS
  logic       issued_valid;
  logic [1:0] issued_row;
  logic       returned_valid;
  logic [1:0] returned_row;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_row <= '0;
      returned_valid <= 1'b0;
      returned_row <= '0;
      landed_valid <= 1'b0;
      landed_row <= '0;
    end else begin
      issued_valid <= read;
      issued_row <= row_select;
      returned_valid <= issued_valid;
      returned_row <= issued_row;
      landed_valid <= returned_valid;
      landed_row <= returned_row;
    end
  end

  // WINDOW
  logic [2:0][12:0] left;
  logic [2:0][12:0] centre;
  logic [2:0][12:0] right;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= '0;
      centre <= '0;
      right <= '0;
    end else begin
      if (landed_valid) begin
        right[landed_row] <= vec_rdata[12:0];
      end
      if (step) begin
        left <= centre;
        centre <= right;
      end
    end
  end

  // INCONSISTENCY
  // The eight neighbours in order: left column, centre column above and below, right column.
  // A neighbour outside the picture counts as the block itself and adds 0.
  logic             left_valid;
  logic             right_valid;
  logic [7:0][12:0] neighbour;
  logic [7:0]       counted;
  logic [7:0][8:0]  distance;
  logic [3:0][9:0]  pair_sum;
  logic [3:0][9:0]  held_pair_sum;
  logic [12:0]      held_centre;

  assign left_valid = column >= 7'd2;
  assign right_valid = column < 7'(BLOCKS);

  assign neighbour = {right[2], right[1], right[0], centre[2], centre[0], left[2], left[1], left[0]};
  assign counted = {right_valid & down_valid, right_valid, right_valid & up_valid, down_valid, up_valid,
                    left_valid & down_valid, left_valid, left_valid & up_valid};

  for (genvar i = 0; i < 8; i++) begin : g_neighbour
    vector_distance u_distance (
      .centre_vx (centre[1][12:5]),
      .centre_vy (centre[1][4:0]),
      .other_vx  (neighbour[i][12:5]),
      .other_vy  (neighbour[i][4:0]),
      .counted   (counted[i]),
      .distance  (distance[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_sum[i] = 10'(distance[2*i]) + 10'(distance[2*i+1]);
  end

  // Step 0 only fills the window, so the first result comes from step 1 (block 0)
  logic record_free;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      inconsistency_valid <= 1'b0;
      held_pair_sum <= '0;
      held_centre <= '0;
    end else if (step) begin
      inconsistency_valid <= column != 7'd0;
      held_pair_sum <= pair_sum;
      held_centre <= centre[1];
    end else if (record_free) begin
      inconsistency_valid <= 1'b0;
    end
  end

  // WEIGHT CLASS AND BLOCK RECORD
  logic [11:0] inconsistency;
  logic [11:0] shifted;
  logic [2:0]  weight_class;

  assign inconsistency = 12'(held_pair_sum[0]) + 12'(held_pair_sum[1]) + 12'(held_pair_sum[2]) +
                         12'(held_pair_sum[3]);
  assign shifted = inconsistency >> field_shift;
  assign weight_class = |shifted[11:3] ? 3'd7 : shifted[2:0];
  assign record_free = !block_valid | block_ready;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_vx <= '0;
      block_vy <= '0;
      block_weights <= '0;
    end else if (inconsistency_valid && record_free) begin
      block_valid <= 1'b1;
      block_vx <= held_centre[12:5];
      block_vy <= held_centre[4:0];
      block_weights <= cfg_weights[weight_class*WEIGHT_BITS +: WEIGHT_BITS];
    end else if (block_ready) begin
      block_valid <= 1'b0;
    end
  end

  // ROW SLOT RULE
  // A vector write must never land in a row slot that the line in progress reads. Rows r - 1 to r + 1 stay in use
  // between the lines of a field, until the walk of its last line ends or a video reset cuts the field short.
  logic       rows_in_use;
  logic [1:0] write_slot;
  logic       slot_in_use;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_in_use <= 1'b0;
    end else if (field_start || field_cut) begin
      rows_in_use <= 1'b0;
    end else if (line_start && field_interp) begin
      rows_in_use <= 1'b1;
    end else if (step && column == 7'(BLOCKS) && line_y + 9'd1 == field_lines) begin
      rows_in_use <= 1'b0;
    end
  end

  assign write_slot = entry_row[1:0];
  assign slot_in_use = write_slot == centre_slot || (up_valid && write_slot == centre_slot - 2'd1) ||
                       (down_valid && write_slot == centre_slot + 2'd1);

  always @(posedge clk) begin
    row_slot_free : assert (!(write && rows_in_use && slot_in_use));
  end

endmodule
