// March C- test of the vector store and the eight line-store banks.
module mbist (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,            // unused, no clock gate of its own
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             bist_start,
  input  logic             video_busy,
  output logic             bist_refused,
  output logic             bist_finished,
  output logic             bist_running,
  output logic [8:0]       bist_fail,
  output logic             bist_enable,
  output logic             bist_hold,
  output logic [8:0]       bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [9:0]       bist_addr,
  output logic             bist_data,          // data of the next access, a cycle ahead of its address
  input  logic [7:0][63:0] bank_rdata,
  input  logic [7:0]       bank_rvalid,
  input  logic [15:0]      vec_rdata
);

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    ENTER,                               // bist_hold high, bist_enable about to rise
    SETTLE,                              // bist_enable high, no macro enabled
    RUN,
    LEAVE                                // bist_enable low, bist_hold about to fall
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       wait_done;
  logic       accept;

  assign accept = bist_start && !video_busy && state == IDLE;
  assign wait_done = wait_count == 2'd3;
  assign bist_running = state != IDLE;

  // Every wait lasts four cycles, and the count wraps to 0 as the wait ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (state == ENTER || state == SETTLE || state == LEAVE) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else begin
      bist_refused <= bist_start && (video_busy || state != IDLE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_finished <= 1'b0;
    end else begin
      bist_finished <= state == LEAVE && wait_done;
    end
  end

  // MACRO SELECT
  // One-hot, bit 8 the vector store and bits 0 to 7 the banks. It is 0 before the first macro
  // and after the last, and moves on only after a settle wait, when the last reads are checked.
  logic [8:0] macro;
  logic [8:0] next_macro;
  logic       testing_vector;
  logic [9:0] size_mask;

  assign next_macro = {macro == '0, macro[6:0], macro[8]};
  assign testing_vector = macro[8];
  assign size_mask = {!testing_vector, 9'h1ff};
  assign bist_men = macro & {9{bist_wen || bist_ren}};

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  logic [2:0] element;
  logic       second;                    // second operation on this address
  logic       down;
  logic       address_done;
  logic       element_done;
  logic       turn;                      // next element runs the other way and starts on this address
  logic [9:0] stepped_address;

  assign down = element == 3'd3 || element == 3'd4;
  assign address_done = element == 3'd0 || element == 3'd5 || second;
  assign element_done = address_done && bist_addr == (down ? 10'd0 : size_mask);
  assign turn = element == 3'd2 || element == 3'd4;
  assign stepped_address = (down ? bist_addr - 10'd1 : bist_addr + 10'd1) & size_mask;

  // NEXT OPERATION
  logic [2:0] next_element;
  logic       next_second;
  logic [9:0] next_address;
  logic       next_write;
  logic       next_data;                 // write data, or the value a read expects

  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_address = bist_addr;
    if (!address_done) begin
      next_second = 1'b1;
    end else if (!element_done) begin
      next_address = stepped_address;
    end else begin
      next_element = element + 3'd1;
      if (!turn) begin
        next_address = stepped_address;
      end
    end
  end

  assign next_write = next_second || next_element == 3'd0;
  assign next_data = next_element[0] ^ !next_write;

  // WRITE DATA
  // The bank columns and the vector unit register the data bit beside their macro, so it leaves here a cycle ahead
  // of the address and strobes. In a settle wait it is the 0 of the first write.
  assign bist_data = state == RUN && next_data;

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_hold <= 1'b0;
      bist_enable <= 1'b0;
      macro <= '0;
      element <= '0;
      second <= 1'b0;
      bist_addr <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ENTER;
            bist_hold <= 1'b1;
          end
        end
        ENTER: begin
          if (wait_done) begin
            state <= SETTLE;
            bist_enable <= 1'b1;
          end
        end
        SETTLE: begin
          if (wait_done) begin
            macro <= next_macro;
            if (next_macro == '0) begin
              state <= LEAVE;
              bist_enable <= 1'b0;
            end else begin
              state <= RUN;
              element <= '0;
              second <= 1'b0;
              bist_addr <= '0;
              bist_wen <= 1'b1;
            end
          end
        end
        RUN: begin
          if (element == 3'd5 && element_done) begin
            state <= SETTLE;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else begin
            element <= next_element;
            second <= next_second;
            bist_addr <= next_address;
            bist_wen <= next_write;
            bist_ren <= !next_write;
          end
        end
        default: begin                   // LEAVE
          if (wait_done) begin
            state <= IDLE;
            bist_hold <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ CHECK
  // Read data arrives two cycles after the read. Its expected value left on bist_data a cycle before the read, so
  // it is delayed by three. A bank that does not flag it valid fails too.
  logic [1:0] check;
  logic [2:0] expect_value;
  logic [8:0] mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expect_value <= '0;
    end else begin
      check <= {check[0], bist_ren};
      expect_value <= {expect_value[1:0], bist_data};
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_bank
    assign mismatch[j] = !bank_rvalid[j] || (expect_value[2] ? !(&bank_rdata[j]) : |bank_rdata[j]);
  end

  assign mismatch[8] = expect_value[2] ? !(&vec_rdata) : |vec_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (accept) begin
      bist_fail <= '0;
    end else if (check[1]) begin
      bist_fail <= bist_fail | (macro & mismatch);
    end
  end

endmodule
