// Scan shift check of the index slice
`timescale 1ns/100fs

module wls_slice_scan;

  localparam int CHAINS = 2;
  localparam realtime SHIFT_HALF = 5ns;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #SHIFT_HALF core_clk = !core_clk;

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

  scan_shifter #(
    .CHAINS (CHAINS)
  ) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
