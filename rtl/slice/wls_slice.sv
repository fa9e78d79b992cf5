// Index slice: finds the newest older write that overlaps a new one in its bucket and places
// the new entry, one operation in every two-cycle slot. A bucket row is read from the four
// SRAMs on an even cycle, compared way by way while it is captured, updated in the next cycle
// and written back on the odd cycle. An operation on the same bucket in the very next slot
// captures the updated row instead of the SRAM word, which is written only after its read.
module wls_slice #(
  parameter int WAYS = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [116:0] in_data,
  output logic         in_credit,
  output logic         out_valid,
  output logic [136:0] out_data,
  input  logic         out_credit,
  input  logic         out_release,
  input  logic [19:0]  wm_seq,
  input  logic         wm_clear,
  output logic         head_valid,
  output logic [19:0]  head_seq,
  input  logic         scan_en,
  // Chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // Queue entry: bucket above the spine descriptor
  localparam int ENTRY = 125;

  // Input port registers
  logic         reset_n;
  logic         in_valid_q;
  logic [116:0] in_data_q;
  logic         out_credit_q;
  logic         out_release_q;
  logic [19:0]  wm_seq_q;
  logic         wm_clear_q;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    in_data_q <= in_data;
    wm_seq_q <= wm_seq;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
      out_release_q <= 1'b0;
      wm_clear_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      out_credit_q <= out_credit;
      out_release_q <= out_release;
      wm_clear_q <= wm_clear;
    end
  end

  assign scan_out = '0;

  // Bucket: bits 10:3 of the folded key {volume, granule}
  logic [7:0]       in_bucket;
  logic             queue_empty;
  logic [ENTRY-1:0] head;
  logic             issue;

  assign in_bucket = in_data_q[66:59] ^ in_data_q[77:70] ^ in_data_q[88:81] ^ {4'b0, in_data_q[95:92]};

  wls_slice_queue #(
    .WIDTH (ENTRY)
  ) u_queue (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .push        (in_valid_q),
    .push_entry  ({in_bucket, in_data_q}),
    .pop         (issue),
    .empty       (queue_empty),
    .head        (head)
  );

  // Issue on even cycles
  logic slot_odd;
  logic output_room;
  logic list_room;
  logic read_issue;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slot_odd <= 1'b0;
    end else begin
      slot_odd <= !slot_odd;
    end
  end

  assign issue = !slot_odd && !queue_empty && output_room && list_room;
  assign read_issue = issue && !head[116];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= issue;
    end
  end

  // Stage valids: capture, update, write
  logic capture_valid;
  logic update_valid;
  logic write_valid;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      capture_valid <= issue;
      update_valid <= capture_valid;
      write_valid <= update_valid;
    end
  end

  // Operation held through capture and update
  logic             operation_clk;
  logic [ENTRY-1:0] operation;
  logic             operation_malformed;
  logic [7:0]       operation_bucket;
  logic [28:0]      operation_tag;
  logic [6:0]       operation_first;
  logic [6:0]       operation_last;
  logic [19:0]      operation_seq;

  wls_clock_gate u_operation_gate (
    .clk         (core_clk),
    .enable      (issue || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation <= head;
  end

  assign operation_bucket = operation[124:117];
  assign operation_malformed = operation[116];
  assign operation_seq = operation[115:96];
  assign operation_tag = operation[95:67];
  assign operation_first = operation[55:49];
  assign operation_last = operation[48:42];

  // The previous slot's row is still unwritten when this slot reads, so take it from U
  logic forward;

  always_ff @(posedge core_clk) begin
    forward <= update_valid && !operation_malformed && operation_bucket == head[124:117];
  end

  // SRAM row, ways 2k and 2k+1 in SRAM k
  logic [127:0] sram_rdata [4];
  logic [511:0] sram_row;

  assign sram_row = {sram_rdata[3], sram_rdata[2], sram_rdata[1], sram_rdata[0]};

  // Ages and watermark steps
  logic [1:0]        quarter_last;
  logic              crossing;
  logic              crossing_last;
  logic [1:0]        bucket_age;
  logic              write_enable;
  logic [ENTRY-1:0]  write_operation;

  always_ff @(posedge core_clk) begin
    quarter_last <= wm_seq_q[19:18];
    crossing_last <= crossing;
  end

  assign crossing = wm_seq_q[19:18] != quarter_last;

  wls_slice_ages u_ages (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .clear         (wm_clear_q),
    .step          (crossing),
    .read_bucket   (operation_bucket),
    .write         (write_enable),
    .write_bucket  (write_operation[124:117]),
    .write_stepped (crossing || crossing_last),
    .read_age      (bucket_age)
  );

  // Capture: classify the row, forwarded or read
  logic [WAYS*64-1:0] updated_row_q;
  logic [WAYS*64-1:0] row_source;
  logic               bucket_live;
  logic [WAYS-1:0]    live;
  logic [WAYS-1:0]    wildcard_entry;
  logic [WAYS-1:0]    hit;
  logic [WAYS-1:0]    covered;
  logic [WAYS-1:0]    mergeable;
  logic [WAYS-1:0]    first_lower;
  logic [WAYS-1:0]    last_higher;

  assign row_source = forward ? updated_row_q : sram_row[WAYS*64-1:0];

  // A step in this cycle counts already, because it is not yet in the age register
  assign bucket_live = forward || (!bucket_age[1] && !(bucket_age[0] && crossing));

  wls_slice_classify #(
    .WAYS (WAYS)
  ) u_classify (
    .row            (row_source),
    .tag            (operation_tag),
    .first          (operation_first),
    .last           (operation_last),
    .watermark      (wm_seq_q),
    .bucket_live    (bucket_live),
    .live           (live),
    .wildcard_entry (wildcard_entry),
    .hit            (hit),
    .covered        (covered),
    .mergeable      (mergeable),
    .first_lower    (first_lower),
    .last_higher    (last_higher)
  );

  logic               capture_clk;
  logic [WAYS*63-1:0] row_q;
  logic [WAYS-1:0]    live_q;
  logic [WAYS-1:0]    wildcard_entry_q;
  logic [WAYS-1:0]    hit_q;
  logic [WAYS-1:0]    covered_q;
  logic [WAYS-1:0]    mergeable_q;
  logic [WAYS-1:0]    first_lower_q;
  logic [WAYS-1:0]    last_higher_q;

  wls_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      ((capture_valid && !operation_malformed) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    live_q <= live;
    wildcard_entry_q <= wildcard_entry;
    hit_q <= hit;
    covered_q <= covered;
    mergeable_q <= mergeable;
    first_lower_q <= first_lower;
    last_higher_q <= last_higher;
  end

  // R keeps each way without its valid bit, which live stands for from here on
  for (genvar w = 0; w < WAYS; w++) begin : g_row
    always_ff @(posedge capture_clk) begin
      row_q[63*w +: 63] <= row_source[64*w +: 63];
    end
  end

  // Update: place the new entry and build U
  logic [WAYS*64-1:0] updated_row;
  logic [WAYS-1:0]    changed;
  logic               update_clk;

  wls_slice_place #(
    .WAYS (WAYS)
  ) u_place (
    .row            (row_q),
    .live           (live_q),
    .wildcard_entry (wildcard_entry_q),
    .covered        (covered_q),
    .mergeable      (mergeable_q),
    .first_lower    (first_lower_q),
    .last_higher    (last_higher_q),
    .tag            (operation_tag),
    .first          (operation_first),
    .last           (operation_last),
    .seq            (operation_seq),
    .updated_row    (updated_row),
    .changed        (changed)
  );

  wls_clock_gate u_update_gate (
    .clk         (core_clk),
    .enable      ((update_valid && !operation_malformed) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    updated_row_q <= updated_row;
  end

  // Hits move on as the nearer of each pair of ways, to keep the select short in the write stage
  logic [WAYS*20-1:0] row_seq;
  logic [3:0]         pair_hit;
  logic [79:0]        pair_distance;
  logic [79:0]        pair_seq;

  for (genvar w = 0; w < WAYS; w++) begin : g_row_seq
    assign row_seq[20*w +: 20] = row_q[63*w +: 20];
  end

  wls_slice_hit_pairs #(
    .WAYS (WAYS)
  ) u_hit_pairs (
    .hit           (hit_q),
    .seq           (row_seq),
    .own_seq       (operation_seq),
    .pair_hit      (pair_hit),
    .pair_distance (pair_distance),
    .pair_seq      (pair_seq)
  );

  logic            write_clk;
  logic [3:0]      write_pair_hit;
  logic [79:0]     write_pair_distance;
  logic [79:0]     write_pair_seq;
  logic [WAYS-1:0] write_ways;

  wls_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (update_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_operation <= operation;
    write_pair_hit <= pair_hit;
    write_pair_distance <= pair_distance;
    write_pair_seq <= pair_seq;
    write_ways <= changed;
  end

  // Write: U back to the SRAMs whose ways changed
  logic [7:0]   written_ways;
  logic [511:0] write_row;
  logic [7:0]   sram_address;

  assign write_enable = write_valid && !write_operation[116];
  assign written_ways = 8'(write_ways);
  assign write_row = 512'(updated_row_q);
  assign sram_address = write_valid ? write_operation[124:117] : head[124:117];

  wls_sram u_sram0 (
    .clk   (core_clk),
    .ce    (read_issue || (write_enable && |written_ways[1:0])),
    .we    (write_enable && |written_ways[1:0]),
    .addr  (sram_address),
    .wdata (write_row[127:0]),
    .rdata (sram_rdata[0])
  );

  wls_sram u_sram1 (
    .clk   (core_clk),
    .ce    (read_issue || (write_enable && |written_ways[3:2])),
    .we    (write_enable && |written_ways[3:2]),
    .addr  (sram_address),
    .wdata (write_row[255:128]),
    .rdata (sram_rdata[1])
  );

  wls_sram u_sram2 (
    .clk   (core_clk),
    .ce    (read_issue || (write_enable && |written_ways[5:4])),
    .we    (write_enable && |written_ways[5:4]),
    .addr  (sram_address),
    .wdata (write_row[383:256]),
    .rdata (sram_rdata[2])
  );

  wls_sram u_sram3 (
    .clk   (core_clk),
    .ce    (read_issue || (write_enable && |written_ways[7:6])),
    .we    (write_enable && |written_ways[7:6]),
    .addr  (sram_address),
    .wdata (write_row[511:384]),
    .rdata (sram_rdata[3])
  );

  // Newest hit and the record
  logic         dependency_found;
  logic [19:0]  dependency;
  logic         dependency_valid;
  logic [136:0] record;

  wls_slice_newest u_newest (
    .pair_hit      (write_pair_hit),
    .pair_distance (write_pair_distance),
    .pair_seq      (write_pair_seq),
    .found         (dependency_found),
    .newest        (dependency)
  );

  assign dependency_valid = dependency_found && !write_operation[116];
  assign record = {dependency_valid ? dependency : 20'd0, dependency_valid, write_operation[115:0]};

  wls_slice_output u_output (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .issue         (issue),
    .room          (output_room),
    .record_valid  (write_valid),
    .record        (record),
    .credit_return (out_credit_q),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  wls_slice_unreleased u_unreleased (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .test_enable  (scan_en),
    .push         (in_valid_q),
    .push_seq     (in_data_q[115:96]),
    .release_head (out_release_q),
    .issue        (issue),
    .room         (list_room),
    .head_valid   (head_valid),
    .head_seq     (head_seq)
  );

endmodule
