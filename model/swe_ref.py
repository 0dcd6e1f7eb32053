#!/usr/bin/env python3

import argparse
import sys
from dataclasses import dataclass, field

WORD_BITS = 72
WORDS_PER_BEAT = 4
BEATS = 2
CLOSED_WINDOW = 4
SNOOP_TO_MATCH = 4
MATCH_TO_RESPONSE = 7
INVALIDATE_DELAY = 2
CREDITS = 12
ORDER_DEPTH = 32
RESERVE = 2
COUNT_MODULO = 1 << 16

CLEAN, CORRECTED, POISONED, WAY_INVALID = 0, 1, 2, 3
MISS, OUTBOUND, INBOUND, FILLED = 0, 1, 2, 3
HELD = "held"

# ECC

DATA_POSITIONS = [p for p in range(1, 72) if p & (p - 1)]
CHECK_POSITIONS = [1 << k for k in range(7)]


def check_bits(data):
    checks = 0
    for k in range(7):
        parity = 0
        for index, position in enumerate(DATA_POSITIONS):
            if position >> k & 1:
                parity ^= data >> index & 1
        checks |= parity << k
    return checks


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    word = data | check_bits(data) << 64
    return word | parity(word) << 71


def poison(data):
    word = data | (check_bits(data) ^ 0b11) << 64
    return word | parity(word) << 71


def decode(word):
    """Return (outcome, corrected word) for one 72-bit code word."""
    data = word & (1 << 64) - 1
    syndrome = (word >> 64 & 0x7F) ^ check_bits(data)
    overall = parity(word)
    if syndrome == 0 and overall == 0:
        return CLEAN, word
    if overall == 1:
        if syndrome > 71:
            return POISONED, word
        if syndrome == 0:
            return CORRECTED, word ^ 1 << 71
        if syndrome in CHECK_POSITIONS:
            return CORRECTED, word ^ 1 << 64 + CHECK_POSITIONS.index(syndrome)
        return CORRECTED, word ^ 1 << DATA_POSITIONS.index(syndrome)
    return POISONED, word


def split_beat(beat):
    return [beat >> WORD_BITS * w & (1 << WORD_BITS) - 1 for w in range(WORDS_PER_BEAT)]


def join_beat(words):
    return sum(word << WORD_BITS * w for w, word in enumerate(words))


def fill_line(beats, die_error=False):
    """Return (status, beats to L3) for a returned line of two 288-bit beats."""
    if die_error:
        return WAY_INVALID, None
    outcomes = []
    corrected = []
    for beat in beats:
        words = []
        for word in split_beat(beat):
            outcome, fixed = decode(word)
            outcomes.append(outcome)
            words.append(fixed)
        corrected.append(words)
    if POISONED in outcomes:
        out = [join_beat([poison(word & (1 << 64) - 1) for word in split_beat(beat)]) for beat in beats]
        return POISONED, out
    status = CORRECTED if CORRECTED in outcomes else CLEAN
    return status, [join_beat(words) for words in corrected]


# SLICE


def slice_of(address):
    return (address ^ address >> 3 ^ address >> 6) & 0b111


@dataclass
class Swap:
    hit: int
    victim: int
    hit_meta: int
    victim_meta: int
    l3_loc: int
    swap_id: int
    taken: int
    fill_offered: int = None
    filled: int = None
    blockers: set = field(default_factory=set)
    invalidated: dict = field(default_factory=dict)

    def lines(self):
        return {self.hit, self.victim}

    def matches(self, cycle, address):
        """An invalidated line stops matching from the match cycle after the one that set its bit."""
        if address not in self.lines():
            return False
        return address not in self.invalidated or self.invalidated[address] >= cycle


@dataclass
class Answer:
    state: int
    meta: int


class Slice:
    def __init__(self, slots=24):
        self.slots = slots
        self.open = []
        self.closed = []
        self.held = []
        self.invalidations = []
        self.counts = {"swaps": 0, "corrected": 0, "uncorrectable": 0}

    def take(self, cycle, hit, victim, hit_meta, victim_meta, l3_loc=0, swap_id=0):
        """Beat 0 taken in cycle; the swap is open from cycle + 1."""
        if hit == victim:
            raise ValueError("hit and victim address are equal")
        if slice_of(hit) != slice_of(victim):
            raise ValueError("hit and victim hash to different slices")
        if len(self.open) >= self.slots + 1:
            raise ValueError("more swaps than slots and the intake header register")
        swap = Swap(hit, victim, hit_meta, victim_meta, l3_loc, swap_id, cycle)
        swap.blockers = {id(other) for other in self.open if other.lines() & swap.lines()}
        self.open.append(swap)
        return swap

    def may_send(self, swap):
        """A colliding swap waits until the last fill beat of every swap it met."""
        return not any(id(other) in swap.blockers for other in self.open)

    def offer_fill(self, cycle, swap):
        if swap.fill_offered is None:
            swap.fill_offered = cycle

    def finish_fill(self, cycle, swap, beats, die_error=False):
        """Last fill beat taken in cycle. Returns (status, beats, released answer or None)."""
        status, out = fill_line(beats, die_error)
        self.open.remove(swap)
        swap.filled = cycle
        self.closed.append(swap)
        for other in self.open:
            other.blockers.discard(id(swap))
        self.counts["swaps"] = (self.counts["swaps"] + 1) % COUNT_MODULO
        if status == CORRECTED:
            self.counts["corrected"] = (self.counts["corrected"] + 1) % COUNT_MODULO
        if status == POISONED:
            self.counts["uncorrectable"] = (self.counts["uncorrectable"] + 1) % COUNT_MODULO
        released = None
        if swap in self.held:
            self.held.remove(swap)
            released = Answer(FILLED, swap.hit_meta)
        return status, out, released

    def match(self, cycle, address, invalidate):
        """Answer of a snoop whose match cycle is cycle, or HELD.

        A held invalidation sets its line's bit at once and is answered filled with the hit
        line's record when the fill ends; snoops behind it are matched at their own cycle.
        """
        candidates = [s for s in self.open if s.taken < cycle and s.matches(cycle, address)]
        if candidates:
            swap = max(candidates, key=lambda s: s.taken)
            if address == swap.victim:
                return self.answer(cycle, swap, address, invalidate, OUTBOUND, swap.victim_meta)
            started = swap.fill_offered is not None and swap.fill_offered <= cycle
            if invalidate and not started:
                swap.invalidated[address] = cycle
                self.held.append(swap)
                return HELD
            return self.answer(cycle, swap, address, invalidate, INBOUND, swap.hit_meta)
        recent = [s for s in self.closed
                  if s.filled < cycle <= s.filled + CLOSED_WINDOW and s.matches(cycle, address)]
        if recent:
            swap = max(recent, key=lambda s: s.filled)
            if address == swap.victim:
                return self.answer(cycle, swap, address, invalidate, OUTBOUND, swap.victim_meta)
            return self.answer(cycle, swap, address, invalidate, FILLED, swap.hit_meta)
        return Answer(MISS, 0)

    def answer(self, cycle, swap, address, invalidate, state, meta):
        """An invalidation sets the answering line's bit, and one answered outbound tells L3 at m + 2."""
        if invalidate:
            swap.invalidated[address] = cycle
            if state == OUTBOUND:
                self.invalidations.append((cycle + INVALIDATE_DELAY, address))
        return Answer(state, meta)


# TOP SNOOP PATH


class Top:
    def __init__(self, slots=24):
        self.slices = [Slice(slots) for _ in range(8)]
        self.order = []
        self.taken = {}
        self.answers = {}

    def slice_for(self, address):
        return self.slices[slice_of(address)]

    def snoop(self, taken, address, invalidate, tag):
        """Snoop taken on snp_req in cycle taken and matched in taken + 4. Returns the answer or HELD."""
        if not self.ready(taken):
            raise ValueError(f"snoop taken in cycle {taken} while snp_req_ready is low")
        cycle = taken + SNOOP_TO_MATCH
        self.order.append(tag)
        self.taken[tag] = (taken, slice_of(address))
        answer = self.slice_for(address).match(cycle, address, invalidate)
        if answer != HELD:
            self.answers[tag] = (answer, cycle + MATCH_TO_RESPONSE)
        return answer

    def release(self, tag, answer, cycle):
        """Last fill beat of the held swap taken in cycle; answered as a match in cycle + 1."""
        self.answers[tag] = (answer, cycle + 1 + MATCH_TO_RESPONSE)

    def ready(self, cycle):
        """snp_req_ready in cycle: a snoop taken in p holds a credit of its slice and an order
        entry from p + 1 until two cycles before its response leaves. Ready is decided in
        cycle - 1 from the credits held then and the snoop routed then, without the credits
        returned then, and needs RESERVE credits of every slice and RESERVE order entries free."""
        left = {tag: leaves for tag, _, _, leaves in self.responses()}
        held = [0] * len(self.slices)
        for tag, (taken, index) in self.taken.items():
            if taken <= cycle - 2 and left.get(tag, cycle + 1) >= cycle + 1:
                held[index] += 1
        return max(held) <= CREDITS - RESERVE and sum(held) <= ORDER_DEPTH - RESERVE

    def responses(self):
        """Responses in port order; stops at the first unanswered snoop."""
        out = []
        last = None
        for tag in self.order:
            if tag not in self.answers:
                break
            answer, cycle = self.answers[tag]
            cycle = cycle if last is None else max(cycle, last + 1)
            out.append((tag, answer.state, answer.meta, cycle))
            last = cycle
        return out


# SELF-TEST


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError(f"{what}: got {actual!r}, expected {wanted!r}")


def line_of(values):
    return [join_beat([encode(v) for v in values[b * 4:b * 4 + 4]]) for b in range(BEATS)]


def self_test():
    data = 0x0123_4567_89AB_CDEF
    word = encode(data)
    expect(decode(word), (CLEAN, word), "clean word")
    for bit in range(WORD_BITS):
        expect(decode(word ^ 1 << bit), (CORRECTED, word), f"single error at bit {bit}")
    outcome, _ = decode(word ^ 0b11)
    expect(outcome, POISONED, "double error")
    poisoned = poison(data)
    expect(parity(poisoned), 0, "poisoned word parity")
    expect((poisoned >> 64 & 0x7F) ^ check_bits(data), 3, "poisoned word syndrome")
    expect(decode(poisoned)[0], POISONED, "poisoned word decode")

    values = [data + n for n in range(8)]
    line = line_of(values)
    expect(fill_line(line), (CLEAN, line), "clean line")
    single = [line[0] ^ 1 << 77, line[1]]
    expect(fill_line(single), (CORRECTED, line), "corrected line")
    double = [line[0], line[1] ^ 0b11 << 72]
    status, out = fill_line(double)
    expect(status, POISONED, "poisoned line status")
    expect(split_beat(out[1])[1] & (1 << 64) - 1, split_beat(double[1])[1] & (1 << 64) - 1,
           "poisoned data kept as received")
    expect(fill_line(line, die_error=True)[0], WAY_INVALID, "way invalid over everything")

    a, b, c = 0x000, 0x009, 0x012
    expect([slice_of(x) for x in (a, b, c)], [0, 0, 0], "test addresses share slice 0")
    top = Top(slots=2)
    unit = top.slices[0]
    first = unit.take(10, hit=a, victim=b, hit_meta=0x101, victim_meta=0x202)
    expect(unit.match(10, b, False), Answer(MISS, 0), "match in the cycle beat 0 is taken")
    expect(unit.match(11, b, False), Answer(OUTBOUND, 0x202), "header register covers the victim")
    expect(unit.match(11, a, False), Answer(INBOUND, 0x101), "record read in the cycle after the write")

    second = unit.take(12, hit=b, victim=c, hit_meta=0x303, victim_meta=0x404)
    expect(unit.may_send(second), False, "request against request waits")
    expect(unit.match(13, b, False), Answer(INBOUND, 0x303), "newest swap answers")

    expect(top.snoop(27, a, True, tag=1), HELD, "invalidation before the fill starts")
    unit.offer_fill(40, first)
    status, _, released = unit.finish_fill(41, first, line)
    expect((status, released), (CLEAN, Answer(FILLED, 0x101)), "held invalidation released as filled")
    top.release(1, released, 41)
    expect(unit.may_send(second), True, "waiting swap proceeds after the fill")
    expect(top.snoop(40, a, False, tag=2), Answer(MISS, 0), "released invalidation clears the window")
    expect([r[0] for r in top.responses()], [1, 2], "responses in port order")

    unit.offer_fill(60, second)
    expect(unit.match(60, b, True), Answer(INBOUND, 0x303), "invalidation after the fill started")
    unit.finish_fill(61, second, double)
    expect(unit.counts, {"swaps": 2, "corrected": 0, "uncorrectable": 1}, "counts")
    expect(unit.match(62, b, False), Answer(MISS, 0), "invalidated line in the window")
    expect(unit.match(65, c, False), Answer(OUTBOUND, 0x404), "victim at f + 4")
    expect(unit.match(66, c, False), Answer(MISS, 0), "window closed at f + 5")

    d, e, g, h, k = 0x01B, 0x024, 0x02D, 0x036, 0x03F
    expect([slice_of(x) for x in (d, e, g, h, k)], [0] * 5, "more addresses in slice 0")
    third = unit.take(50, hit=d, victim=e, hit_meta=0x505, victim_meta=0x606)
    expect(unit.match(55, e, True), Answer(OUTBOUND, 0x606), "invalidation of an open victim")
    expect(unit.match(56, e, True), Answer(MISS, 0), "second invalidation of that victim")
    expect(unit.match(56, d, False), Answer(INBOUND, 0x505), "probe of the hit line")
    expect(unit.invalidations, [(57, e)], "one pulse, two cycles after the match")

    unit.offer_fill(70, third)
    expect(unit.match(70, d, True), Answer(INBOUND, 0x505), "invalidation in the fill start cycle")
    expect(unit.match(71, d, False), Answer(MISS, 0), "second snoop before the fill ends")
    expect(unit.finish_fill(72, third, line)[2], None, "nothing held")
    expect(unit.match(73, d, False), Answer(MISS, 0), "bit kept through the window")
    expect(unit.match(73, e, False), Answer(MISS, 0), "invalidated victim in the window")

    fourth = unit.take(80, hit=g, victim=h, hit_meta=0x707, victim_meta=0x808)
    unit.offer_fill(100, fourth)
    expect(unit.match(101, h, False), Answer(OUTBOUND, 0x808), "victim in the last fill cycle")
    unit.finish_fill(101, fourth, single)
    expect(unit.match(102, h, False), Answer(OUTBOUND, 0x808), "victim in the window at f + 1")
    expect(unit.match(103, h, True), Answer(OUTBOUND, 0x808), "invalidation of a victim in the window")
    expect(unit.match(104, h, False), Answer(MISS, 0), "invalidated victim at f + 3")

    unit.take(102, hit=k, victim=g, hit_meta=0x909, victim_meta=0xA0A)
    expect(unit.match(103, g, True), Answer(OUTBOUND, 0xA0A), "newest holder of a refilled line")
    expect(unit.match(104, g, True), Answer(FILLED, 0x707), "next holder once the newest is invalidated")
    expect(unit.match(105, g, False), Answer(MISS, 0), "no holder left")
    expect(unit.invalidations, [(57, e), (105, h), (105, g)], "pulses for outbound answers only")
    expect(unit.counts, {"swaps": 4, "corrected": 1, "uncorrectable": 1}, "counts after four fills")

    # Snoops behind a held invalidation are matched at their own cycle, and only their
    # responses wait for the held one.
    m, n, q, r = 0x048, 0x053, 0x05A, 0x065
    expect([slice_of(x) for x in (m, n, q, r)], [0] * 4, "addresses of the held case in slice 0")
    late = unit.take(200, hit=m, victim=n, hit_meta=0x111, victim_meta=0x222)
    early = unit.take(202, hit=q, victim=r, hit_meta=0x333, victim_meta=0x444)
    expect(top.snoop(206, m, True, tag=3), HELD, "invalidation held on a late fill")
    expect(top.snoop(207, q, False, tag=4), Answer(INBOUND, 0x333), "probe behind it matched at its own cycle")
    expect(top.snoop(208, m, False, tag=5), Answer(MISS, 0), "probe of the held line after its bit is set")
    unit.offer_fill(215, early)
    unit.finish_fill(216, early, line)
    expect(unit.match(221, q, False), Answer(MISS, 0), "filled line out of its window while the hold lasts")
    unit.offer_fill(260, late)
    _, _, released = unit.finish_fill(261, late, line)
    expect(released, Answer(FILLED, 0x111), "held answer filled with the hit record")
    expect(unit.held, [], "no invalidation left held")
    top.release(3, released, 261)
    expect([(r[0], r[1], r[3]) for r in top.responses()[2:]],
           [(3, FILLED, 269), (4, INBOUND, 270), (5, MISS, 271)], "held answer first, then the rest in order")

    # A fill that starts in the cycle after the held match and ends one cycle later releases
    # the answer before it is queued; it still leaves as a match in f + 1 would.
    s, t = 0x06C, 0x077
    expect([slice_of(x) for x in (s, t)], [0, 0], "addresses of the early release in slice 0")
    quick = unit.take(280, hit=s, victim=t, hit_meta=0x555, victim_meta=0x666)
    expect(top.snoop(290, s, True, tag=6), HELD, "invalidation one cycle before its fill is offered")
    unit.offer_fill(295, quick)
    _, _, released = unit.finish_fill(296, quick, line)
    top.release(6, released, 296)
    expect(top.responses()[-1][1:], (FILLED, 0x555, 304), "early release answered in f + 8 = m + 10")

    # The router holds no snoop back: while an answer of slice 0 is held, ready falls once
    # slice 0 would have fewer than two credits free, so every taken snoop reaches its slice.
    u, v = 0x07E, 0x082
    expect([slice_of(x) for x in (u, v)], [0, 0], "addresses of the credit case in slice 0")
    waiting = unit.take(298, hit=u, victim=v, hit_meta=0x777, victim_meta=0x888)
    expect(top.snoop(300, u, True, tag=7), HELD, "invalidation held for the credit case")
    for cycle in range(301, 312):
        expect(top.ready(cycle), True, f"ready in cycle {cycle} with credits to spare")
        top.snoop(cycle, k, False, tag=100 + cycle)
    expect(top.ready(312), False, "ready low with every credit of slice 0 taken or reserved")
    expect(sum(1 for taken, index in top.taken.values() if index == 0 and taken >= 300), CREDITS,
           "exactly the credits of slice 0 in flight")
    try:
        top.snoop(312, k, False, tag=412)
    except ValueError:
        pass
    else:
        raise AssertionError("a snoop was taken while ready was low")
    unit.offer_fill(330, waiting)
    _, _, released = unit.finish_fill(331, waiting, line)
    top.release(7, released, 331)
    expect(top.responses()[-12][1:], (FILLED, 0x777, 339), "held answer of the credit case")
    expect(top.ready(339), False, "credits returned in the cycle before count only a cycle later")
    expect(top.ready(340), True, "ready again in the cycle after the held answer leaves")

    try:
        expect(unit.match(120, g, False), Answer(FILLED, 0x707), "deliberately wrong expectation")
    except AssertionError:
        pass
    else:
        raise AssertionError("a wrong expected value was accepted")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cyclades-SWE slice reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    options = parser.parse_args()
    if not options.self_test:
        parser.print_help()
        return 2
    try:
        self_test()
    except AssertionError as failure:
        print(f"swe_ref self-test FAILED: {failure}")
        return 1
    print("swe_ref self-test passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
