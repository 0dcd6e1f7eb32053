`timescale 1ns / 1ps

module reset_race_tb;
  import swe_bench_pkg::*;

  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime SKEW_LIMIT = 0.938;   // each crossing path is bounded to one clk period
  localparam int RESET_CYCLES = 8;
  localparam int DIE_LATENCY = 10;
  localparam int MARKER_CYCLES = 32;

  // CLOCKS
  // pclk keeps its period but can be moved onto a new grid at a falling edge, so that a rising
  // edge lands at a chosen time after the marker's clk edge.
  realtime clk_period = 0.938;
  realtime pclk_anchor = -1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  longint cycle = 0;
  bit b0 = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) clk_period = period_ns;
    b0 = $test$plusargs("b0");
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    realtime rise = 3.31;
    forever begin
      #(rise - $realtime);
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      rise += PCLK_PERIOD;
      if (pclk_anchor >= 0.0) begin
        rise = pclk_anchor + PCLK_PERIOD * $ceil((rise - pclk_anchor) / PCLK_PERIOD);
        pclk_anchor = -1.0;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic [57:0]    scan_out;
  logic [7:0]     l3_req_valid = '0;
  logic [7:0]     l3_req_ready;
  logic [2303:0]  l3_req_beat = '0;
  logic [319:0]   l3_req_hit_addr = '0;
  logic [319:0]   l3_req_victim_addr = '0;
  logic [127:0]   l3_req_die_loc = '0;
  logic [127:0]   l3_req_l3_loc = '0;
  logic [63:0]    l3_req_id = '0;
  logic [111:0]   l3_req_hit_meta = '0;
  logic [111:0]   l3_req_victim_meta = '0;
  logic [7:0]     l3_fill_valid;
  logic [2303:0]  l3_fill_beat;
  logic [7:0]     l3_fill_last;
  logic [319:0]   l3_fill_addr;
  logic [127:0]   l3_fill_loc;
  logic [63:0]    l3_fill_id;
  logic [15:0]    l3_fill_status;
  logic [7:0]     l3_invalidate_valid;
  logic [319:0]   l3_invalidate_addr;
  logic [7:0]     tsv_tx_valid;
  logic [2303:0]  tsv_tx_beat;
  logic [7:0]     tsv_tx_last;
  logic [39:0]    tsv_tx_tag;
  logic [127:0]   tsv_tx_loc;
  logic [7:0]     tsv_tx_credit;
  logic [7:0]     tsv_rx_valid = '0;
  logic [2303:0]  tsv_rx_beat = '0;
  logic [7:0]     tsv_rx_last = '0;
  logic [39:0]    tsv_rx_tag = '0;
  logic [7:0]     tsv_flush_req;
  logic [7:0]     tsv_flush_ack = '0;
  logic           snp_req_ready;
  logic           snp_rsp_valid;
  logic [7:0]     snp_rsp_tag;
  logic [1:0]     snp_rsp_state;
  logic [13:0]    snp_rsp_meta;
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic [3:0]     apb_pstrb;
  logic [2:0]     apb_pprot;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           apb_irq;

  // DESIGN
  swe_top dut (
    .clk,
    .rst_n,
    .pclk,
    .presetn,
    .scan_en             (1'b0),
    .scan_in             (58'd0),
    .scan_out,
    .l3_req_valid,
    .l3_req_ready,
    .l3_req_beat,
    .l3_req_hit_addr,
    .l3_req_victim_addr,
    .l3_req_die_loc,
    .l3_req_l3_loc,
    .l3_req_id,
    .l3_req_hit_meta,
    .l3_req_victim_meta,
    .l3_fill_valid,
    .l3_fill_ready       (8'hFF),
    .l3_fill_beat,
    .l3_fill_last,
    .l3_fill_addr,
    .l3_fill_loc,
    .l3_fill_id,
    .l3_fill_status,
    .l3_invalidate_valid,
    .l3_invalidate_addr,
    .tsv_tx_valid,
    .tsv_tx_beat,
    .tsv_tx_last,
    .tsv_tx_tag,
    .tsv_tx_loc,
    .tsv_tx_credit,
    .tsv_rx_valid,
    .tsv_rx_beat,
    .tsv_rx_last,
    .tsv_rx_tag,
    .tsv_rx_error        (8'h00),
    .tsv_flush_req,
    .tsv_flush_ack,
    .snp_req_valid       (1'b0),
    .snp_req_ready,
    .snp_req_addr        (40'd0),
    .snp_req_op          (1'b0),
    .snp_req_tag         (8'd0),
    .snp_rsp_valid,
    .snp_rsp_tag,
    .snp_rsp_state,
    .snp_rsp_meta,
    .apb_psel,
    .apb_penable,
    .apb_pwrite,
    .apb_paddr,
    .apb_pwdata,
    .apb_pstrb,
    .apb_pprot,
    .apb_prdata,
    .apb_pready,
    .apb_pslverr,
    .apb_irq
  );

  swe_tb_apb u_apb (
    .pclk,
    .psel     (apb_psel),
    .penable  (apb_penable),
    .pwrite   (apb_pwrite),
    .paddr    (apb_paddr),
    .pwdata   (apb_pwdata),
    .pstrb    (apb_pstrb),
    .pprot    (apb_pprot),
    .prdata   (apb_prdata),
    .pready   (apb_pready),
    .pslverr  (apb_pslverr)
  );

  // MARKER SKEW
  // The routed marker reaches its synchronizer up to one clk period after the count bits.
  // The bench models that by forcing the synchronizer's input to a delayed copy of the marker,
  // and checks that the top's own marker net is left as it is.
  realtime skew = 0.0;
  logic marker_late = 1'b0;

  always @(dut.counts_reset) begin
    if (skew > 0.0) marker_late <= #(skew) dut.counts_reset;
    else marker_late <= dut.counts_reset;
  end

  always @(marker_late) force dut.u_apb_regs.u_counts_reset_sync.d = marker_late;

  realtime marker_rise = -1.0;
  realtime marker_fall = -1.0;
  always @(posedge dut.counts_reset) marker_rise = $realtime;
  always @(negedge dut.counts_reset) marker_fall = $realtime;

  realtime first_pclk_after = -1.0;
  always @(posedge pclk)
    if (marker_rise >= 0.0 && first_pclk_after < marker_rise) first_pclk_after = $realtime;

  // L3 AND STACKED DIE
  // One swap at a time, on the slice that the case names. The stacked die returns its line
  // with two bits of word 0 flipped, so the fill is poisoned.
  int active_slice = 0;
  bit swap_wanted = 0;
  bit second_beat = 0;
  int fills_seen = 0;
  int serial = 0;
  longint return_due [8];
  logic [4:0] return_tag [8];
  logic [2:0] credit_delay [8];

  initial begin
    foreach (return_due[k]) begin
      return_due[k] = -1;
      credit_delay[k] = '0;
    end
  end

  always @(posedge clk) begin
    int s = active_slice;

    // request
    if (l3_req_valid[s] && l3_req_ready[s]) begin
      if (!second_beat) begin
        second_beat = 1;
      end else begin
        l3_req_valid[s] <= 1'b0;
        second_beat = 0;
      end
    end else if (swap_wanted && l3_req_valid == '0) begin
      swap_wanted = 0;
      serial++;
      l3_req_valid[s] <= 1'b1;
      l3_req_hit_addr[40*s +: 40] <= {serial[30:0], 6'd0, 3'(s)};
      l3_req_victim_addr[40*s +: 40] <= {1'b1, serial[29:0], 6'd0, 3'(s)};
      l3_req_die_loc[16*s +: 16] <= 16'(serial);
      l3_req_l3_loc[16*s +: 16] <= 16'(serial);
      l3_req_id[8*s +: 8] <= 8'(serial);
      l3_req_hit_meta[14*s +: 14] <= 14'(serial);
      l3_req_victim_meta[14*s +: 14] <= 14'(serial);
    end

    // fill
    for (int k = 0; k < 8; k++) begin
      if (l3_fill_valid[k] && l3_fill_last[k]) begin
        fills_seen++;
        if (l3_fill_status[2*k +: 2] != STATUS_POISONED)
          fail($sformatf("cycle %0d: fill of slice %0d has status %0d, poisoned expected", cycle, k, l3_fill_status[2*k +: 2]));
      end
    end

    // stacked die
    for (int k = 0; k < 8; k++) begin
      tsv_flush_ack[k] <= tsv_flush_req[k];
      credit_delay[k] <= {credit_delay[k][1:0], tsv_tx_valid[k] & ~tsv_flush_req[k]};
      if (tsv_flush_req[k]) return_due[k] = -1;
      if (tsv_tx_valid[k] && !tsv_tx_last[k] && !tsv_flush_req[k]) begin
        return_due[k] = cycle + DIE_LATENCY;
        return_tag[k] = tsv_tx_tag[5*k +: 5];
      end
      tsv_rx_valid[k] <= 1'b0;
      if (return_due[k] >= 0 && (cycle == return_due[k] || cycle == return_due[k] + 1)) begin
        tsv_rx_valid[k] <= 1'b1;
        tsv_rx_last[k] <= cycle != return_due[k];
        tsv_rx_tag[5*k +: 5] <= return_tag[k];
        tsv_rx_beat[288*k +: 288] <= cycle == return_due[k] ? 288'b11 : 288'b0;
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_credit
    assign tsv_tx_credit[k] = credit_delay[k][2];
  end

  // CHECKS
  // apb_irq is checked in every pclk cycle while watched, and polls read IRQ_STATUS and the
  // slice's UNCORRECTABLE count back to back.
  bit irq_watch = 0;
  bit irq_reported = 0;
  string case_name = "";

  always @(negedge pclk) begin
    if (irq_watch && apb_irq !== 1'b0 && !irq_reported) begin
      irq_reported = 1;
      fail($sformatf("%s: apb_irq high %0.3f ns after the marker rose", case_name, $realtime - marker_rise));
    end
  end

  function automatic logic [11:0] uncorrectable_address(int slice);
    return 12'(12'h108 + 16 * slice);
  endfunction

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] data;
    bit error;
    u_apb.access(1'b0, address, '0, '0, data, error);
    if (error || data !== expected)
      fail($sformatf("%s: read %h %s (setup %0.3f ns after the marker rose): %h, expected %h", case_name, address, when,
                     u_apb.access_start - marker_rise, data, expected));
  endtask

  // Only the first wrong poll of a reset is reported.
  bit polling = 0;

  task automatic poll(input int slice, input int first);
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    bit reported = 0;
    string register_name;
    int turn = first % 2;
    repeat (first / 2) @(posedge pclk);
    while (polling) begin
      if (turn % 2 == 0) begin
        address = 12'h00C;
        register_name = "IRQ_STATUS";
      end else begin
        address = uncorrectable_address(slice);
        register_name = "UNCORRECTABLE";
      end
      u_apb.access(1'b0, address, '0, '0, data, error);
      if ((error || data !== 32'h0) && !reported) begin
        reported = 1;
        fail($sformatf("%s: poll of %s (setup %0.3f ns after the marker rose) read %h, expected 0", case_name,
                       register_name, u_apb.access_start - marker_rise, data));
      end
      turn++;
    end
  endtask

  // CASE
  // A poisoned line, a clear of its count so that the reference keeps a count that is not
  // zero, and a core reset of 8 clk cycles whose marker rises a chosen time before a pclk edge.
  int marker_edges = -1;        // clk edges from the first one that samples rst_n low to the marker
  int resets = 0;
  int window_hits = 0;
  int skew_checks = 0;
  realtime shortest_flush = 1.0e9;
  int early_flushes = 0;

  task automatic reset_case(input int slice, input realtime case_skew, input realtime phase);
    longint fall_edge;
    realtime fall_time;
    realtime marker_time;
    realtime rise_time;
    realtime flush_fall;
    if (marker_edges < 0) case_name = $sformatf("slice %0d, first reset", slice);
    else case_name = $sformatf("slice %0d, skew %0.3f ns, pclk edge %0.3f ns after the marker", slice, case_skew, phase);

    // line and clear
    fills_seen = 0;
    active_slice = slice;
    swap_wanted = 1;
    while (fills_seen == 0) @(posedge clk);
    repeat (5) @(posedge pclk);
    expect_read(uncorrectable_address(slice), 32'h1, "after the poisoned line");
    expect_read(12'h00C, 32'h1 << slice, "after the poisoned line");
    if (apb_irq !== 1'b1) fail($sformatf("%s: apb_irq low after the poisoned line", case_name));
    u_apb.write(12'h10C + 12'(16 * slice), b0 ? 32'hC : 32'h4, 4'b0001);
    repeat (2) @(posedge pclk);
    expect_read(uncorrectable_address(slice), 32'h0, "after the clear");
    expect_read(12'h00C, 32'h0, "after the clear");
    if (apb_irq !== 1'b0) fail($sformatf("%s: apb_irq high after the clear", case_name));

    // Reset timing and the pclk grid. rst_n falls 0.3 clk periods before the edge that
    // samples it, and a pclk edge falls phase ns after the marker's edge.
    skew = case_skew;
    fall_edge = cycle + 40;
    fall_time = (real'(fall_edge) + 0.2) * clk_period;
    marker_time = (real'(fall_edge + marker_edges) + 0.5) * clk_period;
    if (marker_edges >= 0) pclk_anchor = marker_time + phase;
    marker_rise = -1.0;
    irq_reported = 0;
    irq_watch = 1;
    polling = 1;
    fork
      poll(slice, resets % 6);
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(clk_period * 0.6);
        rst_n = 1'b1;
        rise_time = $realtime;
        while (tsv_flush_req != '0) @(posedge clk);
        flush_fall = $realtime;
        #(rise_time + (MARKER_CYCLES + 8) * clk_period + 11 * PCLK_PERIOD - $realtime);
        polling = 0;
      end
      begin
        wait (marker_rise >= 0.0);
        if (skew > 0.0) begin
          #(marker_rise + skew / 2 - $realtime);
          if (dut.counts_reset !== 1'b1 || dut.u_apb_regs.u_counts_reset_sync.d !== 1'b0)
            fail($sformatf("%s: the marker is %b at the top and %b at its synchronizer halfway through the skew",
                           case_name, dut.counts_reset, dut.u_apb_regs.u_counts_reset_sync.d));
          else skew_checks++;
        end
      end
    join
    irq_watch = 0;
    resets++;

    if (marker_edges < 0) begin
      marker_edges = int'((marker_rise / clk_period) - 0.5) - int'(fall_edge);
      $display("marker rises %0d clk edges after the first edge that samples rst_n low", marker_edges);
    end else begin
      if (marker_rise < marker_time - 0.001 || marker_rise > marker_time + 0.001)
        fail($sformatf("%s: marker rose at %0.3f ns, %0.3f ns expected", case_name, marker_rise, marker_time));
      if (first_pclk_after > marker_rise && first_pclk_after < marker_rise + skew) window_hits++;
    end
    if (flush_fall - marker_rise < shortest_flush) shortest_flush = flush_fall - marker_rise;
    // The slices leave reset only once the marker has fallen on clk.
    if (marker_fall < marker_rise || flush_fall < marker_fall) early_flushes++;

    // A flag set in error would stay, so it is cleared before the next case.
    if (b0) begin
      logic [31:0] flags;
      bit error;
      u_apb.access(1'b0, 12'h00C, '0, '0, flags, error);
      for (int k = 0; k < 8; k++)
        if (flags[k]) u_apb.write(12'h10C + 12'(16 * k), 32'h8, 4'b0001);
    end
  endtask

  // RUN
  initial begin
    realtime skews [3] = '{SKEW_LIMIT, SKEW_LIMIT / 2, 0.0};
    int slice = 0;
    make_boards();
    #(PCLK_PERIOD * 8.4);
    presetn = 1'b1;
    while (cycle < 20) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    while (tsv_flush_req != '0) @(posedge clk);
    u_apb.write(12'h004, 32'h1);

    // calibration
    reset_case(slice++ % 8, 0.0, 0.0);

    // Fine steps where a pclk edge can fall between the two arrivals, coarse ones elsewhere.
    foreach (skews[k]) begin
      for (int step = 0; step < 12; step++) reset_case(slice++ % 8, skews[k], 0.05 + 0.1 * step);
      if (skews[k] > 0.0)
        for (int step = 0; step < 9; step++) reset_case(slice++ % 8, skews[k], 1.5 + step);
    end

    $display("%0d core resets, %0d with a pclk edge between the count bits and the delayed marker, skew confirmed in %0d",
             resets, window_hits, skew_checks);
    $display("FIGURE race_resets %0d", resets);
    $display("FIGURE race_window_hits %0d", window_hits);
    $display("FIGURE race_marker_to_flush_end_cycles %0.1f", shortest_flush / clk_period);
    if (window_hits < 10) fail($sformatf("only %0d resets put a pclk edge between the two arrivals", window_hits));
    if (early_flushes > 0)
      fail($sformatf("tsv_flush_req fell before the marker did in %0d of %0d resets (earliest %0.1f cycles after the marker rose)",
                     early_flushes, resets, shortest_flush / clk_period));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

  initial begin
    #(60000.0);
    fail($sformatf("watchdog: still running at cycle %0d", cycle));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
