// AHB-Lite slave of the register block, on ahb_clk. ID and STATUS are answered here with no
// wait state, and a bad size, an unaligned or unmapped address or a write to a read-only
// register gets the two-cycle ERROR response. An access to a core register holds its address
// and write data, raises the request and keeps the bus in wait states until the synchronized
// acknowledge brings the core's answer, or ends with ERROR once the core is seen in reset.
module wls_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // No register takes write data above bit 19, so only those bits are held.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        core_active,
  output logic        request,
  input  logic        acknowledge,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic [19:0] held_wdata,
  input  logic [31:0] answer_data,
  input  logic        answer_error
);

  localparam logic [31:0] ID_VALUE = 32'h574C_5301;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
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

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    CAPTURE,
    WAIT_ANSWER
  } state_t;

  state_t      state;
  logic [9:0]  transfer_address;
  logic        transfer_write;
  logic [31:0] read_data;

  // Address phase
  logic        ready;
  logic        transfer_offered;
  logic        address_phase;
  logic [11:0] word_address;
  logic        fabric_register;
  logic        core_writable;
  logic        core_read_only;
  logic        bad_transfer;
  logic [31:0] fabric_value;

  assign ready = (state == IDLE) || (state == ERROR_SECOND);
  assign transfer_offered = ahb_hsel && ahb_hready && ((ahb_htrans == HTRANS_NONSEQ) || (ahb_htrans == HTRANS_SEQ));
  assign address_phase = ready && transfer_offered;
  assign word_address = {ahb_haddr[11:2], 2'b00};

  always_comb begin
    fabric_register = 1'b0;
    core_writable = 1'b0;
    core_read_only = 1'b0;
    case (word_address)
      ID_ADDRESS,
      STATUS_ADDRESS: fabric_register = 1'b1;
      SEAL_COUNT_ADDRESS,
      SEAL_TIMEOUT_ADDRESS,
      SEQ_BASE_ADDRESS,
      EPOCH_ADDRESS: core_writable = 1'b1;
      WATERMARK_ADDRESS,
      OPEN_SEGMENTS_ADDRESS,
      CNT_DESC_ADDRESS,
      CNT_MALFORMED_ADDRESS,
      CNT_RECORD_ADDRESS,
      CNT_SEGMENT_ADDRESS,
      CNT_ACK_GOOD_ADDRESS,
      CNT_ACK_NEG_ADDRESS,
      CNT_ACK_DROP_ADDRESS: core_read_only = 1'b1;
      default: ;
    endcase
  end

  assign bad_transfer = (ahb_hsize != HSIZE_WORD)
                     || (ahb_haddr[1:0] != 2'b00)
                     || !(fabric_register || core_writable || core_read_only)
                     || (ahb_hwrite && !core_writable);

  assign fabric_value = (word_address == ID_ADDRESS) ? ID_VALUE : {31'd0, !core_active};

  // Transfer control
  logic start_request;

  assign start_request = rst_n && (state == CAPTURE) && core_active && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Our reset ends up to two edges after the fabric's, so a master may offer a transfer
      // in its last cycles. That transfer gets the whole two-cycle ERROR instead of a silent
      // OKAY, even where the response runs past the end of our reset.
      if (state == ERROR_FIRST) begin
        state <= ERROR_SECOND;
      end else if (transfer_offered && (state != ERROR_SECOND)) begin
        state <= ERROR_FIRST;
      end else begin
        state <= IDLE;
      end
      request <= 1'b0;
      transfer_address <= '0;
      transfer_write <= 1'b0;
      read_data <= '0;
    end else begin
      read_data <= '0;
      case (state)
        IDLE,
        ERROR_SECOND: begin
          state <= IDLE;
          if (address_phase) begin
            if (bad_transfer || (!fabric_register && !core_active)) begin
              state <= ERROR_FIRST;
            end else if (fabric_register) begin
              read_data <= fabric_value;
            end else begin
              state <= CAPTURE;
              transfer_address <= ahb_haddr[11:2];
              transfer_write <= ahb_hwrite;
            end
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        // A new request waits here until the acknowledge of the previous one has fallen.
        CAPTURE: begin
          if (!core_active) begin
            state <= ERROR_FIRST;
          end else if (start_request) begin
            request <= 1'b1;
            state <= WAIT_ANSWER;
          end
        end

        // The acknowledge and the core reset come through synchronizers of equal depth, so
        // we answer in the order we see them. Acknowledge first: OKAY (or the core's ERROR),
        // even if the core has since entered reset and cleared what was written. Core reset
        // first, or both in the same cycle: ERROR, whether or not the core had performed the
        // access, and anything it wrote has been cleared by that reset.
        WAIT_ANSWER: begin
          if (!core_active) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
          end else if (acknowledge) begin
            request <= 1'b0;
            if (answer_error) begin
              state <= ERROR_FIRST;
            end else begin
              state <= IDLE;
              if (!transfer_write) begin
                read_data <= answer_data;
              end
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request data
  logic held_clk;

  wls_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (start_request),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= transfer_address;
    held_write <= transfer_write;
    held_wdata <= ahb_hwdata[19:0];
  end

  // Bus outputs. The reset gates them directly, so the bus sees an idle slave from the
  // moment reset asserts rather than from the next clock edge; only an ERROR response
  // already under way is carried through.
  assign ahb_hreadyout = ready || (!rst_n && (state != ERROR_FIRST));
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_SECOND);
  assign ahb_hrdata = read_data & {32{rst_n}};

endmodule
