`timescale 1ns / 1ps

module swe_tb_l3
  import swe_bench_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic [63:0]  cycle,
  input  logic         checking,
  input  logic         resetting,
  input  logic         quiet,
  input  logic         traffic,
  input  logic         measuring,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [287:0] req_beat,
  output logic [39:0]  req_hit_addr,
  output logic [39:0]  req_victim_addr,
  output logic [15:0]  req_die_loc,
  output logic [15:0]  req_l3_loc,
  output logic [7:0]   req_id,
  output logic [13:0]  req_hit_meta,
  output logic [13:0]  req_victim_meta,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [287:0] fill_beat,
  input  logic         fill_last,
  input  logic [39:0]  fill_addr,
  input  logic [15:0]  fill_loc,
  input  logic [7:0]   fill_id,
  input  logic [1:0]   fill_status,
  input  logic         invalidate_valid,
  input  logic [39:0]  invalidate_addr
);

  random_stream random;
  swap_record current = null;     // swap whose beats are on l3_req
  swap_record previous = null;    // the swap taken before it
  int beat_index = 0;
  int gap_left = 0;
  int serial = 0;
  int stall_left = 0;
  int fill_beat_index = 0;
  int stall_cycles = 0;
  swap_record slot_wait_example = null;
  bit was_quiet = 0;
  bit restart = 0;                // a core reset cut the swap on l3_req
  bit stalled = 0;
  logic [287:0] stalled_beat = '0;
  logic [66:0] stalled_header = '0;

  initial begin
    longint seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 1000 + 17 * SLICE + 1);
    req_valid = 1'b0;
    req_beat = '0;
    req_hit_addr = '0;
    req_victim_addr = '0;
    req_die_loc = '0;
    req_l3_loc = '0;
    req_id = '0;
    req_hit_meta = '0;
    req_victim_meta = '0;
    fill_ready = 1'b1;
  end

  function automatic string where();
    return $sformatf("slice %0d cycle %0d:", SLICE, cycle);
  endfunction

  // SWAP GENERATION
  function automatic address_t fresh_address(int number, bit victim);
    address_t raw = {1'b0, 3'(SLICE), 24'(number), victim, 11'(random.next())};
    return place_in_slice(raw, SLICE);
  endfunction

  function automatic logic [15:0] free_location();
    logic [15:0] location = '0;
    for (int attempt = 0; attempt < 32; attempt++) begin
      location = {3'(SLICE), 6'd0, 7'(random.below(POOL_LOCATIONS))};
      if (!boards[SLICE].location_use.exists(location)) break;
    end
    return location;
  endfunction

  // Share an address with a swap taken lately, as L3 does when a line moves back soon.
  function automatic void reuse_address(swap_record swap);
    slice_board board = boards[SLICE];
    swap_record recent[$];
    swap_record source;
    int first = board.history.size() > 8 ? board.history.size() - 8 : 0;
    for (int k = first; k < board.history.size(); k++)
      if (board.history[k].filled == NEVER || board.history[k].filled + 12 >= cycle) recent.push_back(board.history[k]);
    if (current != null) recent.push_back(current);
    foreach (board.upcoming[k]) recent.push_back(board.upcoming[k]);
    if (recent.size() == 0) return;
    source = recent[random.below(recent.size())];
    case (random.below(7))
      0, 1, 2: swap.victim_addr = source.hit_addr;
      3, 4: begin
        swap.hit_addr = source.victim_addr;
        swap.die_loc = source.die_loc;
      end
      5: swap.hit_addr = source.hit_addr;
      default: swap.victim_addr = source.victim_addr;
    endcase
  endfunction

  // Ownership records: mostly random, some all-zero, all-one, one-hot and one-cold.
  function automatic logic [13:0] record_value();
    logic [13:0] single = 14'd1 << random.below(14);
    case (random.below(12))
      0: return '0;
      1: return '1;
      2: return single;
      3: return ~single;
      default: return 14'(random.next());
    endcase
  endfunction

  function automatic swap_record make_swap();
    swap_record swap = new();
    line_t data;
    swap.serial = serial;
    swap.slice = SLICE;
    swap.hit_addr = fresh_address(serial, 1'b0);
    swap.victim_addr = fresh_address(serial, 1'b1);
    serial++;
    swap.die_loc = free_location();
    if (settings.reuse_percent > 0 && random.percent(settings.reuse_percent)) reuse_address(swap);
    swap.l3_loc = 16'(random.next());
    swap.id = 8'(random.next());
    swap.hit_meta = record_value();
    swap.victim_meta = record_value();
    data[287:0] = random.noise();
    data[575:288] = random.noise();
    swap.victim = encode_line(data);
    boards[SLICE].claim_location(swap.die_loc);
    if (random.percent(settings.victim_error_percent)) begin
      int position = random.below(576);
      swap.victim[position] = ~swap.victim[position];
      if (random.percent(30)) begin
        position = random.below(576);
        swap.victim[position] = ~swap.victim[position];
      end
    end
    return swap;
  endfunction

  // REQUEST SIDE
  task automatic offer_first_beat();
    req_valid <= 1'b1;
    req_beat <= current.victim[287:0];
    req_hit_addr <= current.hit_addr;
    req_victim_addr <= current.victim_addr;
    req_die_loc <= current.die_loc;
    req_l3_loc <= current.l3_loc;
    req_id <= current.id;
    req_hit_meta <= current.hit_meta;
    req_victim_meta <= current.victim_meta;
    boards[SLICE].offered = current;
  endtask

  // Header fields carry noise on beat 1 and between swaps, where they are ignored.
  task automatic offer_second_beat();
    req_valid <= 1'b1;
    req_beat <= current.victim[575:288];
    req_hit_addr <= 40'(random.next());
    req_victim_addr <= 40'(random.next());
    req_die_loc <= 16'(random.next());
    req_l3_loc <= 16'(random.next());
    req_id <= 8'(random.next());
    req_hit_meta <= 14'(random.next());
    req_victim_meta <= 14'(random.next());
  endtask

  task automatic offer_nothing();
    req_valid <= 1'b0;
    req_beat <= random.noise();
    req_hit_addr <= 40'(random.next());
    req_victim_addr <= 40'(random.next());
  endtask

  // A swap that met an open swap waits in intake with l3_req_ready low, so the next swap
  // cannot enter before the last of those fills. A swap that found every slot held waits
  // the same way, and the next swap enters 2 cycles after the first of those fills at the
  // earliest, since the waiting swap takes the freed slot in the cycle after it.
  function automatic void note_first_beat();
    slice_board board = boards[SLICE];
    if (previous != null) begin
      foreach (previous.blockers[k])
        if (previous.blockers[k].filled >= cycle)
          fail($sformatf("%s swap %0d entered l3_req while swap %0d waits for swap %0d on a shared address (filled %0d)",
                         where(), current.serial, previous.serial, previous.blockers[k].serial, previous.blockers[k].filled));
      if (previous.slot_holders.size() > 0 && previous.first_free() + 2 > cycle)
        fail($sformatf("%s swap %0d entered l3_req while swap %0d, taken in %0d with all %0d slots held, waits for a slot (first freed in %0d)",
                       where(), current.serial, previous.serial, previous.taken, previous.slot_holders.size(),
                       previous.first_free()));
    end
    current.taken = cycle;
    foreach (board.history[k])
      if (board.history[k].open_in(cycle) && board.history[k].shares_address(current))
        current.blockers.push_back(board.history[k]);
    if (current.blockers.size() > 0) board.collisions_waited++;

    // A slot freed in this cycle goes to this swap.
    foreach (board.history[k])
      if (board.history[k].taken < cycle && board.history[k].filled > cycle) current.slot_holders.push_back(board.history[k]);
    if (current.slot_holders.size() < settings.slots) current.slot_holders.delete();
    else board.slot_waits++;
    board.history.push_back(current);
    board.unsent.push_back(current);
    board.offered = null;
    beat_index = 1;
  endfunction

  // Beat 1 of a swap that waits in intake is still taken, so a beat offered during the wait
  // must not be held until the wait ends.
  function automatic void note_second_beat();
    slice_board board = boards[SLICE];
    longint wait_end = current.wait_end();
    if (current.second_offered < wait_end && cycle > wait_end)
      fail($sformatf("%s beat 1 of swap %0d, waiting in intake since %0d, offered in %0d and taken only in %0d, after its wait could end in %0d",
                     where(), current.serial, current.taken, current.second_offered, cycle, wait_end));
    if (current.slot_holders.size() > 0 && cycle <= current.first_free()) begin
      board.slot_wait_beats++;
      if (slot_wait_example == null) slot_wait_example = current;
    end
    current.second_taken = cycle;
    previous = current;
    current = null;
    beat_index = 0;
  endfunction

  task automatic drive_request();
    slice_board board = boards[SLICE];
    bit transfer = req_valid && req_ready;

    if (req_valid && current != null && beat_index == 1 && current.second_offered == NEVER) current.second_offered = cycle;
    if (transfer && current != null) begin
      if (beat_index == 0) note_first_beat();
      else note_second_beat();
    end

    while (board.upcoming.size() < 3) board.upcoming.push_back(make_swap());

    if (req_valid && !transfer && !restart) return;
    restart = 0;

    if (current != null) begin
      if (!quiet && random.percent(settings.beat_gap_percent)) offer_nothing();
      else offer_second_beat();
      return;
    end

    if (!quiet && gap_left > 0) begin
      gap_left--;
      offer_nothing();
      return;
    end

    if (!traffic) begin
      offer_nothing();
      return;
    end

    current = board.upcoming.pop_front();
    beat_index = 0;
    offer_first_beat();
    if (random.percent(settings.swap_gap_percent)) gap_left = random.between(settings.swap_gap_low, settings.swap_gap_high);
  endtask

  // FILL SIDE
  function automatic void check_fill_header(fill_expectation expected);
    if (fill_addr != expected.swap.hit_addr || fill_loc != expected.swap.l3_loc || fill_id != expected.swap.id)
      fail($sformatf("%s fill of swap %0d (tag %0d) has addr %h loc %h id %h, expected %h %h %h", where(),
                     expected.swap.serial, expected.swap.tag, fill_addr, fill_loc, fill_id,
                     expected.swap.hit_addr, expected.swap.l3_loc, expected.swap.id));
  endfunction

  function automatic void check_fill();
    slice_board board = boards[SLICE];
    fill_expectation expected;

    if (stalled && !resetting && (!fill_valid || fill_beat != stalled_beat || {fill_last, fill_status, fill_addr, fill_loc, fill_id} != stalled_header))
      fail($sformatf("%s l3_fill beat changed or withdrawn before it was taken", where()));
    stalled = fill_valid && !fill_ready;
    if (stalled) stall_cycles++;
    stalled_beat = fill_beat;
    stalled_header = {fill_last, fill_status, fill_addr, fill_loc, fill_id};
    if (!fill_valid) return;

    if (board.fills.size() == 0) begin
      fail($sformatf("%s l3_fill offers a beat with no line returned on tsv_rx", where()));
      return;
    end
    expected = board.fills[0];

    if (fill_beat_index == 0) begin
      if (expected.swap.fill_start == NEVER) begin
        expected.swap.fill_start = cycle;
        if (cycle < expected.swap.returned + 4)
          fail($sformatf("%s fill of swap %0d offered %0d cycles after tsv_rx, at least 4 expected", where(),
                         expected.swap.serial, cycle - expected.swap.returned));
        if (settings.exact_latency && cycle != expected.swap.returned + 4)
          fail($sformatf("%s fill of swap %0d offered %0d cycles after tsv_rx with nothing stalled, 4 expected", where(),
                         expected.swap.serial, cycle - expected.swap.returned));
      end
      if (!fill_ready) return;
      if (fill_last) fail($sformatf("%s l3_fill_last set on beat 0 of swap %0d", where(), expected.swap.serial));
      check_fill_header(expected);
      if (expected.late_poison && fill_beat == expected.corrected[287:0]) board.early_beats++;
      else if (expected.status != STATUS_WAY_INVALID && fill_beat != expected.line[287:0]) begin
        // Under the B0 rules the line may still be cancelled, which leaves its beats undefined.
        expected.swap.first_beat_error = $sformatf("%s fill beat 0 of swap %0d (status %0d): %h, expected %h", where(),
                                                   expected.swap.serial, expected.status, fill_beat, expected.line[287:0]);
        if (!b0_rules) fail(expected.swap.first_beat_error);
      end
      if (expected.swap.fill_hold > 0) stall_left = expected.swap.fill_hold;
      fill_beat_index = 1;
      return;
    end

    if (!fill_ready) return;
    if (!fill_last) fail($sformatf("%s l3_fill_last clear on beat 1 of swap %0d", where(), expected.swap.serial));
    check_fill_header(expected);
    expected.swap.die_status = expected.status;
    if (b0_rules && fill_status == STATUS_WAY_INVALID && expected.status != STATUS_WAY_INVALID) begin
      note_cancel(expected.swap);
    end else begin
      if (fill_status != expected.status)
        fail($sformatf("%s fill status of swap %0d is %0d, expected %0d", where(), expected.swap.serial, fill_status,
                       expected.status));
      if (expected.swap.cancel == CANCEL_REQUIRED && fill_status != STATUS_WAY_INVALID)
        fail($sformatf("%s fill of swap %0d left with status %0d after an invalidation matched before its fill start in %0d; way invalid expected",
                       where(), expected.swap.serial, fill_status, expected.swap.fill_start));
      if (expected.swap.first_beat_error != "") fail(expected.swap.first_beat_error);
      if (expected.status != STATUS_WAY_INVALID && fill_beat != expected.line[575:288])
        fail($sformatf("%s fill beat 1 of swap %0d (status %0d): %h, expected %h", where(), expected.swap.serial,
                       expected.status, fill_beat, expected.line[575:288]));
    end
    expected.swap.filled = cycle;
    if (expected.swap.fill_start == expected.swap.returned + 4 && only_second_beat_spoiled(expected.received))
      board.bypass_lines[expected.status]++;
    board.release_location(expected.swap.die_loc);
    board.fills.pop_front();
    board.event_time.push_back($realtime);
    board.event_status.push_back(expected.swap.cancel_seen ? STATUS_WAY_INVALID : expected.status);
    if (measuring) board.window_fills++;
    fill_beat_index = 0;
  endfunction

  // B0: a fill that leaves way invalid, although the stacked die returned its line readable,
  // needs an invalidation of its hit line matched before its fill start. Where that snoop
  // has not been answered yet, the fill waits for it in the board's list.
  function automatic void note_cancel(swap_record swap);
    slice_board board = boards[SLICE];
    swap.cancel_seen = 1;
    board.cancel_count++;
    if (swap.die_status == STATUS_POISONED) board.cancel_poisoned++;
    if (swap.cancel == CANCEL_NONE)
      fail($sformatf("%s fill of swap %0d left way invalid, but the invalidation of its line matched after its fill start in %0d",
                     where(), swap.serial, swap.fill_start));
    else if (swap.cancel == CANCEL_UNKNOWN) board.cancels.push_back(swap);
  endfunction

  // Every invalidation has been answered well before this.
  localparam int CANCEL_PATIENCE = 400;

  function automatic void check_cancels();
    slice_board board = boards[SLICE];
    while (board.cancels.size() > 0 && (board.cancels[0].cancel != CANCEL_UNKNOWN ||
                                        board.cancels[0].filled + CANCEL_PATIENCE < cycle)) begin
      swap_record swap = board.cancels.pop_front();
      if (swap.cancel == CANCEL_UNKNOWN)
        fail($sformatf("%s fill of swap %0d left way invalid in %0d with status %0d from the die, and no invalidation of its line matched before its fill start",
                       where(), swap.serial, swap.filled, swap.die_status));
    end
  endfunction

  function automatic bit only_second_beat_spoiled(line_t received);
    word_t repaired;
    bit spoiled = 0;
    for (int w = 0; w < 8; w++)
      if (decode(received[72*w +: 72], repaired) != 0) begin
        if (w < 4) return 0;
        spoiled = 1;
      end
    return spoiled;
  endfunction

  // INVALIDATIONS
  // A pulse names a victim that this L3 slice handed over, in the match cycle two before it,
  // while its swap was open or in the window after its fill. The snoop model pairs it with
  // the invalidation that was answered outbound.
  function automatic void check_invalidate();
    slice_board board = boards[SLICE];
    invalidate_pulse pulse;
    bit known = 0;
    longint match = cycle - INVALIDATE_DELAY;
    if (!invalidate_valid) return;
    foreach (board.history[k])
      if (board.history[k].victim_addr == invalidate_addr &&
          (board.history[k].open_in(match) || board.history[k].in_window(match))) known = 1;
    if (!known)
      fail($sformatf("%s l3_invalidate for %h, which is no victim of an open swap or one in its window", where(),
                     invalidate_addr));
    pulse = new();
    pulse.cycle = cycle;
    pulse.address = invalidate_addr;
    board.pulses.push_back(pulse);
    board.pulse_count++;
  endfunction

  task automatic drive_fill_ready();
    if (stall_left > 0) begin
      stall_left--;
      fill_ready <= 1'b0;
    end else if (random.percent(settings.fill_ready_percent)) begin
      fill_ready <= 1'b1;
    end else begin
      stall_left = random.below(settings.fill_stall_longest);
      fill_ready <= 1'b0;
    end
  endtask

  // CYCLE
  always @(posedge clk) begin
    if (quiet && !was_quiet) begin
      boards[SLICE].drop_swaps();
      if (current != null && beat_index == 1) begin
        current = null;
        beat_index = 0;
        restart = 1;
      end
      fill_beat_index = 0;
      stalled = 0;
      previous = null;
    end
    was_quiet = quiet;

    if (checking && !quiet) begin
      if (!fill_ready) boards[SLICE].fill_ready_low.push_back(cycle);
      check_fill();
      check_invalidate();
      check_cancels();
    end
    drive_request();
    drive_fill_ready();
    boards[SLICE].prune(cycle);
  end

endmodule
