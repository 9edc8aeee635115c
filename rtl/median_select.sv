// Weighted-median select over sorted samples, one register stage.
module median_select #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0][7:0] sorted_key,
  input  logic [LANES-1:0][3:0] sorted_weight,
  output logic [7:0]            result
);

  localparam int STEPS = $clog2(LANES);

  // PREFIX SUMS
  // Sklansky adder tree. Sums stay below 256 because LANES is at most 16.
  logic [LANES-1:0][7:0] partial [STEPS+1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_weight
    assign partial[0][lane] = 8'(sorted_weight[lane]);
  end

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if ((lane >> step) % 2 == 1) begin : g_add
        assign partial[step+1][lane] = partial[step][lane] + partial[step][((lane >> step) << step) - 1];
      end else begin : g_keep
        assign partial[step+1][lane] = partial[step][lane];
      end
    end
  end

  // HALF-WEIGHT TEST
  // reached[j] is 2 S(j) >= W. It holds on the last lane, and on every lane when all weights are 0.
  logic [7:0]       total;
  logic [LANES-1:0] reached;

  assign total = partial[STEPS][LANES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reached
    assign reached[lane] = {partial[STEPS][lane], 1'b0} >= {1'b0, total};
  end

  // SELECT REGISTER
  logic [LANES-1:0][7:0] held_key;
  logic [LANES-1:0]      held_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_key <= '0;
      held_reached <= '0;
    end else begin
      held_key <= sorted_key;
      held_reached <= reached;
    end
  end

  // FIRST LANE AT HALF WEIGHT
  logic [LANES-1:0] first;

  assign first = held_reached & ~(held_reached << 1);

  always_comb begin
    result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      result = result | (first[lane] ? held_key[lane] : 8'd0);
    end
  end

endmodule
