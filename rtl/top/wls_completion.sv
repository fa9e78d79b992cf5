// Completion unit at the west end. Each advance of the watermark from w0 to w1 completes
// the range w0 to w1-1. The completion shown on the host port stays stable while valid is
// high, and advances seen in the meantime are merged into a pending range, which takes
// the place of the shown one when the host takes it.
module wls_completion (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [19:0] wm_seq,
  input  logic        base_load,
  input  logic [19:0] base_seq,
  input  logic [3:0]  epoch,

  // host port
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [47:0] cpl_data,

  // to the sequencer
  output logic [19:0] watermark,
  output logic [19:0] oldest_undelivered,
  output logic        busy
);

  logic        advance;
  logic [19:0] advance_last;
  logic        shown_free;
  logic [19:0] shown_first;
  logic [19:0] shown_last;
  logic [3:0]  shown_epoch;
  logic        pending_valid;
  logic [19:0] pending_first;
  logic [19:0] pending_last;

  assign advance      = (wm_seq != watermark);
  assign advance_last = wm_seq - 20'd1;
  assign shown_free   = !cpl_valid || cpl_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      watermark     <= 20'd0;
      cpl_valid     <= 1'b0;
      shown_first   <= 20'd0;
      shown_last    <= 20'd0;
      shown_epoch   <= 4'd0;
      pending_valid <= 1'b0;
      pending_first <= 20'd0;
      pending_last  <= 20'd0;
    end else begin
      watermark <= base_load ? base_seq : wm_seq;

      // shown completion
      if (shown_free) begin
        if (pending_valid) begin
          cpl_valid     <= 1'b1;
          shown_first   <= pending_first;
          shown_last    <= advance ? advance_last : pending_last;
          shown_epoch   <= epoch;
          pending_valid <= 1'b0;
        end else if (advance) begin
          cpl_valid   <= 1'b1;
          shown_first <= watermark;
          shown_last  <= advance_last;
          shown_epoch <= epoch;
        end else begin
          cpl_valid <= 1'b0;
        end
      end

      // pending range
      if (!shown_free && advance) begin
        pending_valid <= 1'b1;
        pending_last  <= advance_last;
        if (!pending_valid) begin
          pending_first <= watermark;
        end
      end
    end
  end

  // The oldest undelivered sequence number is registered, so that the window subtraction in
  // the sequencer starts from a flip-flop. It then lags by a cycle, but it never decreases,
  // and a stale value is lower and only closes the window earlier, which is safe. A base load
  // sets it together with the watermark.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      oldest_undelivered <= 20'd0;
    end else if (base_load) begin
      oldest_undelivered <= base_seq;
    end else begin
      oldest_undelivered <= cpl_valid ? shown_first : watermark;
    end
  end

  assign cpl_data = {4'd0, shown_epoch, shown_last, shown_first};
  assign busy     = cpl_valid || pending_valid;

endmodule
