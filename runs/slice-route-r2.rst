slice-route-r2: the slice's first full run, routed to GDS and signed off whole
==============================================================================

``swe_slice`` from the global route of slice-grt-r3 through detailed routing
(eight threads), fill and GDS, then a whole ``signoff`` run on that
database (``signoff run signoff/swe_slice.toml -D variant=base --record``,
four cores), before any timing ECO. RTL at c7464da (the freeze).

.. image:: img/slice_route_r2.png

Macros are blue, flops red, clock buffers yellow, logic green, fill grey.

What the tools said (detailed routing, then the flow's final report with a
SPEF read for each corner)::

    [INFO DRT-0199]   Number of violations = 15519.      (first pass, 27 min)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   1543     75    556     14    356     28    110
    eolKeepOut           0   3981      0    782      0    677      0     39
    [INFO DRT-0199]   Number of violations = 3247.       (second pass)
    [INFO DRT-0199]   Number of violations = 40.         (passes 7 to 10)
    [INFO DRT-0199]   Number of violations = 1.          (pass 64)
    violation type: Short
      srcs: net:in_read_data\[250\] inst:u_staging_in/g_bank\[3\].u_macro
    Elapsed time: 2:50:38[h:]min:sec. CPU time: user 69755.63 sys 969.95 (690%).
    slow setup: worst slack -26.4, total negative slack -1342.1
    fast hold: worst slack -19.3, total negative slack -113.9
    Design area 8268 um^2 51% utilization.

What sign-off said (build/signoff/swe_slice, figures in runs/signoff.csv)::

    FAIL  grid         fail pins: 3082 supply pins are on no net of their kind (global_connect
                       ties cells that were added late): spare_3_xor2xp5_0/VDD, ...
    ERROR ir           the current of spare_3_xor2xp5_0, ... and 1538 more cannot be counted,
                       since their supply pins are on no supply net
    FAIL  electrical   slew/func/SS: 39 pins over; worst u_match/_15401_/A 0.3687 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.026382 ns, u_intake/header_victim_addr[2]$_DFF_P_/QN to
                       u_slot_table/started[0]$_SDFFE_PP0P_/D; 106 of 13650 endpoints miss
                       hold/func/FF: -0.019327 ns, u_inbound/check_beat[216]$_DFF_P_/QN to
                       u_staging_in/g_bank[3].u_macro/wdata_in[24]; 12 of 13650 endpoints miss
    FAIL  clocks       port_skew/func/SS/clk: 0.064153 ns (at most 0.0469),
                       u_inbound/port_beat[142]$_DFF_P_/CLK; 28 of 2789 port registers over
                       slew/func/TT: 112.02 ps (at most 60), u_inbound/g_skid[0].entry_q[204]$_DFF_P_/CLK
    FAIL  routing      rules/Short/M4: 1, in_read_data[250] and inst:u_staging_in/g_bank[3].u_macro
    FAIL  coverage     branches: 83.74 % (at least 90), 206 of 246 covered
    FAIL  mutants      all: 60 % (at least 85), 18 of 30 caught; control: 60 % (at least 70), 12 of 20
    FAIL  rtl          registers: 18 of 6454 registers' next states differ from the RTL:
                       u_scheduler.order_tag[1][0], ... ; 4 registers of the final netlist
                       have no partner: u_scheduler.order_tag[0][5] to [0][8]
    PASS  lvs, equiv, gatesim, bench, drc, power, parasitics, corners, sdc, constrained,
          exceptions, crossings, structure, size, placement, macros, design, lock
    SIGNOFF FAIL swe_slice (not signed off): 18 passed; failed: coverage, mutants, rtl,
          grid, routing, ir, slack, clocks, electrical

Diagnosis.

- Routing took 2 h 50 min on eight threads and all 64 passes. The first pass
  left 15,519 violations, most of them on M2 (end-of-line keep-out and shorts
  at the cells' pins), and the last one is a short on M4 at a pin of inbound
  staging macro 3, where a wire enters between the macro's pins.
- The spare cells' supply pins are on no net: the spare script marks each
  spare dont_touch, and global_connect skips such instances (ODB-0383). The
  rails reach them in the layout, which is why LVS passes, but the database
  does not say so, and the drop analysis cannot count their current, so the
  IR check could not run at all.
- Setup misses by 26.4 ps at SS on 106 endpoints, from the intake's header
  register into the slot table's start flags and match registers; detailed
  routing cost about 10 ps against global routing (-16.8 ps). Hold misses by
  19.3 ps at FF on 12 endpoints, all data inputs of inbound staging macro 3,
  which the repair after global routing left (slice-grt-r3).
- 39 pins in the match logic see a slew over 0.32 ns: long nets that the
  repair after routing did not buffer again.
- 28 of the 2,789 port registers sit more than 30 ps from the mean clock
  arrival, the inbound port registers on the gated skid branches, and one
  skid register's clock pin sees 112 ps of slew at TT.
- Branch coverage at the slice level is 83.7% and the slice's mutants are
  caught 18 of 30 and 12 of 20, where the top's run passes both: the slice's
  own run draws its mutants and counts its branches at the slice, and its
  uncovered branches include the ownership table's write forwarding. The
  slice's bench needs the directed cases that the top's bench has.
- The comparison of the final netlist with the RTL finds 18 registers of the
  scheduler's order tags whose next states differ, and four tag bits of the
  netlist without a partner in the RTL. The equivalence of the final netlist
  with the synthesized one passes, so the difference lies between the RTL and
  synthesis (the notes on register merging in synthesis are one candidate).
  The cause is not yet found; it is listed.

Fixes. The spare script now takes the mark off for global_connect and fails
if a spare's supply pin stays loose (tested on this database: 3,082 loose
pins, none after). The timing ECO on this database was run next and failed
(slice-eco-r1). Slew repair belongs in the ECO as well. The port skew and
the hold cells at the tree (slice-grt-r2) point to the scan stitch and the
gated branches. All of these need the slice to be run again from detailed
placement, which is the next pass.

Every miss stands in ``signoff/pending`` under its check with its figure.

Not run: the timing ECO's result (slice-eco-r1 failed), a whole sign-off
of a corrected slice, flat timing (the top is not routed).
