// Release tracker: acknowledgments offered around the transfer of their segment
`timescale 1ns/1ps

module wls_tracker_ack;

  localparam logic [3:0] EPOCH = 4'd6;

  // Clock, sealer and link sides
  logic              core_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              ack_valid = 1'b0;
  logic              ack_ready;
  logic [31:0]       ack_data = '0;
  logic              allocate = 1'b0;
  logic              seal = 1'b0;
  logic [4:0]        seal_id = '0;
  logic [19:0]       seal_lowest = '0;
  logic              transfer = 1'b0;
  logic [4:0]        transfer_id = '0;
  logic              free_valid;
  logic [4:0]        free_id;
  logic [7:0]        free_generation;
  logic [31:0]       sealed_entries;
  logic [31:0][19:0] lowest_seq;
  logic [5:0]        open_count;
  logic              ev_ack_good;
  logic              ev_ack_neg;
  logic              ev_ack_drop;

  always #0.5ns core_clk = !core_clk;

  wls_tracker dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .ack_valid       (ack_valid),
    .ack_ready       (ack_ready),
    .ack_data        (ack_data),
    .epoch           (EPOCH),
    .allocate        (allocate),
    .seal            (seal),
    .seal_id         (seal_id),
    .seal_lowest     (seal_lowest),
    .transfer        (transfer),
    .transfer_id     (transfer_id),
    .free_valid      (free_valid),
    .free_id         (free_id),
    .free_generation (free_generation),
    .sealed_entries  (sealed_entries),
    .lowest_seq      (lowest_seq),
    .open_count      (open_count),
    .ev_ack_good     (ev_ack_good),
    .ev_ack_neg      (ev_ack_neg),
    .ev_ack_drop     (ev_ack_drop)
  );

  // Segment under test and its generation. Segments 0 to 30 stay sent and unacknowledged
  // through the cases, so the one under test is the only free id and comes back at the
  // head of the free list with its new generation as soon as it is freed.
  localparam logic [4:0] SEGMENT = 5'd31;

  string      case_name = "reset";
  logic [7:0] generation = '0;

  // Inputs change after the falling edge, outputs are read there
  task automatic step();
    @(negedge core_clk);
    allocate  = 1'b0;
    seal      = 1'b0;
    transfer  = 1'b0;
    ack_valid = 1'b0;
  endtask

  task automatic fail(input string text);
    $error("tracker: %s: %s", case_name, text);
    $fatal(1, "tracker: FAIL");
  endtask

  // Bits 31:18 are ignored by the tracker, so they carry a pattern here
  function automatic logic [31:0] ack_word(input logic [4:0] id, input logic [7:0] ack_generation,
                                           input logic negative);
    return {14'h2A5B, negative, EPOCH, ack_generation, id};
  endfunction

  task automatic offer(input logic [4:0] id, input logic [7:0] ack_generation, input logic negative);
    if (ack_ready !== 1'b1) fail("ack_ready low out of reset");
    ack_valid = 1'b1;
    ack_data  = ack_word(id, ack_generation, negative);
  endtask

  // Checks on the outputs
  task automatic expect_events(input logic good, input logic negative, input logic drop);
    if (ev_ack_good !== good || ev_ack_neg !== negative || ev_ack_drop !== drop) begin
      fail($sformatf("ev_ack_good %b ev_ack_neg %b ev_ack_drop %b, expected %b %b %b",
                     ev_ack_good, ev_ack_neg, ev_ack_drop, good, negative, drop));
    end
  endtask

  // Open: allocated and off the free list, filling (not sealed) or queued or sent (sealed)
  task automatic expect_open(input logic sealed);
    if (open_count !== 6'd32 || free_valid !== 1'b0 || sealed_entries !== {sealed, 31'h7FFF_FFFF}) begin
      fail($sformatf("segment %0d not open (sealed %b): open_count %0d free_valid %b sealed_entries %08h",
                     SEGMENT, sealed, open_count, free_valid, sealed_entries));
    end
  endtask

  // Free: back on the free list, at its head, with the generation given
  task automatic expect_free();
    if (open_count !== 6'd31 || free_valid !== 1'b1 || free_id !== SEGMENT
        || free_generation !== generation || sealed_entries !== 32'h7FFF_FFFF) begin
      fail($sformatf("segment %0d not free with generation %02h: open_count %0d free_valid %b free_id %0d free_generation %02h sealed_entries %08h",
                     SEGMENT, generation, open_count, free_valid, free_id, free_generation, sealed_entries));
    end
  endtask

  // Allocate, seal and queue the segment under test, as the sealer does
  task automatic open_segment(input logic [19:0] lowest);
    expect_free();
    allocate = 1'b1;
    step();
    expect_open(1'b0);

    seal        = 1'b1;
    seal_id     = SEGMENT;
    seal_lowest = lowest;
    step();
    expect_open(1'b1);
    if (lowest_seq[SEGMENT] !== lowest) begin
      fail($sformatf("lowest_seq %05h after the seal, expected %05h", lowest_seq[SEGMENT], lowest));
    end

    // descriptor waits a cycle in the link queue
    step();
    expect_open(1'b1);
    expect_events(1'b0, 1'b0, 1'b0);
  endtask

  task automatic send_segment();
    transfer    = 1'b1;
    transfer_id = SEGMENT;
  endtask

  // The tracker registers an acknowledgment and checks it a cycle later, so its event
  // and the table change show two edges after the cycle in which it is offered
  task automatic take_good();
    offer(SEGMENT, generation, 1'b0);
    step();
    expect_events(1'b0, 1'b0, 1'b0);
    step();
    expect_events(1'b1, 1'b0, 1'b0);
    generation++;
    expect_free();
  endtask

  int good_count;

  initial begin
    // Reset
    repeat (4) step();
    if (ack_ready !== 1'b0) fail("ack_ready high in reset");
    if (open_count !== 6'd0 || free_valid !== 1'b1 || free_id !== 5'd0 || free_generation !== 8'd0
        || sealed_entries !== 32'd0) begin
      fail("table not empty after reset");
    end
    expect_events(1'b0, 1'b0, 1'b0);
    rst_n = 1'b1;
    step();
    if (ack_ready !== 1'b1) fail("ack_ready low after reset");

    // Segments 0 to 30 sent and left unacknowledged
    case_name = "fill";
    for (int id = 0; id < 31; id++) begin
      if (free_valid !== 1'b1 || free_id !== 5'(id) || free_generation !== 8'd0 || open_count !== 6'(id)) begin
        fail($sformatf("free list head %b:%0d:%02h with %0d open, expected segment %0d", free_valid,
                       free_id, free_generation, open_count, id));
      end
      allocate = 1'b1;
      step();
      seal        = 1'b1;
      seal_id     = 5'(id);
      seal_lowest = 20'h00100 + 20'(id);
      step();
      transfer    = 1'b1;
      transfer_id = 5'(id);
      step();
    end
    expect_free();
    expect_events(1'b0, 1'b0, 1'b0);

    // Offered in the cycle of the transfer: the segment is sent when the check is made,
    // so the acknowledgment is good. A duplicate right behind it finds the segment free.
    case_name = "acknowledgment in the transfer cycle";
    open_segment(20'h00200);
    send_segment();
    offer(SEGMENT, generation, 1'b0);
    step();
    expect_events(1'b0, 1'b0, 1'b0);
    expect_open(1'b1);
    offer(SEGMENT, generation, 1'b0);
    step();
    expect_events(1'b1, 1'b0, 1'b0);
    generation++;
    expect_free();
    step();
    expect_events(1'b0, 1'b0, 1'b1);
    expect_free();
    step();
    expect_events(1'b0, 1'b0, 1'b0);
    $display("tracker: %s: taken as good, generation now %02h, duplicate dropped", case_name, generation);

    // One cycle before the transfer: checked while the segment is still queued
    case_name = "acknowledgment one cycle before the transfer";
    open_segment(20'h00201);
    offer(SEGMENT, generation, 1'b0);
    step();
    expect_events(1'b0, 1'b0, 1'b0);
    send_segment();
    step();
    expect_events(1'b0, 1'b0, 1'b1);
    expect_open(1'b1);
    step();
    expect_events(1'b0, 1'b0, 1'b0);
    expect_open(1'b1);

    // the previous generation is stale while the segment is sent again
    offer(SEGMENT, generation - 8'd1, 1'b0);
    step();
    step();
    expect_events(1'b0, 1'b0, 1'b1);
    expect_open(1'b1);
    step();
    take_good();
    $display("tracker: %s: dropped as early, stale generation dropped, later one good, generation now %02h",
             case_name, generation);

    // One cycle after the transfer
    case_name = "acknowledgment one cycle after the transfer";
    open_segment(20'h00202);
    send_segment();
    step();
    expect_open(1'b1);
    take_good();
    $display("tracker: %s: taken as good, generation now %02h", case_name, generation);

    // Negative in the cycle of the transfer: counted, and the segment stays sent
    case_name = "negative acknowledgment in the transfer cycle";
    open_segment(20'h00203);
    send_segment();
    offer(SEGMENT, generation, 1'b1);
    step();
    expect_events(1'b0, 1'b0, 1'b0);
    step();
    expect_events(1'b0, 1'b1, 1'b0);
    expect_open(1'b1);
    step();
    expect_events(1'b0, 1'b0, 1'b0);
    expect_open(1'b1);
    take_good();
    $display("tracker: %s: counted as negative, segment kept, later one good, generation now %02h",
             case_name, generation);

    // Acknowledge segments 0 to 30 back to back
    case_name = "drain";
    good_count = 0;
    for (int k = 0; k < 33; k++) begin
      if (k < 31) offer(5'(k), 8'd0, 1'b0);
      step();
      if (ev_ack_neg !== 1'b0 || ev_ack_drop !== 1'b0) fail("acknowledgment not taken");
      if (ev_ack_good === 1'b1) good_count++;
    end
    if (good_count != 31 || open_count !== 6'd0 || sealed_entries !== 32'd0 || free_valid !== 1'b1) begin
      fail($sformatf("%0d good, open_count %0d sealed_entries %08h", good_count, open_count, sealed_entries));
    end

    $display("tracker: PASS");
    $finish;
  end

endmodule
