`timescale 1ns / 1ps

package swe_bench_pkg;

  // SIZES AND CODES
  localparam int SLICES = 8;
  localparam int CREDITS = 12;
  localparam int FIXED_SHARE = 10;
  localparam int SNOOP_LATENCY = 11;
  localparam int MATCH_DELAY = 4;
  localparam int FILLED_WINDOW = 4;
  localparam int INVALIDATE_DELAY = 2;
  localparam int HELD_RESPONSE_DELAY = 8;   // own response cycle of a held answer, from its fill's last beat
  localparam int SNOOP_CREDITS = 12;        // router credits of each slice
  localparam int ORDER_ENTRIES = 32;        // merge order entries
  localparam int ROUTER_RESERVE = 2;        // the router's input register and the snoop that ready still lets in
  localparam int RECORD_FLOPS = 16;         // newest ownership records of a slice kept in flops
  localparam int OLD_READ_ALLOWANCE = 15;   // old-record reads in any W match cycles of a slice: at most W/2 + 15
  localparam int POOL_LOCATIONS = 128;
  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;

  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_POISONED = 2'd2;
  localparam logic [1:0] STATUS_WAY_INVALID = 2'd3;

  localparam logic [1:0] SNOOP_MISS = 2'd0;
  localparam logic [1:0] SNOOP_OUTBOUND = 2'd1;
  localparam logic [1:0] SNOOP_INBOUND = 2'd2;
  localparam logic [1:0] SNOOP_FILLED = 2'd3;

  localparam int COUNT_SWAPS = 0;
  localparam int COUNT_CORRECTED = 1;
  localparam int COUNT_UNCORRECTABLE = 2;

  localparam int SNOOP_RANDOM = 0;
  localparam int SNOOP_PRESSURE = 1;      // one slice's open swaps, one snoop a cycle
  localparam int SNOOP_QUEUE = 2;         // twelve snoops behind a held invalidation
  localparam int SNOOP_SWEEP = 3;         // invalidations around the fill start of every slot
  localparam int SNOOP_SCRIPT = 4;        // planned snoops of the review cases

  localparam int REVIEW_LINES = 1;        // invalidated victims and inbound lines, held fills
  localparam int REVIEW_LAST_MATCH = 2;   // last matchable cycle of a slot at full load
  localparam int REVIEW_HELD_WINDOW = 3;  // a line filled while the snoop waits behind a hold
  localparam int REVIEW_HIT_RATE = 4;     // every snoop hits an open line of one slice
  localparam int REVIEW_WAITING = 5;      // victims of swaps that wait in intake or just left it
  localparam int REVIEW_FULL_TABLE = 6;   // victims of swaps that wait for a free slot
  localparam int REVIEW_NEIGHBOUR = 7;    // lines in their window behind an invalidation of another holder
  localparam int REVIEW_AFTER_WINDOW = 8; // hit lines probed just after their window
  localparam int REVIEW_CANCEL = 9;       // B0: invalidations of inbound lines around their fill start
  localparam int REVIEW_CREDIT_WINDOW = 10; // snoops up to the router's reserve behind a hold, lines leaving their window
  localparam int REVIEW_FILL_EDGE = 11;   // invalidations matched one cycle before the fill's beat 0
  localparam int REVIEW_SLOT_HELD = 12;   // invalidations of the hit line of a swap waiting for a slot
  localparam int REVIEW_COLLISION_HELD = 13;  // invalidations of the hit line of a swap waiting on a collision

  localparam int PLAN_OPEN_FIRST = 1;
  localparam int PLAN_OPEN_AGAIN = 2;
  localparam int PLAN_WINDOW_FIRST = 3;
  localparam int PLAN_WINDOW_AGAIN = 4;
  localparam int PLAN_STARTED_FIRST = 5;
  localparam int PLAN_STARTED_AGAIN = 6;
  localparam int PLAN_STARTED_WINDOW = 7;
  localparam int PLAN_HELD_FIRST = 8;
  localparam int PLAN_HELD_BEHIND = 9;
  localparam int PLAN_LAST_MATCH = 10;
  localparam int PLAN_LAST_AFTER = 11;
  localparam int PLAN_HOLDER = 12;
  localparam int PLAN_FOLLOWER = 13;
  localparam int PLAN_WAITING_FIRST = 14;
  localparam int PLAN_WAITING_AGAIN = 15;
  localparam int PLAN_PREVIOUS = 16;
  localparam int PLAN_LEFT_FIRST = 17;
  localparam int PLAN_LEFT_AGAIN = 18;
  localparam int PLAN_NEIGHBOUR_FIRST = 19;
  localparam int PLAN_NEIGHBOUR_PROBE = 20;
  localparam int PLAN_SUCCESSOR_FIRST = 21;
  localparam int PLAN_SUCCESSOR_PROBE = 22;
  localparam int PLAN_AFTER_WINDOW = 23;
  localparam int PLAN_CANCEL_FIRST = 24;
  localparam int PLAN_CANCEL_AGAIN = 25;
  localparam int PLAN_CANCEL_WINDOW = 26;
  localparam int PLAN_FIRST_CYCLE = 27;
  localparam int PLAN_CREDIT_HOLDER = 28;
  localparam int PLAN_CREDIT_FILL = 29;
  localparam int PLAN_CREDIT_EDGE = 30;
  localparam int PLAN_CREDIT_WAIT = 31;
  localparam int PLAN_EDGE_HELD = 32;
  localparam int PLAN_EDGE_AGAIN = 33;
  localparam int PLAN_EDGE_VICTIM = 34;
  localparam int PLAN_SLOT_HELD = 35;
  localparam int PLAN_SLOT_AGAIN = 36;
  localparam int PLAN_SLOT_ALLOCATED = 37;
  localparam int PLAN_CREDIT_OTHER = 38;
  localparam int PLAN_COLLISION_HELD = 39;
  localparam int PLAN_COLLISION_VICTIM = 40;

  localparam int CANCEL_UNKNOWN = -1;
  localparam int CANCEL_NONE = 0;
  localparam int CANCEL_REQUIRED = 1;
  localparam int CANCEL_EITHER = 2;     // the answer fits match cycles on both sides of the fill start

  typedef logic [71:0] word_t;
  typedef logic [287:0] beat_t;
  typedef logic [575:0] line_t;
  typedef logic [39:0] address_t;

  // B0 RULES
  // An invalidation that finds an inbound line before its fill starts is answered at once,
  // and the fill leaves with status way invalid. Set by the B0 runs.
  bit b0_rules = 0;

  // MATCH AND RESPONSE RULES
  // Every snoop is matched exactly four cycles after it is taken, whatever stands ahead of it,
  // and every response leaves in the later of its own cycle and the cycle after the response
  // before it. Set by the runs that check them.
  bit exact_match = 0;
  bit response_rule = 0;

  // ERROR REPORTING
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s", message);
    if (error_count >= 25) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // Each model draws from its own stream so that a run repeats exactly for a given seed.
  class random_stream;
    local logic [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) ^ (64'(seed) << 29);
      if (state == '0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function beat_t noise();
      beat_t value;
      for (int k = 0; k < 5; k++) value[64*k +: 64] = next();
      return value;
    endfunction
  endclass

  // ECC
  function automatic logic [6:0] check_bits(logic [63:0] data);
    logic [6:0] check = '0;
    int index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index]) check ^= 7'(position);
        index++;
      end
    end
    return check;
  endfunction

  function automatic word_t encode(logic [63:0] data);
    logic [6:0] check = check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // Check bits of an uncorrectable word: c0 and c1 inverted, parity even.
  function automatic word_t poison(logic [63:0] data);
    logic [6:0] check = check_bits(data) ^ 7'b000_0011;
    return {^{check, data}, check, data};
  endfunction

  function automatic int floor_log2(int value);
    int result = 0;
    while ((value >> (result + 1)) != 0) result++;
    return result;
  endfunction

  // Outcome 0 clean, 1 corrected, 2 uncorrectable.
  function automatic int decode(word_t received, output word_t repaired);
    logic [6:0] syndrome = received[70:64] ^ check_bits(received[63:0]);
    logic parity = ^received;
    int position = int'(syndrome);
    int flip;
    repaired = received;
    if (syndrome == '0 && !parity) return 0;
    if (!parity) return 2;
    if (position > 71) return 2;
    if (position == 0) flip = 71;
    else if ((position & (position - 1)) == 0) flip = 64 + floor_log2(position);
    else flip = position - 2 - floor_log2(position);
    repaired[flip] = ~repaired[flip];
    return 1;
  endfunction

  function automatic line_t encode_line(line_t data_source);
    line_t line;
    for (int w = 0; w < 8; w++) line[72*w +: 72] = encode(data_source[64*w +: 64]);
    return line;
  endfunction

  // Fill status and delivered line for a line as the stacked die returned it. Beat 0 of a line
  // that only beat 1 poisons may leave before beat 1 is checked, so corrected also gives that
  // beat with each word corrected alone.
  function automatic logic [1:0] repair_line(line_t received, output line_t delivered, output line_t corrected,
                                             output bit first_beat_poisoned);
    int worst = 0;
    int outcome;
    word_t repaired;
    first_beat_poisoned = 0;
    for (int w = 0; w < 8; w++) begin
      outcome = decode(received[72*w +: 72], repaired);
      if (outcome > worst) worst = outcome;
      if (outcome == 2 && w < 4) first_beat_poisoned = 1;
      delivered[72*w +: 72] = repaired;
    end
    corrected = delivered;
    if (worst == 2) begin
      for (int w = 0; w < 8; w++) delivered[72*w +: 72] = poison(received[72*w +: 64]);
      return STATUS_POISONED;
    end
    return worst == 1 ? STATUS_CORRECTED : STATUS_CLEAN;
  endfunction

  // ADDRESSES
  function automatic int slice_of(address_t address);
    return int'(address[2:0] ^ address[5:3] ^ address[8:6]);
  endfunction

  function automatic address_t place_in_slice(address_t raw, int slice);
    address_t address = raw;
    address[2:0] = 3'(slice) ^ address[5:3] ^ address[8:6];
    return address;
  endfunction

  // SWAP RECORDS
  class swap_record;
    int serial;
    int slice;
    address_t hit_addr;
    address_t victim_addr;
    logic [13:0] hit_meta;
    logic [13:0] victim_meta;
    logic [15:0] die_loc;
    logic [15:0] l3_loc;
    logic [7:0] id;
    line_t victim;
    longint taken = NEVER;        // beat 0 taken on l3_req
    longint second_offered = NEVER;
    longint second_taken = NEVER;
    longint sent = NEVER;         // beat 0 on tsv_tx
    longint due = NEVER;          // cycle the stacked die means to return the line
    longint returned = NEVER;     // beat 0 on tsv_rx
    longint fill_start = NEVER;   // beat 0 first offered on l3_fill
    longint filled = NEVER;       // last fill beat taken
    int tag = -1;
    swap_record blockers[$];      // open swaps sharing an address when beat 0 was taken
    swap_record slot_holders[$];  // earlier swaps holding every slot when beat 0 was taken
    int die_latency = -1;         // a planned latency instead of a random one
    int fill_hold = 0;            // cycles that L3 holds back beat 1 of the fill
    longint hit_invalidated = NEVER;     // match cycle of the invalidation that set the bit
    longint victim_invalidated = NEVER;
    bit planned = 0;              // a review case has picked it
    int cancel = CANCEL_UNKNOWN;  // B0: what the invalidation of its hit line asks of the fill
    bit cancel_seen = 0;          // B0: its fill left way invalid although the die returned it readable
    logic [1:0] die_status = STATUS_CLEAN;
    string first_beat_error = ""; // B0: beat 0 differed, judged once the status is known
    swap_record next_on_slot = null;

    function bit open_in(longint cycle);
      return taken < cycle && filled >= cycle;
    endfunction

    function bit in_window(longint cycle);
      return filled < cycle && cycle <= filled + FILLED_WINDOW;
    endfunction

    function bit holds(address_t address);
      return hit_addr == address || victim_addr == address;
    endfunction

    // An invalidated line matches no snoop after the one that set its bit.
    function bit still_holds(address_t address);
      return hit_addr == address && hit_invalidated == NEVER || victim_addr == address && victim_invalidated == NEVER;
    endfunction

    function bit shares_address(swap_record other);
      return holds(other.hit_addr) || holds(other.victim_addr);
    endfunction

    // First fill among the swaps that held every slot when beat 0 was taken
    function longint first_free();
      longint result = NEVER;
      foreach (slot_holders[k]) if (slot_holders[k].filled < result) result = slot_holders[k].filled;
      return result;
    endfunction

    // Earliest end of its wait in intake, NEVER while that is not known
    function longint wait_end();
      longint result = 0;
      if (blockers.size() == 0 && slot_holders.size() == 0) return NEVER;
      if (slot_holders.size() > 0) result = first_free();
      foreach (blockers[k]) if (blockers[k].filled > result) result = blockers[k].filled;
      return result;
    endfunction
  endclass

  class fill_expectation;
    swap_record swap;
    logic [1:0] status;
    line_t line;
    line_t corrected;
    bit late_poison;              // poisoned by beat 1 alone
    line_t received;
  endclass

  class invalidate_pulse;
    longint cycle;
    address_t address;
  endclass

  class die_return;
    swap_record swap;
    logic [4:0] tag;
    line_t line;
    bit error;
    longint due;
  endclass

  class snoop_record;
    logic [7:0] tag;
    address_t address;
    bit invalidate;
    int slice;
    longint taken;
    bit uncontended = 0;
    bit alone = 0;                // nothing ahead in its slice, so it matches in taken + 4
    swap_record target = null;    // swept or planned line
    string purpose = "";
    int kind = 0;
    longint matched = NEVER;      // match cycle that the answer fits
    longint planned_at = NEVER;   // port cycle that its plan asked for
    swap_record source = null;    // swap whose line answered
  endclass

  class planned_snoop;
    longint at;                   // cycle in which the port should take it
    address_t address;
    bit invalidate;
    string purpose;
    int kind;
    swap_record target;
  endclass

  // PER-SLICE BOARD
  // Shared by the L3, stacked-die and snoop models of one slice.
  class slice_board;
    swap_record history[$];       // every swap taken since the last core reset
    swap_record unsent[$];        // taken, not yet seen on tsv_tx
    swap_record slot_owner[32];
    swap_record upcoming[$];      // generated, not yet offered
    swap_record offered;          // beat 0 on l3_req now
    fill_expectation fills[$];    // in tsv_rx order
    invalidate_pulse pulses[$];   // l3_invalidate pulses not yet paired with an answer
    realtime event_time[$];       // last fill beats taken
    logic [1:0] event_status[$];
    realtime reference_low[3];
    realtime reference_high[3];
    int window_fills;
    int collisions_waited;
    int slot_waits = 0;           // swaps whose beat 0 was taken with every slot held
    int slot_wait_beats = 0;      // their beat 1 taken while every slot was still held
    int pulse_count = 0;
    int early_beats = 0;          // beat 0 of a line that beat 1 poisons, left before the poison was known
    int bypass_lines [4] = '{0, 0, 0, 0};  // lines offered 4 cycles after tsv_rx with every error in beat 1
    int location_use [logic [15:0]];   // swaps generated and not yet filled, by stacked-die location
    swap_record cancels[$];       // B0: fills cancelled and not yet explained by an invalidation
    int cancel_count = 0;
    int cancel_poisoned = 0;      // cancelled fills of lines that the die returned poisoned
    realtime flag_low = 0;        // B0: last clear of the uncorrectable flag, earliest and latest
    realtime flag_high = 0;
    longint longest_send_wait;
    longint fill_ready_low[$];    // cycles with l3_fill_ready low

    function new();
      foreach (slot_owner[k]) slot_owner[k] = null;
      offered = null;
      window_fills = 0;
      collisions_waited = 0;
      longest_send_wait = 0;
      foreach (reference_low[k]) begin
        reference_low[k] = 0;
        reference_high[k] = 0;
      end
    endfunction

    function void drop_swaps();
      foreach (history[k]) if (history[k].filled == NEVER) release_location(history[k].die_loc);
      history.delete();
      unsent.delete();
      fills.delete();
      pulses.delete();
      cancels.delete();
      foreach (slot_owner[k]) slot_owner[k] = null;
    endfunction

    function void claim_location(logic [15:0] location);
      if (location_use.exists(location)) location_use[location]++;
      else location_use[location] = 1;
    endfunction

    function void release_location(logic [15:0] location);
      if (location_use.exists(location) && location_use[location] > 1) location_use[location]--;
      else location_use.delete(location);
    endfunction

    function void discard_upcoming();
      foreach (upcoming[k]) release_location(upcoming[k].die_loc);
      upcoming.delete();
    endfunction

    function int open_swaps();
      int count = 0;
      foreach (history[k]) if (history[k].filled == NEVER) count++;
      return count;
    endfunction

    // Keep what a late snoop response can still refer to.
    function void prune(longint cycle);
      while (history.size() > 0 && history[0].filled != NEVER && history[0].filled + 1000 < cycle)
        history.pop_front();
      while (fill_ready_low.size() > 0 && fill_ready_low[0] + 1000 < cycle) void'(fill_ready_low.pop_front());
    endfunction

    function bit idle();
      return open_swaps() == 0 && unsent.size() == 0 && fills.size() == 0 && offered == null;
    endfunction

    function bit counted(int kind, logic [1:0] status);
      if (kind == COUNT_SWAPS) return 1;
      if (kind == COUNT_CORRECTED) return status == STATUS_CORRECTED;
      return status == STATUS_POISONED;
    endfunction

    function int events_between(int kind, realtime later_than, realtime up_to);
      int count = 0;
      foreach (event_time[k])
        if (event_time[k] > later_than && event_time[k] <= up_to && counted(kind, event_status[k])) count++;
      return count;
    endfunction

    function void set_reference(int kind, realtime low, realtime high);
      reference_low[kind] = low;
      reference_high[kind] = high;
    endfunction
  endclass

  slice_board boards [SLICES];

  // RUN SETTINGS
  class bench_settings;
    int slots = 24;
    int die_latency_low = 37;
    int die_latency_high = 37;
    int credit_delay_low = 8;
    int credit_delay_high = 8;
    int fill_ready_percent = 100;
    int fill_stall_longest = 1;
    int swap_gap_percent = 0;
    int swap_gap_low = 0;
    int swap_gap_high = 0;
    int beat_gap_percent = 0;
    int reuse_percent = 0;
    int victim_error_percent = 0;
    bit [7:0] error_slices = 8'hFF;
    int single_percent = 0;
    int double_percent = 0;
    int triple_percent = 0;
    int rx_error_percent = 0;
    int snoop_percent = 100;
    int snoop_hit_every = 4;
    int snoop_invalidate_percent = 30;
    bit invalidate_inbound = 0;
    bit exact_latency = 0;
    int held_every = 0;
    int fill_start_percent = 0;
    int flush_ack_delay = 2;
    bit flush_noise = 0;
    int snoop_mode = SNOOP_RANDOM;
    int pressure_slice = 0;
    int pressure_hit_percent = 85;
    int error_beat = -1;          // beat that takes the injected errors, or either
    int review_case = 0;
    int first_cycle_slice = -1;   // B0: slice whose first swap after a core reset is invalidated at once
  endclass

  bench_settings settings;

  function automatic void make_boards();
    settings = new();
    foreach (boards[i]) boards[i] = new();
  endfunction

endpackage
