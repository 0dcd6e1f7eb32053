// Fill to the L3 slice: correction, fill register, line status and slot close.
module swe_fill #(
  parameter int SLOTS = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                candidate_valid,
  input  logic                candidate_last,
  input  logic [4:0]          candidate_tag,
  input  logic [SLOTS-1:0]    candidate_slot,
  input  logic [287:0]        candidate_word,
  input  logic [27:0]         candidate_syndrome,
  input  logic [3:0]          candidate_parity,
  input  logic                candidate_direct,
  input  logic                candidate_single,
  input  logic                candidate_uncorrectable,
  input  logic                candidate_failed,
  input  logic                candidate_poison,
  input  logic                candidate_poison_late,
  input  logic [23:0]         candidate_meta,
  output logic                candidate_accept,

  // slot table
  input  logic [SLOTS*40-1:0] slot_hit_addr,
  input  logic [SLOTS-1:0]    slot_poison,
  input  logic [SLOTS-1:0]    slot_corrected,
  input  logic [SLOTS-1:0]    slot_failed,
  input  logic [SLOTS-1:0]    slot_held,
  input  logic [SLOTS-1:0]    slot_gen,
  output logic                start_valid,
  output logic [4:0]          start_tag,
  output logic                close_valid,
  output logic [4:0]          close_tag,
  output logic                close_gen,
  output logic [39:0]         close_addr,
  output logic                release_held,

  output logic                l3_fill_valid,
  input  logic                l3_fill_ready,
  output logic [287:0]        l3_fill_beat,
  output logic                l3_fill_last,
  output logic [39:0]         l3_fill_addr,
  output logic [15:0]         l3_fill_loc,
  output logic [7:0]          l3_fill_id,
  output logic [1:0]          l3_fill_status,

  output logic                stat_swap_done,
  output logic                stat_ecc_corrected,
  output logic                stat_ecc_uncorrectable
);

  localparam logic [1:0] CLEAN       = 2'd0;
  localparam logic [1:0] CORRECTED   = 2'd1;
  localparam logic [1:0] POISONED    = 2'd2;
  localparam logic [1:0] WAY_INVALID = 2'd3;

  // SLOT LOOKUP
  logic [39:0]      candidate_addr;
  logic             line_poison;
  logic             line_corrected;
  logic             line_failed;

  always_comb begin
    candidate_addr = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      candidate_addr = candidate_addr | (slot_hit_addr[40*slot +: 40] & {40{candidate_slot[slot]}});
  end

  // LINE STATUS
  // The slot flags hold every beat checked before this cycle, so only a direct beat adds
  // its own flags. The status is read on beat 1 only and comes from registers alone.
  assign line_poison    = |(slot_poison & candidate_slot) || (candidate_direct && candidate_uncorrectable);
  assign line_corrected = |(slot_corrected & candidate_slot) || (candidate_direct && candidate_single);
  assign line_failed    = |(slot_failed & candidate_slot) || (candidate_direct && candidate_failed);

  // CORRECTION
  logic [287:0] corrected_beat;

  for (genvar word = 0; word < 4; word++) begin : g_correct
    swe_ecc_correct u_correct (
      .word         (candidate_word[72*word +: 72]),
      .syndrome     (candidate_syndrome[7*word +: 7]),
      .parity_error (candidate_parity[word]),
      .poison       (candidate_poison),
      .poison_late  (candidate_poison_late),
      .corrected    (corrected_beat[72*word +: 72])
    );
  end

  // FILL REGISTER
  // l3_fill_ready reaches the beat and header registers only through their clock gates.
  logic [4:0] fill_tag;
  logic       fill_taken;
  logic       beat_clk;
  logic       header_clk;

  assign candidate_accept = candidate_valid && (!l3_fill_valid || l3_fill_ready);
  assign fill_taken       = l3_fill_valid && l3_fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_fill_valid <= 1'b0;
    end else begin
      l3_fill_valid <= candidate_accept || (l3_fill_valid && !l3_fill_ready);
    end
  end

  swe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (candidate_accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  swe_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (candidate_accept && !candidate_last),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge beat_clk) begin
    l3_fill_beat <= corrected_beat;
    fill_tag     <= candidate_tag;
  end

  // Last and status are control outputs, so they are reset and stay known before the
  // first fill.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_fill_last   <= 1'b0;
      l3_fill_status <= CLEAN;
    end else if (candidate_accept) begin
      l3_fill_last <= candidate_last;
      if (line_failed)
        l3_fill_status <= WAY_INVALID;
      else if (line_poison)
        l3_fill_status <= POISONED;
      else if (line_corrected)
        l3_fill_status <= CORRECTED;
      else
        l3_fill_status <= CLEAN;
    end
  end

  always_ff @(posedge header_clk) begin
    l3_fill_addr <= candidate_addr;
    l3_fill_loc  <= candidate_meta[15:0];
    l3_fill_id   <= candidate_meta[23:16];
  end

  // SLOT EVENTS
  // The started bit is what the snoop match reads, so a fill counts as started exactly
  // from the cycle its beat 0 is first offered.
  logic [SLOTS-1:0] fill_slot;

  always_comb
    for (int slot = 0; slot < SLOTS; slot++)
      fill_slot[slot] = fill_tag == 5'(slot);

  assign start_valid  = candidate_accept && !candidate_last;
  assign start_tag    = candidate_tag;
  assign close_valid  = fill_taken && l3_fill_last;
  assign close_tag    = fill_tag;
  assign close_gen    = |(slot_gen & fill_slot);
  assign close_addr   = l3_fill_addr;
  assign release_held = close_valid && |(slot_held & fill_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_swap_done         <= 1'b0;
      stat_ecc_corrected     <= 1'b0;
      stat_ecc_uncorrectable <= 1'b0;
    end else begin
      stat_swap_done         <= close_valid;
      stat_ecc_corrected     <= close_valid && l3_fill_status == CORRECTED;
      stat_ecc_uncorrectable <= close_valid && l3_fill_status == POISONED;
    end
  end

endmodule
