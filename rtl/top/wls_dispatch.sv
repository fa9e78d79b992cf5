// Dispatch at the west end of the spine. The stamped descriptor goes onto the one spine
// bus with a valid bit for its slice when that slice has an input credit, else it waits
// and holds back everything behind it. The dispatch floor keeps the watermark at or below
// every descriptor sent in the last FLOOR_CYCLES cycles, until its slice reports it as
// its head at the tracker.
module wls_dispatch (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // stamped descriptor
  input  logic         stamp_valid,
  input  logic [2:0]   stamp_slice,
  input  logic [116:0] stamp_data,
  output logic         stamp_take,

  // spine bus and credits
  output logic [116:0] bus_data,
  output logic [7:0]   bus_valid,
  input  logic [7:0]   credit_return,

  // floor
  input  logic [19:0]  next_seq,
  input  logic         base_load,
  input  logic [19:0]  base_seq,
  output logic [19:0]  floor_seq
);

  // Floor length K. A descriptor is on the bus in cycle d and in the slice input register
  // in d+1 (columns 0 and 1) or d+2 (columns 2 and 3, behind the spine register). The
  // slice shows it in head_seq one cycle after its input register. The column's head
  // stage adds two registers (the slice heads, then the chain value) and the chain 3-c
  // more, so the head reaches the tracker in d+7 at worst (column 0). The floor counts the
  // descriptor in cycles d to d+K-1 and reaches the tracker two registers later, covering
  // it there up to d+K+1. K = 5 is the least that covers d+6, and we use 8 to leave 3
  // cycles of margin.
  localparam int FLOOR_CYCLES = 8;

  logic [3:0]              credits [8];
  logic [7:0]              credit_available;
  logic [7:0]              send;
  logic [FLOOR_CYCLES-1:0] recent;
  logic [3:0]              recent_count;
  logic                    bus_clk;

  // credits and head-of-line wait
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      credit_available[k] = (credits[k] != 4'd0);
    end
  end

  assign stamp_take = stamp_valid && credit_available[stamp_slice];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      send[k] = stamp_take && (stamp_slice == k[2:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        credits[k] <= 4'd8;
      end
      bus_valid <= 8'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        credits[k] <= credits[k] - {3'd0, send[k]} + {3'd0, credit_return[k]};
      end
      bus_valid <= send;
    end
  end

  // bus register
  wls_clock_gate u_bus_gate (
    .clk         (core_clk),
    .enable      (stamp_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (stamp_take) begin
      bus_data <= stamp_data;
    end
  end

  // floor
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      recent       <= '0;
      recent_count <= 4'd0;
      floor_seq    <= 20'd0;
    end else begin
      recent       <= {recent[FLOOR_CYCLES-2:0], stamp_take};
      recent_count <= recent_count + {3'd0, stamp_take} - {3'd0, recent[FLOOR_CYCLES-1]};
      if (base_load) begin
        floor_seq <= base_seq;
      end else begin
        floor_seq <= next_seq - {16'd0, recent_count};
      end
    end
  end

endmodule
