`timescale 1ns / 1ps

module swe_tb_die
  import swe_bench_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic [63:0]  cycle,
  input  logic         checking,
  input  logic         resetting,
  input  logic         tx_valid,
  input  logic [287:0] tx_beat,
  input  logic         tx_last,
  input  logic [4:0]   tx_tag,
  input  logic [15:0]  tx_loc,
  output logic         tx_credit,
  output logic         rx_valid,
  output logic [287:0] rx_beat,
  output logic         rx_last,
  output logic [4:0]   rx_tag,
  output logic         rx_error,
  input  logic         flush_req,
  output logic         flush_ack
);

  random_stream random;
  random_stream filler;           // rx pins while idle and stray pulses
  beat_t filler_beat = '0;
  logic [8:0] filler_bits = '0;
  line_t memory [logic [15:0]];
  die_return returns[$];
  die_return sending = null;      // beat 1 goes out next cycle
  longint credit_due[$];          // ascending
  int outstanding = 0;            // beats held, credits not yet returned
  int peak_outstanding = 0;
  int ack_count = 0;
  int held_credit_cycles = 0;
  bit second_expected = 0;
  logic [4:0] first_tag = '0;
  logic [15:0] first_loc = '0;
  beat_t first_beat = '0;
  bit first_last = 0;
  longint first_cycle = 0;
  logic credit_q = 1'b0;
  logic valid_q = 1'b0;
  logic stray_on = 1'b0;          // stray credits and beats while the flush request is high
  logic stray_credit = 1'b0;
  logic stray_valid = 1'b0;

  // Stray credits and beats follow the flush request without a register, so each one arrives
  // while it is high, up to its last cycle, and must be dropped.
  assign tx_credit = flush_req && stray_on ? stray_credit : credit_q;
  assign rx_valid  = flush_req && stray_on ? stray_valid : valid_q;

  initial begin
    longint seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 1000 + 17 * SLICE + 9);
    filler = new(seed * 1000 + 17 * SLICE + 13);
    rx_beat = '0;
    rx_last = 1'b0;
    rx_tag = '0;
    rx_error = 1'b0;
    flush_ack = 1'b0;
  end

  function automatic string where();
    return $sformatf("slice %0d cycle %0d:", SLICE, cycle);
  endfunction

  // STORED LINES
  function automatic line_t read_line(logic [15:0] location);
    line_t data;
    if (!memory.exists(location)) begin
      data[287:0] = random.noise();
      data[575:288] = random.noise();
      memory[location] = encode_line(data);
    end
    return memory[location];
  endfunction

  // Error injection on a returned line
  function automatic void spoil(die_return line_return);
    int roll = random.below(100);
    int word = random.below(8);
    int first_bit;
    int second_bit;
    int limit = settings.rx_error_percent;
    if (!settings.error_slices[SLICE]) return;
    if (settings.error_beat >= 0) word = 4 * settings.error_beat + random.below(4);
    if (roll < limit) begin
      line_return.error = 1;
      line_return.line = {random.noise(), random.noise()};
      return;
    end
    limit += settings.triple_percent;
    if (roll < limit) begin
      // Positions 1, 8 and 64 give syndrome 73 with odd parity.
      line_return.line[72*word + 64] ^= 1'b1;
      line_return.line[72*word + 67] ^= 1'b1;
      line_return.line[72*word + 70] ^= 1'b1;
      return;
    end
    limit += settings.double_percent;
    if (roll < limit) begin
      first_bit = random.below(72);
      second_bit = (first_bit + 1 + random.below(71)) % 72;
      line_return.line[72*word + first_bit] ^= 1'b1;
      line_return.line[72*word + second_bit] ^= 1'b1;
      return;
    end
    limit += settings.single_percent;
    if (roll < limit) begin
      int words = random.between(1, 3);
      for (int k = 0; k < words; k++) begin
        int spread = settings.error_beat >= 0 ? 4 * settings.error_beat + (word + k) % 4 : (word + 3 * k) % 8;
        first_bit = 72 * spread + random.below(72);
        line_return.line[first_bit] = ~line_return.line[first_bit];
      end
    end
  endfunction

  function automatic string owner_of(line_t victim);
    slice_board board = boards[SLICE];
    string text = "";
    foreach (board.history[k])
      if (board.history[k].victim[287:0] == victim[287:0] || board.history[k].victim[575:288] == victim[575:288])
        text = {text, $sformatf(", %s of it is the victim of swap %0d (location %h, taken in %0d)",
                                board.history[k].victim == victim ? "all" : "part", board.history[k].serial,
                                board.history[k].die_loc, board.history[k].taken)};
    return text == "" ? ", and matches no victim taken on l3_req" : text;
  endfunction

  // COMMANDS
  function automatic void take_command(beat_t second_beat);
    slice_board board = boards[SLICE];
    swap_record swap = null;
    swap_record previous;
    die_return line_return;
    longint release_cycle = -1;
    int index = -1;

    foreach (board.unsent[k])
      if (board.unsent[k].die_loc == first_loc) begin
        index = k;
        break;
      end
    if (index < 0) begin
      fail($sformatf("%s tsv_tx command for location %h matches no swap taken on l3_req", where(), first_loc));
      return;
    end
    swap = board.unsent[index];
    board.unsent.delete(index);

    if ({second_beat, first_beat} != swap.victim)
      fail($sformatf("%s victim of swap %0d (location %h, tag %0d) on tsv_tx differs from l3_req%s", where(), swap.serial,
                     first_loc, first_tag, owner_of({second_beat, first_beat})));
    if (first_last) fail($sformatf("%s tsv_tx_last set on beat 0 of swap %0d", where(), swap.serial));
    if (int'(first_tag) >= settings.slots)
      fail($sformatf("%s tsv_tx tag %0d is not a slot number", where(), first_tag));
    previous = board.slot_owner[first_tag];
    if (previous != null && previous.filled >= first_cycle)
      fail($sformatf("%s tag %0d sent for swap %0d while swap %0d still holds it", where(), first_tag, swap.serial, previous.serial));
    if (first_cycle < swap.taken + 4)
      fail($sformatf("%s swap %0d left on tsv_tx %0d cycles after l3_req, at least 4 expected", where(), swap.serial,
                     first_cycle - swap.taken));
    foreach (swap.blockers[k]) if (swap.blockers[k].filled > release_cycle) release_cycle = swap.blockers[k].filled;
    if (swap.blockers.size() > 0 && first_cycle < release_cycle + 4)
      fail($sformatf("%s swap %0d left on tsv_tx in %0d, before the colliding swap's fill in %0d allowed", where(),
                     swap.serial, first_cycle, release_cycle));
    if (settings.exact_latency && swap.blockers.size() == 0 && first_cycle != swap.taken + 4)
      fail($sformatf("%s swap %0d left on tsv_tx %0d cycles after l3_req with nothing stalled, 4 expected", where(),
                     swap.serial, first_cycle - swap.taken));

    swap.sent = first_cycle;
    if (first_cycle - swap.taken > board.longest_send_wait) board.longest_send_wait = first_cycle - swap.taken;
    swap.tag = int'(first_tag);
    if (previous != null) previous.next_on_slot = swap;
    board.slot_owner[first_tag] = swap;

    line_return = new();
    line_return.swap = swap;
    line_return.tag = first_tag;
    line_return.line = read_line(first_loc);
    line_return.error = 0;
    line_return.due = first_cycle + (swap.die_latency >= 0 ? swap.die_latency :
                                     random.between(settings.die_latency_low, settings.die_latency_high));
    swap.due = line_return.due;
    memory[first_loc] = swap.victim;
    spoil(line_return);
    returns.push_back(line_return);
  endfunction

  function automatic void take_beat();
    longint due = cycle + random.between(settings.credit_delay_low, settings.credit_delay_high);
    int position = credit_due.size();

    if (outstanding >= CREDITS)
      fail($sformatf("%s tsv_tx beat sent with no credit left (%0d beats held by the stacked die)", where(), outstanding));
    outstanding++;
    if (outstanding > peak_outstanding) peak_outstanding = outstanding;
    while (position > 0 && credit_due[position - 1] > due) position--;
    credit_due.insert(position, due);

    if (!second_expected) begin
      first_tag = tx_tag;
      first_loc = tx_loc;
      first_beat = tx_beat;
      first_last = tx_last;
      first_cycle = cycle;
      second_expected = 1;
      return;
    end
    second_expected = 0;
    if (!tx_last) fail($sformatf("%s tsv_tx_last clear on beat 1", where()));
    take_command(tx_beat);
  endfunction

  // RETURNED LINES
  task automatic drive_return();
    die_return chosen = null;
    int index = -1;
    fill_expectation expected;
    bit first_poisoned;

    if (sending != null) begin
      valid_q <= 1'b1;
      rx_beat <= sending.line[575:288];
      rx_last <= 1'b1;
      rx_tag <= sending.tag;
      rx_error <= sending.error;
      sending = null;
      return;
    end

    foreach (returns[k])
      if (returns[k].due <= cycle + 1 && (index < 0 || returns[k].due < returns[index].due)) index = k;
    if (index < 0) begin
      valid_q <= 1'b0;
      rx_beat <= filler_beat;
      {rx_error, rx_tag, rx_last} <= filler_bits[8:2];
      return;
    end

    chosen = returns[index];
    returns.delete(index);
    valid_q <= 1'b1;
    rx_beat <= chosen.line[287:0];
    rx_last <= 1'b0;
    rx_tag <= chosen.tag;
    rx_error <= chosen.error;
    sending = chosen;

    chosen.swap.returned = cycle + 1;
    expected = new();
    expected.swap = chosen.swap;
    if (chosen.error) begin
      expected.status = STATUS_WAY_INVALID;
      expected.line = '0;
    end else begin
      expected.status = repair_line(chosen.line, expected.line, expected.corrected, first_poisoned);
      expected.late_poison = expected.status == STATUS_POISONED && !first_poisoned;
      expected.received = chosen.line;
    end
    boards[SLICE].fills.push_back(expected);
  endtask

  // CYCLE
  always @(posedge clk) begin
    bit acked;

    // Filler comes from a stream of its own, drawn in every cycle. Until the core reset has
    // acted, flush_req follows the reset synchronizer's start value, and the lines, errors and
    // latencies must not depend on it.
    filler_beat = filler.noise();
    filler_bits = 9'(filler.next());

    if (flush_req) begin
      if (checking && tx_valid) fail($sformatf("%s tsv_tx_valid high during the channel flush", where()));
      returns.delete();
      credit_due.delete();
      sending = null;
      outstanding = 0;
      second_expected = 0;
      ack_count++;
      acked = ack_count >= settings.flush_ack_delay + (SLICE * 5) % 11;
      flush_ack <= acked;

      credit_q <= 1'b0;
      valid_q <= 1'b0;
      stray_on <= settings.flush_noise && ack_count > 2;
      {stray_valid, stray_credit} <= filler_bits[1:0];
      rx_beat <= filler_beat;
      {rx_error, rx_tag, rx_last} <= filler_bits[8:2];
    end else begin
      ack_count = 0;
      flush_ack <= 1'b0;

      if (tx_valid && checking) take_beat();
      else if (second_expected) begin
        if (!resetting) fail($sformatf("%s tsv_tx beat 1 did not follow beat 0", where()));
        second_expected = 0;
      end

      stray_on <= 1'b0;
      if (credit_q) outstanding--;
      if (outstanding == CREDITS) held_credit_cycles++;
      if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
        credit_q <= 1'b1;
        void'(credit_due.pop_front());
      end else begin
        credit_q <= 1'b0;
      end

      drive_return();
    end
  end

endmodule
