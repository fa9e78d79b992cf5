// One merge point of the record chain along the spine, at column COLUMN. Each cycle it
// passes one record from the chain behind it or from one of the column's two return
// buffers to the next stage, while it holds a credit for that stage's buffer. Turns go
// round 2*COLUMN times to the chain, then once to each slice, so every slice gets an equal
// share at the east end. A turn whose source is empty passes on in the same order.
module wls_merge_stage #(
  parameter int COLUMN = 0
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // chain from the west, {slice, record}
  input  logic         through_valid,
  input  logic [139:0] through_data,
  output logic         through_pop,

  // return buffers of slices 2*COLUMN and 2*COLUMN+1
  input  logic         south_valid,
  input  logic [136:0] south_data,
  output logic         south_pop,
  input  logic         north_valid,
  input  logic [136:0] north_data,
  output logic         north_pop,

  // next stage
  output logic         east_valid,
  output logic [139:0] east_data,
  input  logic         east_credit
);

  localparam int TURNS = 2 * COLUMN + 2;
  localparam logic [2:0] SOUTH_SLICE = 3'(2 * COLUMN);
  localparam logic [2:0] NORTH_SLICE = 3'(2 * COLUMN + 1);

  logic [2:0] turn;
  logic [2:0] turn_next;
  logic [1:0] credits;
  logic [3:0] position;
  logic [2:0] candidate;
  logic       found;

  // turn order
  always_comb begin
    through_pop = 1'b0;
    south_pop   = 1'b0;
    north_pop   = 1'b0;
    turn_next   = turn;
    found       = 1'b0;
    position    = 4'd0;
    candidate   = 3'd0;
    for (int i = 0; i < TURNS; i++) begin
      position  = {1'b0, turn} + 4'(i);
      candidate = (position >= 4'(TURNS)) ? 3'(position - 4'(TURNS)) : 3'(position);
      if (!found && credits != 2'd0) begin
        if (candidate == 3'(2 * COLUMN)) begin
          if (south_valid) begin
            south_pop = 1'b1;
            found     = 1'b1;
          end
        end else if (candidate == 3'(2 * COLUMN + 1)) begin
          if (north_valid) begin
            north_pop = 1'b1;
            found     = 1'b1;
          end
        end else begin
          if (through_valid) begin
            through_pop = 1'b1;
            found       = 1'b1;
          end
        end
        if (found) begin
          turn_next = (candidate == 3'(TURNS - 1)) ? 3'd0 : candidate + 3'd1;
        end
      end
    end
  end

  // record to the next stage
  assign east_valid = through_pop || south_pop || north_pop;

  always_comb begin
    if (south_pop) begin
      east_data = {SOUTH_SLICE, south_data};
    end else if (north_pop) begin
      east_data = {NORTH_SLICE, north_data};
    end else begin
      east_data = through_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      turn    <= 3'd0;
      credits <= 2'd3;
    end else begin
      turn    <= turn_next;
      credits <= credits - {1'b0, east_valid} + {1'b0, east_credit};
    end
  end

endmodule
