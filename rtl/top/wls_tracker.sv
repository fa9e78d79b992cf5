// Release tracker. A table of 32 entries holds each segment's state, generation and
// lowest sequence number, and a first-in first-out free list hands ids to the sealer.
// A segment is filling, then queued while its descriptor waits for the link, then sent,
// and only a sent one takes an acknowledgment. Acknowledgments are checked one a cycle
// from a register, and a good one frees the entry, steps its generation and returns the
// id to the list tail at once, so a duplicate right behind it finds the entry free.
module wls_tracker (
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // link acknowledgments
  input  logic              ack_valid,
  output logic              ack_ready,
  // Bits 31:18 unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       ack_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]        epoch,

  // sealer
  input  logic              allocate,
  input  logic              seal,
  input  logic [4:0]        seal_id,
  input  logic [19:0]       seal_lowest,
  input  logic              transfer,
  input  logic [4:0]        transfer_id,
  output logic              free_valid,
  output logic [4:0]        free_id,
  output logic [7:0]        free_generation,

  // watermark
  output logic [31:0]       sealed_entries,
  output logic [31:0][19:0] lowest_seq,

  output logic [5:0]        open_count,
  output logic              ev_ack_good,
  output logic              ev_ack_neg,
  output logic              ev_ack_drop
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    QUEUED  = 2'd2,
    SENT    = 2'd3
  } entry_state_t;

  entry_state_t    entry_state [32];
  logic [7:0]      generation [32];

  // Acknowledgment register
  logic            ack_held_valid;
  logic [17:0]     ack_held;
  logic [4:0]      ack_id;
  logic [7:0]      ack_generation;
  logic [3:0]      ack_epoch;
  logic            ack_negative;
  logic            ack_match;
  logic            ack_release;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_ready      <= 1'b0;
      ack_held_valid <= 1'b0;
    end else begin
      ack_ready      <= 1'b1;
      ack_held_valid <= ack_valid && ack_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ack_valid && ack_ready) begin
      ack_held <= ack_data[17:0];
    end
  end

  assign ack_id         = ack_held[4:0];
  assign ack_generation = ack_held[12:5];
  assign ack_epoch      = ack_held[16:13];
  assign ack_negative   = ack_held[17];

  assign ack_match = ack_held_valid
                  && (entry_state[ack_id] == SENT)
                  && (generation[ack_id] == ack_generation)
                  && (ack_epoch == epoch);

  assign ack_release = ack_match && !ack_negative;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_ack_good <= 1'b0;
      ev_ack_neg  <= 1'b0;
      ev_ack_drop <= 1'b0;
    end else begin
      ev_ack_good <= ack_release;
      ev_ack_neg  <= ack_match && ack_negative;
      ev_ack_drop <= ack_held_valid && !ack_match;
    end
  end

  // Segment table
  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic        row_clock;
    logic [19:0] row_lowest;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        entry_state[i] <= FREE;
        generation[i]  <= '0;
      end else begin
        if (allocate && (free_id == 5'(i))) begin
          entry_state[i] <= FILLING;
        end
        if (seal && (seal_id == 5'(i))) begin
          entry_state[i] <= QUEUED;
        end
        if (transfer && (transfer_id == 5'(i))) begin
          entry_state[i] <= SENT;
        end
        if (ack_release && (ack_id == 5'(i))) begin
          entry_state[i] <= FREE;
          generation[i]  <= generation[i] + 8'd1;
        end
      end
    end

    wls_clock_gate u_row_gate (
      .clk         (core_clk),
      .enable      ((seal && (seal_id == 5'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_lowest <= seal_lowest;
    end

    assign lowest_seq[i] = row_lowest;

    assign sealed_entries[i] = (entry_state[i] == QUEUED) || (entry_state[i] == SENT);
  end

  // Free list
  logic [4:0] free_entry [32];
  logic [4:0] free_head;
  logic [4:0] free_tail;
  logic [5:0] free_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        free_entry[i] <= 5'(i);
      end
      free_head  <= '0;
      free_tail  <= '0;
      free_count <= 6'd32;
    end else begin
      if (ack_release) begin
        free_entry[free_tail] <= ack_id;
        free_tail             <= free_tail + 5'd1;
      end
      if (allocate) begin
        free_head <= free_head + 5'd1;
      end
      free_count <= free_count + 6'(ack_release) - 6'(allocate);
    end
  end

  assign free_valid      = (free_count != 6'd0);
  assign open_count      = 6'd32 - free_count;
  assign free_id         = free_entry[free_head];
  assign free_generation = generation[free_id];

endmodule
