// Release watermark against the frozen unit of release 1.0.2, cycle by cycle
`timescale 1ns/1ps

module wls_watermark_compare;

  localparam logic [19:0] WINDOW_LAST = 20'h1FFFF;
  localparam int          PENDING = 6;
  localparam int          HISTORY = 8;

  // Clock, inputs and both watermarks
  logic              core_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [31:0]       sealed_entries = '0;
  logic [31:0][19:0] lowest_seq = '0;
  logic              filling = 1'b0;
  logic [19:0]       filling_lowest = '0;
  logic              head_valid = 1'b0;
  logic [19:0]       head_seq = '0;
  logic [19:0]       floor_seq = '0;
  logic              base_load = 1'b0;
  logic [19:0]       base_seq = '0;
  logic [19:0]       wm_seq;
  logic [19:0]       frozen_wm_seq;

  always #0.5ns core_clk = !core_clk;

  wls_watermark dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .sealed_entries (sealed_entries),
    .lowest_seq     (lowest_seq),
    .filling        (filling),
    .filling_lowest (filling_lowest),
    .head_valid     (head_valid),
    .head_seq       (head_seq),
    .floor_seq      (floor_seq),
    .base_load      (base_load),
    .base_seq       (base_seq),
    .wm_seq         (wm_seq)
  );

  wls_watermark_frozen frozen (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .sealed_entries (sealed_entries),
    .lowest_seq     (lowest_seq),
    .filling        (filling),
    .filling_lowest (filling_lowest),
    .head_valid     (head_valid),
    .head_seq       (head_seq),
    .floor_seq      (floor_seq),
    .base_load      (base_load),
    .base_seq       (base_seq),
    .wm_seq         (frozen_wm_seq)
  );

  // Random helpers
  function automatic int unsigned pick(input int unsigned count);
    return (count == 0) ? 0 : $urandom % count;
  endfunction

  function automatic bit chance(input int unsigned per_mille);
    return ($urandom % 1000) < per_mille;
  endfunction

  function automatic logic [19:0] garbage();
    return 20'($urandom);
  endfunction

  // Offsets from the watermark
  function automatic logic [19:0] offset(input logic [19:0] value);
    return value - wm_seq;
  endfunction

  function automatic logic [19:0] at_offset(input logic [19:0] low, input logic [19:0] high);
    return wm_seq + low + 20'(pick(32'(high - low) + 1));
  endfunction

  // Input history for the mismatch report
  typedef struct {
    longint      cycle;
    string       phase;
    logic        rst_n;
    logic        base_load;
    logic [19:0] base_seq;
    logic [19:0] wm_seq;
    logic [31:0] sealed_entries;
    logic [19:0] lowest_seq [32];
    logic        filling;
    logic [19:0] filling_lowest;
    logic        head_valid;
    logic [19:0] head_seq;
    logic [19:0] floor_seq;
  } inputs_t;

  inputs_t history [HISTORY];

  function automatic string describe(input inputs_t entry);
    string text;
    text = $sformatf("  cycle %0d (%s): rst_n %b base_load %b base %05h | wm %05h floor %05h head %b:%05h filling %b:%05h sealed %08h",
                     entry.cycle, entry.phase, entry.rst_n, entry.base_load, entry.base_seq, entry.wm_seq,
                     entry.floor_seq, entry.head_valid, entry.head_seq, entry.filling, entry.filling_lowest,
                     entry.sealed_entries);
    for (int i = 0; i < 32; i++) begin
      text = {text, $sformatf(" %0d:%05h", i, entry.lowest_seq[i])};
    end
    return text;
  endfunction

  // Run state
  int unsigned seed = 1;
  longint      cycle = 0;
  string       phase = "start";
  logic [19:0] pending_minimum [PENDING];
  logic        pending_valid [PENDING];
  int          normal_run = 0;
  int          since_base = 1000;
  bit          model_ready = 1'b0;
  logic [19:0] previous_input_minimum = '0;
  bit          previous_normal = 1'b0;
  bit          previous_reset = 1'b0;

  // Counts
  longint count_cycles = 0;
  longint count_phase_cycles [string];
  longint count_phase_advance [string];
  int     count_phase_wraps [string];
  string  phases [8] = '{"start", "progress", "window", "empty", "straddle", "base", "reset", "mixed"};
  longint count_advance = 0;
  int     count_progress_wraps = 0;
  int     count_large_steps = 0;
  int     count_window_steps = 0;
  int     largest_step = 0;
  int     largest_input_step = 0;
  int     count_straddle = 0;
  int     count_floor_only = 0;
  int     count_head_floor_only = 0;
  int     count_base = 0;
  int     count_base_full = 0;
  int     count_base_back = 0;
  int     count_base_close = 0;
  int     count_base_top = 0;
  int     count_base_quarter = 0;
  int     count_base_random = 0;
  int     count_base_wrap = 0;
  int     count_tie_minimum = 0;
  int     count_tie_table = 0;
  int     count_tie_head = 0;
  int     count_tie_floor = 0;
  int     count_low_edge = 0;
  int     count_high_edge = 0;
  int     count_resets = 0;
  int     longest_reset = 0;
  int     count_after_reset = 0;
  int     count_all_sealed = 0;
  int     count_no_sealed = 0;
  int     count_some_sealed = 0;
  int     count_filling_head [4] = '{0, 0, 0, 0};

  // Compare and watermark steps
  task automatic compare();
    if (wm_seq !== frozen_wm_seq) begin
      $display("watermark: inputs of the last %0d cycles, oldest first", HISTORY);
      for (int k = HISTORY - 1; k >= 0; k--) begin
        if (history[k].phase != "") begin
          $display("%s", describe(history[k]));
        end
      end
      $error("watermark: mismatch at cycle %0d in phase %s: wls_watermark %05h, wls_watermark_frozen %05h (seed %0d)",
             cycle, phase, wm_seq, frozen_wm_seq, seed);
      $fatal(1, "watermark: FAIL at cycle %0d", cycle);
    end
  endtask

  task automatic track_step(input logic [19:0] previous_wm);
    logic [19:0] advance;
    advance = wm_seq - previous_wm;
    if (rst_n && !base_load && advance != 0) begin
      count_advance += advance;
      count_phase_advance[phase] += advance;
      if (advance > largest_step) largest_step = advance;
      if (advance >= 20'h10000) count_large_steps++;
      if (advance == WINDOW_LAST) count_window_steps++;
      if (wm_seq < previous_wm) begin
        count_progress_wraps++;
        count_phase_wraps[phase]++;
      end
    end
  endtask

  // Snapshot bookkeeping: the least input of each cycle still on its way to the watermark
  function automatic logic [19:0] input_minimum();
    logic [19:0] least;
    least = offset(floor_seq);
    if (head_valid && offset(head_seq) < least) least = offset(head_seq);
    if (filling && offset(filling_lowest) < least) least = offset(filling_lowest);
    for (int i = 0; i < 32; i++) begin
      if (sealed_entries[i] && offset(lowest_seq[i]) < least) least = offset(lowest_seq[i]);
    end
    return wm_seq + least;
  endfunction

  // New values that persist must not lie below a candidate still in the pipeline
  function automatic logic [19:0] safe_low();
    logic [19:0] highest;
    highest = '0;
    for (int k = 0; k < PENDING; k++) begin
      if (pending_valid[k] && offset(pending_minimum[k]) <= WINDOW_LAST
          && offset(pending_minimum[k]) > highest) begin
        highest = offset(pending_minimum[k]);
      end
    end
    return wm_seq + highest;
  endfunction

  // Window check of the stimulus and counts
  task automatic check_and_count();
    logic [19:0] least;
    logic [19:0] table_least;
    int          at_least;
    int          table_at_least;
    int          sealed_count;
    bit          wrapped;
    bit          unwrapped;
    bit          low_edge;
    bit          high_edge;
    bit          head_tie;
    logic [19:0] other_least;

    if (!rst_n || base_load) return;
    if (previous_reset) count_after_reset++;

    if (offset(floor_seq) > WINDOW_LAST
        || (head_valid && offset(head_seq) > WINDOW_LAST)
        || (filling && offset(filling_lowest) > WINDOW_LAST)) begin
      $fatal(1, "watermark: stimulus outside the window at cycle %0d in phase %s: wm %05h floor %05h head %b:%05h filling %b:%05h",
             cycle, phase, wm_seq, floor_seq, head_valid, head_seq, filling, filling_lowest);
    end
    for (int i = 0; i < 32; i++) begin
      if (sealed_entries[i] && offset(lowest_seq[i]) > WINDOW_LAST) begin
        $fatal(1, "watermark: stimulus entry %0d at %05h outside the window of %05h at cycle %0d in phase %s",
               i, lowest_seq[i], wm_seq, cycle, phase);
      end
    end

    // least input, table least and ties
    least = offset(input_minimum());
    table_least = WINDOW_LAST + 1;
    sealed_count = 0;
    for (int i = 0; i < 32; i++) begin
      if (sealed_entries[i]) begin
        sealed_count++;
        if (offset(lowest_seq[i]) < table_least) table_least = offset(lowest_seq[i]);
      end
    end
    at_least = (offset(floor_seq) == least) + (head_valid && offset(head_seq) == least)
             + (filling && offset(filling_lowest) == least);
    table_at_least = 0;
    head_tie = head_valid && filling && filling_lowest == head_seq;
    for (int i = 0; i < 32; i++) begin
      if (sealed_entries[i] && offset(lowest_seq[i]) == least) at_least++;
      if (sealed_entries[i] && offset(lowest_seq[i]) == table_least) table_at_least++;
      if (sealed_entries[i] && head_valid && lowest_seq[i] == head_seq) head_tie = 1'b1;
    end
    if (at_least >= 2) count_tie_minimum++;
    if (table_at_least >= 2) count_tie_table++;
    if (head_tie) count_tie_head++;

    other_least = WINDOW_LAST + 1;
    if (head_valid) other_least = offset(head_seq);
    if (filling && offset(filling_lowest) < other_least) other_least = offset(filling_lowest);
    if (table_least < other_least) other_least = table_least;
    if (offset(floor_seq) == other_least) count_tie_floor++;

    // edges of the window and the wrap
    wrapped = floor_seq < wm_seq;
    unwrapped = floor_seq >= wm_seq;
    low_edge = offset(floor_seq) == 0;
    high_edge = offset(floor_seq) == WINDOW_LAST;
    if (head_valid) begin
      wrapped |= head_seq < wm_seq;
      unwrapped |= head_seq >= wm_seq;
      low_edge |= offset(head_seq) == 0;
      high_edge |= offset(head_seq) == WINDOW_LAST;
    end
    if (filling) begin
      wrapped |= filling_lowest < wm_seq;
      unwrapped |= filling_lowest >= wm_seq;
      low_edge |= offset(filling_lowest) == 0;
      high_edge |= offset(filling_lowest) == WINDOW_LAST;
    end
    for (int i = 0; i < 32; i++) begin
      if (sealed_entries[i]) begin
        wrapped |= lowest_seq[i] < wm_seq;
        unwrapped |= lowest_seq[i] >= wm_seq;
        low_edge |= offset(lowest_seq[i]) == 0;
        high_edge |= offset(lowest_seq[i]) == WINDOW_LAST;
      end
    end
    if (wrapped && unwrapped) count_straddle++;
    if (low_edge) count_low_edge++;
    if (high_edge) count_high_edge++;

    // valid bits
    if (sealed_count == 0 && !filling) begin
      if (head_valid) count_head_floor_only++;
      else count_floor_only++;
    end
    if (sealed_count == 32) count_all_sealed++;
    else if (sealed_count == 0) count_no_sealed++;
    else count_some_sealed++;
    count_filling_head[{filling, head_valid}]++;

    // least input step between consecutive cycles
    if (previous_normal && 20'(wm_seq + least - previous_input_minimum) <= WINDOW_LAST
        && 20'(wm_seq + least - previous_input_minimum) > largest_input_step) begin
      largest_input_step = 20'(wm_seq + least - previous_input_minimum);
    end
  endtask

  // One cycle with the inputs as they stand
  task automatic step();
    logic [19:0] previous_wm;
    logic        normal;

    check_and_count();
    normal = rst_n && !base_load;

    // pending snapshots; a reset or base load empties the pipeline
    for (int k = PENDING - 1; k > 0; k--) begin
      pending_minimum[k] = pending_minimum[k - 1];
      pending_valid[k] = pending_valid[k - 1] && normal;
    end
    pending_minimum[0] = normal ? input_minimum() : '0;
    pending_valid[0] = normal;
    if (!normal) model_ready = 1'b0;
    if (normal) previous_input_minimum = input_minimum();
    previous_normal = normal;
    previous_reset = !rst_n;

    if (base_load && rst_n) begin
      count_base++;
      if (normal_run >= 6) count_base_full++;
      if (since_base == 0) count_base_back++;
      else if (since_base <= 5) count_base_close++;
    end
    since_base = (base_load && rst_n) ? 0 : since_base + 1;
    normal_run = normal ? normal_run + 1 : 0;

    for (int k = HISTORY - 1; k > 0; k--) history[k] = history[k - 1];
    history[0].cycle = cycle + 1;
    history[0].phase = phase;
    history[0].rst_n = rst_n;
    history[0].base_load = base_load;
    history[0].base_seq = base_seq;
    history[0].wm_seq = wm_seq;
    history[0].sealed_entries = sealed_entries;
    for (int i = 0; i < 32; i++) history[0].lowest_seq[i] = lowest_seq[i];
    history[0].filling = filling;
    history[0].filling_lowest = filling_lowest;
    history[0].head_valid = head_valid;
    history[0].head_seq = head_seq;
    history[0].floor_seq = floor_seq;

    previous_wm = wm_seq;
    @(posedge core_clk);
    cycle++;
    count_cycles++;
    count_phase_cycles[phase]++;
    @(negedge core_clk);
    compare();
    track_step(previous_wm);
  endtask

  // Free inputs, for reset and base load cycles
  task automatic drive_free();
    sealed_entries = $urandom;
    for (int i = 0; i < 32; i++) lowest_seq[i] = garbage();
    filling = 1'($urandom);
    filling_lowest = garbage();
    head_valid = 1'($urandom);
    head_seq = garbage();
    floor_seq = garbage();
  endtask

  // Values of empty inputs
  task automatic scramble_empty();
    for (int i = 0; i < 32; i++) begin
      if (!sealed_entries[i]) lowest_seq[i] = garbage();
    end
    if (!filling) filling_lowest = garbage();
    if (!head_valid) head_seq = garbage();
  endtask

  // --------------------------------------------------------------------------
  // Progress model: numbers are stamped at the top, segments open, seal into the table
  // and are acknowledged, the head and the floor rise. Every value that appears is at
  // or above every candidate still in the pipeline, so the set stays in the window.
  logic [19:0] top_seq;
  int unsigned stamp_most;
  int unsigned ack_rate;
  int unsigned oldest_rate;
  int unsigned seal_rate;
  int unsigned open_rate;
  int unsigned head_rate;
  int unsigned floor_rate;
  int unsigned fill_rate;

  task automatic model_regime();
    int unsigned stamps [5] = '{0, 4, 64, 512, 4096};
    int unsigned acks [5] = '{0, 5, 30, 150, 600};
    int unsigned oldest [3] = '{0, 300, 950};
    stamp_most = stamps[pick(5)];
    ack_rate = acks[pick(5)];
    oldest_rate = oldest[pick(3)];
    seal_rate = 50 + pick(900);
    open_rate = 50 + pick(900);
    head_rate = pick(1000);
    floor_rate = pick(1001);
    fill_rate = pick(1001);
  endtask

  // a value between low and high, both in the window, as low when high is below it
  function automatic logic [19:0] between(input logic [19:0] low, input logic [19:0] high);
    if (offset(high) < offset(low)) return low;
    return low + 20'(pick(32'(offset(high) - offset(low)) + 1));
  endfunction

  function automatic logic [19:0] new_value(input logic [19:0] low);
    int unsigned choice;
    int unsigned entry;
    choice = pick(100);
    entry = pick(32);
    if (choice < 15) return low;
    if (choice < 30 && offset(floor_seq) >= offset(low)) return floor_seq;
    if (choice < 40 && head_valid && offset(head_seq) >= offset(low)) return head_seq;
    if (choice < 50 && sealed_entries[entry] && offset(lowest_seq[entry]) >= offset(low)) return lowest_seq[entry];
    if (choice < 60) return top_seq;
    return between(low, top_seq);
  endfunction

  task automatic model_seed();
    logic [19:0] low;
    low = safe_low();
    top_seq = between(low, low + 20'(pick(8192)));
    if (offset(top_seq) > WINDOW_LAST) top_seq = wm_seq + WINDOW_LAST;
    floor_seq = between(low, top_seq);
    fill_rate = pick(1001);
    for (int i = 0; i < 32; i++) begin
      sealed_entries[i] = chance(fill_rate);
      lowest_seq[i] = between(low, top_seq);
    end
    filling = chance(500);
    filling_lowest = between(low, top_seq);
    head_valid = chance(500);
    head_seq = between(low, top_seq);
    scramble_empty();
    model_regime();
    model_ready = 1'b1;
  endtask

  task automatic model_step();
    logic [19:0] low;
    logic [19:0] room;
    logic [19:0] stamped;
    int          oldest;
    int          slot;

    if (!model_ready) begin
      model_seed();
      return;
    end
    low = safe_low();
    if (offset(top_seq) < offset(low)) top_seq = low;

    // stamping
    room = WINDOW_LAST - offset(top_seq);
    stamped = 20'(pick(stamp_most + 1));
    top_seq += (stamped < room) ? stamped : room;

    // floor
    if (chance(floor_rate)) floor_seq = between(floor_seq, top_seq);

    // acknowledgments, the oldest first or any
    if (chance(oldest_rate)) begin
      oldest = -1;
      for (int i = 0; i < 32; i++) begin
        if (sealed_entries[i] && (oldest < 0 || offset(lowest_seq[i]) < offset(lowest_seq[oldest]))) oldest = i;
      end
      if (oldest >= 0) sealed_entries[oldest] = 1'b0;
    end
    for (int i = 0; i < 32; i++) begin
      if (sealed_entries[i] && chance(ack_rate)) sealed_entries[i] = 1'b0;
    end

    // seal into a free entry, in the same cycle
    if (filling && chance(seal_rate)) begin
      slot = pick(32);
      for (int k = 0; k < 32 && filling; k++) begin
        if (!sealed_entries[(slot + k) % 32]) begin
          sealed_entries[(slot + k) % 32] = 1'b1;
          lowest_seq[(slot + k) % 32] = filling_lowest;
          filling = 1'b0;
        end
      end
    end
    if (!filling && chance(open_rate)) begin
      filling_lowest = new_value(low);
      filling = 1'b1;
    end

    // entries sealed straight into the table, for dense tables
    if (chance(fill_rate / 4)) begin
      slot = pick(32);
      if (!sealed_entries[slot]) begin
        lowest_seq[slot] = new_value(low);
        sealed_entries[slot] = 1'b1;
      end
    end

    // head
    if (head_valid) begin
      if (chance(head_rate / 8)) head_valid = 1'b0;
      else if (chance(head_rate)) head_seq = between(head_seq, offset(floor_seq) >= offset(head_seq) ? floor_seq : top_seq);
    end else if (chance(head_rate)) begin
      head_seq = new_value(low);
      head_valid = 1'b1;
    end

    scramble_empty();
  endtask

  // Every input held while the top climbs to the edge of the window, then released at once
  task automatic model_stall_and_release();
    if (!model_ready) model_step();
    repeat (20 + pick(20)) begin
      top_seq += (offset(top_seq) + 8192 <= WINDOW_LAST) ? 20'd8192 : WINDOW_LAST - offset(top_seq);
      scramble_empty();
      step();
    end
    sealed_entries = '0;
    head_valid = 1'b0;
    filling = 1'b1;
    filling_lowest = top_seq;
    floor_seq = top_seq;
    scramble_empty();
    step();
  endtask

  task automatic run_model(input int cycles);
    int left;
    left = cycles;
    while (left > 0) begin
      if (chance(2)) begin
        model_stall_and_release();
        left -= 40;
      end else begin
        if (chance(3)) model_regime();
        model_step();
        step();
        left--;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Free inputs in the window, drawn again in every cycle
  task automatic window_step(input int value_mode, input int mask_mode);
    logic [19:0] anchors [3];
    int          anchor_count;
    logic [19:0] centre;

    case (mask_mode)
      0: sealed_entries = '0;
      1: sealed_entries = '1;
      2: sealed_entries = $urandom & $urandom & $urandom;
      3: sealed_entries = $urandom;
      4: sealed_entries = $urandom | $urandom | $urandom;
      5: sealed_entries = 32'd1 << pick(32);
      default: sealed_entries = '0;
    endcase
    filling = (mask_mode == 0) ? 1'b0 : (mask_mode == 1) ? 1'b1 : 1'($urandom);
    head_valid = (mask_mode == 0) ? 1'b0 : (mask_mode == 1) ? 1'b1 : 1'($urandom);

    anchor_count = 1 + pick(3);
    centre = 20'(pick(32'(WINDOW_LAST) + 1));
    for (int a = 0; a < 3; a++) begin
      anchors[a] = chance(500) ? at_offset(0, WINDOW_LAST) : (chance(500) ? wm_seq : wm_seq + WINDOW_LAST);
    end

    for (int i = 0; i < 35; i++) begin
      logic [19:0] value;
      case (value_mode)
        1: value = chance(800) ? (chance(500) ? wm_seq : wm_seq + WINDOW_LAST) : at_offset(0, WINDOW_LAST);
        2: value = anchors[pick(anchor_count)];
        3: value = at_offset(0, 15);
        4: value = at_offset(WINDOW_LAST - 15, WINDOW_LAST);
        5: value = at_offset(centre, (centre < WINDOW_LAST - 255) ? centre + 255 : WINDOW_LAST);
        default: value = at_offset(0, WINDOW_LAST);
      endcase
      if (i < 32) lowest_seq[i] = value;
      else if (i == 32) filling_lowest = value;
      else if (i == 33) head_seq = value;
      else floor_seq = value;
    end

    // ties made on purpose: the floor at the least value, a segment at the head
    if (value_mode == 2 && chance(500)) floor_seq = input_minimum();
    if (value_mode == 2 && head_valid && chance(500)) begin
      if (chance(500)) filling_lowest = head_seq;
      else lowest_seq[pick(32)] = head_seq;
    end

    scramble_empty();
    model_ready = 1'b0;
  endtask

  task automatic run_window(input int cycles);
    int value_mode;
    int mask_mode;
    int run;
    int left;
    left = cycles;
    while (left > 0) begin
      value_mode = pick(6);
      mask_mode = pick(7);
      run = 1 + pick(40);
      for (int k = 0; k < run && left > 0; k++) begin
        window_step(value_mode, mask_mode);
        step();
        left--;
      end
      if (chance(100)) begin
        window_jump();
        left -= 16;
      end
    end
  endtask

  // Least value from the watermark to the top of the window in one step
  task automatic window_jump();
    logic [19:0] target;
    repeat (8) begin
      window_step(0, pick(7));
      for (int i = 0; i < 32; i++) lowest_seq[i] = wm_seq;
      filling_lowest = wm_seq;
      head_seq = wm_seq;
      floor_seq = wm_seq;
      scramble_empty();
      step();
    end
    target = wm_seq + WINDOW_LAST;
    repeat (8) begin
      window_step(0, pick(7));
      for (int i = 0; i < 32; i++) lowest_seq[i] = target;
      filling_lowest = target;
      head_seq = target;
      floor_seq = target;
      scramble_empty();
      step();
    end
  endtask

  // --------------------------------------------------------------------------
  // Table emptied: the floor alone, or the head and the floor
  task automatic run_empty(input int cycles);
    bit with_head;
    bit random_values;
    int run;
    int left;
    left = cycles;
    while (left > 0) begin
      with_head = 1'($urandom);
      random_values = 1'($urandom);
      run = 1 + pick(200);
      for (int k = 0; k < run && left > 0; k++) begin
        if (random_values) begin
          window_step(pick(6), 0);
          if (with_head) begin
            head_valid = 1'b1;
            head_seq = at_offset(0, WINDOW_LAST);
          end
        end else begin
          model_step();
          sealed_entries = '0;
          filling = 1'b0;
          if (!with_head) head_valid = 1'b0;
          else if (!head_valid) begin
            head_seq = new_value(safe_low());
            head_valid = 1'b1;
          end
          scramble_empty();
        end
        step();
        left--;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Base loads and resets
  function automatic logic [19:0] base_value(input int kind);
    case (kind)
      0: begin
        count_base_top++;
        return 20'hFFFFF - 20'(pick(256));
      end
      1: begin
        count_base_quarter++;
        return {2'(pick(4)), 18'd0} + 20'(pick(256)) - 20'd128;
      end
      2: begin
        count_base_wrap++;
        return 20'hFFFFF - 20'(pick(32'(WINDOW_LAST) + 1));
      end
      default: begin
        count_base_random++;
        return garbage();
      end
    endcase
  endfunction

  task automatic base_loads(input int length, input int kind);
    repeat (length) begin
      base_load = 1'b1;
      base_seq = base_value(kind);
      drive_free();
      step();
    end
    base_load = 1'b0;
    base_seq = garbage();
  endtask

  // The tracker's reset lasts at least two cycles (sixteen at the minimum length). The
  // frozen unit needs two, because its copies of the watermark load it and have no reset.
  task automatic core_reset(input int length);
    count_resets++;
    if (length > longest_reset) longest_reset = length;
    rst_n = 1'b0;
    repeat (length) begin
      drive_free();
      base_load = 1'b0;
      step();
    end
    rst_n = 1'b1;
  endtask

  // Traffic of any kind for a few cycles
  task automatic traffic(input int cycles);
    case (pick(3))
      0: run_window(cycles);
      1: run_empty(cycles);
      default: run_model(cycles);
    endcase
  endtask

  task automatic run_bases(input int cycles);
    longint stop;
    int     gap;
    stop = count_cycles + cycles;
    while (count_cycles < stop) begin
      gap = chance(300) ? 1 + pick(5) : 6 + pick(60);
      traffic(gap);
      base_loads(chance(300) ? 2 + pick(3) : 1, pick(4));
    end
  endtask

  task automatic run_resets(input int cycles);
    longint stop;
    stop = count_cycles + cycles;
    while (count_cycles < stop) begin
      if (chance(300)) base_loads(1, pick(4));
      traffic(1 + pick(120));
      core_reset(2 + pick(19));
    end
  endtask

  task automatic run_straddle(input int cycles);
    longint stop;
    stop = count_cycles + cycles;
    while (count_cycles < stop) begin
      base_loads(1, 2);
      do traffic(1 + pick(40)); while (wm_seq >= 20'h80000 && count_cycles < stop);
    end
  endtask

  task automatic run_mixed(input int cycles);
    longint stop;
    stop = count_cycles + cycles;
    while (count_cycles < stop) begin
      case (pick(10))
        0: base_loads(1 + pick(3), pick(4));
        1: core_reset(2 + pick(19));
        default: traffic(1 + pick(200));
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int k = 0; k < PENDING; k++) pending_valid[k] = 1'b0;

    @(negedge core_clk);
    core_reset(8);

    phase = "progress";
    run_model(100000);

    phase = "window";
    run_window(50000);

    phase = "empty";
    run_empty(20000);

    phase = "straddle";
    run_straddle(30000);

    phase = "base";
    run_bases(40000);

    phase = "reset";
    run_resets(40000);

    phase = "mixed";
    run_mixed(40000);

    $display("watermark: PASS seed %0d, %0d cycles with equal watermarks, advance of %0d by progress with %0d wraps of 2^20",
             seed, count_cycles, count_advance, count_progress_wraps);
    foreach (phases[k]) begin
      $display("watermark:   phase %s: %0d cycles, advance of %0d by progress with %0d wraps",
               phases[k], count_phase_cycles[phases[k]], count_phase_advance[phases[k]], count_phase_wraps[phases[k]]);
    end
    $display("watermark:   steps of the watermark: largest %05h, %0d of 2^16 or more, %0d of 2^17 - 1; largest step of the least input %05h",
             largest_step, count_large_steps, count_window_steps, largest_input_step);
    $display("watermark:   cycles with inputs across 0xFFFFF to 0x00000: %0d", count_straddle);
    $display("watermark:   cycles with an input at the watermark %0d, at the watermark + 2^17 - 1 %0d",
             count_low_edge, count_high_edge);
    $display("watermark:   empty table: floor only %0d cycles, head and floor only %0d cycles",
             count_floor_only, count_head_floor_only);
    $display("watermark:   sealed entries all %0d, none %0d, some %0d cycles; filling/head 00 %0d, 01 %0d, 10 %0d, 11 %0d",
             count_all_sealed, count_no_sealed, count_some_sealed,
             count_filling_head[0], count_filling_head[1], count_filling_head[2], count_filling_head[3]);
    $display("watermark:   ties: least value held twice or more %0d, table least twice or more %0d, segment equal to the head %0d, floor equal to the least of the others %0d",
             count_tie_minimum, count_tie_table, count_tie_head, count_tie_floor);
    $display("watermark:   base loads %0d: with the pipeline full %0d, back to back %0d, 1 to 5 cycles apart %0d; bases near 0xFFFFF %0d, near a multiple of 2^18 %0d, less than 2^17 below the wrap %0d, random %0d",
             count_base, count_base_full, count_base_back, count_base_close,
             count_base_top, count_base_quarter, count_base_wrap, count_base_random);
    $display("watermark:   resets %0d, longest %0d cycles, first cycles after a reset with inputs in the window %0d",
             count_resets, longest_reset, count_after_reset);
    $finish;
  end

endmodule
