// Record output of the index slice. Records leave in operation order, one for each return
// credit held; a record goes straight to the port register when the FIFO is empty and a credit
// is held, else it waits in the four-entry FIFO. An operation is issued only while its record
// is sure of a FIFO entry, so the count reserved covers every operation from issue to send.
module wls_slice_output (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         issue,
  output logic         room,
  input  logic         record_valid,
  input  logic [136:0] record,
  input  logic         credit_return,
  output logic         out_valid,
  output logic [136:0] out_data
);

  logic [2:0]   reserved;
  logic [1:0]   credits;
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   count;
  logic [136:0] entries [4];
  logic         send;
  logic         direct;
  logic         push;
  logic         pop;

  assign send = credits != 2'd0 && (count != 3'd0 || record_valid);
  assign direct = send && count == 3'd0;
  assign push = record_valid && !direct;
  assign pop = send && count != 3'd0;
  assign room = reserved != 3'd4;

  // Reservations and return credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
      credits <= 2'd3;
    end else begin
      reserved <= reserved + 3'(issue) - 3'(send);
      credits <= credits + 2'(credit_return) - 2'(send);
    end
  end

  // FIFO pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    wls_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_index == 2'(i)) || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [136:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= record;
    end

    assign entries[i] = entry;
  end

  // Port register
  logic data_clk;

  wls_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send || !reset_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge data_clk) begin
    out_data <= direct ? record : entries[read_index];
  end

endmodule
