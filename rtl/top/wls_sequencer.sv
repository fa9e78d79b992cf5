// Sequencer at the west end. Host descriptors enter a two-entry skid buffer, so that
// host_desc_ready can come straight from a register, and the window to the oldest
// undelivered completion is applied there, on the number each descriptor will take. The
// oldest entry is stamped with the next sequence number when the dispatch can send it.
// Slice number and malformed mark are worked out on entry to keep the stamping cycle short.
module wls_sequencer (
  input  logic         core_clk,
  input  logic         rst_n,

  // host port
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [95:0]  host_data,

  // control
  input  logic         enabled,
  input  logic         base_hold,
  input  logic         base_load,
  input  logic [19:0]  base_seq,
  input  logic [19:0]  oldest_undelivered,
  input  logic [19:0]  watermark,
  input  logic         completion_busy,

  // stamped descriptor to the dispatch
  output logic         stamp_valid,
  output logic [2:0]   stamp_slice,
  output logic [116:0] stamp_data,
  input  logic         stamp_take,

  // status and events
  output logic [19:0]  next_seq,
  output logic         idle,
  output logic         ev_desc,
  output logic         ev_malformed
);

  logic [95:0] entry_data [2];
  logic [2:0]  entry_slice [2];
  logic        entry_malformed [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic [19:0] accept_seq;
  logic        window_next;
  logic [19:0] distance;
  logic [2:0]  slice;

  // slice and malformed mark on entry
  assign slice = host_data[58:56] ^ host_data[69:67] ^ host_data[80:78] ^ host_data[91:89];

  assign push = host_valid && host_ready;

  always_ff @(posedge core_clk) begin
    if (push) begin
      entry_data[write_index]      <= host_data;
      entry_slice[write_index]     <= slice;
      entry_malformed[write_index] <= (host_data[48:42] < host_data[55:49]);
    end
  end

  // stamp
  assign stamp_valid = (count != 2'd0);
  assign stamp_slice = entry_slice[read_index];
  assign stamp_data  = {entry_malformed[read_index], next_seq, entry_data[read_index]};

  // Window, counted from the number the next accepted descriptor takes (accept_seq, the
  // next sequence number plus the skid entries). The oldest undelivered value comes from a
  // register in the completion unit and is a cycle older again when host_ready is used, so a
  // descriptor that takes s is accepted in cycle t only if s minus the oldest undelivered
  // value of cycle t-2 is below 2^16. That value never decreases, so the window can close
  // early but never lets more than 2^16 numbers be outstanding.
  assign distance = accept_seq - oldest_undelivered;

  always_comb begin
    if (base_load) begin
      window_next = 1'b1;
    end else if (push) begin
      window_next = (distance[19:16] == 4'd0) && (distance[15:0] != 16'hFFFF);
    end else begin
      window_next = (distance[19:16] == 4'd0);
    end
  end

  assign count_next = count + {1'b0, push} - {1'b0, stamp_take};

  // skid buffer and sequence number
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index  <= 1'b0;
      read_index   <= 1'b0;
      count        <= 2'd0;
      host_ready   <= 1'b0;
      accept_seq   <= 20'd0;
      next_seq     <= 20'd0;
      ev_desc      <= 1'b0;
      ev_malformed <= 1'b0;
    end else begin
      if (push) begin
        write_index <= !write_index;
      end
      if (stamp_take) begin
        read_index <= !read_index;
      end
      count       <= count_next;
      host_ready  <= enabled && !base_hold && window_next && (count_next <= 2'd1);
      if (base_load) begin
        accept_seq <= base_seq;
        next_seq   <= base_seq;
      end else begin
        if (push) begin
          accept_seq <= accept_seq + 20'd1;
        end
        if (stamp_take) begin
          next_seq <= next_seq + 20'd1;
        end
      end
      ev_desc      <= stamp_take;
      ev_malformed <= stamp_take && entry_malformed[read_index];
    end
  end

  // idle for a sequence base write
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (count == 2'd0) && (watermark == next_seq) && !completion_busy;
    end
  end

endmodule
