// Three-entry record buffer of the return path, with a credit pulse for each entry freed
module wls_record_fifo #(
  parameter int WIDTH = 137
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             valid,
  output logic [WIDTH-1:0] data,
  input  logic             pop,
  output logic             freed
);

  logic [WIDTH-1:0] entry [3];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [1:0]       count;
  logic             storage_clk;

  // pointers and count
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 2'd0;
      freed       <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
      count <= count + {1'b0, push} - {1'b0, pop};
      freed <= pop;
    end
  end

  // storage
  wls_clock_gate u_storage_gate (
    .clk         (core_clk),
    .enable      (push || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  assign valid = (count != 2'd0);
  assign data  = entry[read_index];

endmodule
