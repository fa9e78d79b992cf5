// Core-domain registers, event counters and the answering side of the register handshake
module wls_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_active,
  input  logic        request,
  output logic        acknowledge,
  input  logic [9:0]  held_address,
  input  logic        held_write,
  input  logic [19:0] held_wdata,
  output logic [31:0] answer_data,
  output logic        answer_error,

  output logic [7:0]  seal_count,
  output logic [15:0] seal_timeout,
  output logic [3:0]  epoch,
  output logic        enabled,
  output logic        base_hold,
  output logic        base_load,
  output logic [19:0] base_seq,
  input  logic        idle,
  input  logic [19:0] wm_seq,
  input  logic [19:0] next_seq,
  input  logic [5:0]  open_count,

  input  logic        ev_desc,
  input  logic        ev_malformed,
  input  logic        ev_record,
  input  logic        ev_segment,
  input  logic        ev_ack_good,
  input  logic        ev_ack_neg,
  input  logic        ev_ack_drop
);

  localparam logic [11:0] SEAL_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] SEAL_TIMEOUT_ADDRESS = 12'h014;
  localparam logic [11:0] SEQ_BASE_ADDRESS = 12'h018;
  localparam logic [11:0] EPOCH_ADDRESS = 12'h01C;
  localparam logic [11:0] WATERMARK_ADDRESS = 12'h020;
  localparam logic [11:0] OPEN_SEGMENTS_ADDRESS = 12'h024;
  localparam logic [11:0] CNT_DESC_ADDRESS = 12'h040;
  localparam logic [11:0] CNT_MALFORMED_ADDRESS = 12'h044;
  localparam logic [11:0] CNT_RECORD_ADDRESS = 12'h048;
  localparam logic [11:0] CNT_SEGMENT_ADDRESS = 12'h04C;
  localparam logic [11:0] CNT_ACK_GOOD_ADDRESS = 12'h050;
  localparam logic [11:0] CNT_ACK_NEG_ADDRESS = 12'h054;
  localparam logic [11:0] CNT_ACK_DROP_ADDRESS = 12'h058;

  localparam logic [7:0] SEAL_COUNT_RESET = 8'd16;
  localparam logic [15:0] SEAL_TIMEOUT_RESET = 16'd1024;

  // We sample idle only in the last of eight hold cycles. A descriptor taken in the first
  // cycle of the hold must have reached the sequencer's state, and idle must have followed
  // it through its own register, before the sample.
  localparam logic [2:0] HOLD_LAST = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ANSWER,
    ACKNOWLEDGED,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] hold_count;

  // Event counters
  localparam int COUNTERS = 7;

  logic [COUNTERS-1:0] events;
  logic [31:0]         counter [COUNTERS];

  assign events = {ev_ack_drop, ev_ack_neg, ev_ack_good, ev_segment, ev_record, ev_malformed, ev_desc};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (events[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Access decode
  logic [11:0] address;
  logic        base_write;
  logic        take;
  logic        hold_done;
  logic [31:0] access_data;
  logic        access_error;

  assign address = {held_address, 2'b00};
  assign base_write = held_write && (address == SEQ_BASE_ADDRESS);
  assign take = ahb_active && (state == IDLE) && request;
  assign hold_done = ahb_active && (state == HOLD) && (hold_count == HOLD_LAST);

  always_comb begin
    access_data = '0;
    access_error = 1'b0;
    if (held_write) begin
      case (address)
        SEAL_COUNT_ADDRESS: access_error = (held_wdata[7:0] == 8'd0);
        SEAL_TIMEOUT_ADDRESS: access_error = (held_wdata[15:0] == 16'd0);
        SEQ_BASE_ADDRESS: access_error = !idle;
        // A new epoch while enabled would strand every sent segment, whose
        // acknowledgments then carry the old one, so it is taken only after reset.
        EPOCH_ADDRESS: access_error = enabled;
        default: access_error = 1'b1;
      endcase
    end else begin
      case (address)
        SEAL_COUNT_ADDRESS: access_data = {24'd0, seal_count};
        SEAL_TIMEOUT_ADDRESS: access_data = {16'd0, seal_timeout};
        SEQ_BASE_ADDRESS: access_data = {12'd0, next_seq};
        EPOCH_ADDRESS: access_data = {23'd0, enabled, 4'd0, epoch};
        WATERMARK_ADDRESS: access_data = {12'd0, wm_seq};
        OPEN_SEGMENTS_ADDRESS: access_data = {26'd0, open_count};
        CNT_DESC_ADDRESS: access_data = counter[0];
        CNT_MALFORMED_ADDRESS: access_data = counter[1];
        CNT_RECORD_ADDRESS: access_data = counter[2];
        CNT_SEGMENT_ADDRESS: access_data = counter[3];
        CNT_ACK_GOOD_ADDRESS: access_data = counter[4];
        CNT_ACK_NEG_ADDRESS: access_data = counter[5];
        CNT_ACK_DROP_ADDRESS: access_data = counter[6];
        default: access_error = 1'b1;
      endcase
    end
  end

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_count <= '0;
      acknowledge <= 1'b0;
      base_hold <= 1'b0;
      base_load <= 1'b0;
      base_seq <= '0;
    end else if (!ahb_active) begin
      state <= DRAIN;
      acknowledge <= 1'b0;
      base_hold <= 1'b0;
      base_load <= 1'b0;
    end else begin
      base_load <= 1'b0;
      case (state)
        IDLE: begin
          if (take && base_write) begin
            base_hold <= 1'b1;
            hold_count <= '0;
            state <= HOLD;
          end else if (take) begin
            state <= ANSWER;
          end
        end

        HOLD: begin
          hold_count <= hold_count + 3'd1;
          if (hold_done) begin
            state <= ANSWER;
            if (idle) begin
              base_load <= 1'b1;
              base_seq <= held_wdata[19:0];
            end
          end
        end

        ANSWER: begin
          acknowledge <= 1'b1;
          base_hold <= 1'b0;
          state <= ACKNOWLEDGED;
        end

        ACKNOWLEDGED: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        // After an AHB reset the request may still read high through the synchronizer, and
        // must not be taken as a new one.
        DRAIN: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Configuration
  logic perform_write;

  assign perform_write = rst_n && take && held_write && !base_write && !access_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seal_count <= SEAL_COUNT_RESET;
      seal_timeout <= SEAL_TIMEOUT_RESET;
      epoch <= '0;
      enabled <= 1'b0;
    end else if (perform_write) begin
      case (address)
        SEAL_COUNT_ADDRESS: seal_count <= held_wdata[7:0];
        SEAL_TIMEOUT_ADDRESS: seal_timeout <= held_wdata[15:0];
        EPOCH_ADDRESS: begin
          epoch <= held_wdata[3:0];
          enabled <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Held answer, captured one cycle before the acknowledge rises
  logic capture_answer;
  logic answer_clk;

  assign capture_answer = rst_n && ((take && !base_write) || hold_done);

  wls_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (capture_answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= access_data;
    answer_error <= access_error;
  end

endmodule
