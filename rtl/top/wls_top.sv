// Write-log shipping engine. Descriptors are stamped at the west end and run east along
// the spine to eight index slices in four columns; their records merge column by column on
// one chain into the sealer at the east end, and the watermark runs back west to the
// slices and the completion unit. The register block sits at the centre on the fabric
// clock.
module wls_top (
  input  logic         core_clk,
  input  logic         ahb_clk,
  input  logic         core_rst_n,
  input  logic         ahb_rst_n,

  // host front end
  input  logic         host_desc_valid,
  output logic         host_desc_ready,
  input  logic [95:0]  host_desc_data,
  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [47:0]  host_cpl_data,

  // replication link
  output logic         link_seg_valid,
  input  logic         link_seg_ready,
  output logic [127:0] link_seg_data,
  input  logic         link_ack_valid,
  output logic         link_ack_ready,
  input  logic [31:0]  link_ack_data,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 16 to 19 run through top registers and are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // resets
  logic       core_rst_sync_n;
  logic       ahb_rst_sync_n;
  logic       west_rst_n;
  logic       centre_rst_n;
  logic       east_rst_n;
  logic [3:0] column_rst_n;
  logic [7:0] slice_rst_n;

  // sequencer and dispatch
  logic         host_ready;
  logic         stamp_valid;
  logic [2:0]   stamp_slice;
  logic [116:0] stamp_data;
  logic         stamp_take;
  logic [19:0]  next_seq;
  logic         idle;
  logic         ev_desc;
  logic         ev_malformed;
  logic [116:0] bus_data;
  logic [7:0]   bus_valid;
  logic [7:0]   credit_return;
  logic [19:0]  floor_west;

  // completion unit
  logic         cpl_valid;
  logic [19:0]  completed_watermark;
  logic [19:0]  oldest_undelivered;
  logic         completion_busy;

  // spine registers
  logic [116:0] far_data;
  logic [3:0]   far_valid;
  logic [3:0]   far_credit;
  logic [19:0]  floor_centre;
  logic [19:0]  wm_centre;
  logic [19:0]  wm_west;
  logic         wm_clear;
  logic [3:0]   release_near;
  logic [3:0]   release_far;
  logic         far_clk;

  // slices
  logic         slice_in_valid [8];
  logic [116:0] slice_in_data [8];
  logic [7:0]   slice_in_credit;
  logic [7:0]   slice_out_valid;
  logic [136:0] slice_out_data [8];
  logic [7:0]   slice_out_credit;
  logic [7:0]   slice_out_release;
  logic [19:0]  slice_wm [8];
  logic [7:0]   slice_head_valid;
  logic [19:0]  slice_head_seq [8];

  // return buffers and merge chain
  logic [7:0]   return_valid;
  logic [136:0] return_data [8];
  logic [7:0]   return_pop;
  logic [3:0]   through_valid;
  logic [139:0] through_data [4];
  // column 0 has no chain behind it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   through_pop;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   stage_valid;
  logic [139:0] stage_data [4];
  logic [3:0]   stage_credit;

  // head chain
  logic [19:0]  column_wm [4];
  logic [3:0]   chain_valid;
  logic [19:0]  chain_seq [4];

  // east end
  logic         rec_credit;
  logic         release_valid;
  logic [2:0]   release_slice;
  logic [19:0]  wm_seq;
  logic         seg_valid;
  logic         ack_ready;
  logic [5:0]   open_count;
  logic         ev_record;
  logic         ev_segment;
  logic         ev_ack_good;
  logic         ev_ack_neg;
  logic         ev_ack_drop;

  // register block
  logic [7:0]   seal_count;
  logic [15:0]  seal_timeout;
  logic [3:0]   epoch;
  logic         enabled;
  logic         base_hold;
  logic         base_load;
  logic [19:0]  base_seq;

  // reset synchronizers
  wls_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  wls_reset_sync u_ahb_reset_sync (
    .clk       (ahb_clk),
    .rst_in_n  (ahb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_sync_n)
  );

  // reset distribution
  always_ff @(posedge core_clk) begin
    west_rst_n   <= core_rst_sync_n;
    centre_rst_n <= core_rst_sync_n;
    east_rst_n   <= core_rst_sync_n;
    column_rst_n <= {4{core_rst_sync_n}};
    slice_rst_n  <= {8{core_rst_sync_n}};
  end

  // Handshake outputs drop as soon as the core reset asserts, one cycle ahead of the
  // registers behind them, so that no transfer is taken in that cycle.
  assign host_desc_ready = host_ready && core_rst_sync_n;
  assign host_cpl_valid  = cpl_valid && core_rst_sync_n;
  assign link_seg_valid  = seg_valid && core_rst_sync_n;
  assign link_ack_ready  = ack_ready && core_rst_sync_n;

  // west end
  wls_sequencer u_sequencer (
    .core_clk           (core_clk),
    .rst_n              (west_rst_n),
    .host_valid         (host_desc_valid),
    .host_ready         (host_ready),
    .host_data          (host_desc_data),
    .enabled            (enabled),
    .base_hold          (base_hold),
    .base_load          (base_load),
    .base_seq           (base_seq),
    .oldest_undelivered (oldest_undelivered),
    .watermark          (completed_watermark),
    .completion_busy    (completion_busy),
    .stamp_valid        (stamp_valid),
    .stamp_slice        (stamp_slice),
    .stamp_data         (stamp_data),
    .stamp_take         (stamp_take),
    .next_seq           (next_seq),
    .idle               (idle),
    .ev_desc            (ev_desc),
    .ev_malformed       (ev_malformed)
  );

  wls_dispatch u_dispatch (
    .core_clk      (core_clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .stamp_valid   (stamp_valid),
    .stamp_slice   (stamp_slice),
    .stamp_data    (stamp_data),
    .stamp_take    (stamp_take),
    .bus_data      (bus_data),
    .bus_valid     (bus_valid),
    .credit_return (credit_return),
    .next_seq      (next_seq),
    .base_load     (base_load),
    .base_seq      (base_seq),
    .floor_seq     (floor_west)
  );

  wls_completion u_completion (
    .core_clk           (core_clk),
    .rst_n              (west_rst_n),
    .wm_seq             (wm_west),
    .base_load          (base_load),
    .base_seq           (base_seq),
    .epoch              (epoch),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (host_cpl_ready),
    .cpl_data           (host_cpl_data),
    .watermark          (completed_watermark),
    .oldest_undelivered (oldest_undelivered),
    .busy               (completion_busy)
  );

  // Spine registers at the centre. The bus, the credits of columns 2 and 3 and the floor
  // would cross about 500 um of spine in one cycle, so they take one register near the
  // register block; columns 0 and 1 are close enough to the west end to go without.
  wls_clock_gate u_far_gate (
    .clk         (core_clk),
    .enable      ((bus_valid[7:4] != 4'd0) || !centre_rst_n),
    .test_enable (scan_en),
    .gated_clk   (far_clk)
  );

  always_ff @(posedge far_clk) begin
    if (bus_valid[7:4] != 4'd0) begin
      far_data <= bus_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!centre_rst_n) begin
      far_valid    <= 4'd0;
      far_credit   <= 4'd0;
      floor_centre <= 20'd0;
      wm_centre    <= 20'd0;
      wm_clear     <= 1'b0;
      release_far  <= 4'd0;
    end else begin
      far_valid    <= bus_valid[7:4];
      far_credit   <= slice_in_credit[7:4];
      floor_centre <= base_load ? base_seq : floor_west;
      wm_centre    <= base_load ? base_seq : wm_seq;
      wm_clear     <= base_load;
      for (int k = 0; k < 4; k++) begin
        release_far[k] <= release_valid && (release_slice == 3'(k));
      end
    end
  end

  assign credit_return = {far_credit, slice_in_credit[3:0]};

  // watermark back to the west end
  always_ff @(posedge core_clk) begin
    if (!west_rst_n) begin
      wm_west <= 20'd0;
    end else begin
      wm_west <= base_load ? base_seq : wm_centre;
    end
  end

  // release strobes near the east end
  always_ff @(posedge core_clk) begin
    if (!east_rst_n) begin
      release_near <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        release_near[k] <= release_valid && (release_slice == 3'(k + 4));
      end
    end
  end

  assign slice_out_release = {release_near, release_far};

  // slices
  for (genvar k = 0; k < 8; k++) begin : g_slice_wiring
    if (k < 4) begin : g_near
      assign slice_in_valid[k] = bus_valid[k];
      assign slice_in_data[k]  = bus_data;
      assign slice_wm[k]       = wm_centre;
    end else begin : g_far
      assign slice_in_valid[k] = far_valid[k-4];
      assign slice_in_data[k]  = far_data;
      assign slice_wm[k]       = wm_seq;
    end
  end

  wls_slice u_slice0 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[0]),
    .in_valid    (slice_in_valid[0]),
    .in_data     (slice_in_data[0]),
    .in_credit   (slice_in_credit[0]),
    .out_valid   (slice_out_valid[0]),
    .out_data    (slice_out_data[0]),
    .out_credit  (slice_out_credit[0]),
    .out_release (slice_out_release[0]),
    .wm_seq      (slice_wm[0]),
    .wm_clear    (wm_clear),
    .head_valid  (slice_head_valid[0]),
    .head_seq    (slice_head_seq[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  wls_slice u_slice1 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[1]),
    .in_valid    (slice_in_valid[1]),
    .in_data     (slice_in_data[1]),
    .in_credit   (slice_in_credit[1]),
    .out_valid   (slice_out_valid[1]),
    .out_data    (slice_out_data[1]),
    .out_credit  (slice_out_credit[1]),
    .out_release (slice_out_release[1]),
    .wm_seq      (slice_wm[1]),
    .wm_clear    (wm_clear),
    .head_valid  (slice_head_valid[1]),
    .head_seq    (slice_head_seq[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  wls_slice u_slice2 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[2]),
    .in_valid    (slice_in_valid[2]),
    .in_data     (slice_in_data[2]),
    .in_credit   (slice_in_credit[2]),
    .out_valid   (slice_out_valid[2]),
    .out_data    (slice_out_data[2]),
    .out_credit  (slice_out_credit[2]),
    .out_release (slice_out_release[2]),
    .wm_seq      (slice_wm[2]),
    .wm_clear    (wm_clear),
    .head_valid  (slice_head_valid[2]),
    .head_seq    (slice_head_seq[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  wls_slice u_slice3 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[3]),
    .in_valid    (slice_in_valid[3]),
    .in_data     (slice_in_data[3]),
    .in_credit   (slice_in_credit[3]),
    .out_valid   (slice_out_valid[3]),
    .out_data    (slice_out_data[3]),
    .out_credit  (slice_out_credit[3]),
    .out_release (slice_out_release[3]),
    .wm_seq      (slice_wm[3]),
    .wm_clear    (wm_clear),
    .head_valid  (slice_head_valid[3]),
    .head_seq    (slice_head_seq[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  wls_slice u_slice4 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[4]),
    .in_valid    (slice_in_valid[4]),
    .in_data     (slice_in_data[4]),
    .in_credit   (slice_in_credit[4]),
    .out_valid   (slice_out_valid[4]),
    .out_data    (slice_out_data[4]),
    .out_credit  (slice_out_credit[4]),
    .out_release (slice_out_release[4]),
    .wm_seq      (slice_wm[4]),
    .wm_clear    (wm_clear),
    .head_valid  (slice_head_valid[4]),
    .head_seq    (slice_head_seq[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  wls_slice u_slice5 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[5]),
    .in_valid    (slice_in_valid[5]),
    .in_data     (slice_in_data[5]),
    .in_credit   (slice_in_credit[5]),
    .out_valid   (slice_out_valid[5]),
    .out_data    (slice_out_data[5]),
    .out_credit  (slice_out_credit[5]),
    .out_release (slice_out_release[5]),
    .wm_seq      (slice_wm[5]),
    .wm_clear    (wm_clear),
    .head_valid  (slice_head_valid[5]),
    .head_seq    (slice_head_seq[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  wls_slice u_slice6 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[6]),
    .in_valid    (slice_in_valid[6]),
    .in_data     (slice_in_data[6]),
    .in_credit   (slice_in_credit[6]),
    .out_valid   (slice_out_valid[6]),
    .out_data    (slice_out_data[6]),
    .out_credit  (slice_out_credit[6]),
    .out_release (slice_out_release[6]),
    .wm_seq      (slice_wm[6]),
    .wm_clear    (wm_clear),
    .head_valid  (slice_head_valid[6]),
    .head_seq    (slice_head_seq[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  wls_slice u_slice7 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[7]),
    .in_valid    (slice_in_valid[7]),
    .in_data     (slice_in_data[7]),
    .in_credit   (slice_in_credit[7]),
    .out_valid   (slice_out_valid[7]),
    .out_data    (slice_out_data[7]),
    .out_credit  (slice_out_credit[7]),
    .out_release (slice_out_release[7]),
    .wm_seq      (slice_wm[7]),
    .wm_clear    (wm_clear),
    .head_valid  (slice_head_valid[7]),
    .head_seq    (slice_head_seq[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  assign scan_out[19:16] = 4'd0;

  // return buffers
  for (genvar k = 0; k < 8; k++) begin : g_return
    wls_record_fifo #(
      .WIDTH (137)
    ) u_buffer (
      .core_clk  (core_clk),
      .rst_n     (column_rst_n[k/2]),
      .scan_en   (scan_en),
      .push      (slice_out_valid[k]),
      .push_data (slice_out_data[k]),
      .valid     (return_valid[k]),
      .data      (return_data[k]),
      .pop       (return_pop[k]),
      .freed     (slice_out_credit[k])
    );
  end

  // merge chain
  assign through_valid[0] = 1'b0;
  assign through_data[0]  = '0;

  for (genvar c = 1; c < 4; c++) begin : g_through
    wls_record_fifo #(
      .WIDTH (140)
    ) u_buffer (
      .core_clk  (core_clk),
      .rst_n     (column_rst_n[c]),
      .scan_en   (scan_en),
      .push      (stage_valid[c-1]),
      .push_data (stage_data[c-1]),
      .valid     (through_valid[c]),
      .data      (through_data[c]),
      .pop       (through_pop[c]),
      .freed     (stage_credit[c-1])
    );
  end

  for (genvar c = 0; c < 4; c++) begin : g_merge
    wls_merge_stage #(
      .COLUMN (c)
    ) u_stage (
      .core_clk      (core_clk),
      .rst_n         (column_rst_n[c]),
      .through_valid (through_valid[c]),
      .through_data  (through_data[c]),
      .through_pop   (through_pop[c]),
      .south_valid   (return_valid[2*c]),
      .south_data    (return_data[2*c]),
      .south_pop     (return_pop[2*c]),
      .north_valid   (return_valid[2*c+1]),
      .north_data    (return_data[2*c+1]),
      .north_pop     (return_pop[2*c+1]),
      .east_valid    (stage_valid[c]),
      .east_data     (stage_data[c]),
      .east_credit   (stage_credit[c])
    );
  end

  assign stage_credit[3] = rec_credit;

  // head chain
  assign column_wm[0] = wm_centre;
  assign column_wm[1] = wm_centre;
  assign column_wm[2] = wm_seq;
  assign column_wm[3] = wm_seq;

  for (genvar c = 0; c < 4; c++) begin : g_head
    if (c == 0) begin : g_first
      wls_head_stage u_stage (
        .core_clk    (core_clk),
        .rst_n       (column_rst_n[c]),
        .wm_seq      (column_wm[c]),
        .chain_valid (1'b0),
        .chain_seq   (20'd0),
        .south_valid (slice_head_valid[2*c]),
        .south_seq   (slice_head_seq[2*c]),
        .north_valid (slice_head_valid[2*c+1]),
        .north_seq   (slice_head_seq[2*c+1]),
        .head_valid  (chain_valid[c]),
        .head_seq    (chain_seq[c])
      );
    end else begin : g_next
      wls_head_stage u_stage (
        .core_clk    (core_clk),
        .rst_n       (column_rst_n[c]),
        .wm_seq      (column_wm[c]),
        .chain_valid (chain_valid[c-1]),
        .chain_seq   (chain_seq[c-1]),
        .south_valid (slice_head_valid[2*c]),
        .south_seq   (slice_head_seq[2*c]),
        .north_valid (slice_head_valid[2*c+1]),
        .north_seq   (slice_head_seq[2*c+1]),
        .head_valid  (chain_valid[c]),
        .head_seq    (chain_seq[c])
      );
    end
  end

  // east end
  wls_seal_track u_seal_track (
    .core_clk      (core_clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .rec_valid     (stage_valid[3]),
    .rec_data      (stage_data[3][136:0]),
    .rec_slice     (stage_data[3][139:137]),
    .rec_credit    (rec_credit),
    .release_valid (release_valid),
    .release_slice (release_slice),
    .head_valid    (chain_valid[3]),
    .head_seq      (chain_seq[3]),
    .floor_seq     (floor_centre),
    .base_load     (base_load),
    .base_seq      (base_seq),
    .wm_seq        (wm_seq),
    .seg_valid     (seg_valid),
    .seg_ready     (link_seg_ready),
    .seg_data      (link_seg_data),
    .ack_valid     (link_ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (link_ack_data),
    .seal_count    (seal_count),
    .seal_timeout  (seal_timeout),
    .epoch         (epoch),
    .open_count    (open_count),
    .ev_record     (ev_record),
    .ev_segment    (ev_segment),
    .ev_ack_good   (ev_ack_good),
    .ev_ack_neg    (ev_ack_neg),
    .ev_ack_drop   (ev_ack_drop)
  );

  // register block
  wls_register_block u_register_block (
    .ahb_clk       (ahb_clk),
    .ahb_rst_n     (ahb_rst_sync_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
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
    .seal_count    (seal_count),
    .seal_timeout  (seal_timeout),
    .epoch         (epoch),
    .enabled       (enabled),
    .base_hold     (base_hold),
    .base_load     (base_load),
    .base_seq      (base_seq),
    .idle          (idle),
    .wm_seq        (wm_centre),
    .next_seq      (next_seq),
    .open_count    (open_count),
    .ev_desc       (ev_desc),
    .ev_malformed  (ev_malformed),
    .ev_record     (ev_record),
    .ev_segment    (ev_segment),
    .ev_ack_good   (ev_ack_good),
    .ev_ack_neg    (ev_ack_neg),
    .ev_ack_drop   (ev_ack_drop),
    .scan_en       (scan_en)
  );

endmodule
