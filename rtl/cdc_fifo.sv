// Gray-pointer FIFO between two asynchronous clocks, with its words in flip-flops.
module cdc_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8                        // power of two, at least 2
) (
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   wr_reset_clk,                 // clock of the write side's reset synchronizer
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [WIDTH-1:0]       wr_data,
  output logic                   wr_active,
  output logic [$clog2(DEPTH):0] wr_free,
  input  logic                   rd_root_clk,
  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [WIDTH-1:0]       rd_data,
  output logic                   rd_active
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam logic [ADDR_BITS:0] FULL_DIFFERENCE = (ADDR_BITS + 1)'(3) << (ADDR_BITS - 1);

  // SIDE RESETS
  // Either reset clears both sides at once, so the pointers always restart together. Each side then leaves reset
  // on its own clock, and nothing is written until the write side has left it. The read side's synchronizer runs on
  // the reader's root clock, because the reader's region may be stopped when its reset ends and a new entry must
  // be seen there. The write side's may run on the writer's regional clock where nothing is pushed in the first
  // three edges after that region opens.
  logic wr_side_rst_n;
  logic rd_side_rst_n;

  reset_sync u_wr_reset (
    .clk        (wr_reset_clk),
    .async_rst_n(wr_rst_n & rd_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (wr_rst_n),
    .rst_n      (wr_side_rst_n)
  );

  reset_sync u_rd_reset (
    .clk        (rd_root_clk),
    .async_rst_n(rd_rst_n & wr_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rd_rst_n),
    .rst_n      (rd_side_rst_n)
  );

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_active <= 1'b0;
    end else begin
      wr_active <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_active <= 1'b0;
    end else begin
      rd_active <= 1'b1;
    end
  end

  // POINTERS
  logic [ADDR_BITS:0] wr_count;                  // binary
  logic [ADDR_BITS:0] wr_count_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_count;
  logic [ADDR_BITS:0] rd_count_next;
  logic [ADDR_BITS:0] rd_gray;
  logic               push;
  logic               pop;

  assign wr_count_next = wr_count + 1'b1;
  assign rd_count_next = rd_count + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_side_rst_n) begin
    if (!wr_side_rst_n) begin
      wr_count <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_count <= wr_count_next;
      wr_gray <= wr_count_next ^ (wr_count_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_side_rst_n) begin
    if (!rd_side_rst_n) begin
      rd_count <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_count <= rd_count_next;
      rd_gray <= rd_count_next ^ (rd_count_next >> 1);
    end
  end

  // POINTER SYNCHRONIZERS
  // The read side's synchronizer runs on its root clock, so that a new entry is seen while the reader's region is
  // closed and can open it. The write side's synchronizer stops with the writer's region. A stale read pointer only
  // makes the FIFO look fuller, and every writer keeps its region open for at least two cycles before it pushes,
  // which brings the pointer up to date.
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic [ADDR_BITS:0] wr_gray_at_rd;

  for (genvar i = 0; i <= ADDR_BITS; i++) begin : gen_sync
    sync_bit u_rd_to_wr (
      .clk     (wr_clk),
      .rst_n   (wr_side_rst_n),
      .async_in(rd_gray[i]),
      .sync_out(rd_gray_at_wr[i])
    );

    sync_bit u_wr_to_rd (
      .clk     (rd_root_clk),
      .rst_n   (rd_side_rst_n),
      .async_in(wr_gray[i]),
      .sync_out(wr_gray_at_rd[i])
    );
  end

  // WRITE SIDE
  logic [ADDR_BITS:0] rd_count_at_wr;
  logic [ADDR_BITS:0] used;

  always_comb begin
    for (int i = 0; i <= ADDR_BITS; i++) begin
      rd_count_at_wr[i] = ^(rd_gray_at_wr >> i);
    end
  end

  assign used = wr_count - rd_count_at_wr;
  assign wr_free = (ADDR_BITS + 1)'(DEPTH) - used;
  assign wr_ready = wr_active & ((wr_gray ^ rd_gray_at_wr) != FULL_DIFFERENCE);
  assign push = wr_valid & wr_ready;

  // READ SIDE
  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign pop = rd_valid & rd_ready;

  // STORAGE
  // Each word has its own clock gate, so a push clocks only the word that it writes. The word gates sit behind one
  // gate that opens on a push, so that their clock pins and the tree to them stop while nothing is written.
  logic             push_clk;
  logic [WIDTH-1:0] words [DEPTH];

  clock_gate u_push_gate (
    .clk        (wr_clk),
    .enable     (push),
    .test_enable(scan_en),
    .gated_clk  (push_clk)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk        (push_clk),
      .enable     (wr_count[ADDR_BITS-1:0] == ADDR_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign words[i] = word;
  end

  assign rd_data = words[rd_count[ADDR_BITS-1:0]];

endmodule
