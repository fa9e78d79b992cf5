// CRC-32 (IEEE 802.3, reflected) advanced over one 144-bit record, bit 0 first
module wls_crc32 (
  input  logic [31:0]  crc_in,
  input  logic [143:0] data,
  output logic [31:0]  crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // The bit-serial shift register is run once on masks at elaboration, so each output
  // bit becomes one parity tree over the state and record bits instead of 144 chained
  // steps that synthesis would have to cancel term by term.
  function automatic logic [31:0][175:0] parity_masks();
    logic [31:0][175:0] state;
    logic [175:0]       feedback;
    for (int k = 0; k < 32; k++) begin
      state[k] = 176'(1) << k;
    end
    for (int i = 0; i < 144; i++) begin
      feedback = state[0] ^ (176'(1) << (32 + i));
      for (int k = 0; k < 31; k++) begin
        state[k] = state[k + 1] ^ (POLYNOMIAL[k] ? feedback : 176'(0));
      end
      state[31] = POLYNOMIAL[31] ? feedback : 176'(0);
    end
    return state;
  endfunction

  localparam logic [31:0][175:0] MASKS = parity_masks();

  logic [175:0] terms;

  assign terms = {data, crc_in};

  for (genvar k = 0; k < 32; k++) begin : g_bit
    assign crc_out[k] = ^(MASKS[k] & terms);
  end

endmodule
