// East end: segment sealer, release tracker and watermark
module wls_seal_track (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // merge chain
  input  logic         rec_valid,
  input  logic [136:0] rec_data,
  input  logic [2:0]   rec_slice,
  output logic         rec_credit,
  output logic         release_valid,
  output logic [2:0]   release_slice,

  // watermark inputs and result
  input  logic         head_valid,
  input  logic [19:0]  head_seq,
  input  logic [19:0]  floor_seq,
  input  logic         base_load,
  input  logic [19:0]  base_seq,
  output logic [19:0]  wm_seq,

  // link
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [127:0] seg_data,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [31:0]  ack_data,

  // settings and status
  input  logic [7:0]   seal_count,
  input  logic [15:0]  seal_timeout,
  input  logic [3:0]   epoch,
  output logic [5:0]   open_count,

  // events
  output logic         ev_record,
  output logic         ev_segment,
  output logic         ev_ack_good,
  output logic         ev_ack_neg,
  output logic         ev_ack_drop
);

  logic              free_valid;
  logic [4:0]        free_id;
  logic [7:0]        free_generation;
  logic              allocate;
  logic              seal;
  logic [4:0]        seal_id;
  logic              filling;
  logic [19:0]       filling_lowest;
  logic              transfer;
  logic [4:0]        transfer_id;
  logic [31:0]       sealed_entries;
  logic [31:0][19:0] lowest_seq;

  wls_sealer u_sealer (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_slice       (rec_slice),
    .rec_credit      (rec_credit),
    .release_valid   (release_valid),
    .release_slice   (release_slice),
    .seal_count      (seal_count),
    .seal_timeout    (seal_timeout),
    .epoch           (epoch),
    .free_valid      (free_valid),
    .free_id         (free_id),
    .free_generation (free_generation),
    .allocate        (allocate),
    .seal            (seal),
    .seal_id         (seal_id),
    .filling         (filling),
    .lowest          (filling_lowest),
    .transfer        (transfer),
    .transfer_id     (transfer_id),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_data        (seg_data),
    .ev_record       (ev_record),
    .ev_segment      (ev_segment)
  );

  wls_tracker u_tracker (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ack_valid       (ack_valid),
    .ack_ready       (ack_ready),
    .ack_data        (ack_data),
    .epoch           (epoch),
    .allocate        (allocate),
    .seal            (seal),
    .seal_id         (seal_id),
    .seal_lowest     (filling_lowest),
    .transfer        (transfer),
    .transfer_id     (transfer_id),
    .free_valid      (free_valid),
    .free_id         (free_id),
    .free_generation (free_generation),
    .sealed_entries  (sealed_entries),
    .lowest_seq      (lowest_seq),
    .open_count      (open_count),
    .ev_ack_good     (ev_ack_good),
    .ev_ack_neg      (ev_ack_neg),
    .ev_ack_drop     (ev_ack_drop)
  );

  wls_watermark u_watermark (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .sealed_entries (sealed_entries),
    .lowest_seq     (lowest_seq),
    .filling        (filling),
    .filling_lowest (filling_lowest),
    .head_valid   (head_valid),
    .head_seq     (head_seq),
    .floor_seq    (floor_seq),
    .base_load    (base_load),
    .base_seq     (base_seq),
    .wm_seq       (wm_seq)
  );

endmodule
