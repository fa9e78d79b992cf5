// Window of the release watermark's inputs, bound into every wls_watermark for the
// testbench's runs (make watermark-window)

`ifndef WATERMARK_WINDOW
`define WATERMARK_WINDOW 20'h20000
`endif

module wls_watermark_window (
  input logic              core_clk,
  input logic              rst_n,
  input logic [31:0]       sealed_entries,
  input logic [31:0][19:0] lowest_seq,
  input logic              filling,
  input logic [19:0]       filling_lowest,
  input logic              head_valid,
  input logic [19:0]       head_seq,
  input logic [19:0]       floor_seq,
  input logic              base_load,
  input logic [19:0]       wm_seq
);

  // The inputs are judged only once a reset has acted, because a random start state is
  // not bound by the window.
  bit          reset_seen = 1'b0;
  longint      checked = 0;
  logic [19:0] farthest = '0;

  function automatic logic [19:0] distance(input logic [19:0] value);
    return 20'(value - wm_seq);
  endfunction

  task automatic judge(input string name, input logic [19:0] value);
    if (distance(value) >= `WATERMARK_WINDOW) begin
      $error("window: %s %05h lies %05h above the watermark %05h, outside the window of %05h",
             name, value, distance(value), wm_seq, `WATERMARK_WINDOW);
    end
    if (distance(value) > farthest) farthest = distance(value);
  endtask

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && !base_load) begin
      checked++;
      judge("floor", floor_seq);
      if (head_valid) judge("head", head_seq);
      if (filling) judge("filling segment", filling_lowest);
      for (int i = 0; i < 32; i++) begin
        if (sealed_entries[i]) judge($sformatf("segment %0d", i), lowest_seq[i]);
      end
    end
  end

  final begin
    $display("window: %0d cycles checked, farthest input %05h above the watermark", checked, farthest);
  end

endmodule

bind wls_watermark wls_watermark_window u_window (.*);
