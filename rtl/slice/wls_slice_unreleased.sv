// Sequence numbers held by the slice until the top releases them, oldest reported as the head
module wls_slice_unreleased (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [19:0] push_seq,
  input  logic        release_head,
  input  logic        issue,
  output logic        room,
  output logic        head_valid,
  output logic [19:0] head_seq
);

  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic [5:0]  count;
  logic [4:0]  outstanding;
  logic [19:0] entries [32];
  logic [5:0]  count_after_release;
  logic [4:0]  next_read_index;
  logic [19:0] next_head;

  // Issued and not yet released; below 24 the list cannot overflow under eight input credits
  assign room = outstanding < 5'd24;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      outstanding <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 5'd1;
      end
      if (release_head) begin
        read_index <= read_index + 5'd1;
      end
      count <= count + 6'(push) - 6'(release_head);
      outstanding <= outstanding + 5'(issue) - 5'(release_head);
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_entry
    logic entry_clk;

    wls_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_index == 5'(i)) || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [19:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_seq;
    end

    assign entries[i] = entry;
  end

  // Head register from the next state
  assign count_after_release = count - 6'(release_head);
  assign next_read_index = read_index + 5'(release_head);
  assign next_head = count_after_release == 6'd0 ? push_seq : entries[next_read_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_seq <= '0;
    end else begin
      head_valid <= count_after_release != 6'd0 || push;
      head_seq <= next_head;
    end
  end

endmodule
