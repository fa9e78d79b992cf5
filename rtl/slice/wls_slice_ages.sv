// Bucket ages: 0 and 1 keep a bucket's entries, 2 retires the whole bucket
module wls_slice_ages (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       clear,
  input  logic       step,
  input  logic [7:0] read_bucket,
  input  logic       write,
  input  logic [7:0] write_bucket,
  input  logic       write_stepped,
  output logic [1:0] read_age
);

  logic [1:0] ages [256];

  for (genvar b = 0; b < 256; b++) begin : g_bucket
    always_ff @(posedge clk) begin
      if (!reset_n || clear) begin
        ages[b] <= 2'd2;
      end else if (write && write_bucket == 8'(b)) begin
        ages[b] <= {1'b0, write_stepped};
      end else if (step && ages[b] != 2'd2) begin
        ages[b] <= ages[b] + 2'd1;
      end
    end
  end

  assign read_age = ages[read_bucket];

endmodule
