// First half of the newest-hit select: the nearer hit of each pair of ways
module wls_slice_hit_pairs #(
  parameter int WAYS = 8
) (
  input  logic [WAYS-1:0]    hit,
  input  logic [WAYS*20-1:0] seq,
  input  logic [19:0]        own_seq,
  output logic [3:0]         pair_hit,
  output logic [79:0]        pair_distance,
  output logic [79:0]        pair_seq
);

  logic        way_hit [8];
  logic [19:0] way_seq [8];
  logic [19:0] way_distance [8];

  // Distance below the own number, unused ways padded out
  for (genvar w = 0; w < 8; w++) begin : g_way
    if (w < WAYS) begin : g_used
      assign way_hit[w] = hit[w];
      assign way_seq[w] = seq[20*w +: 20];
      assign way_distance[w] = own_seq - seq[20*w +: 20];
    end else begin : g_unused
      assign way_hit[w] = 1'b0;
      assign way_seq[w] = '0;
      assign way_distance[w] = '0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic take_upper;

    assign take_upper = way_hit[2*i+1] && (!way_hit[2*i] || way_distance[2*i+1] < way_distance[2*i]);
    assign pair_hit[i] = way_hit[2*i] || way_hit[2*i+1];
    assign pair_distance[20*i +: 20] = take_upper ? way_distance[2*i+1] : way_distance[2*i];
    assign pair_seq[20*i +: 20] = take_upper ? way_seq[2*i+1] : way_seq[2*i];
  end

endmodule
