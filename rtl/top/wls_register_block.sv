// Register block: the AHB-Lite slave on ahb_clk and the registers and counters it reaches in
// the core domain, joined by a four-phase request and acknowledge. Only the request, the
// acknowledge and each side's view of the other's reset pass through synchronizers. The held
// address, write data and answer are stable whenever the far side reads them, because each is
// written only while its own side's handshake line is low.
module wls_register_block (
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic [7:0]  seal_count,
  output logic [15:0] seal_timeout,
  output logic [3:0]  epoch,
  output logic        enabled,
  output logic        base_hold,
  output logic        base_load,
  output logic [19:0] base_seq,
  input  logic        idle,
  input  logic [19:0] wm_seq,
  input  logic [19:0] next_seq,
  input  logic [5:0]  open_count,

  input  logic        ev_desc,
  input  logic        ev_malformed,
  input  logic        ev_record,
  input  logic        ev_segment,
  input  logic        ev_ack_good,
  input  logic        ev_ack_neg,
  input  logic        ev_ack_drop,

  input  logic        scan_en
);

  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_ahb;
  logic        core_active;
  logic        ahb_active;
  logic [9:0]  held_address;
  logic        held_write;
  logic [19:0] held_wdata;
  logic [31:0] answer_data;
  logic        answer_error;

  // Fabric side
  wls_ahb_slave u_ahb_slave (
    .clk           (ahb_clk),
    .rst_n         (ahb_rst_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_active   (core_active),
    .request       (request),
    .acknowledge   (acknowledge_ahb),
    .held_address  (held_address),
    .held_write    (held_write),
    .held_wdata    (held_wdata),
    .answer_data   (answer_data),
    .answer_error  (answer_error)
  );

  // The synchronizers are never reset, so that each side keeps a true view of the other
  // through its own reset. A reset acknowledge synchronizer, for example, would read low for
  // two cycles after an AHB reset and let a new request meet an old acknowledge.

  // Core to fabric
  wls_sync u_sync_acknowledge (
    .clk      (ahb_clk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_ahb)
  );

  wls_sync u_sync_core_reset (
    .clk      (ahb_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_active)
  );

  // Fabric to core
  wls_sync u_sync_request (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_core)
  );

  wls_sync u_sync_ahb_reset (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (ahb_rst_n),
    .data_out (ahb_active)
  );

  // Core side
  wls_core_regs u_core_regs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ahb_active   (ahb_active),
    .request      (request_core),
    .acknowledge  (acknowledge),
    .held_address (held_address),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .answer_data  (answer_data),
    .answer_error (answer_error),
    .seal_count   (seal_count),
    .seal_timeout (seal_timeout),
    .epoch        (epoch),
    .enabled      (enabled),
    .base_hold    (base_hold),
    .base_load    (base_load),
    .base_seq     (base_seq),
    .idle         (idle),
    .wm_seq       (wm_seq),
    .next_seq     (next_seq),
    .open_count   (open_count),
    .ev_desc      (ev_desc),
    .ev_malformed (ev_malformed),
    .ev_record    (ev_record),
    .ev_segment   (ev_segment),
    .ev_ack_good  (ev_ack_good),
    .ev_ack_neg   (ev_ack_neg),
    .ev_ack_drop  (ev_ack_drop)
  );

endmodule
