// Four-state reset check of the index slice
`timescale 1ns/100fs

module wls_slice_xcheck;

  localparam realtime CORE_HALF = 0.4715ns;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 40;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         in_valid = 1'bx;
  logic [116:0] in_data = 'x;
  logic         in_credit;
  logic         out_valid;
  logic [136:0] out_data;
  logic         out_credit = 1'bx;
  logic         out_release = 1'bx;
  logic [19:0]  wm_seq = 'x;
  logic         wm_clear = 1'bx;
  logic         head_valid;
  logic [19:0]  head_seq;
  logic         scan_en = 1'bx;
  logic [1:0]   scan_in = 'x;
  logic [1:0]   scan_out;

  always #CORE_HALF core_clk = !core_clk;

  wls_slice dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_credit   (in_credit),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_credit  (out_credit),
    .out_release (out_release),
    .wm_seq      (wm_seq),
    .wm_clear    (wm_clear),
    .head_valid  (head_valid),
    .head_seq    (head_seq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Control outputs, sampled between edges
  int unknown_count = 0;
  int sample_count = 0;

  task automatic check_outputs(input int cycle);
    logic [4:0] control;
    control = {in_credit, out_valid, head_valid, scan_out};
    sample_count++;
    if ($isunknown(control)) begin
      unknown_count++;
      $error("xcheck: cycle %0d after reset: in_credit=%b out_valid=%b head_valid=%b scan_out=%b",
             cycle, in_credit, out_valid, head_valid, scan_out);
    end
  endtask

  initial begin
    // Two cycles with every input unknown
    repeat (2) @(negedge core_clk);

    // Reset at its minimum length. The descriptor bus stays unknown because in_valid
    // qualifies it, and the watermark is 0 as the top resets it.
    rst_n = 1'b0;
    in_valid = 1'b0;
    wm_seq = '0;
    out_credit = 1'b0;
    out_release = 1'b0;
    wm_clear = 1'b0;
    scan_en = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;

    // Idle
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge core_clk);
      check_outputs(cycle);
    end

    if (unknown_count != 0) begin
      $fatal(1, "xcheck: FAIL wls_slice, %0d of %0d samples with an unknown control output",
             unknown_count, sample_count);
    end
    $display("xcheck: PASS wls_slice, %0d samples after a %0d-cycle reset", sample_count, RESET_CYCLES);
    $finish;
  end

endmodule
