// Segment sealer. Records from the merge chain wait in a three-entry FIFO and are packed,
// one a cycle, into the filling segment, which keeps its count, lowest and highest sequence
// numbers, dependency bound and running CRC-32. The segment seals when its count reaches
// SEAL_COUNT or its age reaches SEAL_TIMEOUT, and its descriptor waits in a two-entry queue
// for the link; the next segment takes the free-list head and may start in the sealing cycle.
module wls_sealer (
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

  // settings
  input  logic [7:0]   seal_count,
  input  logic [15:0]  seal_timeout,
  input  logic [3:0]   epoch,

  // tracker
  input  logic         free_valid,
  input  logic [4:0]   free_id,
  input  logic [7:0]   free_generation,
  output logic         allocate,
  output logic         seal,
  output logic [4:0]   seal_id,
  output logic         filling,
  output logic [19:0]  lowest,
  output logic         transfer,
  output logic [4:0]   transfer_id,

  // link
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [127:0] seg_data,

  // events
  output logic         ev_record,
  output logic         ev_segment
);

  // Input FIFO: a head register in front of two backing entries, so that the record
  // reaches the CRC and the compares straight from a flip-flop
  logic         fifo_push;
  logic         take;
  logic         head_valid;
  logic [139:0] head_entry;
  logic [1:0]   backing_count;
  logic         backing_read;
  logic         backing_write;
  logic         backing_push;
  logic [1:0]   backing_clock;
  logic [139:0] backing_entry [2];
  logic         head_from_backing;
  logic         head_from_input;
  logic         head_clock;

  assign fifo_push         = rec_valid && rst_n;
  assign head_from_backing = take && (backing_count != 2'd0);
  assign head_from_input   = fifo_push && (backing_count == 2'd0) && (!head_valid || take);
  assign backing_push      = fifo_push && !head_from_input;

  for (genvar e = 0; e < 2; e++) begin : g_backing
    logic [139:0] stored;

    wls_clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((backing_push && (backing_write == 1'(e))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (backing_clock[e])
    );

    always_ff @(posedge backing_clock[e]) begin
      stored <= {rec_slice, rec_data};
    end

    assign backing_entry[e] = stored;
  end

  wls_clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (head_from_backing || head_from_input || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= head_from_backing ? backing_entry[backing_read] : {rec_slice, rec_data};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      backing_count <= '0;
      backing_read  <= 1'b0;
      backing_write <= 1'b0;
    end else begin
      head_valid    <= (head_valid && !take) || head_from_backing || head_from_input;
      backing_count <= backing_count + 2'(backing_push) - 2'(head_from_backing);
      if (head_from_backing) begin
        backing_read <= !backing_read;
      end
      if (backing_push) begin
        backing_write <= !backing_write;
      end
    end
  end

  // Head record fields
  logic [2:0]   record_slice;
  logic [136:0] record;
  logic [19:0]  record_seq;
  logic         record_dep_valid;
  logic [19:0]  record_dep;

  assign record_slice     = head_entry[139:137];
  assign record           = head_entry[136:0];
  assign record_seq       = record[115:96];
  assign record_dep_valid = record[116];
  assign record_dep       = record[136:117];

  // Filling segment
  logic [4:0]   filling_id;
  logic [7:0]   filling_generation;
  logic [7:0]   count;
  logic [15:0]  age;
  logic [19:0]  highest;
  logic [19:0]  bound;
  logic         bound_valid;
  logic [31:0]  crc;

  // Seal and take
  logic         count_reached;
  logic         timeout_reached;
  logic         queue_room;
  logic         start_new;

  assign count_reached   = filling && (count >= seal_count);
  assign timeout_reached = filling && (age >= seal_timeout);
  assign seal            = (count_reached || timeout_reached) && queue_room;
  assign start_new       = seal || !filling;
  assign take            = head_valid && (start_new ? free_valid : !count_reached);
  assign allocate        = take && start_new;
  assign seal_id         = filling_id;

  // Wrap order by the sign of the difference. Every value compared here lies within 2^17
  // of the watermark, so this is the order of offsets from the watermark, at the cost of
  // one subtractor in place of two offsets and a compare.
  function automatic logic precedes(input logic [19:0] a, input logic [19:0] b);
    return 20'(a - b) >= 20'h80000;
  endfunction

  // Accumulators
  logic [31:0]  crc_start;
  logic [31:0]  crc_next;
  logic [19:0]  lowest_next;
  logic [19:0]  highest_next;
  logic [19:0]  bound_next;
  logic         bound_valid_next;
  logic         dep_newer;

  assign crc_start = allocate ? 32'hFFFF_FFFF : crc;

  wls_crc32 u_crc (
    .crc_in  (crc_start),
    .data    ({7'd0, record}),
    .crc_out (crc_next)
  );

  assign dep_newer = !bound_valid || precedes(bound, record_dep);

  always_comb begin
    if (allocate) begin
      lowest_next      = record_seq;
      highest_next     = record_seq;
      bound_next       = record_dep_valid ? record_dep : 20'd0;
      bound_valid_next = record_dep_valid;
    end else begin
      lowest_next      = precedes(record_seq, lowest) ? record_seq : lowest;
      highest_next     = precedes(highest, record_seq) ? record_seq : highest;
      bound_next       = (record_dep_valid && dep_newer) ? record_dep : bound;
      bound_valid_next = bound_valid || record_dep_valid;
    end
  end

  logic segment_clock;

  wls_clock_gate u_segment_gate (
    .clk         (core_clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (segment_clock)
  );

  always_ff @(posedge segment_clock) begin
    count       <= allocate ? 8'd1 : count + 8'd1;
    lowest      <= lowest_next;
    highest     <= highest_next;
    bound       <= bound_next;
    bound_valid <= bound_valid_next;
    crc         <= crc_next;
    if (allocate) begin
      filling_id         <= free_id;
      filling_generation <= free_generation;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      age     <= '0;
    end else begin
      if (allocate) begin
        filling <= 1'b1;
      end else if (seal) begin
        filling <= 1'b0;
      end
      if (allocate) begin
        age <= 16'd1;
      end else if (filling && (age != 16'hFFFF)) begin
        age <= age + 16'd1;
      end
    end
  end

  // Segment descriptor
  logic [119:0] descriptor;

  assign descriptor = {timeout_reached,
                       count_reached,
                       ~crc,
                       bound_valid,
                       bound,
                       highest,
                       lowest,
                       count,
                       epoch,
                       filling_generation,
                       filling_id};

  // Link queue
  logic         queue_head_valid;
  logic [119:0] queue_head;
  logic         queue_second_valid;
  logic [119:0] queue_second;
  logic         queue_head_load;
  logic         queue_second_load;
  logic         queue_head_clock;
  logic         queue_second_clock;

  assign queue_room        = !(queue_head_valid && queue_second_valid);
  assign transfer          = queue_head_valid && seg_ready;
  assign transfer_id       = queue_head[4:0];
  assign queue_head_load   = (seal && (!queue_head_valid || transfer)) || (transfer && queue_second_valid);
  assign queue_second_load = seal && queue_head_valid && (!transfer || queue_second_valid);

  wls_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (queue_head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_head_clock)
  );

  wls_clock_gate u_second_gate (
    .clk         (core_clk),
    .enable      (queue_second_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_second_clock)
  );

  always_ff @(posedge queue_head_clock) begin
    queue_head <= queue_second_valid ? queue_second : descriptor;
  end

  always_ff @(posedge queue_second_clock) begin
    queue_second <= descriptor;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_head_valid   <= 1'b0;
      queue_second_valid <= 1'b0;
    end else begin
      queue_head_valid   <= seal || queue_second_valid || (queue_head_valid && !transfer);
      queue_second_valid <= queue_second_load || (queue_second_valid && !transfer);
    end
  end

  assign seg_valid = queue_head_valid;
  assign seg_data  = {8'd0, queue_head};

  // Credit, release and events
  logic taken;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken         <= 1'b0;
      release_slice <= '0;
      ev_segment    <= 1'b0;
    end else begin
      taken      <= take;
      ev_segment <= transfer;
      if (take) begin
        release_slice <= record_slice;
      end
    end
  end

  assign rec_credit    = taken;
  assign release_valid = taken;
  assign ev_record     = taken;

endmodule
