// Second half of the newest-hit select: the nearest of the four pair winners
module wls_slice_newest (
  input  logic [3:0]  pair_hit,
  input  logic [79:0] pair_distance,
  input  logic [79:0] pair_seq,
  output logic        found,
  output logic [19:0] newest
);

  logic        half_hit [2];
  logic [19:0] half_distance [2];
  logic [19:0] half_seq [2];

  for (genvar i = 0; i < 2; i++) begin : g_half
    logic        take_upper;
    logic [19:0] lower_distance;
    logic [19:0] upper_distance;

    assign lower_distance = pair_distance[40*i +: 20];
    assign upper_distance = pair_distance[40*i+20 +: 20];
    assign take_upper = pair_hit[2*i+1] && (!pair_hit[2*i] || upper_distance < lower_distance);
    assign half_hit[i] = pair_hit[2*i] || pair_hit[2*i+1];
    assign half_distance[i] = take_upper ? upper_distance : lower_distance;
    assign half_seq[i] = take_upper ? pair_seq[40*i+20 +: 20] : pair_seq[40*i +: 20];
  end

  logic take_upper;

  assign take_upper = half_hit[1] && (!half_hit[0] || half_distance[1] < half_distance[0]);
  assign found = half_hit[0] || half_hit[1];
  assign newest = take_upper ? half_seq[1] : half_seq[0];

endmodule
