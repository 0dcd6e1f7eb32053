`timescale 1ns / 1ps

module swe_tb_snoop
  import swe_bench_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] cycle,
  input  logic        checking,
  input  logic        resetting,
  input  logic        quiet,
  input  logic        traffic,
  input  logic        measuring,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [39:0] req_addr,
  output logic        req_op,
  output logic [7:0]  req_tag,
  input  logic        rsp_valid,
  input  logic [7:0]  rsp_tag,
  input  logic [1:0]  rsp_state,
  input  logic [13:0] rsp_meta
);

  localparam int SETTLE = 40;       // cycles after any back-pressure or hold before a snoop counts as uncontended
  localparam int HOLDER_LATENCY = 70;
  localparam int FOLLOWER_LATENCY = 8;

  random_stream random;
  snoop_record outstanding[$];
  longint generated = 0;
  logic [7:0] next_tag = '0;
  int stream_left = 0;
  address_t stream_address = '0;
  longint last_disturbance = 0;
  longint last_boundary = 0;

  // STATISTICS
  int taken_count = 0;
  int answers [4];
  int held_answers = 0;
  int held_after_allocation = 0;
  int backpressure_cycles = 0;
  int most_in_flight = 0;
  int window_taken = 0;
  int window_uncontended = 0;
  int window_longest_uncontended = 0;
  int longest_held = 0;
  int latencies [16];             // responses by cycles from the port, 11 to 25 and above
  longint window_first = NEVER;
  longint window_last = NEVER;
  int after_fill [8];             // uncontended matches by cycles after the line's last fill beat
  int after_taking [8];           // uncontended matches by cycles after the swap's beat 0
  int around_fill_start [5];      // invalidations with nothing ahead, by match less fill start, from -2
  int strict_answers = 0;         // answers checked against the match cycle taken + 4
  int sweep_bins [SLICES][32][3]; // swept invalidations by slot and match less fill start, from -1
  int queue_rounds = 0;
  int queue_invalidations = 0;    // invalidations behind a held one, on lines not yet returned
  int pressure_taken = 0;
  localparam int YOUNG_RECORDS = 10;
  int pressure_turn = 0;
  int young_reads [YOUNG_RECORDS];  // pressure snoops of the k-th newest swap taken, while it was open
  longint slice_clear [SLICES];   // latest final match of an answered snoop, at most its response less 7

  // DIRECTED STATE
  swap_record offered_target = null;
  address_t queue_addresses[$];
  bit queue_ops[$];
  int queue_slice = 0;
  int queue_tries = 0;
  bit queue_followers [address_t];  // lines of the queued invalidations
  int queue_held = 0;               // queued invalidations answered through their own wait
  int slice_taken [SLICES];         // snoops taken for each slice since the last flush
  int queue_position [SLICES];      // queue entry, as snoops modulo 12, for the next round's hold
  bit queue_covered [SLICES][12];

  // REVIEW CASES
  planned_snoop script[$];
  bit reserved [longint];           // port cycles that planned snoops take
  longint slice_busy [SLICES];      // no new plan on the slice up to this cycle
  int plan_count = 0;
  int plan_slice = 0;
  int plan_variant [4] = '{0, 0, 0, 0};  // plans made of each kind
  planned_snoop offered_plan = null;
  int held_window_misses = 0;       // answered miss while L3 holds a line it took after its lookup
  int open_victims = 0;             // invalidations answered outbound on a victim already sent
  int open_victims_again = 0;       // later snoops of that victim while its swap is open
  int window_victims [FILLED_WINDOW + 2];  // invalidations answered outbound, by match less last fill beat
  int window_victims_again = 0;
  int started_fills = 0;            // invalidations answered inbound at once, the fill started
  int started_fills_again = 0;      // later snoops of that line before the fill ends
  int started_fills_window = 0;     // and in the window after it
  int held_fills = 0;               // held invalidations answered filled
  int held_fills_behind = 0;        // snoops of that line behind it, answered miss within the window
  int last_match [2];               // snoops in the last cycle of a line's slot, of its window
  swap_record last_match_swaps[$];
  longint last_match_cycles[$];
  int hit_rate_taken = 0;
  int hit_rate_hits = 0;
  int waiting_victims = 0;          // invalidations answered by the victim of a swap waiting in intake
  int waiting_victims_again = 0;    // later snoops of it while the swap still waits
  int previous_victims = 0;         // victims of the swap allocated before it, answered outbound after that
  int previous_slots [SLICES][32];  // those victims by slot, probed with the table full through the invalidation
  int left_victims_again = 0;       // second snoops of a victim whose swap was the last to leave intake
  int neighbour_probes [2] = '{0, 0};  // lines answered in their window behind another line's invalidation, hit and victim
  int successor_first = 0;         // invalidations of a filled line answered by a newer swap's victim
  int successor_probes = 0;        // later probes of that line answered by the filled line
  int cancel_variant = 0;
  int cancel_taken = 0;             // B0: planned invalidations of inbound lines taken
  int cancel_first [5];             // answered inbound at once: early in the slot, 2 and 1 before the fill start, at it, after it
  int cancel_again [2];             // second snoops before the fill ends answered miss, fill kept and cancelled
  int cancel_window [2];            // the same in the window after the fill
  int first_cycle_cancels = 0;      // invalidations taken beside the first swap after a core reset, answered inbound
  bit first_cycle_offered = 0;
  longint credit_busy = 0;          // no credit round starts before this cycle
  int credit_rounds = 0;            // held invalidations of those rounds answered through the hold
  int credit_fills_left = 0;        // snoops of the held slice answered by lines that left their window before the response
  int credit_edges [2] = '{0, 0};   // taken as ready falls, held slice and another, answered by such lines
  int credit_waits = 0;             // offered as ready fell and taken only once responses left again
  int edge_holds = 0;               // held invalidations matched one cycle before beat 0 of a fill that ended two after
  int edge_holds_earliest = 0;      // of them, answered in the fill's last beat plus 8
  int edge_again = 0;               // invalidations behind them, in the fill's first cycle, answered miss
  swap_record slot_followups[$];    // swaps whose hit line was invalidated while they waited for a slot
  int slot_holds = 0;               // those invalidations held until the swap's own fill
  int slot_again = 0;               // second snoops of the line while the swap waits, answered miss
  int slot_allocated = 0;           // snoops of the line after the swap took its slot, answered miss
  int collision_holds = 0;          // invalidations of a swap waiting on a collision, held until its own fill
  int held_bound_checked = 0;       // held answers checked against the bound on their wait
  longint held_longest_wait = 0;    // of them, longest fill less match cycle, less cycles with l3_fill_ready low

  // RULE CHECKS
  bit released = 0;                 // out of core reset at the last edge as well
  int ready_rule_cycles = 0;        // cycles checked against the ready rule
  int ready_rule_low = 0;           // of them, cycles in which the rule keeps ready low
  longint last_response = -1;       // cycle of the last response since the last core reset
  int response_rule_checked = 0;
  int response_rule_held = 0;       // held answers among them
  int response_rule_queued = 0;     // responses that left after their own cycle, behind the one before
  longint old_read_plan [SLICES][$];  // match cycles of generated snoops that may read an old record
  longint old_read_seen [SLICES][$];  // match cycles of answers that read an old record, or may have
  int old_reads_refused = 0;        // hits that the generator dropped to keep the bound

  initial begin
    longint seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 1000 + 555);
    foreach (answers[k]) answers[k] = 0;
    foreach (young_reads[k]) young_reads[k] = 0;
    foreach (after_fill[k]) after_fill[k] = 0;
    foreach (after_taking[k]) after_taking[k] = 0;
    foreach (around_fill_start[k]) around_fill_start[k] = 0;
    foreach (latencies[k]) latencies[k] = 0;
    foreach (sweep_bins[i, s, k]) sweep_bins[i][s][k] = 0;
    foreach (slice_clear[i]) slice_clear[i] = 0;
    foreach (slice_busy[i]) slice_busy[i] = 0;
    foreach (slice_taken[i]) slice_taken[i] = 0;
    foreach (queue_position[i]) queue_position[i] = 0;
    foreach (queue_covered[i, k]) queue_covered[i][k] = 0;
    foreach (window_victims[k]) window_victims[k] = 0;
    foreach (last_match[k]) last_match[k] = 0;
    foreach (previous_slots[i, s]) previous_slots[i][s] = 0;
    foreach (cancel_first[k]) cancel_first[k] = 0;
    foreach (cancel_again[k]) cancel_again[k] = 0;
    foreach (cancel_window[k]) cancel_window[k] = 0;
    req_valid = 1'b0;
    req_addr = '0;
    req_op = 1'b0;
    req_tag = '0;
  end

  function automatic string where();
    return $sformatf("cycle %0d:", cycle);
  endfunction

  // TARGETS
  // In collision runs half the hits go to lines whose fill is due or just ended, and half to
  // swaps about to be taken or just taken, where the slice hands a line over.
  function automatic bit pick_hit(output address_t address, output bit invalidate);
    int slice = random.below(SLICES);
    slice_board board = boards[slice];
    swap_record candidates[$];
    swap_record ending[$];
    swap_record starting[$];
    swap_record target;
    bit near_fill = 0;
    int first = board.history.size() > 64 ? board.history.size() - 64 : 0;

    address = '0;
    invalidate = 0;
    for (int k = first; k < board.history.size(); k++) begin
      swap_record swap = board.history[k];
      if (swap.filled == NEVER || swap.filled + 6 >= cycle) candidates.push_back(swap);
      if (swap.returned != NEVER && (swap.filled == NEVER || swap.filled + 1 >= cycle)) ending.push_back(swap);
      if (swap.taken + 3 >= cycle) starting.push_back(swap);
    end
    if (board.offered != null) begin
      candidates.push_back(board.offered);
      starting.push_back(board.offered);
    end
    for (int k = 0; k < 2 && k < board.upcoming.size(); k++) begin
      candidates.push_back(board.upcoming[k]);
      starting.push_back(board.upcoming[k]);
    end
    if (settings.reuse_percent > 0) begin
      near_fill = ending.size() > 0 && (starting.size() == 0 || random.percent(50));
      if (near_fill) candidates = ending;
      else if (starting.size() > 0) candidates = starting;
    end
    if (candidates.size() == 0) return 0;

    target = candidates[random.below(candidates.size())];
    if (random.percent(near_fill ? 25 : 50)) begin
      address = target.victim_addr;
      invalidate = random.percent(settings.snoop_invalidate_percent);
    end else begin
      address = target.hit_addr;
      invalidate = settings.invalidate_inbound && random.percent(settings.snoop_invalidate_percent);
    end
    if (may_read_old(board, target)) begin
      if (!old_read_room(slice, cycle + 1 + MATCH_DELAY)) begin
        old_reads_refused++;
        return 0;
      end
      old_read_plan[slice].push_back(cycle + 1 + MATCH_DELAY);
    end
    return 1;
  endfunction

  // OLD-RECORD READS
  // A snoop offered now is matched five cycles later at the earliest, and up to three more swaps
  // of the slice can be taken by then, so only its 13 newest swaps surely keep their records in
  // flops for it.
  function automatic bit may_read_old(slice_board board, swap_record target);
    int newer = 0;
    bit found = 0;
    foreach (board.history[k]) begin
      if (found) newer++;
      if (board.history[k] == target) found = 1;
    end
    return found && newer + 3 >= RECORD_FLOPS;
  endfunction

  // Room for one more such read in the match cycle given, with every window that ends there
  // kept within W/2 + 15
  function automatic bit old_read_room(int slice, longint match);
    int count = 1;
    while (old_read_plan[slice].size() > 0 && old_read_plan[slice][0] + 4096 < match) void'(old_read_plan[slice].pop_front());
    for (int k = old_read_plan[slice].size() - 1; k >= 0; k--) begin
      count++;
      if (count > int'(match - old_read_plan[slice][k] + 1) / 2 + OLD_READ_ALLOWANCE) return 0;
    end
    return 1;
  endfunction

  // An answer from a slot or a filled line reads an old record when 16 or more swaps of the
  // slice were taken after its own and before the match. One of them may still wait in intake
  // without a slot, so this counts one case too many, never one too few.
  function automatic void note_old_read(snoop_record snoop, logic [1:0] state);
    slice_board board = boards[snoop.slice];
    longint match = snoop.taken + MATCH_DELAY;
    int newer = 0;
    if (state == SNOOP_MISS || snoop.source == null) return;
    foreach (board.history[k])
      if (board.history[k].taken > snoop.source.taken && board.history[k].taken < match) newer++;
    if (newer >= RECORD_FLOPS) old_read_seen[snoop.slice].push_back(match);
  endfunction

  // Most old-record reads in any window of a slice's match cycles, less half its length
  function automatic int old_read_peak();
    int peak = 0;
    foreach (old_read_seen[i])
      for (int first = 0; first < old_read_seen[i].size(); first++)
        for (int last = first; last < old_read_seen[i].size(); last++) begin
          int excess = last - first + 1 - int'(old_read_seen[i][last] - old_read_seen[i][first] + 1) / 2;
          if (excess > peak) peak = excess;
        end
    return peak;
  endfunction

  function automatic int old_read_count();
    int count = 0;
    foreach (old_read_seen[i]) count += old_read_seen[i].size();
    return count;
  endfunction

  // A run of invalidations on the hit line of a swap two places back in the L3 queue, so
  // that one of them matches in the cycle after allocation and waits for the fill.
  function automatic bit start_stream();
    int slice = random.below(SLICES);
    if (boards[slice].upcoming.size() < 2) return 0;
    stream_address = boards[slice].upcoming[1].hit_addr;
    stream_left = 9;
    return 1;
  endfunction

  // An invalidation on a line whose fill should start a cycle before, at or after its match.
  function automatic bit pick_fill_start(output address_t address);
    swap_record targets[$];
    address = '0;
    foreach (boards[i])
      foreach (boards[i].history[n])
        if (boards[i].history[n].filled == NEVER && boards[i].history[n].due >= cycle &&
            boards[i].history[n].due <= cycle + 2)
          targets.push_back(boards[i].history[n]);
    if (targets.size() == 0) return 0;
    address = targets[random.below(targets.size())].hit_addr;
    return 1;
  endfunction

  function automatic void choose(output address_t address, output bit invalidate);
    generated++;
    if (stream_left == 0 && settings.held_every > 0 && generated % settings.held_every == 0) void'(start_stream());
    if (stream_left > 0) begin
      stream_left--;
      address = stream_address;
      invalidate = 1;
      return;
    end
    if (generated % settings.snoop_hit_every == 0 && pick_hit(address, invalidate)) return;
    address = {1'b1, 39'(random.next())};
    invalidate = random.percent(50);
  endfunction

  // DIRECTED TARGETS
  function automatic address_t miss_address(int slice);
    return place_in_slice({1'b1, 39'(random.next())}, slice);
  endfunction

  // Open swaps of one slice. Some hits go to the newest swaps in turn, the one that L3 offers
  // next and then each of the last ten taken, and the rest to older open swaps, whose table
  // reads go first. So each of the newest records is read while its write may still wait
  // behind those reads.
  function automatic bit pick_pressure(output address_t address, output bit invalidate);
    int slice = settings.pressure_slice;
    slice_board board = boards[slice];
    int taken = board.history.size();
    int first = taken > 24 ? taken - 24 : 0;
    swap_record open[$];
    swap_record older[$];
    swap_record target = null;
    int age;

    invalidate = 0;
    for (int k = first; k < taken; k++)
      if (board.history[k].filled == NEVER || board.history[k].filled + FILLED_WINDOW >= cycle) begin
        open.push_back(board.history[k]);
        if (k < taken - YOUNG_RECORDS) older.push_back(board.history[k]);
      end

    if (open.size() == 0 || !random.percent(settings.pressure_hit_percent)) begin
      address = miss_address(slice);
      return 1;
    end

    if (random.percent(30)) begin
      age = pressure_turn % (YOUNG_RECORDS + 1);
      pressure_turn++;
      if (age == 0) target = board.offered != null ? board.offered : board.upcoming.size() > 0 ? board.upcoming[0] : null;
      else if (age <= taken && board.history[taken - age].filled == NEVER) begin
        target = board.history[taken - age];
        young_reads[age - 1]++;
      end
    end
    if (target == null && older.size() > 0) target = older[random.below(older.size())];
    if (target == null) target = open[random.below(open.size())];
    address = random.percent(50) ? target.victim_addr : target.hit_addr;
    return 1;
  endfunction

  // One slice at a time: an invalidation on a line whose fill is at least 16 cycles away,
  // then 12 to 17 snoops that hit open swaps, so that the slice's queue fills behind it. Among the first eleven are invalidations on
  // lines that return later still, spaced so that each is matched again before its own fill
  // starts. Past the router's twelve credits the rest wait at the port, so the slice's queue
  // stays full while each of those waits. The round length and the places of the
  // invalidations vary, so that over the rounds every queue entry holds one.
  function automatic bit plan_queue();
    slice_board board = boards[queue_slice];
    swap_record waiting[$];
    swap_record open[$];
    swap_record anchor = null;
    swap_record chosen[$];
    swap_record probe;
    longint previous_due;
    int length = random.between(13, 18);
    int places[$];
    int pad = (queue_position[queue_slice] - slice_taken[queue_slice] % 12 + 12) % 12;

    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      int position;
      if (swap.filled != NEVER) continue;
      open.push_back(swap);
      if (swap.sent == NEVER || swap.returned != NEVER || swap.due < cycle + 8) continue;
      position = waiting.size();
      while (position > 0 && waiting[position - 1].due > swap.due) position--;
      waiting.insert(position, swap);
    end
    foreach (waiting[k])
      if (waiting[k].due >= cycle + 16 + pad) begin
        anchor = waiting[k];
        break;
      end
    if (anchor == null) return 0;

    previous_due = anchor.due;
    foreach (waiting[k])
      if (waiting[k].due >= previous_due + 4 && chosen.size() < 8) begin
        chosen.push_back(waiting[k]);
        previous_due = waiting[k].due;
      end

    for (int k = 1; k < length && k < 12; k++) places.push_back(k);
    while (places.size() > chosen.size()) places.delete(random.below(places.size()));

    // Misses first, so that the held invalidation takes the queue entry due in this round.
    for (int k = 0; k < pad; k++) begin
      queue_addresses.push_back(miss_address(queue_slice));
      queue_ops.push_back(1'b0);
    end
    queue_covered[queue_slice][queue_position[queue_slice]] = 1;
    queue_position[queue_slice] = (queue_position[queue_slice] + 1) % 12;

    queue_addresses.push_back(anchor.hit_addr);
    queue_ops.push_back(1'b1);
    for (int k = 1; k < length; k++) begin
      if (places.size() > 0 && places[0] == k) begin
        void'(places.pop_front());
        queue_addresses.push_back(chosen[0].hit_addr);
        queue_ops.push_back(1'b1);
        queue_followers[chosen[0].hit_addr] = 1;
        chosen.pop_front();
        queue_invalidations++;
      end else begin
        // An invalidation on a victim line is answered at once, so only those are mixed in.
        probe = open[random.below(open.size())];
        if (random.percent(50)) begin
          queue_addresses.push_back(probe.victim_addr);
          queue_ops.push_back(random.percent(50));
        end else begin
          queue_addresses.push_back(probe.hit_addr);
          queue_ops.push_back(1'b0);
        end
      end
    end
    queue_rounds++;
    return 1;
  endfunction

  function automatic bit pick_queue(output address_t address, output bit invalidate);
    address = '0;
    invalidate = 0;
    if (queue_addresses.size() == 0) begin
      if (outstanding.size() > 12) return 0;
      foreach (outstanding[k]) if (outstanding[k].slice == queue_slice) return 0;
      if (!plan_queue()) begin
        queue_tries++;
        if (queue_tries > 60) begin
          queue_tries = 0;
          queue_slice = (queue_slice + 1) % SLICES;
        end
        return 0;
      end
      queue_tries = 0;
      queue_slice = (queue_slice + 1) % SLICES;
    end
    address = queue_addresses.pop_front();
    invalidate = queue_ops.pop_front();
    return 1;
  endfunction

  // An invalidation on a line whose fill should start in the cycle after, at or before its
  // match. The least covered slot and offset wins, and of equals the latest offset, which is
  // the last chance for that line.
  function automatic bit pick_sweep(output address_t address, output bit invalidate, output swap_record target);
    int best = 1 << 30;
    address = '0;
    invalidate = 1;
    target = null;
    if (outstanding.size() > 8) return 0;
    foreach (boards[i]) begin
      int first = boards[i].history.size() > 40 ? boards[i].history.size() - 40 : 0;
      if (!sweep_ready(i)) continue;
      for (int n = first; n < boards[i].history.size(); n++) begin
        swap_record swap = boards[i].history[n];
        int offset;
        int score;
        if (swap.filled != NEVER || swap.tag < 0 || swap.due < cycle || swap.due > cycle + 2) continue;
        offset = int'(cycle + 2 - swap.due);
        score = 4 * sweep_bins[i][swap.tag][offset] + 2 - offset;
        if (score < best) begin
          best = score;
          target = swap;
        end
      end
    end
    if (target == null) return 0;
    address = target.hit_addr;
    return 1;
  endfunction

  function automatic bit pick_directed(output address_t address, output bit invalidate, output swap_record target);
    target = null;
    case (settings.snoop_mode)
      SNOOP_PRESSURE: return pick_pressure(address, invalidate);
      SNOOP_QUEUE: return pick_queue(address, invalidate);
      default: return pick_sweep(address, invalidate, target);
    endcase
  endfunction

  // No snoop ahead in the router can stall for a credit or an order entry.
  function automatic bit router_clear();
    int count [SLICES] = '{default: 0};
    if (outstanding.size() > 30) return 0;
    foreach (outstanding[k]) count[outstanding[k].slice]++;
    foreach (count[i]) if (count[i] > 10) return 0;
    return 1;
  endfunction

  // A slice is free for the next swept line once nothing in flight to it can still be held.
  function automatic bit sweep_ready(int slice);
    foreach (outstanding[k]) begin
      snoop_record earlier = outstanding[k];
      if (earlier.slice != slice) continue;
      if (earlier.taken + 2 > cycle) return 0;
      if (earlier.invalidate && (earlier.target == null || earlier.target.fill_start == NEVER ||
                                 earlier.target.fill_start > earlier.taken + MATCH_DELAY)) return 0;
    end
    return 1;
  endfunction

  // REVIEW PLANS
  // Each plan puts a few snoops on one line at port cycles counted from the stacked die's
  // return cycle, which the fill follows by 4 (beat 0) and 5 (last beat) with L3 ready.
  // Answers are checked and counted against the cycles that really happened.
  function automatic bit cycles_free(longint first, longint last);
    if (first <= cycle + 1) return 0;
    for (longint at = first; at <= last; at++) if (reserved.exists(at)) return 0;
    return 1;
  endfunction

  function automatic void plan(longint at, address_t address, bit invalidate, int kind, string purpose,
                               swap_record target);
    planned_snoop entry = new();
    int position = script.size();
    entry.at = at;
    entry.address = address;
    entry.invalidate = invalidate;
    entry.kind = kind;
    entry.purpose = purpose;
    entry.target = target;
    while (position > 0 && script[position - 1].at > at) position--;
    script.insert(position, entry);
    reserved[at] = 1;
    target.planned = 1;
  endfunction

  // An invalidation of a victim whose command has left, then a second snoop of it.
  function automatic bit plan_open_victim(int slice, swap_record swap);
    longint first = cycle + 2;
    longint second = first + 1 + random.below(3);
    if (!cycles_free(first, second)) return 0;
    plan(first, swap.victim_addr, 1'b1, PLAN_OPEN_FIRST, "invalidation of a victim already sent", swap);
    plan(second, swap.victim_addr, random.percent(50), PLAN_OPEN_AGAIN, "second snoop of an invalidated victim", swap);
    slice_busy[slice] = second + 2;
    return 1;
  endfunction

  // An invalidation of a victim 1 to 4 cycles after the last fill beat, then another.
  function automatic bit plan_window_victim(int slice, swap_record swap);
    int offset = 1 + plan_variant[1] % FILLED_WINDOW;
    longint first = swap.due + 5 + offset - MATCH_DELAY;
    if (!cycles_free(first, first + 1)) return 0;
    plan(first, swap.victim_addr, 1'b1, PLAN_WINDOW_FIRST,
         $sformatf("invalidation of a victim %0d cycles after its fill", offset), swap);
    plan(first + 1, swap.victim_addr, random.percent(50), PLAN_WINDOW_AGAIN,
         "second snoop of a victim invalidated after its fill", swap);
    slice_busy[slice] = first + 3;
    return 1;
  endfunction

  // L3 holds beat 1 back for 3 cycles, so the fill ends 4 cycles after it starts. An
  // invalidation matched from a cycle after the start is answered at once, and the snoops
  // after it, before the fill ends and in the window, answer miss. Matched before the start
  // it waits, and the snoops behind it are matched in the window after the release.
  function automatic bit plan_fill(int slice, swap_record swap, bit held);
    int offset = held ? -1 - plan_variant[3] % 2 : plan_variant[2] % 3;
    longint first = swap.due + offset;
    longint second = first + 1 + random.below(2);
    longint third = swap.due + 6;
    if (!cycles_free(first, third)) return 0;
    swap.fill_hold = 3;
    if (held) begin
      plan(first, swap.hit_addr, 1'b1, PLAN_HELD_FIRST,
           $sformatf("invalidation of an inbound line %0d cycles before its fill starts", -offset), swap);
      plan(first + 1, swap.hit_addr, 1'b0, PLAN_HELD_BEHIND, "probe behind a held invalidation of its line", swap);
      plan(first + 2, swap.hit_addr, 1'b1, PLAN_HELD_BEHIND, "invalidation behind a held invalidation of its line",
           swap);
      slice_busy[slice] = swap.due + 24;
      return 1;
    end
    plan(first, swap.hit_addr, 1'b1, PLAN_STARTED_FIRST,
         $sformatf("invalidation of an inbound line %0d cycles after its fill started", offset), swap);
    plan(second, swap.hit_addr, random.percent(50), PLAN_STARTED_AGAIN,
         "second snoop of an invalidated inbound line before its fill ends", swap);
    plan(third, swap.hit_addr, random.percent(50), PLAN_STARTED_WINDOW,
         "snoop of an invalidated inbound line in the window", swap);
    slice_busy[slice] = third + 2;
    return 1;
  endfunction

  // While every slot is in use, a snoop in the last cycle that a line holds its slot
  // (its last fill beat) or in the last cycle of its window, 4 after, and one in the cycle
  // after that.
  function automatic bit plan_last_match(int slice, swap_record swap);
    bit victim = plan_count % 2;
    bit in_window = plan_count % 4 < 2;
    address_t address = victim ? swap.victim_addr : swap.hit_addr;
    longint first = swap.due + 5 + (in_window ? FILLED_WINDOW : 0) - MATCH_DELAY;
    if (!cycles_free(first, first + 1)) return 0;
    plan(first, address, random.percent(50), PLAN_LAST_MATCH,
         $sformatf("snoop of a %s line in the last cycle of its %s", victim ? "victim" : "hit",
                   in_window ? "window" : "slot"), swap);
    plan(first + 1, address, random.percent(50), PLAN_LAST_AFTER, "snoop of a line in the cycle after", swap);
    slice_busy[slice] = first + 2;
    return 1;
  endfunction

  // An invalidation held on a line whose die latency is long, and a probe behind it of
  // a line that fills and leaves its window during the wait.
  function automatic bit plan_held_window(int slice);
    slice_board board = boards[slice];
    swap_record holder = null;
    swap_record follower = null;
    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      if (swap.planned || swap.filled != NEVER) continue;
      if (swap.die_latency == HOLDER_LATENCY && swap.sent != NEVER && holder == null) holder = swap;
      else if (swap.die_latency == FOLLOWER_LATENCY && holder != null && swap.taken != NEVER) follower = swap;
    end
    if (holder == null || follower == null) begin
      bit pending = 0;
      foreach (board.history[k])
        if (!board.history[k].planned && board.history[k].die_latency >= 0 && board.history[k].filled == NEVER) pending = 1;
      foreach (board.upcoming[k]) if (board.upcoming[k].die_latency >= 0) pending = 1;
      if (!pending && board.upcoming.size() >= 2) begin
        board.upcoming[0].die_latency = HOLDER_LATENCY;
        board.upcoming[1].die_latency = FOLLOWER_LATENCY;
      end
      return 0;
    end
    if (!cycles_free(cycle + 2, cycle + 3)) return 0;
    plan(cycle + 2, holder.hit_addr, 1'b1, PLAN_HOLDER, "invalidation held until a late fill", holder);
    plan(cycle + 3, follower.hit_addr, 1'b0, PLAN_FOLLOWER, "probe behind a held invalidation of another line",
         follower);
    slice_busy[slice] = holder.due + 30;
    return 1;
  endfunction

  // The victim of a swap that waits in intake for a colliding swap's fill is invalidated and
  // snooped again, then the lines of the swap allocated just before it are probed. Without a
  // waiting swap, the victim of the newest swap, which has just left intake, is invalidated and
  // snooped again.
  function automatic bit plan_waiting(int slice);
    slice_board board = boards[slice];
    swap_record newest;
    swap_record previous;
    bit waits = 0;
    if (board.history.size() < 2) return 0;
    newest = board.history[board.history.size() - 1];
    previous = board.history[board.history.size() - 2];
    if (newest.planned || newest.filled != NEVER) return 0;
    foreach (newest.blockers[k]) if (newest.blockers[k].filled == NEVER && newest.blockers[k].due >= cycle + 12) waits = 1;
    if (waits && newest.sent == NEVER && newest.taken + 1 < cycle && previous.sent != NEVER && previous.filled == NEVER &&
        previous.due >= cycle + 12) begin
      if (!cycles_free(cycle + 2, cycle + 5)) return 0;
      plan(cycle + 2, newest.victim_addr, 1'b1, PLAN_WAITING_FIRST, "invalidation of a victim waiting in intake", newest);
      plan(cycle + 3, newest.victim_addr, 1'b0, PLAN_WAITING_AGAIN, "second snoop of a victim waiting in intake", newest);
      plan(cycle + 4, previous.victim_addr, 1'b0, PLAN_PREVIOUS, "probe of the victim allocated before it", previous);
      plan(cycle + 5, previous.hit_addr, 1'b0, PLAN_PREVIOUS, "probe of the hit line allocated before it", previous);
      slice_busy[slice] = cycle + 7;
      return 1;
    end
    if (newest.sent == NEVER || newest.due < cycle + 12 || board.offered != null) return 0;
    if (!cycles_free(cycle + 2, cycle + 3)) return 0;
    plan(cycle + 2, newest.victim_addr, 1'b1, PLAN_LEFT_FIRST, "invalidation of the newest victim", newest);
    plan(cycle + 3, newest.victim_addr, 1'b0, PLAN_LEFT_AGAIN, "second snoop of the newest victim", newest);
    slice_busy[slice] = cycle + 5;
    return 1;
  endfunction

  // With every slot open, the newest swap waits in intake until a fill ends, and the swap
  // allocated before it holds the slot that freed last. Its victim is invalidated and the victim
  // of that swap probed in the next cycle, while no slot can free, for each slot once.
  function automatic bit plan_full_table(int slice);
    slice_board board = boards[slice];
    swap_record newest;
    swap_record previous;
    int holders = 0;
    if (board.history.size() < 2) return 0;
    newest = board.history[board.history.size() - 1];
    previous = board.history[board.history.size() - 2];
    if (newest.planned || newest.sent != NEVER || newest.taken + 1 >= cycle) return 0;
    if (previous.planned || previous.tag < 0 || previous.filled != NEVER) return 0;
    if (previous_slots[slice][previous.tag] > 0) return 0;
    foreach (board.history[k]) begin
      if (board.history[k] == newest || board.history[k].filled != NEVER) continue;
      if (board.history[k].due < cycle + 3) return 0;
      holders++;
    end
    if (holders < settings.slots || !cycles_free(cycle + 2, cycle + 3)) return 0;
    plan(cycle + 2, newest.victim_addr, 1'b1, PLAN_WAITING_FIRST, "invalidation of a victim waiting for a slot", newest);
    plan(cycle + 3, previous.victim_addr, 1'b0, PLAN_PREVIOUS, "probe of the victim allocated before it", previous);
    slice_busy[slice] = cycle + 5;
    return 1;
  endfunction

  // An invalidation of a line that no swap holds, then a probe of a line in its window 1 or 2
  // cycles after that match. Only the line that answers an invalidation loses its match.
  function automatic bit plan_neighbour(int slice, swap_record swap);
    int first_offset = 1 + plan_count % 2;
    int second_offset = first_offset + 1 + plan_count / 2 % 2;
    bit victim = plan_count / 4 % 2;
    longint first = swap.due + 5 + first_offset - MATCH_DELAY;
    longint second = swap.due + 5 + second_offset - MATCH_DELAY;
    if (!cycles_free(first, second)) return 0;
    plan(first, miss_address(slice), 1'b1, PLAN_NEIGHBOUR_FIRST, "invalidation of a line that no swap holds", swap);
    plan(second, victim ? swap.victim_addr : swap.hit_addr, 1'b0, PLAN_NEIGHBOUR_PROBE,
         $sformatf("probe of a %s line %0d cycles after its fill, behind an invalidation of another line",
                   victim ? "victim" : "hit", second_offset), swap);
    slice_busy[slice] = second + 2;
    return 1;
  endfunction

  // A swap whose victim is the hit line of an open swap waits in intake for that fill. An
  // invalidation of the line in the window after the fill is answered by the newer victim, and
  // a probe after it by the filled line.
  function automatic bit plan_successor(int slice);
    slice_board board = boards[slice];
    foreach (board.history[k]) begin
      swap_record later = board.history[k];
      if (later.planned || later.filled != NEVER) continue;
      foreach (later.blockers[n]) begin
        swap_record earlier = later.blockers[n];
        longint first;
        longint second;
        if (earlier.planned || earlier.filled != NEVER || earlier.hit_addr != later.victim_addr) continue;
        if (earlier.due < cycle + 2 || earlier.due > cycle + 8) continue;
        first = earlier.due + 5 + 1 + plan_count % 2 - MATCH_DELAY;
        second = first + 1 + plan_count / 2 % 2;
        if (!cycles_free(first, second)) return 0;
        plan(first, later.victim_addr, 1'b1, PLAN_SUCCESSOR_FIRST,
             "invalidation of a filled line that a newer swap holds as its victim", later);
        plan(second, earlier.hit_addr, 1'b0, PLAN_SUCCESSOR_PROBE, "probe of a filled line behind that invalidation",
             earlier);
        slice_busy[slice] = second + 2;
        return 1;
      end
    end
    return 0;
  endfunction

  // A probe of a hit line 1 to 3 cycles after its window.
  function automatic bit plan_after_window(int slice, swap_record swap);
    int offset = FILLED_WINDOW + 1 + plan_count % 3;
    longint first = swap.due + 5 + offset - MATCH_DELAY;
    if (!cycles_free(first, first)) return 0;
    plan(first, swap.hit_addr, 1'b0, PLAN_AFTER_WINDOW, $sformatf("probe of a hit line %0d cycles after its fill", offset),
         swap);
    slice_busy[slice] = first + 2;
    return 1;
  endfunction

  // B0: an invalidation of an inbound line early in its slot, or around its fill start, then a
  // second snoop before the fill ends and one in the window after it. L3 holds beat 1 back for
  // 3 cycles, so the fill ends 4 cycles after it starts. The answers are counted by the cycles
  // that really happened, from 2 cycles before the fill start to 1 after.
  function automatic bit plan_cancel(int slice, swap_record swap, bit early);
    int offsets [6] = '{-1, 0, -1, 0, -2, 1};
    int offset = offsets[cancel_variant % 6];
    longint first = early ? cycle + 2 : swap.due + offset;
    longint second = first + 1 + random.below(2);
    longint third = swap.due + 5 + random.below(FILLED_WINDOW);
    if (!cycles_free(first, second) || !cycles_free(third, third)) return 0;
    swap.fill_hold = 3;
    plan(first, swap.hit_addr, 1'b1, PLAN_CANCEL_FIRST,
         early ? "invalidation of an inbound line early in its slot" : "invalidation of an inbound line near its fill start",
         swap);
    plan(second, swap.hit_addr, random.percent(50), PLAN_CANCEL_AGAIN, "second snoop of an invalidated inbound line before its fill ends",
         swap);
    plan(third, swap.hit_addr, random.percent(50), PLAN_CANCEL_WINDOW, "snoop of an invalidated inbound line in the window", swap);
    slice_busy[slice] = third + 2;
    if (!early) cancel_variant++;
    return 1;
  endfunction

  // An invalidation held until a late fill, then one snoop a cycle on the held slice's lines
  // until its unanswered snoops reach the router's reserve. The last of them and a probe of
  // another slice are taken as ready falls, and four more probes, three of the held slice and
  // one of the other, wait at the port until responses leave again. The lines fill and leave
  // their window during the hold, and each answer must fit its own match cycle. A router that
  // takes the waiting probes while it cannot route them matches them only after the hold.
  function automatic bit plan_credit_window(int slice);
    slice_board board = boards[slice];
    int other = (slice + 1 + plan_count % (SLICES - 1)) % SLICES;
    int last_fill = SNOOP_CREDITS - ROUTER_RESERVE;
    longint first = cycle + 2;
    swap_record holder = null;
    swap_record lines[$];
    swap_record edge_line = null;
    swap_record other_line = null;
    swap_record wait_line = null;

    if (cycle < credit_busy) return 0;
    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      if (swap.filled != NEVER || swap.sent == NEVER) continue;
      if (swap.die_latency == HOLDER_LATENCY && !swap.planned && swap.due >= first + 40) begin
        if (holder == null) holder = swap;
      end else if (swap.returned == NEVER && swap.due >= first && swap.due <= first + 30) begin
        lines.push_back(swap);
        if (edge_line == null || abs_gap(swap.due, first + last_fill) < abs_gap(edge_line.due, first + last_fill))
          edge_line = swap;
      end
    end
    if (holder == null) begin
      bit pending = 0;
      foreach (board.history[k])
        if (board.history[k].die_latency == HOLDER_LATENCY && board.history[k].filled == NEVER) pending = 1;
      foreach (board.upcoming[k]) if (board.upcoming[k].die_latency >= 0) pending = 1;
      if (!pending && board.upcoming.size() > 0) board.upcoming[0].die_latency = HOLDER_LATENCY;
      return 0;
    end

    foreach (boards[other].history[k]) begin
      swap_record swap = boards[other].history[k];
      if (swap.filled != NEVER || swap.sent == NEVER || swap.returned != NEVER) continue;
      if (other_line == null && swap.due >= first + 8 && swap.due <= first + 16) other_line = swap;
      else if (wait_line == null && swap.due >= first + 4 && swap.due <= first + 30) wait_line = swap;
    end
    if (lines.size() < 2 || other_line == null || wait_line == null || !cycles_free(first, first + last_fill + 5)) return 0;

    plan(first, holder.hit_addr, 1'b1, PLAN_CREDIT_HOLDER, "invalidation held until a late fill", holder);
    for (int k = 1; k < last_fill; k++) begin
      swap_record line = lines[random.below(lines.size())];
      bit victim = random.percent(50);
      plan(first + k, victim ? line.victim_addr : line.hit_addr, victim && random.percent(50), PLAN_CREDIT_FILL,
           "snoop of the held slice behind the hold", line);
    end
    plan(first + last_fill, edge_line.hit_addr, 1'b0, PLAN_CREDIT_EDGE, "probe of the held slice taken as ready falls",
         edge_line);
    plan(first + last_fill + 1, other_line.hit_addr, 1'b0, PLAN_CREDIT_OTHER, "probe of another slice taken as ready falls",
         other_line);
    for (int k = 2; k < 6; k++) begin
      swap_record line = k == 4 ? wait_line : lines[random.below(lines.size())];
      plan(first + last_fill + k, line.hit_addr, 1'b0, PLAN_CREDIT_WAIT, "probe offered while ready is low", line);
    end
    slice_busy[slice] = holder.due + 30;
    slice_busy[other] = holder.due + 30;
    credit_busy = holder.due + 30;
    return 1;
  endfunction

  function automatic longint abs_gap(longint a, longint b);
    return a > b ? a - b : b - a;
  endfunction

  // An invalidation matched in the cycle before beat 0 of the fill is offered, with L3 ready
  // for both beats, so the fill ends two cycles after the match, before the held answer can
  // have entered the slice's response queue. Behind it come an invalidation of the same line
  // as its fill starts, which finds the line's bit set, and a snoop of the swap's victim.
  function automatic bit plan_fill_edge(int slice, swap_record swap);
    longint first = swap.due - 1;
    if (!cycles_free(first, first + 2)) return 0;
    swap.fill_hold = 0;
    plan(first, swap.hit_addr, 1'b1, PLAN_EDGE_HELD, "invalidation one cycle before its fill is offered", swap);
    plan(first + 1, swap.hit_addr, 1'b1, PLAN_EDGE_AGAIN, "invalidation of the same line as its fill is offered", swap);
    plan(first + 2, swap.victim_addr, random.percent(50), PLAN_EDGE_VICTIM, "snoop of the victim as the fill ends", swap);
    slice_busy[slice] = swap.due + 20;
    return 1;
  endfunction

  // With every slot open, the newest swap waits in intake for a slot. An invalidation of its
  // hit line is held there, then on the slot that the swap takes, until the swap's own fill.
  // A second snoop while it waits finds the line's bit set, and so does one after the swap has
  // taken its slot, since a swap keeps the bits that it gained in intake.
  function automatic bit plan_slot_held(int slice);
    slice_board board = boards[slice];
    swap_record newest;

    for (int k = 0; k < slot_followups.size(); k++) begin
      swap_record swap = slot_followups[k];
      if (swap.slice != slice || swap.sent == NEVER || swap.sent + 2 > cycle) continue;
      if (!cycles_free(cycle + 2, cycle + 2)) return 0;
      slot_followups.delete(k);
      if (swap.filled != NEVER || swap.due < cycle + 4) return 0;
      plan(cycle + 2, swap.hit_addr, random.percent(50), PLAN_SLOT_ALLOCATED,
           "snoop of an invalidated line after its swap took a slot", swap);
      slice_busy[slice] = cycle + 4;
      return 1;
    end

    if (board.history.size() == 0) return 0;
    newest = board.history[board.history.size() - 1];
    if (newest.planned || newest.sent != NEVER || newest.slot_holders.size() == 0 || newest.taken + 1 >= cycle) return 0;
    foreach (newest.slot_holders[k])
      if (newest.slot_holders[k].filled != NEVER || newest.slot_holders[k].due < cycle + 3) return 0;
    if (!cycles_free(cycle + 2, cycle + 3)) return 0;
    plan(cycle + 2, newest.hit_addr, 1'b1, PLAN_SLOT_HELD, "invalidation of the hit line of a swap waiting for a slot",
         newest);
    plan(cycle + 3, newest.hit_addr, random.percent(50), PLAN_SLOT_AGAIN, "second snoop of that line while its swap waits",
         newest);
    slot_followups.push_back(newest);
    slice_busy[slice] = cycle + 5;
    return 1;
  endfunction

  // A swap that shares an address with an open swap waits in intake until that swap's fill.
  // An invalidation of its hit line is held until its own fill, a lifetime later, and a snoop
  // of its victim behind it is answered at once.
  function automatic bit plan_collision_held(int slice);
    slice_board board = boards[slice];
    swap_record newest;
    bit waits = 0;
    if (board.history.size() == 0) return 0;
    newest = board.history[board.history.size() - 1];
    if (newest.planned || newest.sent != NEVER || newest.taken + 1 >= cycle) return 0;
    foreach (newest.blockers[k]) begin
      if (newest.blockers[k].filled != NEVER || newest.blockers[k].due < cycle + 3) return 0;
      waits = 1;
    end
    if (!waits || !cycles_free(cycle + 2, cycle + 3)) return 0;
    plan(cycle + 2, newest.hit_addr, 1'b1, PLAN_COLLISION_HELD, "invalidation of the hit line of a swap waiting on a collision",
         newest);
    plan(cycle + 3, newest.victim_addr, random.percent(50), PLAN_COLLISION_VICTIM, "snoop of that swap's victim behind it",
         newest);
    slice_busy[slice] = cycle + 5;
    return 1;
  endfunction

  function automatic int slots_covered(int slice);
    int count = 0;
    for (int s = 0; s < settings.slots; s++) if (previous_slots[slice][s] > 0) count++;
    return count;
  endfunction

  function automatic bit plan_on(int slice, int kind);
    slice_board board = boards[slice];
    if (settings.review_case == REVIEW_HELD_WINDOW) return plan_held_window(slice);
    if (settings.review_case == REVIEW_WAITING) return plan_waiting(slice);
    if (settings.review_case == REVIEW_FULL_TABLE) return plan_full_table(slice);
    if (settings.review_case == REVIEW_CREDIT_WINDOW) return plan_credit_window(slice);
    if (settings.review_case == REVIEW_SLOT_HELD) return plan_slot_held(slice);
    if (settings.review_case == REVIEW_COLLISION_HELD) return plan_collision_held(slice);
    if (settings.review_case == REVIEW_NEIGHBOUR && plan_successor(slice)) return 1;
    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      if (swap.planned || swap.filled != NEVER || swap.sent == NEVER || swap.returned != NEVER) continue;
      if (settings.review_case == REVIEW_LAST_MATCH) begin
        if (swap.due >= cycle + 2 && swap.due <= cycle + 8) return plan_last_match(slice, swap);
        continue;
      end
      if (settings.review_case == REVIEW_NEIGHBOUR) begin
        if (swap.due >= cycle + 2 && swap.due <= cycle + 8) return plan_neighbour(slice, swap);
        continue;
      end
      if (settings.review_case == REVIEW_AFTER_WINDOW) begin
        if (swap.due >= cycle + 2 && swap.due <= cycle + 8) return plan_after_window(slice, swap);
        continue;
      end
      if (settings.review_case == REVIEW_FILL_EDGE) begin
        if (swap.due >= cycle + 4 && swap.due <= cycle + 10) return plan_fill_edge(slice, swap);
        continue;
      end
      if (settings.review_case == REVIEW_CANCEL) begin
        if (kind == 0 && swap.due >= cycle + 20) return plan_cancel(slice, swap, 1'b1);
        if (kind != 0 && swap.due >= cycle + 4 && swap.due <= cycle + 10) return plan_cancel(slice, swap, 1'b0);
        continue;
      end
      case (kind)
        0: if (swap.due >= cycle + 20) return plan_open_victim(slice, swap);
        1: if (swap.due >= cycle + 2 && swap.due <= cycle + 8) return plan_window_victim(slice, swap);
        default: if (swap.due >= cycle + 4 && swap.due <= cycle + 10) return plan_fill(slice, swap, kind == 3);
      endcase
    end
    return 0;
  endfunction

  function automatic void plan_review();
    int kind = plan_count % 4;
    for (int n = 0; n < SLICES; n++) begin
      int slice = (plan_slice + n) % SLICES;
      if (cycle <= slice_busy[slice]) continue;
      if (plan_on(slice, kind)) begin
        plan_count++;
        plan_variant[kind]++;
        plan_slice = (slice + 1) % SLICES;
        return;
      end
    end
    if (settings.review_case == REVIEW_LINES && random.percent(10)) plan_count++;
  endfunction

  // One slice's open lines only, one probe a cycle.
  function automatic bit pick_open_line(output address_t address);
    slice_board board = boards[settings.pressure_slice];
    swap_record open[$];
    swap_record target;
    address = miss_address(settings.pressure_slice);
    foreach (board.history[k])
      if (board.history[k].filled == NEVER && board.history[k].returned == NEVER && board.history[k].taken < cycle)
        open.push_back(board.history[k]);
    if (open.size() == 0) return 0;
    target = open[random.below(open.size())];
    address = random.percent(50) ? target.victim_addr : target.hit_addr;
    return 1;
  endfunction

  function automatic bit next_planned(output address_t address, output bit invalidate, output planned_snoop entry);
    address = '0;
    invalidate = 0;
    entry = null;
    if (settings.review_case == REVIEW_HIT_RATE) return pick_open_line(address);
    plan_review();
    if (script.size() == 0 || script[0].at > cycle + 1) return 0;
    entry = script.pop_front();
    reserved.delete(entry.at);
    address = entry.address;
    invalidate = entry.invalidate;
    return 1;
  endfunction

  // Counts of the review cases, from the cycles in which the answers were matched.
  function automatic void note_review(snoop_record snoop, logic [1:0] state, longint held_gap);
    swap_record target = snoop.target;
    longint match = snoop.matched;
    longint response = cycle;
    if (target == null) return;
    case (snoop.kind)
      PLAN_OPEN_FIRST:
        if (state == SNOOP_OUTBOUND && snoop.source == target && target.sent < match && target.open_in(match))
          open_victims++;
      PLAN_OPEN_AGAIN:
        if (target.victim_invalidated < match && target.open_in(match)) open_victims_again++;
      PLAN_WINDOW_FIRST:
        if (state == SNOOP_OUTBOUND && snoop.source == target && match >= target.filled &&
            match <= target.filled + FILLED_WINDOW + 1)
          window_victims[match - target.filled]++;
      PLAN_WINDOW_AGAIN:
        if (target.victim_invalidated < match && target.in_window(match)) window_victims_again++;
      PLAN_STARTED_FIRST:
        if (state == SNOOP_INBOUND && snoop.source == target && target.fill_start <= match) started_fills++;
      PLAN_STARTED_AGAIN:
        if (target.hit_invalidated < match && target.open_in(match)) started_fills_again++;
      PLAN_STARTED_WINDOW:
        if (target.hit_invalidated < match && target.in_window(match)) started_fills_window++;
      PLAN_HELD_FIRST:
        if (held_gap >= 0 && state == SNOOP_FILLED && snoop.source == target) held_fills++;
      PLAN_HELD_BEHIND:
        if (state == SNOOP_MISS && target.hit_invalidated != NEVER &&
            response - (SNOOP_LATENCY - MATCH_DELAY) <= target.filled + FILLED_WINDOW)
          held_fills_behind++;
      PLAN_LAST_MATCH:
        if (snoop.alone && snoop.source == target && (match == target.filled + FILLED_WINDOW || match == target.filled)) begin
          last_match[match > target.filled]++;
          last_match_swaps.push_back(target);
          last_match_cycles.push_back(match);
        end
      PLAN_WAITING_FIRST:
        if (state == SNOOP_OUTBOUND && snoop.source == target && target.sent > match) waiting_victims++;
      PLAN_WAITING_AGAIN:
        if (target.victim_invalidated < match && target.sent > match) waiting_victims_again++;
      PLAN_PREVIOUS: begin
        if (state != SNOOP_MISS && snoop.source == target && target.next_on_slot == null) previous_victims++;
        if (state == SNOOP_OUTBOUND && snoop.source == target && target.tag >= 0 && follower_waited(target, match))
          previous_slots[snoop.slice][target.tag]++;
      end
      PLAN_NEIGHBOUR_PROBE:
        if (state != SNOOP_MISS && snoop.source == target && target.in_window(match))
          neighbour_probes[target.victim_addr == snoop.address]++;
      PLAN_SUCCESSOR_FIRST:
        if (state == SNOOP_OUTBOUND && snoop.source == target) successor_first++;
      PLAN_SUCCESSOR_PROBE:
        if (state == SNOOP_FILLED && snoop.source == target && target.in_window(match)) successor_probes++;
      PLAN_LEFT_AGAIN:
        if (target.victim_invalidated < match && target.sent < match && newest_in(snoop.slice, target, match))
          left_victims_again++;
      PLAN_CANCEL_FIRST:
        if (state == SNOOP_INBOUND && snoop.source == target && snoop.alone && response - snoop.taken == SNOOP_LATENCY) begin
          if (target.fill_start == NEVER || match + 2 < target.fill_start) cancel_first[0]++;
          else if (match <= target.fill_start + 1) cancel_first[match + 3 - target.fill_start]++;
        end
      PLAN_CANCEL_AGAIN:
        if (state == SNOOP_MISS && target.hit_invalidated < match && target.open_in(match))
          cancel_again[target.cancel == CANCEL_REQUIRED]++;
      PLAN_CANCEL_WINDOW:
        if (state == SNOOP_MISS && target.hit_invalidated < match && target.in_window(match))
          cancel_window[target.cancel == CANCEL_REQUIRED]++;
      PLAN_FIRST_CYCLE:
        if (state == SNOOP_INBOUND && snoop.source == target && snoop.alone && snoop.taken == target.taken)
          first_cycle_cancels++;
      PLAN_CREDIT_HOLDER:
        if (held_gap >= 0 && state == SNOOP_FILLED && snoop.source == target) credit_rounds++;
      PLAN_CREDIT_FILL:
        if (state != SNOOP_MISS && snoop.source == target && target.filled + FILLED_WINDOW < response) credit_fills_left++;
      PLAN_CREDIT_EDGE, PLAN_CREDIT_OTHER:
        if (state != SNOOP_MISS && snoop.source == target && target.filled + FILLED_WINDOW < response)
          credit_edges[snoop.kind == PLAN_CREDIT_OTHER]++;
      PLAN_CREDIT_WAIT:
        if (snoop.taken > snoop.planned_at + 10) credit_waits++;
      PLAN_EDGE_HELD:
        if (held_gap >= 0 && state == SNOOP_FILLED && snoop.source == target &&
            target.fill_start == snoop.taken + MATCH_DELAY + 1 && target.filled == snoop.taken + MATCH_DELAY + 2) begin
          edge_holds++;
          if (response == target.filled + HELD_RESPONSE_DELAY) edge_holds_earliest++;
        end
      PLAN_EDGE_AGAIN:
        if (state == SNOOP_MISS && target.hit_invalidated != NEVER && target.fill_start <= match) edge_again++;
      PLAN_SLOT_HELD:
        if (held_gap >= 0 && state == SNOOP_FILLED && snoop.source == target && snoop.taken + MATCH_DELAY <= target.first_free())
          slot_holds++;
      PLAN_COLLISION_HELD:
        if (held_gap >= 0 && state == SNOOP_FILLED && snoop.source == target && target.blockers.size() > 0 &&
            snoop.taken + MATCH_DELAY <= target.wait_end())
          collision_holds++;
      PLAN_SLOT_AGAIN:
        if (state == SNOOP_MISS && target.hit_invalidated != NEVER && match <= target.first_free()) slot_again++;
      PLAN_SLOT_ALLOCATED:
        if (state == SNOOP_MISS && target.hit_invalidated != NEVER && target.sent < match && target.open_in(match))
          slot_allocated++;
      default: ;
    endcase
  endfunction

  // The swap taken next after this one had its victim invalidated before the match cycle, and
  // every slot stayed open through the cycle after that invalidation.
  function automatic bit follower_waited(swap_record swap, longint match);
    slice_board board = boards[swap.slice];
    swap_record follower = null;
    longint invalidated;
    int holders = 0;
    foreach (board.history[k])
      if (board.history[k] == swap && k + 1 < board.history.size()) follower = board.history[k + 1];
    if (follower == null || follower.victim_invalidated >= match) return 0;
    invalidated = follower.victim_invalidated;
    foreach (board.history[k])
      if (board.history[k].taken < follower.taken && board.history[k].open_in(follower.taken) &&
          board.history[k].filled > invalidated + 1)
        holders++;
    return holders >= settings.slots;
  endfunction

  // No swap of the slice was taken after this one before the match cycle.
  function automatic bit newest_in(int slice, swap_record swap, longint match);
    foreach (boards[slice].history[k])
      if (boards[slice].history[k].taken > swap.taken && boards[slice].history[k].taken < match) return 0;
    return 1;
  endfunction

  // EXPECTED ANSWER
  // The line that answers a snoop matched in cycle match: the newest open swap, which covers
  // one that waits in intake, and else the latest line in its window after the fill.
  function automatic swap_record answerer(snoop_record snoop, longint match);
    slice_board board = boards[snoop.slice];
    swap_record best = null;
    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      if (swap.open_in(match) && swap.still_holds(snoop.address) && (best == null || swap.taken > best.taken)) best = swap;
    end
    if (best != null) return best;
    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      if (swap.in_window(match) && swap.still_holds(snoop.address) && (best == null || swap.filled > best.filled)) best = swap;
    end
    return best;
  endfunction

  function automatic bit waits_on(snoop_record snoop, swap_record swap, longint match);
    if (b0_rules) return 0;
    return snoop.invalidate && swap != null && swap.hit_addr == snoop.address && swap.open_in(match) &&
           swap.fill_start > match;
  endfunction

  function automatic bit held_at(snoop_record snoop, longint match);
    return waits_on(snoop, answerer(snoop, match), match);
  endfunction

  // 1 when the answer fits a match in that cycle, 2 when the snoop waits there, else 0
  function automatic int fits_at(snoop_record snoop, longint match, logic [1:0] state, logic [13:0] meta,
                                 output swap_record source);
    source = answerer(snoop, match);
    if (source == null) return int'(state == SNOOP_MISS && meta == '0);
    if (source.victim_addr == snoop.address) return int'(state == SNOOP_OUTBOUND && meta == source.victim_meta);
    if (waits_on(snoop, source, match)) return 2;
    if (source.open_in(match)) return int'(state == SNOOP_INBOUND && meta == source.hit_meta);
    return int'(state == SNOOP_FILLED && meta == source.hit_meta);
  endfunction

  // A held snoop is answered filled with the record that it read, released by the fill of the
  // swap that held it, even where a newer swap has taken the line as its victim by then. Where
  // snoops are not matched by the exact rule, it may also be matched again after that fill, and
  // held once more there.
  function automatic bit fits_after(snoop_record snoop, swap_record holder, longint last, logic [1:0] state,
                                    logic [13:0] meta);
    swap_record source;
    swap_record again;
    if (state == SNOOP_FILLED && meta == holder.hit_meta && holder.filled + 1 <= last) begin
      snoop.matched = holder.filled + 1;
      snoop.source = holder;
      return 1;
    end
    if (exact_match) return 0;
    for (longint match = holder.filled + 1; match <= last; match++) begin
      int fit = fits_at(snoop, match, state, meta, source);
      if (fit == 1) begin
        snoop.matched = match;
        snoop.source = source;
        return 1;
      end
      if (fit != 2 || source == holder || source.filled == NEVER) continue;
      again = source;
      for (longint later = again.filled + 1; later <= last; later++)
        if (fits_at(snoop, later, state, meta, source) == 1) begin
          snoop.matched = later;
          snoop.source = source;
          return 1;
        end
    end
    return 0;
  endfunction

  // The answer must fit the swaps as they stood in one match cycle from first to first_last,
  // or come from a wait there that ended before last. held_gap gives the first match less
  // allocation when the answer came through a wait.
  function automatic bit fits_between(snoop_record snoop, longint first, longint first_last, longint last,
                                      logic [1:0] state, logic [13:0] meta, output longint held_gap);
    swap_record seen[$];
    swap_record source;
    held_gap = -1;
    for (longint match = first; match <= first_last; match++) begin
      int fit = fits_at(snoop, match, state, meta, source);
      bit known;
      if (fit == 1) begin
        snoop.matched = match;
        snoop.source = source;
        return 1;
      end
      if (fit != 2 || source.filled == NEVER) continue;
      known = 0;
      foreach (seen[k]) if (seen[k] == source) known = 1;
      if (known) continue;
      seen.push_back(source);
      if (fits_after(snoop, source, last, state, meta)) begin
        held_gap = match - source.taken;
        return 1;
      end
    end
    return 0;
  endfunction

  // Any match cycle that the response allows, unless nothing was ahead of the snoop in its
  // slice. Then it matched in taken + 4, and if it waited there, again after the fill.
  function automatic bit answer_fits(snoop_record snoop, longint response, logic [1:0] state, logic [13:0] meta,
                                     output longint held_gap);
    longint first = snoop.taken + MATCH_DELAY;
    longint last = response - (SNOOP_LATENCY - MATCH_DELAY);
    if (!snoop.alone) return fits_between(snoop, first, last, last, state, meta, held_gap);
    strict_answers++;
    return fits_between(snoop, first, first, last, state, meta, held_gap);
  endfunction

  // An invalidation that a line answered sets that line's bit. One answered outbound has its
  // l3_invalidate pulse two cycles after its match, which also fixes the match cycle.
  function automatic void apply_invalidation(snoop_record snoop, longint response, logic [1:0] state, longint held_gap);
    slice_board board = boards[snoop.slice];
    invalidate_pulse pulse = null;
    swap_record source;
    longint match;
    int index = -1;

    if (!snoop.invalidate || state == SNOOP_MISS || snoop.source == null) return;
    if (state == SNOOP_INBOUND && b0_rules) judge_cancel(snoop, response);
    if (state != SNOOP_OUTBOUND) begin
      snoop.source.hit_invalidated = snoop.matched;
      return;
    end

    foreach (board.pulses[k])
      if (board.pulses[k].address == snoop.address) begin
        index = k;
        break;
      end
    if (index < 0) begin
      fail($sformatf("%s invalidation answered outbound without an l3_invalidate pulse on slice %0d: %s", where(),
                     snoop.slice, describe(snoop)));
      snoop.source.victim_invalidated = snoop.matched;
      return;
    end
    pulse = board.pulses[index];
    board.pulses.delete(index);
    match = pulse.cycle - INVALIDATE_DELAY;
    if (match != snoop.matched) begin
      if (match < snoop.taken + MATCH_DELAY || match > response - (SNOOP_LATENCY - MATCH_DELAY) ||
          snoop.alone && held_gap < 0 || fits_at(snoop, match, state, snoop.source.victim_meta, source) != 1)
        fail($sformatf("%s l3_invalidate in cycle %0d, not two cycles after a match cycle that the answer fits (%0d): %s",
                       where(), pulse.cycle, snoop.matched, describe(snoop)));
      else begin
        snoop.matched = match;
        snoop.source = source;
      end
    end
    snoop.source.victim_invalidated = snoop.matched;
  endfunction

  // B0: an invalidation answered inbound cancels the fill when it matched before the fill
  // start. The latest match cycle that the answer fits decides, and where the fits lie on
  // both sides of the start, either outcome is taken.
  function automatic void judge_cancel(snoop_record snoop, longint response);
    swap_record swap = snoop.source;
    swap_record source;
    longint last = snoop.alone ? snoop.matched : response - (SNOOP_LATENCY - MATCH_DELAY);
    longint latest = snoop.matched;
    for (longint match = snoop.matched + 1; match <= last; match++)
      if (fits_at(snoop, match, SNOOP_INBOUND, swap.hit_meta, source) == 1 && source == swap) latest = match;
    if (swap.fill_start == NEVER || latest < swap.fill_start) swap.cancel = CANCEL_REQUIRED;
    else if (snoop.matched >= swap.fill_start) swap.cancel = CANCEL_NONE;
    else swap.cancel = CANCEL_EITHER;
    if (swap.filled == NEVER) return;
    if (swap.cancel == CANCEL_REQUIRED && !swap.cancel_seen && swap.die_status != STATUS_WAY_INVALID)
      fail($sformatf("%s fill of swap %0d left with status %0d in %0d, although the invalidation matched in %0d, before its fill start in %0d: %s",
                     where(), swap.serial, swap.die_status, swap.filled, latest, swap.fill_start, describe(snoop)));
    if (swap.cancel == CANCEL_NONE && swap.cancel_seen)
      fail($sformatf("%s fill of swap %0d left way invalid in %0d, although the invalidation matched in %0d, after its fill start in %0d: %s",
                     where(), swap.serial, swap.filled, snoop.matched, swap.fill_start, describe(snoop)));
  endfunction

  // Every pulse belongs to an unanswered invalidation of that line, matched at least two
  // cycles before it.
  function automatic bit pulse_expected(int slice, invalidate_pulse pulse);
    foreach (outstanding[k])
      if (outstanding[k].slice == slice && outstanding[k].invalidate && outstanding[k].address == pulse.address &&
          outstanding[k].taken + MATCH_DELAY + INVALIDATE_DELAY <= pulse.cycle)
        return 1;
    return 0;
  endfunction

  function automatic void check_pulses();
    foreach (boards[i])
      while (boards[i].pulses.size() > 0 && !pulse_expected(i, boards[i].pulses[0])) begin
        fail($sformatf("%s l3_invalidate of slice %0d for %h in cycle %0d belongs to no invalidation answered outbound",
                       where(), i, boards[i].pulses[0].address, boards[i].pulses[0].cycle));
        void'(boards[i].pulses.pop_front());
      end
  endfunction

  // L3 holds a line that it took from a fill after its own lookup for the snoop, which came
  // no later than the snoop's first match cycle.
  function automatic swap_record held_by_l3(snoop_record snoop);
    slice_board board = boards[snoop.slice];
    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      bit given_back = 0;
      if (swap.hit_addr != snoop.address || swap.filled == NEVER || swap.filled < snoop.taken) continue;
      if (!swap.open_in(snoop.taken + MATCH_DELAY) || swap.hit_invalidated != NEVER) continue;
      for (int n = k + 1; n < board.history.size(); n++)
        if (board.history[n].victim_addr == snoop.address) given_back = 1;
      if (!given_back) return swap;
    end
    return null;
  endfunction

  function automatic string cycle_text(longint value);
    return value == NEVER ? "-" : $sformatf("%0d", value);
  endfunction

  function automatic string describe(snoop_record snoop);
    string text = $sformatf("snoop tag %0d %s %h (slice %0d) taken in %0d%s", snoop.tag,
                            snoop.invalidate ? "invalidate" : "probe", snoop.address, snoop.slice, snoop.taken,
                            snoop.purpose == "" ? "" : {", ", snoop.purpose});
    slice_board board = boards[snoop.slice];
    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      if (!swap.holds(snoop.address)) continue;
      text = {text, $sformatf("; swap %0d (tag %0d) hit %h victim %h taken %0d sent %s fill start %s filled %s", swap.serial,
                              swap.tag, swap.hit_addr, swap.victim_addr, swap.taken, cycle_text(swap.sent),
                              cycle_text(swap.fill_start), cycle_text(swap.filled))};
      if (swap.hit_invalidated != NEVER) text = {text, $sformatf(", hit invalidated in %0d", swap.hit_invalidated)};
      if (swap.victim_invalidated != NEVER)
        text = {text, $sformatf(", victim invalidated in %0d", swap.victim_invalidated)};
    end
    return text;
  endfunction

  // COVERAGE
  function automatic void note_edges(snoop_record snoop);
    slice_board board = boards[snoop.slice];
    longint match = snoop.taken + MATCH_DELAY;
    foreach (board.history[k]) begin
      swap_record swap = board.history[k];
      if (swap.hit_addr == snoop.address && swap.filled != NEVER && match >= swap.filled && match - swap.filled < 8)
        after_fill[match - swap.filled]++;
      if (swap.holds(snoop.address) && match >= swap.taken && match - swap.taken < 8)
        after_taking[match - swap.taken]++;
    end
  endfunction

  function automatic void note_fill_start(snoop_record snoop);
    slice_board board = boards[snoop.slice];
    longint match = snoop.taken + MATCH_DELAY;
    foreach (board.history[k])
      if (board.history[k].hit_addr == snoop.address && board.history[k].open_in(match) &&
          board.history[k].fill_start != NEVER && match + 2 >= board.history[k].fill_start &&
          match <= board.history[k].fill_start + 2)
        around_fill_start[match + 2 - board.history[k].fill_start]++;
  endfunction

  // READY RULE
  // snp_req_ready is high exactly when, of the snoops taken up to two cycles before whose
  // responses are still to leave, at most 10 go to any one slice and at most 30 in all.
  function automatic void check_ready();
    int count [SLICES] = '{default: 0};
    int total = 0;
    bit expected = 1;
    string counts = "";
    foreach (outstanding[k])
      if (outstanding[k].taken + 2 <= cycle) begin
        count[outstanding[k].slice]++;
        total++;
      end
    if (total > ORDER_ENTRIES - ROUTER_RESERVE) expected = 0;
    foreach (count[i]) if (count[i] > SNOOP_CREDITS - ROUTER_RESERVE) expected = 0;
    ready_rule_cycles++;
    if (!expected) ready_rule_low++;
    if (req_ready !== expected) begin
      foreach (count[i]) counts = {counts, $sformatf(" %0d", count[i])};
      fail($sformatf("%s snp_req_ready %b, the ready rule gives %b with %0d unanswered snoops taken two or more cycles ago (by slice%s)",
                     where(), req_ready, expected, total, counts));
    end
  endfunction

  // RESPONSE CYCLE
  // A response leaves in the later of its own cycle and the cycle after the response before it.
  // Its own cycle is its match cycle plus 7, or for a held answer the last fill beat of the swap
  // that holds it plus 8.
  function automatic void check_response_cycle(snoop_record snoop);
    longint match = snoop.taken + MATCH_DELAY;
    swap_record holder = answerer(snoop, match);
    longint own = snoop.taken + SNOOP_LATENCY;
    longint expected;
    if (waits_on(snoop, holder, match)) begin
      if (holder.filled == NEVER) begin
        fail($sformatf("%s snp_rsp of a held invalidation before the fill of swap %0d that holds it: %s", where(),
                       holder.serial, describe(snoop)));
        return;
      end
      own = holder.filled + HELD_RESPONSE_DELAY;
      response_rule_held++;
      check_held_wait(snoop, holder, match);
    end
    expected = own;
    if (last_response >= 0 && last_response + 1 > expected) expected = last_response + 1;
    if (expected > own) response_rule_queued++;
    response_rule_checked++;
    if (cycle != expected)
      fail($sformatf("%s snp_rsp in cycle %0d, expected in %0d (own cycle %0d, response before it in %0d): %s", where(),
                     cycle, expected, own, last_response, describe(snoop)));
  endfunction

  // With the stacked die within its latency budget, a held answer waits at most 4 x SLOTS - 7
  // cycles from its match cycle to the last fill beat that releases it, plus every cycle with
  // l3_fill_ready low.
  function automatic void check_held_wait(snoop_record snoop, swap_record holder, longint match);
    int budget = 2 * settings.slots - 1 - FIXED_SHARE;
    int stalled = 0;
    longint waited;
    if (holder.slot_holders.size() > 0 || holder.returned - holder.sent > budget || settings.credit_delay_high > 8) return;
    foreach (holder.blockers[k]) if (holder.blockers[k].returned - holder.blockers[k].sent > budget) return;
    foreach (boards[snoop.slice].fill_ready_low[k])
      if (boards[snoop.slice].fill_ready_low[k] >= match && boards[snoop.slice].fill_ready_low[k] <= holder.filled) stalled++;
    waited = holder.filled - match - stalled;
    held_bound_checked++;
    if (waited > held_longest_wait) held_longest_wait = waited;
    if (waited > 4 * settings.slots - 7)
      fail($sformatf("%s held answer released by the fill in %0d, %0d cycles after its match cycle %0d with %0d of them stalled by L3, at most %0d expected: %s",
                     where(), holder.filled, holder.filled - match, match, stalled, 4 * settings.slots - 7, describe(snoop)));
  endfunction

  // RESPONSES
  function automatic void check_response();
    snoop_record snoop;
    longint held_gap = -1;
    bit fits = 0;
    int latency;

    if (outstanding.size() == 0) begin
      fail($sformatf("%s snp_rsp with no snoop outstanding (tag %0d)", where(), rsp_tag));
      return;
    end
    snoop = outstanding.pop_front();
    latency = int'(cycle - snoop.taken);

    // Responses leave in order, so every earlier snoop of the slice has been answered, each
    // from a final match at least 7 cycles before its response. The router was far from its
    // limits when this one was taken, so nothing was ahead of it if those matches came early.
    if (!exact_match && slice_clear[snoop.slice] > snoop.taken + 2) snoop.alone = 0;
    slice_clear[snoop.slice] = cycle - (SNOOP_LATENCY - MATCH_DELAY);
    if (rsp_tag != snoop.tag)
      fail($sformatf("%s snp_rsp tag %0d, expected %0d: %s", where(), rsp_tag, snoop.tag, describe(snoop)));
    if (latency < SNOOP_LATENCY)
      fail($sformatf("%s snp_rsp after %0d cycles, at least %0d expected: %s", where(), latency, SNOOP_LATENCY, describe(snoop)));
    else begin
      fits = answer_fits(snoop, cycle, rsp_state, rsp_meta, held_gap);
      if (!fits)
        fail($sformatf("%s snp_rsp state %0d meta %h after %0d cycles fits no match cycle: %s", where(), rsp_state,
                       rsp_meta, latency, describe(snoop)));
    end
    if (response_rule) check_response_cycle(snoop);
    last_response = cycle;
    if (fits) begin
      note_old_read(snoop, rsp_state);
      apply_invalidation(snoop, cycle, rsp_state, held_gap);
      note_review(snoop, rsp_state, held_gap);
    end
    if (rsp_state == SNOOP_MISS && held_gap < 0 && held_by_l3(snoop) != null) begin
      held_window_misses++;
      if (settings.review_case == REVIEW_HELD_WINDOW && held_window_misses <= 3)
        $display("%s snp_rsp miss while L3 holds the line from the fill of swap %0d in cycle %0d, after L3's own lookup for this snoop: %s",
                 where(), held_by_l3(snoop).serial, held_by_l3(snoop).filled, describe(snoop));
    end
    if (settings.review_case == REVIEW_HIT_RATE && snoop.slice == settings.pressure_slice && rsp_state != SNOOP_MISS)
      hit_rate_hits++;
    answers[rsp_state]++;
    latencies[latency - SNOOP_LATENCY > 15 ? 15 : latency < SNOOP_LATENCY ? 0 : latency - SNOOP_LATENCY]++;
    if (latency == SNOOP_LATENCY) note_edges(snoop);
    if (snoop.alone && snoop.target != null && snoop.target.fill_start != NEVER &&
        snoop.taken + MATCH_DELAY + 1 >= snoop.target.fill_start && snoop.taken + MATCH_DELAY <= snoop.target.fill_start + 1)
      sweep_bins[snoop.slice][snoop.target.tag][snoop.taken + MATCH_DELAY + 1 - snoop.target.fill_start]++;
    if (held_gap >= 0 && snoop.invalidate && queue_followers.exists(snoop.address)) queue_held++;
    if (held_gap >= 0) begin
      held_answers++;
      if (latency > longest_held) longest_held = latency;
      if (held_gap == 1) held_after_allocation++;
    end
    if (snoop.uncontended && snoop_in_window(snoop)) begin
      window_uncontended++;
      if (latency > window_longest_uncontended) window_longest_uncontended = latency;
    end
  endfunction

  function automatic bit snoop_in_window(snoop_record snoop);
    return snoop.taken >= window_first && snoop.taken <= window_last;
  endfunction

  // One-cycle lookup: with no snoop ahead of it and no hold or back-pressure lately, a snoop
  // taken in cycle p matches in p+4 and its response leaves in p+11.
  function automatic void check_head();
    snoop_record head;
    if (outstanding.size() == 0) return;
    head = outstanding[0];
    if (head.taken + SNOOP_LATENCY != cycle || resetting) return;
    if (head.taken > last_disturbance + SETTLE && head.invalidate) note_fill_start(head);
    head.uncontended = head.taken > last_disturbance + SETTLE && !held_at(head, head.taken + MATCH_DELAY);
    if (head.uncontended)
      one_cycle_lookup: assert (rsp_valid && rsp_tag == head.tag)
        else $error("cycle %0d: snoop tag %0d taken in %0d with nothing ahead of it was not answered in p+11",
                    cycle, head.tag, head.taken);
  endfunction

  // CYCLE
  always @(posedge clk) begin
    address_t address;
    bit invalidate;
    bit boundary;
    snoop_record snoop;

    if (measuring) begin
      if (window_first == NEVER || window_last != NEVER && window_last < cycle - 1) window_first = cycle;
      window_last = cycle;
    end

    if (resetting) begin
      last_disturbance = cycle;
      foreach (slice_taken[i]) slice_taken[i] = 0;
    end
    if (quiet || !traffic) begin
      script.delete();
      reserved.delete();
    end
    if (quiet) begin
      outstanding.delete();
      last_response = -1;
    end else if (checking) begin
      check_head();
      if (rsp_valid) check_response();
      if (!resetting && released) check_ready();
      check_pulses();
      if (outstanding.size() > 0 && outstanding[0].taken + SNOOP_LATENCY <= cycle &&
          held_at(outstanding[0], outstanding[0].taken + MATCH_DELAY))
        last_disturbance = cycle;
      if (outstanding.size() > 0 && cycle - outstanding[0].taken > 3000) begin
        fail($sformatf("%s snoop tag %0d taken in %0d is still unanswered", where(), outstanding[0].tag, outstanding[0].taken));
        outstanding.delete();
      end
    end
    released = !resetting;

    if (req_valid && req_ready) begin
      snoop = new();
      snoop.tag = req_tag;
      snoop.address = req_addr;
      snoop.invalidate = req_op;
      snoop.slice = slice_of(req_addr);
      snoop.taken = cycle;
      snoop.alone = checking && (exact_match || router_clear());
      snoop.target = offered_target;
      if (offered_plan != null) begin
        snoop.target = offered_plan.target;
        snoop.kind = offered_plan.kind;
        snoop.purpose = offered_plan.purpose;
        snoop.planned_at = offered_plan.at;
        if (snoop.kind == PLAN_CANCEL_FIRST) cancel_taken++;
      end
      if (settings.review_case == REVIEW_HIT_RATE && snoop.slice == settings.pressure_slice) hit_rate_taken++;
      if (!resetting) slice_taken[snoop.slice]++;
      if (settings.snoop_mode == SNOOP_PRESSURE && snoop.slice == settings.pressure_slice) pressure_taken++;
      if (checking) outstanding.push_back(snoop);
      taken_count++;
      if (measuring) window_taken++;
      if (outstanding.size() > most_in_flight) most_in_flight = outstanding.size();
    end
    if (req_valid && !req_ready) begin
      last_disturbance = cycle;
      if (!quiet) backpressure_cycles++;
    end

    // next offer once the last one is taken
    if (!req_valid || req_ready) begin
      swap_record target = null;
      planned_snoop entry = null;
      bit send;
      if (!quiet) first_cycle_offered = 0;
      if (quiet && settings.first_cycle_slice >= 0 && !first_cycle_offered &&
          boards[settings.first_cycle_slice].offered != null) begin
        // B0: the port takes this in the first cycle after the flush, beside the swap that
        // L3 offers there, whose hit line it invalidates.
        entry = new();
        entry.target = boards[settings.first_cycle_slice].offered;
        entry.address = entry.target.hit_addr;
        entry.invalidate = 1;
        entry.kind = PLAN_FIRST_CYCLE;
        entry.purpose = "invalidation of the first swap after a core reset";
        address = entry.address;
        invalidate = 1;
        send = 1;
        first_cycle_offered = 1;
      end else if (traffic && !quiet && settings.snoop_mode == SNOOP_SCRIPT) begin
        send = next_planned(address, invalidate, entry);
      end else if (traffic && !quiet && settings.snoop_mode != SNOOP_RANDOM) begin
        send = pick_directed(address, invalidate, target);
      end else begin
        // Spaced out, since one that waits holds back the ones behind it.
        boundary = traffic && !quiet && cycle > last_boundary + SETTLE + 8 && random.percent(settings.fill_start_percent) &&
                   pick_fill_start(address);
        if (boundary) last_boundary = cycle;
        send = boundary || traffic && (quiet || random.percent(settings.snoop_percent));
        if (boundary) invalidate = 1;
        else if (send) choose(address, invalidate);
      end
      offered_target = target;
      offered_plan = entry;
      if (send) begin
        req_valid <= 1'b1;
        req_addr <= address;
        req_op <= invalidate;
        req_tag <= next_tag;
        next_tag = next_tag + 8'd1;
      end else begin
        req_valid <= 1'b0;
        req_addr <= {1'b1, 39'(random.next())};
        req_op <= 1'(random.next());
      end
    end
  end

endmodule
