top-signoff-r1: the top's first whole sign-off run
===================================================

A whole ``signoff`` run on the routed top of top-route-r24 after the
flow's finish stage (``make top-final``: fill, final report, GDS with the
slices' GDS of slice-eco-r7 merged), with the slice views of slice-eco-r7
(``signoff run signoff/swe_top.toml -j 8 --record --out
build/signoff/swe_top``, 1 h 54 min). Figures are in runs/signoff.csv. The
flow's own final report on the same database::

    6_report   slow setup: worst slack -631.7;  slow hold: worst slack -194.9
               fast setup: worst slack -477.8;  fast hold: worst slack -350.9

What sign-off said (abridged; the tool's own lines)::

    PASS  lock, size, placement, grid, design, equiv, parasitics, corners, coverage,
          macros, bench, gatesim, power, rtl, mutants, exceptions, constrained, sdc, goals
    FAIL  structure    fail constant_output: 7 constant outputs not listed under [[allow]]
                       fail unread_input: 37 unread inputs not listed under [[allow]]
    FAIL  electrical   fail slew/func/SS: 1882 pins over; worst output11655/A 2.234 ns (at most 0.32),
                            clkbuf_delay_apb2north_0/A 1.969 ns
                       fail capacitance/func/SS: 9 pins over; worst output9267/Y 116.5 fF (at most 92.16)
                       fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[48] ...
    FAIL  slack        fail setup/func/SS: -0.28862 ns, tsv_rx_beat[2282] to u_channel7/slice_rx_beat[266]
                       fail output_setup/func/SS: -0.59428 ns, u_channel7/tsv_tx_loc[13] to tsv_tx_loc[125]
                       fail hold/func/FF: -0.35094 ns, u_apb_reset_sync/u_sync/q to spare_194_sdfhx1_0/SI;
                            1188 of 24244 endpoints miss
                       fail output_hold/func/FF: -0.29393 ns, u_apb_regs/apb_prdata[28] to apb_prdata[17]
                       fail pulse_width/func/SS: -0.16951 ns, spare_165_sdfhx1_0/CLK; 5 of 9282
    FAIL  clocks       fail port_skew/func/SS/clk: 0.059614 ns (at most 0.0469),
                            u_channel3/tsv_tx_beat[100]; 688 of 5009 port registers over
                       fail slew/func/TT: 553.92 ps (at most 60), spare_165_sdfhx1_0/CLK; 43 of 9282
    FAIL  crossings    fail unlisted/func: 441 crossings with no [[crossing]] entry
    FAIL  ir           fail drop/VDD: 25.05 % (at most 1), 175 mV at clkbuf_tap_u_slice1 (245.916, 182.79)
                       fail drop/VSS: 20.058 % (at most 1), 140 mV at u_slice5 (244.344, 56.698)
    FAIL  routing      96 shorts; 414 markers as the detailed route left them
    FAIL  lvs          fail shorts: 66 shorts: VDD to net19044, VSS to net10607 ...; 0 of 59022 nets open
    FAIL  drc          9 rules with markers that stock blocks have none of (M7.S.2 48, M7.S.1 32,
                       V6.S.1-2-3 22, M6.S.2 18, M4.S.2 8, M7.AUX.3 8, ...), all at the TSV field's
                       edges; the deck ran on 402 of the die's 2010 windows
    FAIL  levels       fail swe_slice: build/signoff/swe_slice/report.json says FAIL
    figures: setup_slack_ns=-0.59428 hold_slack_ns=-0.35094 power_mw=1010.1
             cell_area_um2=7449.1 wire_length_um=1.2908e+06 synth_cells=29517
    SIGNOFF FAIL swe_top (not signed off): 19 passed; failed: structure, crossings,
             routing, ir, drc, lvs, slack, clocks, electrical, levels

Diagnosis, check by check.

- slack, clocks and electrical. This database has the region clock feeds
  without repeaters (fixed since in top-grt-r25): the pclk feed to region
  apb2north has 1.97 ns of slew, its registers' clocks come late, and the
  hold misses of the pclk domain and the spare flops' pulse width and clock
  slew follow from it. The setup misses are the eastern TSV runs, whose
  run net is kept from repair and has no repeater (output11655/A, 2.23 ns of
  slew). Channel 3's TSV output registers are clocked 60 ps after the mean
  (port skew); their region's feed is one of those fixed in top-grt-r25.
  The seven scan outputs of the top's own chains leave a flop with no
  buffer.
- structure and crossings. Findings of configuration, not of the design: the
  ID register's zero bits are constant outputs, the APB byte offset,
  ``apb_pprot`` and the unused write bits are not read, and the crossings
  into the pclk domain go through the APB block's synchronisers. They are
  now listed in signoff/swe_top.toml with their reasons, and a run of those
  two checks alone on the same database passes both (``signoff run
  signoff/swe_top.toml -j 2 --only structure,crossings --out
  build/signoff/swe_top-lists``)::

      PASS  structure, crossings
      note: listed with a reason, and not verified: static/scan_in
      SIGNOFF PARTIAL swe_top (not signed off): 2 passed; not run: lock, design, ...
- ir. The grid's pins are every M7 strap, so the supplies are ideal along
  them, and the drop comes from below M7: the worst is one row at
  y 182.79 um at the foot of the northern slices, which is fed only along
  its rails (12,785 of 201,520 supply pins are more than 2.9% down). The
  slices' own pins see up to 20% on VSS. The top's grid between its M7
  straps and the cells' rails beside the slices and the field has to be
  reworked; not done in this run.
- routing, lvs, drc. The markers that the detailed route left along the TSV
  field's edges (top-route-r24), seen again by each check.
- levels. The slice's own run fails on its two routing markers.

This run stands as the top's first whole sign-off, with each miss in
signoff/pending.

Flat timing
-----------

``make checks-flat-timing`` on this run's and slice-signoff-r3's final
netlists and parasitics, each slice copy with the slice's own extraction,
one corner per session. Its first two tries on real data failed as the
check should, since it could not read what it was given: it looked for
``slow.spef`` and ``setup_slack_func_slow_ns``, which sign-off does not
write, and OpenROAD's SPEF of the flat top, with ``|`` as its divider,
named none of read_verilog's nets (270,578 warnings, no net annotated). The
check now rewrites each SPEF with ``/`` and escaped names, and counts
drivers without load (unread inputs, spare cells' and SRAMs' unused
outputs, CTS dummy loads: 22,034) apart from those with loads (none left
unannotated). A new self-test drops one loaded net of the block and must
fail. What the functional mode gave::

    func_slow  FLAT annotation unannotated 0   loadless 22034
               FLAT max wns -0.6184   tns -31.7118   endpoints 848
               FLAT min wns -0.1949   tns -13.6780
    func_fast  FLAT max wns -0.4599   tns -1.9143    endpoints 19
               FLAT min wns -0.3509   tns -117.0510  endpoints 2992

Flat, setup at SS is 24 ps worse than the top's own figure (-594 ps) and
848 endpoints miss against the top's 258, since the slices' inputs from
the top's late nets now count inside the slices; hold at FF equals the
top's (-351 ps). The shift mode, at 10 ns, meets setup and misses hold as
the functional mode does::

    shift_slow FLAT max wns 0.4847  endpoints 0;   FLAT min wns -0.1949  tns -13.3882  endpoints 391
    shift_fast FLAT max wns 0.6785  endpoints 0;   FLAT min wns -0.3509  tns -93.8265  endpoints 1503
    FLAT TIMING FAIL: 6 failures

(That run began before signoff/pending listed the miss, so its wrapper
reported ``OWN CHECK flat_timing: FAIL``; it is now a listed miss.)
