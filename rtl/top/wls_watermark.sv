// Release watermark. The lowest sequence number of the filling segment and of every sealed
// one, the head chain and the dispatch floor are taken as offsets from the current
// watermark and reduced to their minimum over five register stages; the watermark then
// moves up to that candidate, never down. A sequence base load sets it directly and
// empties the pipeline.
//
// A candidate that is a few cycles old is still a safe lower bound, and the depth of the
// pipeline only decides how late the watermark moves. Each sequence number that is
// unacknowledged now was either unacknowledged when the snapshot was taken, and so was
// covered by one of its inputs, or was stamped since, and so is at or above the floor of
// that snapshot. All inputs are sampled in one cycle, because coverage passes between
// them: a record enters the filling segment's lowest in the cycle it is taken, several
// cycles before its release strobe clears it from the slice head, and a segment's lowest
// moves into the table at the same edge that it seals.
//
// The offsets are taken against registered copies of the watermark, one cycle old, to keep
// the fanout of wm_seq off the first stage. The watermark never decreases, so every input
// that is still unacknowledged lies at or above the copy as well as the watermark, and the
// 2^16 window keeps it far less than 2^19 above either. The offsets from the copy therefore
// order those inputs as offsets from the watermark would, and the copy plus the least offset
// gives back the least input. An input that the watermark passed in the last cycle can now
// win, but its candidate is behind and is dropped, which only delays the advance.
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

  function automatic logic [19:0] lesser(input logic [19:0] a, input logic [19:0] b);
    return (a < b) ? a : b;
  endfunction

  // three compares side by side
  function automatic logic [19:0] least(input logic [19:0] a, input logic [19:0] b,
                                        input logic [19:0] c);
    return (a <= b && a <= c) ? a : lesser(b, c);
  endfunction

  // Watermark copies, one per quarter of the table and one for the other inputs
  logic [3:0][19:0] quarter_base;
  logic [19:0]      edge_base;

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_base[q] <= base_load ? base_seq : wm_seq;
    end
    edge_base <= base_load ? base_seq : wm_seq;
  end

  // Offsets from the copies; an empty input reads as the farthest offset
  logic [31:0][19:0] entry_offset;
  logic [19:0]       filling_offset;
  logic [19:0]       head_offset;
  logic [19:0]       floor_offset;

  for (genvar i = 0; i < 32; i++) begin : g_offset
    assign entry_offset[i] = sealed_entries[i] ? lowest_seq[i] - quarter_base[i / 8] : 20'hFFFFF;
  end

  assign filling_offset = filling ? filling_lowest - edge_base : 20'hFFFFF;
  assign head_offset    = head_valid ? head_seq - edge_base : 20'hFFFFF;
  assign floor_offset   = floor_seq - edge_base;

  // Snapshot and pairs
  logic [15:0][19:0] pair_minimum;
  logic [19:0]       filling_first;
  logic [19:0]       edge_first;
  logic [19:0]       first_base;

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 16; p++) begin
      pair_minimum[p] <= lesser(entry_offset[2 * p], entry_offset[2 * p + 1]);
    end
    filling_first <= filling_offset;
    edge_first    <= lesser(head_offset, floor_offset);
    first_base    <= edge_base;
  end

  // Quarters of the table
  logic [3:0][19:0] quarter_minimum;
  logic [19:0]      edge_second;
  logic [19:0]      second_base;

  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_minimum[q] <= lesser(lesser(pair_minimum[4 * q], pair_minimum[4 * q + 1]),
                                   lesser(pair_minimum[4 * q + 2], pair_minimum[4 * q + 3]));
    end
    edge_second <= lesser(filling_first, edge_first);
    second_base <= first_base;
  end

  // Halves of the table
  logic [1:0][19:0] half_minimum;
  logic [19:0]      edge_third;
  logic [19:0]      third_base;

  always_ff @(posedge core_clk) begin
    for (int h = 0; h < 2; h++) begin
      half_minimum[h] <= lesser(quarter_minimum[2 * h], quarter_minimum[2 * h + 1]);
    end
    edge_third <= edge_second;
    third_base <= second_base;
  end

  // Overall minimum
  logic [19:0] minimum;
  logic [19:0] fourth_base;

  always_ff @(posedge core_clk) begin
    minimum     <= least(half_minimum[0], half_minimum[1], edge_third);
    fourth_base <= third_base;
  end

  // Candidate
  logic [19:0] candidate;

  always_ff @(posedge core_clk) begin
    candidate <= fourth_base + minimum;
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
  logic behind;

  assign behind = (20'(candidate - wm_seq) >= 20'h80000);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wm_seq <= '0;
    end else if (base_load) begin
      wm_seq <= base_seq;
    end else if (stage_valid[4] && !behind) begin
      wm_seq <= candidate;
    end
  end

endmodule
