// Per-way compare of a bucket row against a new descriptor, one cycle ahead of the update
module wls_slice_classify #(
  parameter int WAYS = 8
) (
  input  logic [WAYS*64-1:0] row,
  input  logic [28:0]        tag,
  input  logic [6:0]         first,
  input  logic [6:0]         last,
  input  logic [19:0]        watermark,
  input  logic               bucket_live,
  output logic [WAYS-1:0]    live,
  output logic [WAYS-1:0]    wildcard_entry,
  output logic [WAYS-1:0]    hit,
  output logic [WAYS-1:0]    covered,
  output logic [WAYS-1:0]    mergeable,
  output logic [WAYS-1:0]    first_lower,
  output logic [WAYS-1:0]    last_higher
);

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic        entry_valid;
    logic [28:0] entry_tag;
    logic [6:0]  entry_first;
    logic [6:0]  entry_last;
    logic [19:0] entry_seq;
    logic        same_tag;
    logic        overlap;
    logic        contained;

    assign entry_valid = row[64*w+63];
    assign entry_tag = row[64*w+34 +: 29];
    assign entry_first = row[64*w+27 +: 7];
    assign entry_last = row[64*w+20 +: 7];
    assign entry_seq = row[64*w +: 20];

    // Live: valid, young bucket, not behind the watermark
    assign live[w] = entry_valid && bucket_live && 20'(entry_seq - watermark) < 20'h80000;

    // Range relations
    assign wildcard_entry[w] = entry_first > entry_last;
    assign same_tag = entry_tag == tag;
    assign overlap = entry_first <= last && first <= entry_last;
    assign contained = first <= entry_first && entry_last <= last;
    assign first_lower[w] = first < entry_first;
    assign last_higher[w] = last > entry_last;

    assign hit[w] = live[w] && (wildcard_entry[w] || (same_tag && overlap));
    assign covered[w] = live[w] && same_tag && !wildcard_entry[w] && contained;
    assign mergeable[w] = live[w] && (same_tag || wildcard_entry[w]);
  end

endmodule
