// Lag of every slice's watermark copy behind the good acknowledgments at the link port,
// bound into wls_top for the testbench's runs (make watermark-lag)

`ifndef WATERMARK_LAG_WEST
`define WATERMARK_LAG_WEST 15
`endif
`ifndef WATERMARK_LAG_EAST
`define WATERMARK_LAG_EAST 14
`endif
`ifndef WATERMARK_LAG_REPORT
`define WATERMARK_LAG_REPORT "build/watermark/lag/report.txt"
`endif

module wls_watermark_lag (
  input logic             core_clk,
  input logic             core_rst_sync_n,
  input logic             centre_rst_n,
  input logic             east_rst_n,
  input logic             base_load,
  input logic [19:0]      base_seq,
  input logic [3:0]       epoch,

  // sealer
  input logic             take,
  input logic             allocate,
  input logic [19:0]      record_seq,
  input logic [4:0]       free_id,
  input logic [7:0]       free_generation,
  input logic [4:0]       filling_id,
  input logic [7:0]       filling_generation,

  // link port
  input logic             link_seg_valid,
  input logic             link_seg_ready,
  input logic [127:0]     link_seg_data,
  input logic             link_ack_valid,
  input logic             link_ack_ready,
  input logic [31:0]      link_ack_data,

  // tracker, one cycle after the port
  input logic             ack_release,
  input logic [4:0]       ack_id,

  // wm_seq_q of slices 0 to 7
  input logic [7:0][19:0] slice_wm
);

  localparam int HISTORY = 64;

  // a older than b, as in the design
  function automatic bit older(input logic [19:0] a, input logic [19:0] b);
    return 1'(20'(a - b) >> 19);
  endfunction

  // Segments as packed by the sealer
  logic [19:0] members [32][$];
  logic [7:0]  generation [32];
  bit          sent [32];
  longint      sent_cycle [32];

  // Lowest number not acknowledged at the port, and its recent values
  logic [19:0] lowest;
  bit          acked [logic [19:0]];
  logic [19:0] history [HISTORY];
  int          history_head;
  int          history_filled;

  // Tracker verdict expected in the next cycle
  bit          verdict_armed;
  bit          verdict_good;
  logic [4:0]  verdict_id;

  // The judge waits for a reset, because a random start state holds no segments that the
  // checker knows. It also skips the cycle of a base load and the next one, in which the
  // slices' copies still hold the old watermark while the numbers start again at the base.
  bit          reset_seen = 1'b0;
  int          quiet;
  longint      cycle = 0;
  longint      checked = 0;
  longint      good_acks = 0;
  longint      transfer_cycle_acks = 0;
  int          worst [8];
  longint      worst_cycle [8];

  initial begin
    for (int k = 0; k < 8; k++) begin
      worst[k] = 0;
      worst_cycle[k] = 0;
    end
  end

  function automatic void restart(input logic [19:0] start);
    lowest = start;
    acked.delete();
    history_filled = 0;
  endfunction

  function automatic void clear();
    for (int id = 0; id < 32; id++) begin
      members[id].delete();
      generation[id] = '0;
      sent[id] = 1'b0;
    end
    verdict_armed = 1'b0;
    quiet = 0;
    restart(20'd0);
  endfunction

  // Records into the filling segment, or into a new one
  function automatic void pack();
    int id;
    if (!take) return;
    id = allocate ? int'(free_id) : int'(filling_id);
    if (allocate) begin
      members[id].delete();
      generation[id] = free_generation;
    end else if (generation[id] != filling_generation) begin
      $error("lag: record %05h packed into segment %0d of generation %0d, expected %0d",
             record_seq, id, filling_generation, generation[id]);
    end
    members[id].push_back(record_seq);
  endfunction

  function automatic void transfer();
    int id;
    if (!(link_seg_valid && link_seg_ready)) return;
    id = int'(link_seg_data[4:0]);
    if (link_seg_data[12:5] != generation[id] || int'(link_seg_data[24:17]) != members[id].size()) begin
      $error("lag: segment %0d of generation %0d sent with %0d records, the sealer packed %0d into generation %0d",
             id, link_seg_data[12:5], link_seg_data[24:17], members[id].size(), generation[id]);
    end
    sent[id] = 1'b1;
    sent_cycle[id] = cycle;
  endfunction

  // A good acknowledgment names a sent segment of the same generation and epoch
  function automatic void acknowledge();
    int id;
    bit good;
    id = int'(link_ack_data[4:0]);
    good = link_ack_valid && link_ack_ready && sent[id] && (link_ack_data[12:5] == generation[id])
        && (link_ack_data[16:13] == epoch) && !link_ack_data[17];
    verdict_armed = 1'b1;
    verdict_good = good;
    verdict_id = 5'(id);
    if (!good) return;
    good_acks++;
    if (sent_cycle[id] == cycle) transfer_cycle_acks++;
    sent[id] = 1'b0;
    foreach (members[id][i]) acked[members[id][i]] = 1'b1;
    members[id].delete();
    while (acked.exists(lowest)) begin
      acked.delete(lowest);
      lowest = lowest + 20'd1;
    end
  endfunction

  function automatic void remember();
    history_head = (history_head + 1) % HISTORY;
    history[history_head] = lowest;
    if (history_filled < HISTORY) history_filled++;
  endfunction

  function automatic logic [19:0] lowest_before(input int d);
    return history[(history_head - d + HISTORY) % HISTORY];
  endfunction

  // Lag: the least d for which the copy is at or above the lowest of d cycles ago
  function automatic void judge();
    int lag;
    int bound;
    checked++;
    for (int k = 0; k < 8; k++) begin
      bound = (k < 4) ? `WATERMARK_LAG_WEST : `WATERMARK_LAG_EAST;
      if (older(lowest, slice_wm[k])) begin
        $error("lag: slice %0d copy %05h is above the lowest unacknowledged number %05h",
               k, slice_wm[k], lowest);
      end
      lag = -1;
      for (int d = 0; d < history_filled; d++) begin
        if (!older(slice_wm[k], lowest_before(d))) begin
          lag = d;
          break;
        end
      end
      if (lag < 0) begin
        lag = history_filled;
        $error("lag: slice %0d copy %05h is below the lowest unacknowledged number of every cycle since %0d cycles ago",
               k, slice_wm[k], history_filled);
      end else if (lag > bound) begin
        $error("lag: slice %0d copy %05h is %0d cycles behind the port (lowest unacknowledged %05h, %0d cycles ago %05h), over the bound of %0d",
               k, slice_wm[k], lag, lowest, bound, lowest_before(bound), bound);
      end
      if (lag > worst[k]) begin
        worst[k] = lag;
        worst_cycle[k] = cycle;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_sync_n || !centre_rst_n || !east_rst_n) begin
      reset_seen = 1'b1;
      clear();
    end else if (reset_seen) begin
      if (verdict_armed && (ack_release != verdict_good || (ack_release && ack_id != verdict_id))) begin
        $error("lag: the tracker %s segment %0d, the checker expected %s", ack_release ? "freed" : "did not free",
               ack_release ? ack_id : verdict_id, verdict_good ? "a good acknowledgment" : "none");
      end
      if (base_load) begin
        restart(base_seq);
        quiet = 2;
      end
      pack();
      transfer();
      acknowledge();
      remember();
      if (quiet > 0) begin
        quiet--;
      end else begin
        judge();
      end
    end
  end

  final begin
    int report;
    string test;
    string line;
    if (!$value$plusargs("test=%s", test)) test = "workload_spread";
    line = $sformatf("lag: test=%s: %0d cycles checked, %0d good acknowledgments (%0d in the transfer cycle), largest lag of slices 0 to 7:",
                     test, checked, good_acks, transfer_cycle_acks);
    for (int k = 0; k < 8; k++) line = {line, $sformatf(" %0d", worst[k])};
    line = {line, " at cycles"};
    for (int k = 0; k < 8; k++) line = {line, $sformatf(" %0d", worst_cycle[k])};
    line = {line, $sformatf(" (bounds %0d and %0d)", `WATERMARK_LAG_WEST, `WATERMARK_LAG_EAST)};
    report = $fopen(`WATERMARK_LAG_REPORT, "a");
    if (report == 0) begin
      $display("lag: cannot open %s", `WATERMARK_LAG_REPORT);
    end else begin
      $fdisplay(report, "%s", line);
      $fclose(report);
    end
  end

endmodule

bind wls_top wls_watermark_lag u_lag (
  .core_clk           (core_clk),
  .core_rst_sync_n    (core_rst_sync_n),
  .centre_rst_n       (centre_rst_n),
  .east_rst_n         (east_rst_n),
  .base_load          (base_load),
  .base_seq           (base_seq),
  .epoch              (epoch),
  .take               (u_seal_track.u_sealer.take),
  .allocate           (u_seal_track.u_sealer.allocate),
  .record_seq         (u_seal_track.u_sealer.record_seq),
  .free_id            (u_seal_track.u_sealer.free_id),
  .free_generation    (u_seal_track.u_sealer.free_generation),
  .filling_id         (u_seal_track.u_sealer.filling_id),
  .filling_generation (u_seal_track.u_sealer.filling_generation),
  .link_seg_valid     (link_seg_valid),
  .link_seg_ready     (link_seg_ready),
  .link_seg_data      (link_seg_data),
  .link_ack_valid     (link_ack_valid),
  .link_ack_ready     (link_ack_ready),
  .link_ack_data      (link_ack_data),
  .ack_release        (u_seal_track.u_tracker.ack_release),
  .ack_id             (u_seal_track.u_tracker.ack_id),
  .slice_wm           ({u_slice7.wm_seq_q, u_slice6.wm_seq_q, u_slice5.wm_seq_q, u_slice4.wm_seq_q,
                        u_slice3.wm_seq_q, u_slice2.wm_seq_q, u_slice1.wm_seq_q, u_slice0.wm_seq_q})
);
