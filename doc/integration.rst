Cyclades-SWE integration notes
==============================

Cyclades-SWE is delivered as the hard block ``swe_top``, which contains eight
placed copies of the hard macro ``swe_slice``. It sits between the eight L3
slices, four along its north edge and four along its south edge, and the
stacked SRAM die lands on the TSV field inside it. The ports and
registers are specified in the Cyclades-SWE interface, and sizes, budgets and
the floorplan in the Cyclades-SWE specification. These notes list what the
chip needs to place, connect and time the block.

Views
-----

``make handoff`` writes one set of views for each stepping, into
``build/handoff/A0`` and ``build/handoff/B0``. Each set comes from that
stepping's final databases, which are only read: for A0 the slice after its
timing ECO and the routed top, for B0 the results of each level's metal-only
ECO once they exist. The top's work folder is given by ``HANDOFF_TOP_WORK``.
No view is committed.

==========  ==================================  =======================================================
view        files                               made by
==========  ==================================  =======================================================
GDS         ``swe_slice.gds``, ``swe_top.gds``  the flow's merged layout, copied; the top's holds the
                                                eight slices
LEF         ``swe_slice.lef``, ``swe_top.lef``  an abstract of the final database with pins and
                                                obstructions
Liberty     ``<level>_SS.lib``, ``_TT``,        a timing model written in one OpenROAD session per
            ``_FF``                             corner, with only that corner's cells loaded
netlist     ``swe_slice.v``, ``swe_top.v``      the final database, without supply pins
SPEF        ``<level>_SS.spef``, ``_TT``,       OpenRCX extraction of the final database
            ``_FF``
SDC         ``<level>_func.sdc``,               the committed constraints of each mode, read on the
            ``_shift.sdc``                      final database and written out with the port budgets
                                                resolved
==========  ==================================  =======================================================

- The timing models are written from a constraint file that only defines
  the clocks. No port has a driving cell, the clocks included, because that
  cell's delay would otherwise enter every arc and hide hold at the level
  above.
- The top's models and constraints read each slice as the slice's own model
  of the same corner.
- ASAP7 has one set of extraction rules, so the three parasitics files of a
  level are the same, and SS and FF timing from them uses typical wires.
- ``swe_slice`` routes on M1 to M5 and ``swe_top`` on M1 to M7. The north row
  of slices is placed MX and the south row R0. For the chip's own flat
  timing, read each slice's netlist and parasitics under its instance.

The A0 set was made by run handoff-r1 from the slice of slice-eco-r7 and the
top of top-route-r24, in 18 minutes on one thread (5 for the slice, 13 for
the top). The B0 slice's views were made the same way from the first B0
slice of the ECO flow (slice-b0-r1) in 5 minutes (run handoff-r2). No B0 top
exists yet, so its views have not been made.

These figures are estimates:

- the slice's SS and FF models, wherever a path runs through an SRAM,
  because the SRAM macros have timing views at the typical corner only
- every arc of the top's models that enters or leaves a slice, and the top's
  port budgets that take a clock arrival inside a slice, because they rest
  on the slice's abstract model

Layout XOR
~~~~~~~~~~

``make handoff-xor`` compares B0 with A0 at each level, layer by layer over
the whole flattened hierarchy, so that every placed cell is included. M1 to
M9 and the vias V1 to V9 may differ. A difference on any other layer (the
front-end layers, LIG, LISD, V0 and the marker layers) fails the check. The
layer names come from the kit's layer map. The comparison runs in tiles of
25 um, so a difference that crosses a tile edge counts once in each tile, and
each level's report is ``build/handoff/xor_<level>.rpt``.

The check was tried on A0 against copies with one inverter moved by 54 nm
(run xor-r1). It then compared the first B0 slice of the ECO flow
(slice-b0-r1) with A0's slice and passed in 274 s: no layer below M1
differs, and M1 to M5 and V1 to V4 differ in 21 to 366 shapes each (run
xor-r2). The XOR of the B0 top has not been run, because no B0 top exists
yet.

=========  =================  ======  =======  ==========================================
level      threads            time    memory   layers below M1 that differ
=========  =================  ======  =======  ==========================================
slice      1                  249 s   0.4 GB   14, from the well to V0, SDT and BOUNDARY
top        2                  39 min  1.8 GB   15, the slice's 14 and SLVT
=========  =================  ======  =======  ==========================================

Both reported M1 as an allowed difference.

Pins
----

=================================  ==============================================
side                               ports
=================================  ==============================================
north edge                         ``l3_`` of slices 0 to 3, each in line with
                                   its slice
south edge                         ``l3_`` of slices 4 to 7
west edge, within the spine        ``snp_``, ``apb_``, ``scan_``, ``clk``,
                                   ``pclk``, ``rst_n``, ``presetn``
TSV keep-out                       ``tsv_`` of all eight channels, on M6 and M7
east edge                          none
=================================  ==============================================

The L3 slices abut the block, and each slice's L3 pins face its L3 slice. The
port budgets that the block assumes from its neighbours are in the
specification, section Port budgets.

Clocks and resets
-----------------

- ``clk`` (1,066 MHz) and ``pclk`` (100 MHz) are asynchronous to each other.
  In the shift mode both run at 100 MHz. ``scan_en`` must settle within 5 ns
  of the clock edge before the one that is to take it, in shift and in
  capture.
- ``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each
  must be held low for at least 8 cycles of its own clock with that clock
  running, and each may be asserted alone. What each reset alone does is given
  in the interface, section Reset.
- The block balances its own clock tree. The chip delivers ``clk`` to the
  west-edge pin and needs no tap inside the block.

Stacked die
-----------

The stacked die must meet these obligations on every TSV channel:

- Credits. It holds a buffer of 12 beats per channel and returns one credit on
  ``tsv_tx_credit`` when it frees an entry. Freeing an entry within 8 cycles of
  capturing the beat keeps a channel at one beat per cycle.
- Latency. It answers a paired command with two beats in consecutive cycles
  carrying the command's tag, in any order relative to other tags. The die
  latency that keeps the full swap rate is derived in the specification,
  section Slot lifetime and throughput. The RX direction has no
  back-pressure.
- Errors. A line that it could not read returns with ``tsv_rx_error`` on both
  beats.
- Flush. While ``tsv_flush_req`` is high, it drops every command and returned
  line of the channel that it holds, restores its buffer to 12 free entries
  and raises ``tsv_flush_ack``. It sends no returned beat and no credit while
  ``tsv_flush_req`` is high. It lowers ``tsv_flush_ack`` no later than 8
  cycles after the first cycle in which ``tsv_flush_req`` is low, also when
  the request has risen again.

The block releases its slices only when all eight channels acknowledge the
flush. A channel that never raises ``tsv_flush_ack`` keeps the whole block in
reset.

L3 slices
---------

- Each L3 slice sends only swaps whose hit and victim addresses both hash to
  it, and keeps valid, beat and header stable until taken.
- The slice answers a snoop as *filled* for 4 cycles after a fill's last beat
  is taken (in cycle f), and relies on L3's own lookup to cover the line from
  cycle f + 4 at the latest. A slower L3 lookup leaves a cycle in which an
  invalidation of that line is lost.
- A fill with status poisoned carries data as received and a check pattern
  that decodes as uncorrectable in every word. L3 must keep it as poisoned and
  never treat the way as empty, since it can be the only copy of dirty data.
- A fill with status way invalid carries undefined beats, and the L3 way stays
  invalid.

Scan
----

- ``scan_en`` selects shift and is also the test enable of every clock gate,
  so all gated clocks run during shift.
- ``scan_in`` and ``scan_out`` carry 58 chains. Chain 6 x i + c is chain c of
  slice i, chains 48 to 55 are the top's ``clk`` chains and chains 56 and 57
  its ``pclk`` chains.
- Chains are stitched by location after placement, so their order is in the
  final netlists. The scan flop has only an inverted output, and the data
  inverts at every stage.
- Shift runs at 100 MHz. The chain lengths are in the specification, section
  Scan.

Power
-----

- ``swe_top`` has its ``VDD`` and ``VSS`` pins on M7, and the slices' pins on
  M5 are joined by the top's M6 and M7 straps.
- The block's static IR drop is at most 3% of the supply on each rail, from
  its M7 pins down. The slices hold 2% and the top 1%. The chip's drop above
  the M7 pins is outside this budget and must be added to it.
- The macro power assumed for the drop analysis is in the specification,
  section Power.
