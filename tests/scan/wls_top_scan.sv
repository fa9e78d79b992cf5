// Scan shift check of the top level
`timescale 1ns/100fs

module wls_top_scan;

  localparam int CHAINS = 20;
  localparam realtime SHIFT_HALF = 5ns;

  logic         core_clk = 1'b0;
  logic         ahb_clk;
  logic         core_rst_n = 1'b1;
  logic         ahb_rst_n = 1'b1;
  logic         host_desc_valid = 1'bx;
  logic         host_desc_ready;
  logic [95:0]  host_desc_data = 'x;
  logic         host_cpl_valid;
  logic         host_cpl_ready = 1'bx;
  logic [47:0]  host_cpl_data;
  logic         link_seg_valid;
  logic         link_seg_ready = 1'bx;
  logic [127:0] link_seg_data;
  logic         link_ack_valid = 1'bx;
  logic         link_ack_ready;
  logic [31:0]  link_ack_data = 'x;
  logic         ahb_hsel = 1'bx;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 'x;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready = 1'bx;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // One shift clock drives both clock pins, as a tester does in shift mode
  always #SHIFT_HALF core_clk = !core_clk;

  assign ahb_clk = core_clk;

  wls_top dut (
    .core_clk        (core_clk),
    .ahb_clk         (ahb_clk),
    .core_rst_n      (core_rst_n),
    .ahb_rst_n       (ahb_rst_n),
    .host_desc_valid (host_desc_valid),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (host_desc_data),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .link_seg_valid  (link_seg_valid),
    .link_seg_ready  (link_seg_ready),
    .link_seg_data   (link_seg_data),
    .link_ack_valid  (link_ack_valid),
    .link_ack_ready  (link_ack_ready),
    .link_ack_data   (link_ack_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shifter #(
    .CHAINS (CHAINS)
  ) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
