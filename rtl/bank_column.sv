// One line-store bank with its write buffer, pin registers and column clock gate.
module bank_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [9:0]  read_addr,
  input  logic        write,
  input  logic [9:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        busy,              // forced write this cycle, read ignored
  output logic [63:0] rdata,
  output logic        rvalid,
  output logic        active,            // a buffered write or a read in flight
  input  logic        bist_rst_n,
  input  logic        bist_enable,
  input  logic        bist_hold,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data
);

  // WRITE BUFFER
  logic        head_valid;
  logic [9:0]  head_addr;
  logic [63:0] head_data;
  logic        tail_valid;
  logic [9:0]  tail_addr;
  logic [63:0] tail_data;

  // MACRO ACCESS
  logic        access;
  logic        write_now;
  logic        read_now;
  logic        pop;
  logic        issue;
  logic        issue_delayed;
  logic        column_clk;
  logic        column_enable;
  logic [9:0]  macro_addr;
  logic [63:0] macro_dout;
  logic        pin_data;                 // BIST write data, registered beside the macro

  // A read wins over a buffered write unless busy announced a forced write for this cycle.
  assign access = !bist_hold && (head_valid || read);
  assign write_now = head_valid && (busy || !read);
  assign read_now = read && !busy;
  assign pop = access && write_now;
  assign issue = (access && read_now) || (bist_men && bist_ren);
  assign macro_addr = read_now ? read_addr : head_addr;

  // COLUMN CLOCK
  // The macro and the registers at its pins share this gate, so both see the same insertion delay.
  assign column_enable = read || write || head_valid || issue_delayed || rvalid || bist_hold;
  assign active = head_valid || issue_delayed || rvalid;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (column_enable),
    .test_enable(scan_en),
    .gated_clk  (column_clk)
  );

  sram_1024x64 u_bank (
    .clk      (column_clk),
    .men      (access),
    .wen      (write_now),
    .ren      (read_now),
    .addr     (macro_addr),
    .din      (head_data),
    .dout     (macro_dout),
    .bist_en  (bist_enable),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din ({64{pin_data}})
  );

  // BUFFER UPDATE
  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_addr <= '0;
      head_data <= '0;
      tail_valid <= 1'b0;
      tail_addr <= '0;
      tail_data <= '0;
    end else if (pop) begin
      head_valid <= tail_valid || write;
      head_addr <= tail_valid ? tail_addr : write_addr;
      head_data <= tail_valid ? tail_data : write_data;
      tail_valid <= tail_valid && write;
      tail_addr <= write_addr;
      tail_data <= write_data;
    end else if (write) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
      if (head_valid) begin
        tail_addr <= write_addr;
        tail_data <= write_data;
      end else begin
        head_addr <= write_addr;
        head_data <= write_data;
      end
    end
  end

  // FORCED WRITE
  // A full buffer takes the next cycle whatever fetch asks, so the input never waits more than a cycle.
  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pop ? (tail_valid && write) : (head_valid && (tail_valid || write));
    end
  end

  // READ DATA
  // A_DOUT goes straight into rdata with no logic in between, because the macro's clock-to-output leaves under
  // 2 ns of the cycle. rdata loads on every column clock and is meaningful only with rvalid. BIST reads return
  // here too, so these registers take the BIST reset and keep working while a soft reset holds the pipeline.
  always_ff @(posedge column_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      issue_delayed <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
    end else begin
      issue_delayed <= issue;
      rvalid <= issue_delayed;
      rdata <= macro_dout;
    end
  end

  // BIST DATA
  // The data bit drives all 64 A_BIST_DIN pins, so it is registered here and fans out beside the macro. mbist sends
  // it a cycle ahead of its access. The BIST strobes and address cross the die in time and are not registered.
  always_ff @(posedge column_clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      pin_data <= 1'b0;
    end else begin
      pin_data <= bist_data;
    end
  end

endmodule
