// Compare-exchange cell that carries a weight with each key.
module median_exchange (
  input  logic [7:0] low_key,
  input  logic [3:0] low_weight,
  input  logic [7:0] high_key,
  input  logic [3:0] high_weight,
  output logic [7:0] min_key,
  output logic [3:0] min_weight,
  output logic [7:0] max_key,
  output logic [3:0] max_weight
);

  // Min and max cells, as in the median form of "TM-1300 High-speed, Low-cost, Enhanced PCI, VLIW Media
  // Processor" (slide Median Filter). The weight follows its key.
  logic swap;

  assign swap = low_key > high_key;

  assign min_key = swap ? high_key : low_key;
  assign min_weight = swap ? high_weight : low_weight;
  assign max_key = swap ? low_key : high_key;
  assign max_weight = swap ? low_weight : high_weight;

endmodule
