// One column of the head chain: the oldest of the chain value and the column's two slice
// heads, compared as offsets from a copy of the watermark. The copy may lag, which is
// harmless because every valid head is at or above the true watermark and all of them lie
// within the sequencer's window of it.
module wls_head_stage (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [19:0] wm_seq,
  input  logic        chain_valid,
  input  logic [19:0] chain_seq,
  input  logic        south_valid,
  input  logic [19:0] south_seq,
  input  logic        north_valid,
  input  logic [19:0] north_seq,
  output logic        head_valid,
  output logic [19:0] head_seq
);

  logic [19:0] south_offset;
  logic [19:0] north_offset;
  logic [19:0] chain_offset;
  logic [19:0] column_offset;
  logic        column_valid;
  logic [19:0] column_seq;
  logic        take_chain;

  assign south_offset = south_seq - wm_seq;
  assign north_offset = north_seq - wm_seq;
  assign chain_offset = chain_seq - wm_seq;

  // older of the two slices
  always_comb begin
    if (south_valid && (!north_valid || south_offset <= north_offset)) begin
      column_valid  = 1'b1;
      column_seq    = south_seq;
      column_offset = south_offset;
    end else begin
      column_valid  = north_valid;
      column_seq    = north_seq;
      column_offset = north_offset;
    end
  end

  assign take_chain = chain_valid && (!column_valid || chain_offset <= column_offset);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_seq   <= 20'd0;
    end else begin
      head_valid <= chain_valid || column_valid;
      head_seq   <= take_chain ? chain_seq : column_seq;
    end
  end

endmodule
