// In-flight match of snoops and new requests against the open swaps.
module swe_match #(
  parameter int SLOTS = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // snoop from the responder
  input  logic                issue_valid,
  input  logic [39:0]         issue_addr,
  input  logic                issue_op,

  // slot table
  input  logic [SLOTS*40-1:0] slot_hit_addr,
  input  logic [SLOTS*40-1:0] slot_victim_addr,
  input  logic [SLOTS-1:0]    slot_valid,
  input  logic [SLOTS-1:0]    slot_victim_invalid,
  input  logic [SLOTS-1:0]    slot_hit_invalid,
  input  logic [SLOTS-1:0]    slot_started,
  input  logic [SLOTS-1:0]    slot_write,        // slot being written from the header

  // intake header register
  input  logic                header_valid,
  input  logic [39:0]         header_hit_addr,
  input  logic [39:0]         header_victim_addr,
  input  logic [27:0]         header_meta,
  input  logic                header_victim_invalid,
  input  logic                header_hit_invalid,

  // last fill beat taken
  input  logic                close_valid,
  input  logic [4:0]          close_tag,
  input  logic                close_gen,
  input  logic [39:0]         close_addr,

  // invalidated lines
  input  logic [4:0]          last_alloc_tag,
  output logic [SLOTS-1:0]    victim_set,        // slots whose victim is invalidated this cycle
  output logic [SLOTS-1:0]    hit_set,
  output logic                header_victim_set,
  output logic                header_hit_set,

  output logic                conflict,

  // registered decision
  output logic                decision_valid,
  output logic                decision_op,
  output logic [SLOTS-1:0]    decision_victim,
  output logic [SLOTS-1:0]    decision_hit,
  output logic [SLOTS-1:0]    decision_fresh,    // hit line whose fill has not started
  output logic                decision_header_victim,
  output logic                decision_header_hit,
  output logic [27:0]         decision_header_meta,
  output logic [1:0]          decision_window_victim,
  output logic [1:0]          decision_window_hit,
  output logic [11:0]         decision_window_row,  // entry 1 above entry 0
  output logic [39:0]         decision_addr      // invalidations only
);

  localparam int GROUP  = 4;
  localparam int GROUPS = (SLOTS + GROUP - 1) / GROUP;

  // SNOOP ADDRESS COPIES
  // One copy per group of four slots (eight comparators) and one for the header and the
  // window entries (six). The copies load whether or not a snoop issues, because the
  // decision is dropped without snoop_valid_q. This keeps snp_req_valid off their enables.
  // A group copy loads only while its group has an open slot or one being written, and
  // these distinct enables keep synthesis from merging the copies.
  logic [39:0]         snoop_addr [GROUPS+1];
  logic [GROUPS*GROUP-1:0] group_busy;
  logic                snoop_valid_q;
  logic                snoop_op_q;

  assign group_busy = (GROUPS*GROUP)'(slot_valid | slot_write);

  for (genvar copy = 0; copy <= GROUPS; copy++) begin : g_copy
    logic [39:0] address_q;
    logic        load;

    if (copy < GROUPS) begin : g_group
      assign load = |group_busy[GROUP*copy +: GROUP];
    end else begin : g_header
      assign load = 1'b1;
    end

    always_ff @(posedge clk)
      if (load)
        address_q <= issue_addr;

    assign snoop_addr[copy] = address_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_valid_q <= 1'b0;
    end else begin
      snoop_valid_q <= issue_valid;
    end
  end

  always_ff @(posedge clk)
    snoop_op_q <= issue_op;

  // WINDOW OF CLOSED SWAPS
  // A closed swap's lines stay matchable for four cycles after its last fill beat. Fills
  // end at most every other cycle, so two entries used in turn are enough. The matchable
  // bits fall with the age, so the comparators see a single flop.
  logic [2:0]       window_age             [2];
  logic [39:0]      window_addr            [2];
  logic [39:0]      window_victim_addr     [2];
  logic [5:0]       window_row             [2];
  logic [SLOTS-1:0] window_slot            [2];
  logic [1:0]       window_victim_matchable;
  logic [1:0]       window_hit_matchable;
  logic [1:0]       window_loaded;           // loaded in the last cycle
  logic             window_next;
  logic [SLOTS-1:0] close_slot;
  logic [39:0]      close_victim_addr;

  always_comb begin
    close_victim_addr = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      close_slot[slot]  = close_tag == 5'(slot);
      close_victim_addr = close_victim_addr | (slot_victim_addr[40*slot +: 40] & {40{close_slot[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_age[0] <= 3'd0;
      window_age[1] <= 3'd0;
      window_next   <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (close_valid && window_next == entry[0])
          window_age[entry] <= 3'd4;
        else if (window_age[entry] != 3'd0)
          window_age[entry] <= window_age[entry] - 3'd1;
      end
      if (close_valid)
        window_next <= !window_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (close_valid && window_next == entry[0]) begin
        window_addr[entry]        <= close_addr;
        window_victim_addr[entry] <= close_victim_addr;
        window_row[entry]         <= {close_gen, close_tag};
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_window
    assign window_loaded[entry] = window_age[entry] == 3'd4;
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign window_slot[entry][slot] = window_row[entry][4:0] == 5'(slot);
    end
  end

  // LINES ANSWERED BY THE DECISION
  // An invalidation in the decision register sets the bit of the line that answered it at
  // the end of this cycle, so this cycle's comparators leave that line out through these
  // terms. They come from flops alone and settle before the address compare. A held
  // invalidation sets its bit too, because its answer is sure to be filled.
  logic             invalidating;
  logic             header_answers;
  logic             slot_victim_answers;
  logic             slot_hit_answers;
  logic             window_victim_answers;
  logic [SLOTS-1:0] moved_slot;
  logic [SLOTS-1:0] victim_answered;
  logic [SLOTS-1:0] hit_answered;
  logic             header_victim_answered;
  logic             header_hit_answered;
  logic [1:0]       window_victim_answered;
  logic [1:0]       window_hit_answered;

  assign invalidating          = decision_valid && decision_op;
  assign header_answers        = decision_header_victim || decision_header_hit;
  assign slot_victim_answers   = !header_answers && |decision_victim;
  assign slot_hit_answers      = !header_answers && !(|decision_victim) && |decision_hit;
  assign window_victim_answers = !header_answers && !(|decision_victim) && !(|decision_hit)
                                 && |decision_window_victim;

  // A swap that left the header register in the match cycle answers in its new slot.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_moved
    assign moved_slot[slot] = !header_valid && last_alloc_tag == 5'(slot);
  end

  always_comb begin
    victim_answered = '0;
    hit_answered    = '0;
    if (invalidating && header_answers) begin
      victim_answered = decision_header_victim ? moved_slot : '0;
      hit_answered    = decision_header_victim ? '0 : moved_slot;
    end else if (invalidating) begin
      victim_answered = decision_victim;
      hit_answered    = |decision_victim ? '0 : decision_hit;
    end
  end

  assign header_victim_answered = invalidating && header_valid && decision_header_victim;
  assign header_hit_answered    = invalidating && header_valid && !decision_header_victim && decision_header_hit;

  // A slot that closed in the match cycle answers in the window entry just loaded. An
  // entry reloaded since the match has lost the line that answered.
  for (genvar entry = 0; entry < 2; entry++) begin : g_window_answer
    logic direct_victim;
    logic direct_hit;
    assign direct_victim = window_victim_answers && decision_window_victim[entry];
    assign direct_hit    = !header_answers && !(|decision_victim) && !(|decision_hit)
                           && !(|decision_window_victim) && decision_window_hit[entry];

    assign window_victim_answered[entry] = invalidating
                                           && (window_loaded[entry]
                                               ? slot_victim_answers && |(decision_victim & window_slot[entry])
                                               : direct_victim);
    assign window_hit_answered[entry]    = invalidating
                                           && (window_loaded[entry]
                                               ? slot_hit_answers && |(decision_hit & window_slot[entry])
                                               : direct_hit);
  end

  assign victim_set        = victim_answered;
  assign hit_set           = hit_answered;
  assign header_victim_set = header_victim_answered;
  assign header_hit_set    = header_hit_answered;

  // SLOT COMPARATORS
  logic [SLOTS-1:0] victim_match;
  logic [SLOTS-1:0] hit_match;
  logic [SLOTS-1:0] request_match;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [39:0] hit_addr;
    logic [39:0] victim_addr;
    logic        victim_qualified;
    logic        hit_qualified;
    assign hit_addr         = slot_hit_addr[40*slot +: 40];
    assign victim_addr      = slot_victim_addr[40*slot +: 40];
    assign victim_qualified = slot_valid[slot] && !slot_victim_invalid[slot] && !victim_answered[slot];
    assign hit_qualified    = slot_valid[slot] && !slot_hit_invalid[slot] && !hit_answered[slot];

    assign victim_match[slot]  = victim_qualified && snoop_addr[slot / GROUP] == victim_addr;
    assign hit_match[slot]     = hit_qualified && snoop_addr[slot / GROUP] == hit_addr;
    assign request_match[slot] = slot_valid[slot]
                                 && (header_hit_addr == hit_addr
                                  || header_hit_addr == victim_addr
                                  || header_victim_addr == hit_addr
                                  || header_victim_addr == victim_addr);
  end

  assign conflict = header_valid && |request_match;

  // WINDOW COMPARATORS
  logic [1:0] window_victim_match;
  logic [1:0] window_hit_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_victim_matchable <= 2'b00;
      window_hit_matchable    <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (close_valid && window_next == entry[0]) begin
          window_victim_matchable[entry] <= |(~slot_victim_invalid & ~victim_set & close_slot);
          window_hit_matchable[entry]    <= |(~slot_hit_invalid & ~hit_set & close_slot);
        end else begin
          window_victim_matchable[entry] <= window_victim_matchable[entry] && window_age[entry] > 3'd1
                                            && !window_victim_answered[entry];
          window_hit_matchable[entry]    <= window_hit_matchable[entry] && window_age[entry] > 3'd1
                                            && !window_hit_answered[entry];
        end
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_window_match
    assign window_victim_match[entry] = window_victim_matchable[entry] && !window_victim_answered[entry]
                                        && snoop_addr[GROUPS] == window_victim_addr[entry];
    assign window_hit_match[entry]    = window_hit_matchable[entry] && !window_hit_answered[entry]
                                        && snoop_addr[GROUPS] == window_addr[entry];
  end

  // DECISION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= snoop_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    decision_op            <= snoop_op_q;
    decision_victim        <= victim_match;
    decision_hit           <= hit_match;
    decision_fresh         <= hit_match & ~slot_started;
    decision_header_victim <= header_valid && !header_victim_invalid && !header_victim_answered
                              && snoop_addr[GROUPS] == header_victim_addr;
    decision_header_hit    <= header_valid && !header_hit_invalid && !header_hit_answered
                              && snoop_addr[GROUPS] == header_hit_addr;
    decision_header_meta   <= header_meta;
    decision_window_victim <= window_victim_match;
    decision_window_hit    <= window_hit_match;
    decision_window_row    <= {window_row[1], window_row[0]};
  end

  // INVALIDATION ADDRESS
  logic address_clk;

  swe_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (snoop_valid_q && snoop_op_q),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk)
    decision_addr <= snoop_addr[GROUPS];

endmodule
