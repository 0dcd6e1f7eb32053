// Snoop responder: snoop queue, match issue, hit decision and in-order responses.
module swe_snoop #(
  parameter int SLOTS = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             snp_req_valid,
  input  logic [39:0]      snp_req_addr,
  input  logic             snp_req_op,

  // match stage
  output logic             issue_valid,
  output logic [39:0]      issue_addr,
  output logic             issue_op,
  input  logic             decision_valid,
  input  logic             decision_op,
  input  logic [SLOTS-1:0] decision_victim,
  input  logic [SLOTS-1:0] decision_hit,
  input  logic [SLOTS-1:0] decision_fresh,
  input  logic             decision_header_victim,
  input  logic             decision_header_hit,
  input  logic [27:0]      decision_header_meta,
  input  logic [1:0]       decision_window_victim,
  input  logic [1:0]       decision_window_hit,
  input  logic [11:0]      decision_window_row,
  input  logic [39:0]      decision_addr,

  input  logic [SLOTS-1:0] slot_gen,
  input  logic             header_valid,
  input  logic [4:0]       last_alloc_tag,
  input  logic             alloc,
  input  logic [5:0]       alloc_row,          // table row of the swap taking a slot

  // held-invalidation set port
  output logic             held_set_valid,
  output logic [4:0]       held_set_tag,
  output logic             held_set_header,
  input  logic             release_held,
  input  logic [5:0]       release_row,        // table row of the swap whose fill ended

  // dual-ownership table
  output logic             owner_read_valid,
  output logic [5:0]       owner_read_row,
  input  logic [27:0]      owner_read_data,

  output logic             snp_rsp_valid,
  output logic [1:0]       snp_rsp_state,
  output logic [13:0]      snp_rsp_meta,

  output logic             l3_invalidate_valid,
  output logic [39:0]      l3_invalidate_addr
);

  localparam int DEPTH = 12;

  localparam logic [1:0] MISS     = 2'd0;
  localparam logic [1:0] OUTBOUND = 2'd1;
  localparam logic [1:0] INBOUND  = 2'd2;
  localparam logic [1:0] FILLED   = 2'd3;

  function automatic logic [4:0] encode(input logic [SLOTS-1:0] onehot);
    encode = 5'd0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (onehot[slot])
        encode = encode | 5'(slot);
  endfunction

  function automatic logic [3:0] next_entry(input logic [3:0] entry);
    next_entry = entry == 4'(DEPTH - 1) ? 4'd0 : entry + 4'd1;
  endfunction

  // HIT DECISION
  // The newest holder of the line answers: the header register, then an open swap, then a
  // closed swap in its window. A snoop that matches both lines of one swap is answered
  // outbound.
  logic             header_match;
  logic             slot_victim_hit;
  logic             slot_hit_hit;
  logic [SLOTS-1:0] slot_select;
  logic [4:0]       slot_tag;
  logic             slot_row_gen;
  logic             window_victim_hit;
  logic             window_hit_hit;
  logic             window_entry;
  logic [1:0]       state;
  logic             from_table;
  logic             upper_half;
  logic [13:0]      direct_meta;
  logic [5:0]       table_row;
  logic             hold;
  logic             final_decision;
  logic [SLOTS-1:0] moved_slot;
  logic [5:0]       held_row;

  assign header_match      = decision_header_victim || decision_header_hit;
  assign slot_victim_hit   = |decision_victim;
  assign slot_hit_hit      = |decision_hit;
  assign slot_select       = slot_victim_hit ? decision_victim : decision_hit;
  assign slot_tag          = encode(slot_select);
  assign slot_row_gen      = |(slot_select & slot_gen);
  assign window_victim_hit = |decision_window_victim;
  assign window_hit_hit    = |decision_window_hit;
  assign window_entry      = window_victim_hit ? decision_window_victim[1] : decision_window_hit[1];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_moved
    assign moved_slot[slot] = last_alloc_tag == 5'(slot);
  end

  always_comb begin
    state       = MISS;
    from_table  = 1'b0;
    upper_half  = 1'b0;
    direct_meta = 14'd0;
    table_row   = window_entry ? decision_window_row[11:6] : decision_window_row[5:0];
    if (header_match) begin
      state       = decision_header_victim ? OUTBOUND : INBOUND;
      direct_meta = decision_header_victim ? decision_header_meta[27:14] : decision_header_meta[13:0];
    end else if (slot_victim_hit || slot_hit_hit) begin
      state      = slot_victim_hit ? OUTBOUND : INBOUND;
      from_table = 1'b1;
      upper_half = slot_victim_hit;
      table_row  = {slot_row_gen, slot_tag};
    end else if (window_victim_hit || window_hit_hit) begin
      state      = window_victim_hit ? OUTBOUND : FILLED;
      from_table = 1'b1;
      upper_half = window_victim_hit;
    end
  end

  // An invalidation that finds a hit line whose fill has not started waits for that fill.
  // A swap in the header register has not started, and when it took its slot in the match
  // cycle the hold goes to that slot. Only the answer waits: the held snoop reads its record
  // now and keeps a place in the response order.
  assign hold = decision_valid && decision_op && state == INBOUND
                && (header_match || |decision_fresh);
  assign final_decision = decision_valid && !hold;

  assign held_set_valid  = hold && !(header_match && header_valid);
  assign held_set_tag    = header_match ? last_alloc_tag : slot_tag;
  assign held_set_header = hold && header_match && header_valid;
  assign held_row        = header_match ? {|(slot_gen & moved_slot), last_alloc_tag} : {slot_row_gen, slot_tag};

  assign owner_read_valid = decision_valid && from_table;
  assign owner_read_row   = table_row;

  // MATCH ISSUE
  // Every snoop is matched in the cycle after it arrives, held invalidations included, so
  // the port feeds the match stage directly.
  assign issue_valid = snp_req_valid;
  assign issue_addr  = snp_req_addr;
  assign issue_op    = snp_req_op;

  // VICTIM INVALIDATION TO L3
  logic invalidate_victim;
  logic invalidate_clk;

  assign invalidate_victim = final_decision && decision_op && state == OUTBOUND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_invalidate_valid <= 1'b0;
    end else begin
      l3_invalidate_valid <= invalidate_victim;
    end
  end

  swe_clock_gate u_invalidate_gate (
    .clk         (clk),
    .enable      (invalidate_victim),
    .test_enable (scan_en),
    .gated_clk   (invalidate_clk)
  );

  always_ff @(posedge invalidate_clk)
    l3_invalidate_addr <= decision_addr;

  // RESPONSE PIPELINE
  // Two stages cover the table read. A held answer carries the table row of the swap that
  // it waits for, or waits on the header until the header's swap takes a slot. The row
  // tells a slot's next swap from the one that held.
  logic        response_valid  [2];
  logic        response_held   [2];
  logic        response_header [2];
  logic [5:0]  response_row    [2];
  logic [1:0]  response_state  [2];
  logic        response_table  [2];
  logic        response_upper  [2];
  logic [13:0] response_meta   [2];
  logic [13:0] result_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid[0] <= 1'b0;
      response_valid[1] <= 1'b0;
    end else begin
      response_valid[0] <= decision_valid;
      response_valid[1] <= response_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    response_held[0]   <= hold;
    response_header[0] <= held_set_header && !alloc;
    response_row[0]    <= held_set_header ? alloc_row : held_row;
    response_state[0]  <= state;
    response_table[0]  <= from_table;
    response_upper[0]  <= upper_half;
    response_meta[0]   <= direct_meta;
    response_held[1]   <= response_held[0];
    response_header[1] <= response_header[0] && !alloc;
    response_row[1]    <= response_header[0] && alloc ? alloc_row : response_row[0];
    response_state[1]  <= response_state[0];
    response_table[1]  <= response_table[0];
    response_upper[1]  <= response_upper[0];
    response_meta[1]   <= response_meta[0];
  end

  always_comb begin
    if (!response_table[1])
      result_meta = response_meta[1];
    else if (response_upper[1])
      result_meta = owner_read_data[27:14];
    else
      result_meta = owner_read_data[13:0];
  end

  // RELEASE
  // The release is delayed so that a held answer leaves as if matched in the cycle after
  // the fill's last beat, and so that its entry has reached the response queue.
  logic       release_valid_q [3];
  logic [5:0] release_row_q   [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid_q[0] <= 1'b0;
      release_valid_q[1] <= 1'b0;
      release_valid_q[2] <= 1'b0;
    end else begin
      release_valid_q[0] <= release_held;
      release_valid_q[1] <= release_valid_q[0];
      release_valid_q[2] <= release_valid_q[1];
    end
  end

  always_ff @(posedge clk) begin
    release_row_q[0] <= release_row;
    release_row_q[1] <= release_row_q[0];
    release_row_q[2] <= release_row_q[1];
  end

  // RESPONSE QUEUE
  // Answers leave in order. One behind a held answer, and the held answer itself, wait
  // here. The router keeps at most DEPTH snoops in flight to the slice, so it never fills.
  logic [DEPTH-1:0] entry_waiting;
  logic [DEPTH-1:0] entry_header;
  logic [5:0]       entry_row   [DEPTH];
  logic [1:0]       entry_state [DEPTH];
  logic [13:0]      entry_meta  [DEPTH];
  logic [3:0]       head;
  logic [3:0]       tail;
  logic [3:0]       count;
  logic             push;
  logic             pop;
  logic             direct;

  assign pop    = count != 4'd0 && !entry_waiting[head];
  assign push   = response_valid[1] && (count != 4'd0 || response_held[1]);
  assign direct = response_valid[1] && count == 4'd0 && !response_held[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= 4'd0;
      tail  <= 4'd0;
      count <= 4'd0;
    end else begin
      if (pop)
        head <= next_entry(head);
      if (push)
        tail <= next_entry(tail);
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic released;
    logic meta_clk;

    assign load     = push && tail == 4'(entry);
    assign released = release_valid_q[2] && entry_waiting[entry] && !entry_header[entry]
                      && entry_row[entry] == release_row_q[2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_waiting[entry] <= 1'b0;
      end else if (load) begin
        entry_waiting[entry] <= response_held[1];
      end else if (released) begin
        entry_waiting[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        entry_header[entry] <= response_header[1] && !alloc;
        entry_row[entry]    <= response_header[1] && alloc ? alloc_row : response_row[1];
        entry_state[entry]  <= response_state[1];
      end else begin
        if (entry_header[entry] && alloc) begin
          entry_header[entry] <= 1'b0;
          entry_row[entry]    <= alloc_row;
        end
        if (released)
          entry_state[entry] <= FILLED;
      end
    end

    swe_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (meta_clk)
    );

    logic [13:0] meta_q;

    always_ff @(posedge meta_clk)
      meta_q <= result_meta;

    assign entry_meta[entry] = meta_q;
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_rsp_valid <= 1'b0;
    end else begin
      snp_rsp_valid <= pop || direct;
    end
  end

  always_ff @(posedge clk) begin
    snp_rsp_state <= pop ? entry_state[head] : response_state[1];
    snp_rsp_meta  <= pop ? entry_meta[head] : result_meta;
  end

endmodule
