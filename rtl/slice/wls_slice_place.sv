// Placement of the new entry in a bucket row and the row written back
module wls_slice_place #(
  parameter int WAYS = 8
) (
  input  logic [WAYS*63-1:0] row,
  input  logic [WAYS-1:0]    live,
  input  logic [WAYS-1:0]    wildcard_entry,
  input  logic [WAYS-1:0]    covered,
  input  logic [WAYS-1:0]    mergeable,
  input  logic [WAYS-1:0]    first_lower,
  input  logic [WAYS-1:0]    last_higher,
  input  logic [28:0]        tag,
  input  logic [6:0]         first,
  input  logic [6:0]         last,
  input  logic [19:0]        seq,
  output logic [WAYS*64-1:0] updated_row,
  output logic [WAYS-1:0]    changed
);

  function automatic logic [WAYS-1:0] lowest_one(input logic [WAYS-1:0] ways);
    return ways & (~ways + WAYS'(1));
  endfunction

  logic            take_covered;
  logic            take_free;
  logic            take_merge;
  logic            full;
  logic [WAYS-1:0] chosen;

  // Rules in order: covered, free, merge, wildcard in way 0
  assign take_covered = |covered;
  assign take_free = !take_covered && !(&live);
  assign take_merge = !take_covered && !take_free && |mergeable;
  assign full = !take_covered && !take_free && !take_merge;

  always_comb begin
    if (take_covered) begin
      chosen = lowest_one(covered);
    end else if (take_free) begin
      chosen = lowest_one(~live);
    end else if (take_merge) begin
      chosen = lowest_one(mergeable);
    end else begin
      chosen = WAYS'(1);
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic        to_wildcard;
    logic [6:0]  new_first;
    logic [6:0]  new_last;
    logic [28:0] new_tag;
    logic [63:0] new_entry;
    logic [63:0] old_entry;

    assign to_wildcard = (take_merge && wildcard_entry[w]) || full;

    // Hull of a merge, or the new range
    assign new_first = take_merge && !first_lower[w] ? row[63*w+27 +: 7] : first;
    assign new_last = take_merge && !last_higher[w] ? row[63*w+20 +: 7] : last;
    assign new_tag = to_wildcard ? 29'd0 : tag;

    assign new_entry = {1'b1, new_tag, to_wildcard ? 7'd127 : new_first, to_wildcard ? 7'd0 : new_last, seq};

    // Covered and dead ways drop their valid bit only
    assign old_entry = {live[w] && !covered[w], row[63*w +: 63]};

    // A dead way is rewritten whatever its valid bit, so a word never written since power-up
    // gets a known valid bit on the first use of its bucket.
    assign updated_row[64*w +: 64] = chosen[w] ? new_entry : old_entry;
    assign changed[w] = chosen[w] || covered[w] || !live[w];
  end

endmodule
