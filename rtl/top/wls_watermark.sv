// Release watermark. The lowest sequence number of the filling segment and of every sealed
// one, the head chain and the dispatch floor are reduced to their minimum over five
// register stages, and the watermark then moves up to that candidate, never down. A
// sequence base load sets it directly and empties the pipeline.
//
// Values are ordered by the sign of their 20-bit difference, as in the head chain, and a
// valid bit travels with each partial minimum of the table. The sign is exact because every
// valid input lies at or above the watermark and less than 2^17 above it (the sequencer's
// window of 2^16 plus the lag of the head chain), well inside the 2^19 that it resolves.
// The floor is always valid, so the edge side of the tree needs no valid bit.
//
// A candidate that is a few cycles old is still a safe lower bound, and the depth of the
// pipeline only decides how late the watermark moves. Each sequence number that is
// unacknowledged now was either unacknowledged when the snapshot was taken, and so was
// covered by one of its inputs, or was stamped since, and so is at or above the floor of
// that snapshot. All inputs are sampled in one cycle, because coverage passes between
// them: a record enters the filling segment's lowest in the cycle it is taken, several
// cycles before its release strobe clears it from the slice head, and a segment's lowest
// moves into the table at the same edge that it seals.
module wls_watermark (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic [31:0]       sealed_entries,
  input  logic [31:0][19:0] lowest_seq,
  input  logic              filling,
  input  logic [19:0]       filling_lowest,
  input  logic              head_valid,
  input  logic [19:0]       head_seq,
  input  logic [19:0]       floor_seq,
  input  logic              base_load,
  input  logic [19:0]       base_seq,

  output logic [19:0]       wm_seq
);

  // a older than b: the sign of a - b, from the top bits and the borrow of the low 19
  function automatic logic older(input logic [19:0] a, input logic [19:0] b);
    return (a[19] ^ b[19]) ^ (a[18:0] < b[18:0]);
  endfunction

  // b replaces a when b is valid and a is empty or younger
  function automatic logic take_second(input logic a_valid, input logic [19:0] a,
                                       input logic b_valid, input logic [19:0] b);
    return b_valid && (!a_valid || older(b, a));
  endfunction

  // Snapshot and pairs
  logic [15:0]       pair_valid;
  logic [15:0][19:0] pair_seq;
  logic              filling_first_valid;
  logic [19:0]       filling_first;
  logic [19:0]       edge_first;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 16; p++) begin
      pair_valid[p] <= sealed_entries[2 * p] || sealed_entries[2 * p + 1];
      if (take_second(sealed_entries[2 * p], lowest_seq[2 * p],
                      sealed_entries[2 * p + 1], lowest_seq[2 * p + 1])) begin
        pair_seq[p] <= lowest_seq[2 * p + 1];
      end else begin
        pair_seq[p] <= lowest_seq[2 * p];
      end
    end
    filling_first_valid <= filling;
    filling_first       <= filling_lowest;
    edge_first          <= (head_valid && older(head_seq, floor_seq)) ? head_seq : floor_seq;
  end

  // Quarters of the table, from groups of four entries
  logic [7:0]       group_valid;
  logic [7:0][19:0] group_seq;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_valid[g] = pair_valid[2 * g] || pair_valid[2 * g + 1];
      if (take_second(pair_valid[2 * g], pair_seq[2 * g], pair_valid[2 * g + 1], pair_seq[2 * g + 1])) begin
        group_seq[g] = pair_seq[2 * g + 1];
      end else begin
        group_seq[g] = pair_seq[2 * g];
      end
    end
  end

  logic [3:0]       quarter_valid;
  logic [3:0][19:0] quarter_seq;
  logic [19:0]      edge_second;

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_valid[q] <= group_valid[2 * q] || group_valid[2 * q + 1];
      if (take_second(group_valid[2 * q], group_seq[2 * q], group_valid[2 * q + 1], group_seq[2 * q + 1])) begin
        quarter_seq[q] <= group_seq[2 * q + 1];
      end else begin
        quarter_seq[q] <= group_seq[2 * q];
      end
    end
    edge_second <= (filling_first_valid && older(filling_first, edge_first)) ? filling_first : edge_first;
  end

  // Halves of the table
  logic [1:0]       half_valid;
  logic [1:0][19:0] half_seq;
  logic [19:0]      edge_third;

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      half_valid[h] <= quarter_valid[2 * h] || quarter_valid[2 * h + 1];
      if (take_second(quarter_valid[2 * h], quarter_seq[2 * h],
                      quarter_valid[2 * h + 1], quarter_seq[2 * h + 1])) begin
        half_seq[h] <= quarter_seq[2 * h + 1];
      end else begin
        half_seq[h] <= quarter_seq[2 * h];
      end
    end
    edge_third <= edge_second;
  end

  // Whole table
  logic        table_valid;
  logic [19:0] table_seq;
  logic [19:0] edge_fourth;

  always_ff @(posedge core_clk) begin
    table_valid <= half_valid[0] || half_valid[1];
    table_seq   <= take_second(half_valid[0], half_seq[0], half_valid[1], half_seq[1]) ? half_seq[1] : half_seq[0];
    edge_fourth <= edge_third;
  end

  // Candidate
  logic [19:0] candidate;

  always_ff @(posedge core_clk) begin
    candidate <= (table_valid && older(table_seq, edge_fourth)) ? table_seq : edge_fourth;
  end

  // Stage valids, cleared by reset and by a base load
  logic [4:0] stage_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n || base_load) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], 1'b1};
    end
  end

  // Watermark
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wm_seq <= '0;
    end else if (base_load) begin
      wm_seq <= base_seq;
    end else if (stage_valid[4] && !older(candidate, wm_seq)) begin
      wm_seq <= candidate;
    end
  end

endmodule
