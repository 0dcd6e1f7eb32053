Cyclades-SWE interface
======================

Cyclades-SWE sits between the eight L3 slices of the core die and the TSV
field of the stacked SRAM die. This note gives every port and register of
``swe_top`` and of the hardened partition ``swe_slice``, the transfers on each
port, and the outcome wherever two requests meet on one address or resource.
It is written to verify from: a testbench that follows it needs nothing from
the RTL.

Conventions
-----------

- All ports of the core side are synchronous to ``clk`` (1,066 MHz). The APB
  port is synchronous to ``pclk`` (100 MHz), which is asynchronous to ``clk``.
- Cycle numbers below count ``clk`` rising edges. A transfer "in cycle t"
  means that valid and ready (or valid alone, where the port has no ready) are
  sampled high at the rising edge that ends cycle t.
- Top ports that serve all eight slices are packed vectors. Slice ``i`` owns
  bits ``[i*W +: W]`` of a port of width ``8*W``. Slices 0 to 3 form the north
  row from west to east, slices 4 to 7 the south row.
- A line is 576 bits and travels as two 288-bit beats, beat 0 first.
- Each slice has ``SLOTS`` = 16 swap slots, the value chosen after the trial
  synthesis. Tags are 5 bits wide, enough for the largest size of 32.
- Every output of both levels is driven from a register, except the scan
  outputs in shift mode.

Line format and ECC
-------------------

A beat holds four 72-bit code words. Word ``w`` is beat bits
``[72*w+71 : 72*w]``. Inside a word, bits ``[63:0]`` are data, ``[70:64]`` are
the Hamming check bits c0 to c6 and bit 71 is the overall parity bit p.

The code is an extended Hamming (72,64) code. Number the code positions 1 to
71. Positions 1, 2, 4, 8, 16, 32 and 64 hold c0 to c6. The other 64 positions,
in increasing order, hold data bits 0 to 63. Check bit ``ck`` is the XOR of the
data bits whose position has bit k set. The parity bit p makes the XOR of all
72 bits zero.

On decode, the syndrome ``s`` is the 7-bit number whose bit k is the XOR of
``ck`` and the recomputed ``ck``, and ``e`` is the XOR of all 72 bits.

============  ====================  ==========================================
s             e                     outcome
============  ====================  ==========================================
0             0                     clean
any           1                     single error: the bit at position s (p if
                                    s = 0) is flipped back; s above 71 counts
                                    as uncorrectable
non-zero      0                     uncorrectable (double error)
============  ====================  ==========================================

A line is *clean* when all eight words are clean, *corrected* when at least
one word had a single error and none was uncorrectable, and *poisoned* when
any word was uncorrectable. A corrected line leaves with every word corrected.
A poisoned line leaves with its received data bits unchanged and, in every
word, the check bits recomputed from those data bits with c0 and c1 inverted
and p set so that the word's XOR is zero. Every word of a poisoned line then
decodes as uncorrectable (syndrome 3, e = 0).

The slice checks and corrects returned lines only. Victim lines go to the
stacked die exactly as L3 sent them.

Addresses and slice hash
------------------------

A line address is 40 bits. The L3 slice that owns a line, and the Cyclades-SWE
slice that serves it, is

``slice(a) = a[2:0] ^ a[5:3] ^ a[8:6]``

L3 slice i sends only swaps whose hit address and victim address both hash to
i. The snoop router sends each snoop to slice ``slice(snp_req_addr)``.

Ownership record
----------------

Each line in flight has a 14-bit ownership record that L3 supplies with the
swap and that the snoop responder returns on a hit. Cyclades-SWE stores it and
never interprets it.

=========  ==========================================
bits       field
=========  ==========================================
[2:0]      coherence state
[10:3]     core-valid bits, one per core
[13:11]    owning level
=========  ==========================================

Top level ``swe_top``
---------------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =====  =========================================================
port            dir    width  description
==============  =====  =====  =========================================================
clk             in     1      core clock, 1,066 MHz
rst_n           in     1      core reset, active low, asynchronous at the pin
pclk            in     1      APB clock, 100 MHz, asynchronous to clk
presetn         in     1      APB reset, active low, asynchronous at the pin
scan_en         in     1      scan shift enable; 0 in functional mode
scan_in         in     58     scan chain inputs
scan_out        out    58     scan chain outputs
==============  =====  =====  =========================================================

Scan chain ``6*i + c`` (c = 0 to 5) is chain c of slice i. Chains 48 to 55 are
the top's own ``clk`` chains and chains 56 and 57 its ``pclk`` chains. The RTL drives
``scan_out`` low; the chains are stitched after placement.

L3 request, one set per slice (input from L3 slice i)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ========  ===================================================
port                   dir    width     description
=====================  =====  ========  ===================================================
l3_req_valid           in     8         a beat is offered
l3_req_ready           out    8         the beat is taken
l3_req_beat            in     8 x 288   victim line beat with its ECC
l3_req_hit_addr        in     8 x 40    line address of the stacked-die hit (beat 0 only)
l3_req_victim_addr     in     8 x 40    line address of the victim (beat 0 only)
l3_req_die_loc         in     8 x 16    stacked-die set and way of the hit (beat 0 only)
l3_req_l3_loc          in     8 x 16    L3 set and way that the victim leaves (beat 0 only)
l3_req_id              in     8 x 8     L3 transaction ID, returned with the fill (beat 0 only)
l3_req_hit_meta        in     8 x 14    ownership record of the hit line (beat 0 only)
l3_req_victim_meta     in     8 x 14    ownership record of the victim (beat 0 only)
=====================  =====  ========  ===================================================

A swap is two beats. The first beat taken after reset, and the first beat
taken after each second beat, is beat 0 and carries the header fields, which
are ignored on beat 1. L3 may drop valid between the two beats.
``l3_req_ready`` is high for beat 1 in every cycle in which it is offered.
Valid, once high, stays high with the same beat and header until taken.

Fill, one set per slice (output to L3 slice i)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ========  ===================================================
port                   dir    width     description
=====================  =====  ========  ===================================================
l3_fill_valid          out    8         a fill beat is offered
l3_fill_ready          in     8         L3 takes the beat
l3_fill_beat           out    8 x 288   corrected or poisoned beat
l3_fill_last           out    8         1 on beat 1
l3_fill_addr           out    8 x 40    line address (the swap's hit address)
l3_fill_loc            out    8 x 16    the swap's ``l3_req_l3_loc``
l3_fill_id             out    8 x 8     the swap's ``l3_req_id``
l3_fill_status         out    8 x 2     line status, valid on beat 1
l3_invalidate_valid    out    8         pulse: a snoop invalidated this victim line
l3_invalidate_addr     out    8 x 40    the victim's line address
=====================  =====  ========  ===================================================

``l3_fill_addr``, ``l3_fill_loc`` and ``l3_fill_id`` are valid on both beats.
Beat 1 follows beat 0 of the same line with no other line in between.
Once offered, a fill beat keeps ``l3_fill_valid`` and every field until L3
takes it. The status is valid only on beat 1, because beat 0 can be offered
before beat 1's check has reached the line's status. Beat 1's uncorrectable
check alone is taken early, and beat 0 of a poisoned line carries the
poisoned pattern too, also when only beat 1 had the uncorrectable word. L3
must not use or install either beat of a line before it takes beat 1 with
its status.
Status codes:

======  ============  =========================================================
code    name          meaning
======  ============  =========================================================
0       clean         the line as the stacked die returned it
1       corrected     at least one single-bit error was corrected
2       poisoned      uncorrectable; data as received, poisoned check pattern
3       way invalid   the stacked die answered with an error; beats undefined
======  ============  =========================================================

Way invalid takes precedence over poisoned, and poisoned over corrected.

TSV channel, one per slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ========  ===================================================
port                   dir    width     description
=====================  =====  ========  ===================================================
tsv_tx_valid           out    8         command or victim beat to the stacked die
tsv_tx_beat            out    8 x 288   victim beat
tsv_tx_last            out    8         1 on beat 1
tsv_tx_tag             out    8 x 5     slot number, valid on beat 0
tsv_tx_loc             out    8 x 16    stacked-die location, valid on beat 0
tsv_tx_credit          in     8         one credit returned per cycle high
tsv_rx_valid           in     8         returned beat from the stacked die
tsv_rx_beat            in     8 x 288   returned beat
tsv_rx_last            in     8         1 on beat 1
tsv_rx_tag             in     8 x 5     slot number of the command, valid on both beats
tsv_rx_error           in     8         the stacked die could not read the line, both beats
tsv_flush_req          out    8         flush request after a core reset
tsv_flush_ack          in     8         the stacked die has flushed the channel
=====================  =====  ========  ===================================================

A swap sends one paired command of two beats on ``tsv_tx``: beat 0 carries
the tag, the location and the first victim beat, beat 1 the second victim
beat, in consecutive cycles. The stacked die reads the line at the location,
writes the victim into it, and returns the old line as two ``tsv_rx`` beats in
consecutive cycles with the command's tag. The stacked die may return lines in
any order. The RX channel has no back-pressure: every open slot has its rows
reserved in inbound staging.

Each TX beat uses one credit. Each channel starts with **12 credits** after
reset, and the stacked die returns a credit with ``tsv_tx_credit`` when it
frees the beat's buffer entry. The credit loop from a slice's send decision
back to that decision is 7 cycles if the die frees an entry 3 cycles after it
captures the beat, so 12 credits keep a channel at one beat a cycle with a die
that frees entries within 8 cycles.

Flush. While the core is in reset, ``tsv_flush_req`` is high on every
channel. The stacked die drops every command and returned line of the channel
that it holds, restores its buffer, and raises ``tsv_flush_ack``. When all
eight ``tsv_flush_ack`` are high after ``rst_n`` has risen, Cyclades-SWE lowers
all ``tsv_flush_req`` in one cycle and releases the slices. The die lowers
``tsv_flush_ack`` no later than 8 cycles after the first cycle in which
``tsv_flush_req`` is low, also when the request has risen again. It must not
send a returned beat or credit while ``tsv_flush_req`` is high. Returned
beats and credits that arrive while ``tsv_flush_req`` is high are dropped.

Snoop port
~~~~~~~~~~

=====================  =====  ========  ===================================================
port                   dir    width     description
=====================  =====  ========  ===================================================
snp_req_valid          in     1         snoop offered
snp_req_ready          out    1         snoop taken
snp_req_addr           in     40        line address
snp_req_op             in     1         0 probe, 1 invalidate
snp_req_tag            in     8         returned with the response
snp_rsp_valid          out    1         response, no back-pressure
snp_rsp_tag            out    8         the snoop's tag
snp_rsp_state          out    2         where the line is (below)
snp_rsp_meta           out    14        the line's ownership record, 0 on a miss
=====================  =====  ========  ===================================================

Responses leave in the order in which the snoops were taken, across all
slices.

``snp_req_ready`` is registered, and the router takes no snoop that it cannot
route in the next cycle. A snoop taken in cycle p holds one of its slice's 12
credits and one of the merge's 32 order entries from p+1 until two cycles
before its response leaves. ``snp_req_ready`` is high in cycle c exactly
when, among the snoops taken up to c-2 whose responses leave in c+1 or later,
at most 10 go to any one slice and at most 30 in all (and the flush has
ended). The two left free are for the snoop in the router's input register
and the one that ready, decided a cycle earlier, still lets in. Every snoop taken in p is therefore matched in
p+4 (see Ordering and collisions). Response states:

======  ==========  ==============================================================
code    name        meaning
======  ==========  ==============================================================
0       miss        no swap of the serving slice holds the line
1       outbound    the line is a swap's victim, on its way to the stacked die
2       inbound     the line is an open swap's hit line, on its way to L3
3       filled      the line was an inbound line whose last fill beat L3 has taken
======  ==========  ==============================================================

APB4 completer
~~~~~~~~~~~~~~

=====================  =====  ========  ===================================================
port                   dir    width     description
=====================  =====  ========  ===================================================
apb_psel               in     1
apb_penable            in     1
apb_pwrite             in     1
apb_paddr              in     12        byte address; bits [1:0] ignored
apb_pwdata             in     32
apb_pstrb              in     4         write strobes; byte 0 enables the writable fields
apb_pprot              in     3         ignored
apb_prdata             out    32
apb_pready             out    1
apb_pslverr            out    1         unmapped address
apb_irq                out    1         interrupt, level, registered on pclk
=====================  =====  ========  ===================================================

Every transfer has exactly one wait state: ``apb_pready`` is low in the first
access cycle and high in the second. ``apb_prdata`` and ``apb_pslverr`` are
valid while ``apb_pready`` is high; ``apb_prdata`` is 0 on writes and errors.
A write to a read-only register is ignored without an error.

Registers
~~~~~~~~~

=============  ======================  ====  ===================================================
address        name                    type  fields
=============  ======================  ====  ===================================================
0x000          ID                      RO    0x5357_4531
0x004          CTRL                    RW    [0] IRQ_EN, reset 0
0x008          STATUS                  RO    [7:0] slice i released from its channel flush
0x00C          IRQ_STATUS              RO    [7:0] UNCORRECTABLE of slice i is not zero
0x100 + 16*i   SWAPS_i                 RO    [15:0] lines filled by slice i
0x104 + 16*i   CORRECTED_i             RO    [15:0] lines filled with status corrected
0x108 + 16*i   UNCORRECTABLE_i         RO    [15:0] lines filled with status poisoned
0x10C + 16*i   CLEAR_i                 WO    [0] SWAPS, [1] CORRECTED, [2] UNCORRECTABLE
=============  ======================  ====  ===================================================

``apb_irq = IRQ_EN & (IRQ_STATUS != 0)``, registered.

Bits that the table does not list read 0 and ignore writes. A read of
``CLEAR_i`` returns 0 without an error. ``STATUS`` follows the core side
within 4 ``pclk`` cycles.

A count is counted on ``clk`` when the last beat of a fill is taken, and reads
as the number of such events since the count was last cleared, modulo 2^16.
Writing 1 to a bit of ``CLEAR_i`` clears that count. An event less than 4
``pclk`` cycles before a clear's write ends may be cleared with the count or
counted after it. The counts cross to
``pclk`` as Gray codes: an event shows in a read whose setup cycle starts at
least 4 ``pclk`` cycles after it, and a clear shows in a read that starts 2
``pclk`` cycles after the clearing write ends. A core reset raises a marker
on ``clk`` one cycle after the reset is first seen, clears the ``clk``
counters 20 ``clk`` cycles after the reset ends, at least 26 after the
marker rises, and lowers the marker 3 cycles after that clear, so that the
``pclk`` side sees every core reset however short it is. While it sees the
marker, the ``pclk`` side holds its references at zero, so no event after
the reset is lost. An APB reset leaves the ``clk`` counters running
and the ``pclk`` side takes their current values as its references. Either
reset therefore clears every count.

Reset
~~~~~

Both resets are synchronized in their own domains and must be held low for at
least 8 cycles of their own clock, with that clock running.

Core reset alone (``rst_n`` low, ``presetn`` high). From at most 5 cycles
after ``rst_n`` falls, every ``l3_req_ready``, ``snp_req_ready`` and
``l3_fill_valid``, ``l3_invalidate_valid``, ``tsv_tx_valid`` and
``snp_rsp_valid`` is low and stays low, and ``tsv_flush_req`` is high on
every channel, until the flush ends. Every open swap, queued snoop and
unanswered snoop is dropped without an answer. After ``rst_n`` rises and all
channels have flushed, the ports take transfers again from the cycle after
``tsv_flush_req`` falls, with empty slots and full credits. Because the
counts are cleared and the marker has ended on ``clk`` first,
``tsv_flush_req`` falls no earlier than 25 ``clk`` cycles after the core
reset ends. APB keeps working
throughout; the counts read 0 once the reset has reached ``pclk``.

APB reset alone (``presetn`` low, ``rst_n`` high). The core side is not
disturbed: swaps, fills and snoops go on. CTRL returns to 0 and the counts
read 0. An event up to 4 ``pclk`` cycles after ``presetn`` rises may still
be cleared with the counts and the flags. ``apb_irq`` is low from the 4th
``pclk`` edge after ``presetn`` falls. No APB transfer may start while
``presetn`` is low; one may start in the first ``pclk`` cycle after it rises.

Registers at a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

No register shows a false value at a core reset. Until the marker reaches
``pclk``, every register reads as before the reset, and an event before the
reset shows in it. While the ``pclk`` side sees the marker, ``IRQ_STATUS``
(in A0) and the three counts of every slice read 0, and ``apb_irq`` is low
from the next ``pclk`` cycle. Once the marker has ended on ``pclk``, which is
23 ``clk`` cycles after the core reset ends and up to 4 ``pclk`` cycles more
for its three flops, every count reads its events since the reset.

The ``pclk`` side takes the marker through three flops and the counts
through two. Every count change before a core reset leads the marker by a
``clk`` cycle, so it shows on ``pclk`` a cycle before the marker. The ``clk``
counters are cleared only once the marker has reached ``pclk``, the marker
ends on ``pclk`` only after the cleared counts have, and the slices leave
reset only once the marker has ended, so that their events show on ``pclk``
after it. The margins are 3.5 ns and 1.9 ns for the synchronizers' paths,
which are each bounded to one ``clk`` period. The derivation is in the
specification under Counts across the resets. In B0, ``IRQ_STATUS`` reads
the flags, which keep their value through the marker.

Partition ``swe_slice``
-----------------------

The slice is the core side of one L3 slice. It has the L3, TSV and snoop
ports of one slice without the slice index, and these ports of its own.

=======================  =====  ========  ===================================================
port                     dir    width     description
=======================  =====  ========  ===================================================
clk                      in     1         core clock
rst_n                    in     1         synchronous reset from the top, active low
scan_en                  in     1         scan shift enable, also the clock gates' test enable
scan_in                  in     6         scan chain inputs
scan_out                 out    6         scan chain outputs, low in the RTL
tsv_tx_*, tsv_rx_*       \      \         as at the top, one channel, without flush
snp_req_valid            in     1         snoop from the router
snp_req_addr             in     40
snp_req_op               in     1
snp_rsp_valid            out    1         response to the router, in order, no back-pressure
snp_rsp_state            out    2
snp_rsp_meta             out    14
l3_invalidate_valid      out    1         as at the top, one slice
l3_invalidate_addr       out    40
stat_swap_done           out    1         pulse: last fill beat taken
stat_ecc_corrected       out    1         pulse: that line's status was corrected
stat_ecc_uncorrectable   out    1         pulse: that line's status was poisoned
=======================  =====  ========  ===================================================

The slice takes transfers from the cycle after the first ``clk`` edge at
which ``rst_n`` is high. ``stat_swap_done``, ``stat_ecc_corrected`` and
``stat_ecc_uncorrectable`` each pulse for one cycle, in the cycle after the
last fill beat is taken.

The slice has no snoop ready. The router holds at most 12 snoops in flight to
a slice, counted from the slice's ``snp_req_valid`` to the router taking the
response from its own per-slice queue, so the slice's response queue holds 12.

Latencies
---------

These hold at the top's ports when nothing stalls. They define the slice's
fixed share of a slot's lifetime.

- Outbound. Beat 0 of a swap taken on ``l3_req`` in cycle t leaves on
  ``tsv_tx`` in cycle t+4 at the earliest, and beat 1 in the cycle after.
- Inbound. Beat 0 of a line arriving on ``tsv_rx`` in cycle r is offered on
  ``l3_fill`` in cycle r+4 at the earliest, and beat 1 in the cycle after.
- Die latency D is the time from beat 0 on ``tsv_tx`` to beat 0 of the same
  tag on ``tsv_rx``. D can be as small as 1. A slot is open from the cycle
  after its beat 0 is taken on ``l3_req`` until the cycle its last fill beat
  is taken, D + 9 cycles with no stall. We read the requirements' round
  trip as this lifetime. Counting from cycle t to the cycle that beat 1 is
  taken on ``l3_fill``, both included, gives D + 10, so the slice's fixed
  share is **F = 10** cycles. A slot freed in a cycle can be allocated to a
  swap whose beat 0 is taken in the same cycle, and the slice sustains one
  swap every two cycles for any D with ``D + 9 < 2*SLOTS`` (D <= 22 at 16
  slots).
- Snoop. A snoop taken on ``snp_req`` in cycle p is answered on ``snp_rsp`` in
  cycle p+11 when nothing contends. Behind a held answer the responses leave
  one per cycle, so a backlog of them drains only by the cycles in which the
  port takes no snoop. That wait is contention under the A0 rule.
- Slice ports. At the slice's own ports, beat 0 leaves on ``tsv_tx`` three
  cycles after beat 0 is taken on ``l3_req``, and beat 0 is offered on
  ``l3_fill`` three cycles after beat 0 arrives on ``tsv_rx``. A snoop valid
  in cycle s is matched in s+1 and answered in s+5 (A0's held answer in
  f+5), and its ``l3_invalidate`` pulse leaves in s+3.

Throughput
----------

With L3 always offering, ``l3_fill_ready`` always high, the stacked die at a
latency D with ``D + 9 < 2*SLOTS`` and returning credits within 8 cycles,
and snoops arriving one per cycle of which none is a held invalidation and
which read few enough old records (below), every slice takes one swap every
two cycles and the snoop port takes one snoop every cycle.

The dual-ownership table has one port. A swap writes its row once, when it
takes its slot, and a snoop that answers from a slot or a filled line reads
one row. The slice keeps its 16 newest records in flops as well. A read of
one of their rows takes no cycle of the macro, and each record is written to
the macro in a cycle that no read needs. Reads go first, and a swap waits in
intake while the sixteenth newest record is still unwritten.

An old-record read is a snoop answered from a slot or a filled line whose
swap is not among the 16 newest of its slice to take a slot. A slice keeps
one swap every two cycles as long as, in every W consecutive match cycles, at
most W/2 + 15 carry an old-record read (W/2 rounded down). The swaps of W
cycles need W/2 writes, and fifteen records can wait unwritten without
stalling intake. Snoops that read old rows in a fraction h of the cycles
leave at most 1,000 x (1 - h) writes per kcycle, so no schedule keeps
both rates above h = 1/2. There, reads still go first, and swaps slow down.
At h = 1 intake waits until the lines read have closed and left their
window, which the die's latency bounds, since fills need no table access. The
Cyclades-SWE specification lists the load above h = 1/2 as an open item.

Ordering and collisions
-----------------------

Match cycle. A snoop taken at the top in cycle p is compared with the slice's
swaps in its match cycle m = p+4, held invalidations ahead of it or not. Its
own response cycle is m+7, or f+8 for a held answer (below). The response
leaves the top's port in the later of its own response cycle and the cycle
after the response of the snoop taken before it, from whichever slice. The
response reflects the swaps as they stand in cycle m:

- a swap is *open* in cycle m when its beat 0 was taken on ``l3_req`` in a
  cycle before m and its last fill beat was not taken before m;
- a *filled* line is the hit line of a swap whose last fill beat was taken in
  cycle f with f < m <= f + 4. L3's own lookup covers the line from cycle
  f + 4 at the latest, so the window is closed after that.

Snoop against request. A snoop whose address is the victim address of an
open swap gets *outbound* with the victim's record, and one whose address is
the hit address of an open swap gets *inbound* with the hit line's record. A swap
that waits in intake (on a collision or for a free slot) is open too. Where a
snoop matches more than one, the newest answers: first a swap that waits in
intake, then a swap that holds a slot, then a filled line. A snoop can match
two swaps only where a waiting swap's hit address is a slot's victim address.
The waiting swap answers *inbound*, so an invalidation is held until that
swap's fill, because that swap will bring the line back into L3. A probe
changes nothing.

Invalidated lines. Each swap keeps an invalidated bit for each of its two
lines, and a filled line keeps its bit through the window. An invalidation
that is answered *outbound*, *inbound* or *filled*, or held under the A0 rule
below, sets the bit of the line that answered in its match cycle. From the
next match cycle on, that line no longer matches any snoop, so a second snoop
is answered by the next holder in the order above, or *miss*. The bits are
cleared when a swap takes a slot, except that a swap keeps the bits it gained
while it waited in intake.

An invalidated victim must not survive in the stacked die, where L3 would
find it on a later miss. An invalidation answered *outbound* therefore also
pulses ``l3_invalidate_valid`` with the victim's address, two cycles after its
match cycle (m+2). L3 marks its stacked-die copy of that line invalid. The
victim of a closed swap stays matchable through the same window as its hit
line (match cycles f+1 to f+4) and answers *outbound* there, so that the pulse
for a match cycle m reaches L3 at m+2 at the latest. Where a snoop matches
both a closed swap's victim and a closed swap's hit line, the victim answers.
A victim invalidated while its swap waits in intake is pulsed before its
command has left, and L3 marks its stacked-die copy invalid all the same.

An inbound line whose invalidation was answered at once (its fill had
started) is still filled. L3 owns it after the fill, and the fabric follows
up there, as before. The bit only keeps a second snoop from reading the same
record again.

Snoop against fill (the A0 rule). An invalidation that gets *inbound* is held
if the swap's fill has not started, that is, if beat 0 of its fill was not
offered on the slice's ``l3_fill`` in a cycle before or at m. Only its answer
is held. When that swap's last fill beat is taken in cycle f, the held
invalidation is answered *filled* with the hit line's record, and its own
response cycle is f+8, as for a match in f+1. Its invalidated bit is set in
m, so a later snoop of the line is answered *miss*, or by a newer swap that
holds it. Two cases need care:

- The fill can end as early as f = m+2 (beat 0 offered in m+1 and taken,
  beat 1 taken in m+2), before the held answer has entered the slice's
  response queue. The release still reaches it, and the answer leaves in
  m+10 at the earliest.
- An invalidation of the hit line of a swap that waits in intake (on a
  collision or for a free slot) is held too. Its answer waits on the intake
  header until that swap takes a slot, then on the swap's table row, and is
  released by the swap's own fill.

With the die within its latency budget, a held answer waits at most
``4*SLOTS - 5`` cycles from m (59 at 16 slots), plus every cycle in which
``l3_fill_ready`` is low. The longest case is a swap that waits in intake on
a collision with the swap taken two cycles before it, and then has a full
lifetime of its own. Nothing is sized by this bound, because the credits and
order entries limit what stands behind the held answer.

The snoops behind a held invalidation in the same slice are matched in their
own match cycles, and their responses follow the held one in order. Snoops
to other slices are taken until the held slice's credits or the order
entries reach the router's reserve (see Snoop port), and ``snp_req_ready``
then stays low until responses leave again. No snoop waits inside the
router, so none is matched after its match cycle.

An invalidation that finds the fill started is answered *inbound* at once;
the fill completes and L3 owns the line.

Snoop hit against table write. The ownership records are written when a swap
is taken. A snoop whose match cycle is the cycle after beat 0 was taken reads
the new record.

Request against request. A swap whose hit or victim address equals either
address of an open swap waits in intake until that swap's last fill beat has
been taken. Its beat 1 is still taken, and ``l3_req_ready`` then stays low for
the next swap's beat 0 until the wait ends. The waiting swap then proceeds as
if just taken, so its command leaves no earlier than 4 cycles after the
blocking swap's last fill beat.

Request against a full slot table. When every slot is open, beat 0 of a new
swap can still be taken. The swap then waits in the intake header register
until a slot frees, and both its beats wait in the intake's two beat
registers, since the staging is addressed by slot. As on a collision, its
beat 1 is still taken, and ``l3_req_ready`` stays low for the next swap's
beat 0 until the waiting swap has a slot. It takes a slot freed by a last fill beat in cycle f in f+1 at
the earliest, and the next beat 0 can be taken from the cycle after that.
Requests of one slice are otherwise independent, and their fills may leave in
any order; each fill follows the order in which its line came back on
``tsv_rx``.

Reset against traffic. A core reset drops all of the above without answers,
as described under Reset.

What the slice relies on
------------------------

- L3 treats a victim as handed over in the cycle its beat 0 is taken. Until
  then L3's own lookup answers snoops for it, and L3 holds back a snoop to a
  victim that it is offering, since valid cannot be withdrawn.
- L3's lookup covers a filled line from 4 cycles after its last fill beat is
  taken, and L3 does not offer that line as a victim before the cycle after
  that beat.
- L3's lookup covers a victim's stacked-die copy from 4 cycles after the last
  fill beat of its swap is taken (a snoop with match cycle f+5 or later). A
  pulse on ``l3_invalidate`` for match cycle m takes effect in L3's lookup for
  every snoop whose match cycle is after m.
- The fabric follows up an invalidation that is answered outbound, inbound or
  filled at the line's new owner.
- The stacked die raises ``tsv_flush_ack`` only after every returned beat and
  credit that it sent before has been delivered, in order, on the channel.

Uncorrectable and failed lines
------------------------------

A line with an uncorrectable word is filled, never dropped, with status
poisoned, and the slice pulses ``stat_ecc_uncorrectable`` in the cycle after
the last fill beat is taken. A line that the stacked die returned with
``tsv_rx_error`` is filled with status way invalid and counts in neither ECC
count.

Revision B0
-----------

B0 has the ports and registers of A0 and behaves as this note describes,
except in the two points below.

Snoop against fill. An invalidation that gets *inbound* is answered at once,
in its own response cycle m+7, and no answer is held. Its invalidated bit is
set in m, as in A0. If the fill has not started in m (beat 0 of the fill was
not offered on the slice's ``l3_fill`` in a cycle before or at m), the fill is
cancelled. It still goes out with both beats, and beat 1 carries status way
invalid, so L3 leaves the way invalid. Otherwise the fill completes with its
own status, as in A0.

- Beat 1's status reads the slot's held bit as it is being set, not the bit
  itself. An invalidation matched in m therefore cancels a fill whose beat 0
  is first offered in m+1, even when L3 takes beat 1 in m+2.
- An invalidation of the hit line of a swap that waits in intake cancels that
  swap's fill in the same way.
- A cancelled fill counts in ``SWAPS_i`` and in neither ECC count, whatever
  the stacked die returned.
- A later snoop of the cancelled line, before its fill or in the window
  after it, is answered *miss*, or by a newer swap that holds the line.

Uncorrectable flag. Each slice has a sticky flag in the register block, and
bit i of ``IRQ_STATUS`` reads the flag of slice i. ``apb_irq`` follows the
flags by the same formula as in A0.

======================  =====  ===================================================
register                type   B0 fields
======================  =====  ===================================================
``IRQ_STATUS``          RO     [7:0] uncorrectable flag of slice i
``CLEAR_i``             WO     [3] clears the uncorrectable flag of slice i, as
                               well as bits [2:0] of A0
======================  =====  ===================================================

- The flag is set in a ``pclk`` cycle in which ``UNCORRECTABLE_i`` differs
  from its reference, except while the core reset's marker is seen. A write
  of bit 3 of ``CLEAR_i`` or an APB reset clears it, and a clear wins over a
  set in the same cycle.
- A clear of the count alone (bit 2 without bit 3) never keeps a line from
  setting the flag, also when the line reaches ``pclk`` in the clear's cycle.
- An event sets the flag in time for a read whose setup cycle starts at least
  5 ``pclk`` cycles after it.
- The flag stays set through a clear of its count and through a core reset,
  and the clear of the flag shows in a read that starts after the clearing
  write ends. A line that L3 takes before a core reset sets the flag however
  soon the reset follows it, since its count shows on ``pclk`` a cycle before
  the reset's marker.
- A write of bits 2 and 3 together clears both the count and the flag. A
  line less than 4 ``pclk`` cycles before such a write may be cleared from
  both. A write of bit 3 alone while the count is not zero clears the flag
  for one ``pclk`` cycle, and the count sets it again in the next, so reads
  see it set and ``apb_irq`` is low for one ``pclk`` cycle.
