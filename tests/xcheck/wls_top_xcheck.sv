// Four-state reset check of the top level
`timescale 1ns/100fs

module wls_top_xcheck;

  localparam realtime CORE_HALF = 0.4715ns;
  localparam realtime AHB_HALF = 1.25ns;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 64;

  logic         core_clk = 1'b0;
  logic         ahb_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ahb_rst_n = 1'bx;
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
  logic         scan_en = 1'bx;
  logic         test_mode = 1'bx;
  logic [19:0]  scan_in = 'x;
  logic [19:0]  scan_out;

  // Fabric clock offset so that no edges coincide
  always #CORE_HALF core_clk = !core_clk;

  initial begin
    #0.3ns;
    forever #AHB_HALF ahb_clk = !ahb_clk;
  end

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

  // Control outputs, sampled between the edges of each clock
  logic checking = 1'b0;
  int unknown_count = 0;
  int sample_count = 0;

  task automatic check_outputs(input string clock_name);
    logic [25:0] control;
    control = {host_desc_ready, host_cpl_valid, link_seg_valid, link_ack_ready,
               ahb_hreadyout, ahb_hresp, scan_out};
    sample_count++;
    if ($isunknown(control)) begin
      unknown_count++;
      $error("xcheck: %s sample: host_desc_ready=%b host_cpl_valid=%b link_seg_valid=%b link_ack_ready=%b ahb_hreadyout=%b ahb_hresp=%b scan_out=%b",
             clock_name, host_desc_ready, host_cpl_valid, link_seg_valid, link_ack_ready,
             ahb_hreadyout, ahb_hresp, scan_out);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs("core_clk");
    end
  end

  always @(negedge ahb_clk) begin
    if (checking) begin
      check_outputs("ahb_clk");
    end
  end

  initial begin
    // Two core cycles with every input unknown
    repeat (2) @(negedge core_clk);

    // Both resets at their minimum lengths, idle controls, data unknown
    core_rst_n = 1'b0;
    ahb_rst_n = 1'b0;
    host_desc_valid = 1'b0;
    host_cpl_ready = 1'b0;
    link_seg_ready = 1'b0;
    link_ack_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AHB_RESET_CYCLES) @(negedge ahb_clk);
        ahb_rst_n = 1'b1;
      end
    join

    // Idle
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (unknown_count != 0) begin
      $fatal(1, "xcheck: FAIL wls_top, %0d of %0d samples with an unknown control output",
             unknown_count, sample_count);
    end
    $display("xcheck: PASS wls_top, %0d samples after resets of %0d core and %0d fabric cycles",
             sample_count, CORE_RESET_CYCLES, AHB_RESET_CYCLES);
    $finish;
  end

endmodule
