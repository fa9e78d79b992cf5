// One column of the head chain: the oldest of the chain value and the column's two slice
// heads. The slice heads are registered at the column first, because they arrive late from
// the slice's output register. Each pair is then ordered by the sign of its 20-bit
// difference, the three differences side by side, and no offset from the watermark is
// taken. The sign is exact because every valid head lies less than 2^17 above the
// watermark (the sequencer's window of 2^16 plus the lag of the chain), well inside the
// 2^19 that it can resolve.
module wls_head_stage (
  input  logic        core_clk,
  input  logic        rst_n,
  // unused, heads are compared with each other
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] wm_seq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        chain_valid,
  input  logic [19:0] chain_seq,
  input  logic        south_valid,
  input  logic [19:0] south_seq,
  input  logic        north_valid,
  input  logic [19:0] north_seq,
  output logic        head_valid,
  output logic [19:0] head_seq
);

  // a older than b. The sign of a - b is taken as the top bits' difference and the borrow
  // of the low 19 bits, a compare that synthesis builds shallower than a subtraction.
  function automatic logic older(input logic [19:0] a, input logic [19:0] b);
    return (a[19] ^ b[19]) ^ (a[18:0] < b[18:0]);
  endfunction

  // slice heads at the column
  logic        south_valid_q;
  logic [19:0] south_seq_q;
  logic        north_valid_q;
  logic [19:0] north_seq_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      south_valid_q <= 1'b0;
      south_seq_q   <= 20'd0;
      north_valid_q <= 1'b0;
      north_seq_q   <= 20'd0;
    end else begin
      south_valid_q <= south_valid;
      south_seq_q   <= south_seq;
      north_valid_q <= north_valid;
      north_seq_q   <= north_seq;
    end
  end

  // older of the two slices
  logic        take_south;
  logic        column_valid;
  logic [19:0] column_seq;

  assign take_south   = south_valid_q && (!north_valid_q || !older(north_seq_q, south_seq_q));
  assign column_valid = south_valid_q || north_valid_q;
  assign column_seq   = take_south ? south_seq_q : north_seq_q;

  // chain against both slices
  logic take_chain;

  assign take_chain = chain_valid
                   && (!south_valid_q || !older(south_seq_q, chain_seq))
                   && (!north_valid_q || !older(north_seq_q, chain_seq));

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
