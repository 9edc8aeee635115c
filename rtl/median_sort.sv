// Pipelined sort network for weighted samples, smallest key on lane 0.
module median_sort #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0][7:0] in_key,
  input  logic [LANES-1:0][3:0] in_weight,
  output logic [LANES-1:0][7:0] out_key,
  output logic [LANES-1:0][3:0] out_weight
);

  // NETWORK SHAPE
  // Batcher's merge exchange ("The Art of Computer Programming", volume 3, section 5.2.2, Algorithm M) sorts any
  // number of lanes in t(t+1)/2 levels with t = log2 rounded up, and needs fewer cells than a power-of-two network
  // padded with maximum keys. Each level is one pass of the algorithm.
  localparam int T = $clog2(LANES);
  localparam int LEVELS = T * (T + 1) / 2;
  localparam int STAGES = (LEVELS + 2) / 3;

  // Partner of a lane in one level, or -1 when the lane passes straight through
  function automatic int partner(int level, int lane);
    int p;
    int q;
    int r;
    int d;
    int pass;
    pass = 0;
    p = 1 << (T - 1);
    while (p > 0) begin
      q = 1 << (T - 1);
      r = 0;
      d = p;
      while (d > 0) begin
        if (pass == level) begin
          if (lane + d < LANES && (lane & p) == r) return lane + d;
          if (lane >= d && ((lane - d) & p) == r) return lane - d;
          return -1;
        end
        pass = pass + 1;
        d = q - p;
        q = q >> 1;
        r = p;
      end
      p = p >> 1;
    end
    return -1;
  endfunction

  // Levels are spread evenly over the stages, about three to a stage. Smaller groups come first because the first
  // stage also holds the luma and chroma select.
  function automatic int stage_of(int level);
    return ((level + 1) * STAGES - 1) / LEVELS;
  endfunction

  // LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [LANES-1:0][7:0] key;
    logic [LANES-1:0][3:0] weight;
    logic [LANES-1:0][7:0] next_key;
    logic [LANES-1:0][3:0] next_weight;

    if (level == 0) begin : g_input
      assign key = in_key;
      assign weight = in_weight;
    end else if (stage_of(level) != stage_of(level - 1)) begin : g_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          key <= '0;
          weight <= '0;
        end else begin
          key <= g_level[level-1].next_key;
          weight <= g_level[level-1].next_weight;
        end
      end
    end else begin : g_chain
      assign key = g_level[level-1].next_key;
      assign weight = g_level[level-1].next_weight;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int OTHER = partner(level, lane);

      if (OTHER < 0) begin : g_through
        assign next_key[lane] = key[lane];
        assign next_weight[lane] = weight[lane];
      end else if (OTHER > lane) begin : g_cell
        median_exchange u_exchange (
          .low_key     (key[lane]),
          .low_weight  (weight[lane]),
          .high_key    (key[OTHER]),
          .high_weight (weight[OTHER]),
          .min_key     (next_key[lane]),
          .min_weight  (next_weight[lane]),
          .max_key     (next_key[OTHER]),
          .max_weight  (next_weight[OTHER])
        );
      end
    end
  end

  // LAST STAGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_key <= '0;
      out_weight <= '0;
    end else begin
      out_key <= g_level[LEVELS-1].next_key;
      out_weight <= g_level[LEVELS-1].next_weight;
    end
  end

endmodule
