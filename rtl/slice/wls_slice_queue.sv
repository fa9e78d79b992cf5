// Eight-entry input queue of the index slice
module wls_slice_queue #(
  parameter int WIDTH = 125
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  logic [2:0]       write_index;
  logic [2:0]       read_index;
  logic [3:0]       count;
  logic [WIDTH-1:0] entries [8];

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // Storage, one clock gate per entry
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic entry_clk;

    wls_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_index == 3'(i)) || !reset_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

  assign empty = count == 4'd0;
  assign head = entries[read_index];

endmodule
