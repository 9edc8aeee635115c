// Distance |dvx| + |dvy| between a block vector and one neighbour.
module vector_distance (
  input  logic [7:0] centre_vx,
  input  logic [4:0] centre_vy,
  input  logic [7:0] other_vx,
  input  logic [4:0] other_vy,
  input  logic       counted,      // 0 for a neighbour outside the picture
  output logic [8:0] distance
);

  logic signed [8:0] delta_x;
  logic signed [5:0] delta_y;
  logic [7:0]        magnitude_x;
  logic [4:0]        magnitude_y;

  assign delta_x = 9'(signed'(centre_vx)) - 9'(signed'(other_vx));
  assign delta_y = 6'(signed'(centre_vy)) - 6'(signed'(other_vy));

  assign magnitude_x = delta_x[8] ? 8'(-delta_x) : 8'(delta_x);
  assign magnitude_y = delta_y[5] ? 5'(-delta_y) : 5'(delta_y);

  assign distance = counted ? 9'(magnitude_x) + 9'(magnitude_y) : 9'd0;

endmodule
