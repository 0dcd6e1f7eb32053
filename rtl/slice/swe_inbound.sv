// Inbound path from the TSV channel: port registers, ECC check, staging and fill order.
module swe_inbound #(
  parameter int SLOTS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tsv_rx_valid,
  input  logic [287:0] tsv_rx_beat,
  input  logic         tsv_rx_last,
  input  logic [4:0]   tsv_rx_tag,
  input  logic         tsv_rx_error,

  // line status for the slot table
  output logic         flag_valid,
  output logic [4:0]   flag_tag,
  output logic         flag_poison,
  output logic         flag_corrected,
  output logic         flag_failed,

  // swap tracker read
  output logic         tracker_read_valid,
  output logic [4:0]   tracker_read_row,
  input  logic [23:0]  tracker_read_data,

  // inbound staging
  output logic         staging_write_enable,
  output logic [5:0]   staging_write_row,
  output logic [319:0] staging_write_data,
  output logic         staging_read_enable,
  output logic [5:0]   staging_read_row,
  input  logic [319:0] staging_read_data,

  // next beat offered to the fill register
  output logic         candidate_valid,
  output logic         candidate_last,
  output logic [4:0]   candidate_tag,
  output logic [SLOTS-1:0] candidate_slot,    // candidate_tag decoded
  output logic [287:0] candidate_word,
  output logic [27:0]  candidate_syndrome,
  output logic [3:0]   candidate_parity,
  output logic         candidate_direct,      // straight from the check stage
  output logic         candidate_single,      // flags of a direct beat
  output logic         candidate_uncorrectable,
  output logic         candidate_failed,
  output logic         candidate_poison,      // send the beat with the poisoned check pattern
  output logic         candidate_poison_late, // the same, from beat 1 in the port stage
  output logic [23:0]  candidate_meta,        // L3 ID above L3 location
  input  logic         candidate_accept,
  input  logic [SLOTS-1:0] slot_poison
);

  // PORT REGISTERS
  logic         port_valid;
  logic         port_last;
  logic [4:0]   port_tag;
  logic         port_error;
  logic [287:0] port_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tsv_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_last  <= tsv_rx_last;
    port_tag   <= tsv_rx_tag;
    port_error <= tsv_rx_error;
    port_beat  <= tsv_rx_beat;
  end

  // SYNDROME STAGE
  logic [27:0] port_syndrome;
  logic [3:0]  port_parity;
  logic [3:0]  port_single;
  logic [3:0]  port_uncorrectable;

  for (genvar word = 0; word < 4; word++) begin : g_check
    swe_ecc_check u_check (
      .word          (port_beat[72*word +: 72]),
      .syndrome      (port_syndrome[7*word +: 7]),
      .parity_error  (port_parity[word]),
      .single        (port_single[word]),
      .uncorrectable (port_uncorrectable[word])
    );
  end

  logic         check_valid;
  logic         check_last;
  logic [4:0]   check_tag;
  logic         check_error;
  logic [287:0] check_beat;
  logic [27:0]  check_syndrome;
  logic [3:0]   check_parity;
  logic         check_single;
  logic         check_uncorrectable;
  logic         check_tracked;       // the tracker was read for this beat 0
  logic         drained;
  logic         port_tracked;

  // A line can only go straight to the fill when no staged beat is still to be read, so
  // the tracker is read for it only then. Staged lines read it again on their way out.
  assign port_tracked = port_valid && !port_last && drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_last          <= port_last;
    check_tag           <= port_tag;
    check_error         <= port_error;
    check_beat          <= port_beat;
    check_syndrome      <= port_syndrome;
    check_parity        <= port_parity;
    check_single        <= |port_single;
    check_uncorrectable <= |port_uncorrectable;
    check_tracked       <= port_tracked;
  end

  assign flag_valid     = check_valid;
  assign flag_tag       = check_tag;
  assign flag_poison    = check_uncorrectable;
  assign flag_corrected = check_single;
  assign flag_failed    = check_error;

  // SKID QUEUE
  // Three beats ahead of the fill register absorb an L3 stall without reading staging
  // again. Staging reads are issued only against free entries, counting the beat that
  // leaves this cycle, so a stall costs exactly the cycles that l3_fill_ready is low.
  localparam int SKID = 3;

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [1:0]   skid_head;
  logic [1:0]   skid_head_next;
  logic [1:0]   skid_tail;
  logic [SKID:0] head_select;       // the check stage, then the skid entries, one-hot
  logic         skid_empty;
  logic         skid_pop;
  logic         skid_push;
  logic         skid_room;
  logic         skid_from_staging;
  logic [349:0] skid_write_data;
  logic [349:0] skid_entry [SKID];
  logic [349:0] skid_head_data;
  logic [SLOTS-1:0] skid_head_slot;
  logic         skid_head_poison;
  logic [SLOTS-1:0] check_slot;
  logic         check_poison;
  logic         port_poison;
  logic         skid_last;
  logic [4:0]   skid_tag;
  logic [23:0]  skid_meta;
  logic [319:0] skid_row;
  logic         read_first_valid;   // row on the macro pins
  logic         read_data_valid;    // row on the macro outputs
  logic         read_data_last;
  logic [4:0]   read_data_tag;

  assign skid_empty = skid_count == 2'd0;
  assign skid_pop   = !skid_empty && candidate_accept;
  assign skid_room  = skid_count != 2'(SKID) || skid_pop;

  // BYPASS OR STAGE
  logic first_direct;      // beat 0 of the line in the check stage went past staging
  logic check_eligible;
  logic check_direct;
  logic check_to_fill;
  logic check_stage;
  logic order_push;

  assign check_eligible = check_valid && (check_last ? first_direct : check_tracked && drained);
  assign check_direct   = check_eligible && skid_room;
  assign check_to_fill  = check_direct && skid_empty && candidate_accept;
  assign check_stage    = check_valid && !check_direct;
  assign order_push     = check_stage && (!check_last || first_direct);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_direct <= 1'b0;
    end else begin
      first_direct <= check_valid && !check_last && check_direct;
    end
  end

  assign staging_write_enable = check_stage;
  assign staging_write_row    = {check_tag, check_last};
  assign staging_write_data   = {check_parity, check_syndrome, check_beat};

  // FILL ORDER QUEUE
  // Lines in staging, in arrival order. An entry starts at beat 1 when beat 0 went past
  // staging.
  logic [4:0]  order_tag   [32];
  logic [31:0] order_first;
  logic [5:0]  write_pointer;
  logic [5:0]  issue_pointer;
  logic        issue_second;
  logic        issue;
  logic        issue_beat;
  logic [4:0]  issue_tag;
  logic [2:0]  skid_claimed;

  assign drained      = issue_pointer == write_pointer && !read_first_valid && !read_data_valid;
  assign issue_tag    = order_tag[issue_pointer[4:0]];
  assign issue_beat   = issue_second || order_first[issue_pointer[4:0]];
  assign skid_claimed = {1'b0, skid_count} - {2'd0, skid_pop}
                        + {2'd0, read_first_valid} + {2'd0, read_data_valid};
  assign issue        = issue_pointer != write_pointer && skid_claimed < 3'(SKID);

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_tag[write_pointer[4:0]]   <= check_tag;
      order_first[write_pointer[4:0]] <= check_last;
    end
  end

  logic       read_first_last;
  logic [4:0] read_first_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer    <= '0;
      issue_pointer    <= '0;
      issue_second     <= 1'b0;
      read_first_valid <= 1'b0;
      read_data_valid  <= 1'b0;
    end else begin
      if (order_push)
        write_pointer <= write_pointer + 6'd1;
      if (issue) begin
        issue_pointer <= issue_beat ? issue_pointer + 6'd1 : issue_pointer;
        issue_second  <= !issue_beat;
      end
      read_first_valid <= issue;
      read_data_valid  <= read_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first_last <= issue_beat;
    read_first_tag  <= issue_tag;
    read_data_last  <= read_first_last;
    read_data_tag   <= read_first_tag;
  end

  assign staging_read_enable = read_first_valid;
  assign staging_read_row    = {read_first_tag, read_first_last};

  // TRACKER READ
  assign tracker_read_valid = port_tracked || (read_first_valid && !read_first_last);
  assign tracker_read_row   = port_tracked ? port_tag : read_first_tag;

  // SKID ENTRIES
  // A beat from staging and a direct beat never arrive together, because a direct beat
  // needs every staged beat read out first.
  assign skid_from_staging = read_data_valid;
  assign skid_push         = read_data_valid || (check_direct && !check_to_fill);
  assign skid_write_data   = skid_from_staging
                             ? {read_data_last, read_data_tag, tracker_read_data, staging_read_data}
                             : {check_last, check_tag, tracker_read_data, check_parity, check_syndrome, check_beat};

  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic entry_clk;

    swe_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && skid_tail == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [349:0] entry_q;

    always_ff @(posedge entry_clk)
      entry_q <= skid_write_data;

    assign skid_entry[entry] = entry_q;
  end

  // HEAD SELECT
  // The head is selected by a one-hot register decoded a cycle ahead. This keeps the skid
  // pointers out of the path to the fill register.
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
  assign skid_head_next  = !skid_pop ? skid_head : skid_head == 2'(SKID - 1) ? 2'd0 : skid_head + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count  <= 2'd0;
      skid_head   <= 2'd0;
      skid_tail   <= 2'd0;
      head_select <= (SKID+1)'(1);
    end else begin
      skid_count  <= skid_count_next;
      skid_head   <= skid_head_next;
      if (skid_push)
        skid_tail <= skid_tail == 2'(SKID - 1) ? 2'd0 : skid_tail + 2'd1;
      for (int entry = 0; entry < SKID; entry++)
        head_select[entry + 1] <= skid_count_next != 2'd0 && skid_head_next == 2'(entry);
      head_select[0] <= skid_count_next == 2'd0;
    end
  end

  // Each source works out its own poison decision from registers, so that the selected
  // tag does not reach the correction through the slot lookup.
  // Beat 0 of a poisoned line needs the status of beat 1, which is then in the port stage
  // for a direct beat and in the check stage for a queued one.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      check_slot[slot] = check_tag == 5'(slot);
    check_poison = |(slot_poison & check_slot) || check_uncorrectable;
  end

  // Beat 1's own check in the port stage settles last, so it leaves on a wire of its own
  // and the correction applies it after every other poison term.
  assign port_poison           = !check_last && port_valid && port_last && |port_uncorrectable;
  assign candidate_poison_late = head_select[0] && port_poison;

  always_comb begin
    skid_head_data   = '0;
    skid_head_slot   = '0;
    skid_head_poison = 1'b0;
    for (int entry = 0; entry < SKID; entry++) begin
      logic [SLOTS-1:0] entry_slot;
      logic             entry_last;
      logic [4:0]       entry_tag;
      entry_last = skid_entry[entry][349];
      entry_tag  = skid_entry[entry][348:344];
      for (int slot = 0; slot < SLOTS; slot++)
        entry_slot[slot] = entry_tag == 5'(slot);
      skid_head_data   = skid_head_data | (skid_entry[entry] & {350{head_select[entry + 1]}});
      skid_head_slot   = skid_head_slot | (entry_slot & {SLOTS{head_select[entry + 1]}});
      skid_head_poison = skid_head_poison
                         || (head_select[entry + 1]
                             && (|(slot_poison & entry_slot)
                                 || (!entry_last && check_valid && check_last && check_uncorrectable
                                     && entry_tag == check_tag)));
    end
  end

  assign skid_last = skid_head_data[349];
  assign skid_tag  = skid_head_data[348:344];
  assign skid_meta = skid_head_data[343:320];
  assign skid_row  = skid_head_data[319:0];

  // CANDIDATE
  always_comb begin
    if (!head_select[0]) begin
      candidate_valid  = 1'b1;
      candidate_direct = 1'b0;
      candidate_last   = skid_last;
      candidate_tag    = skid_tag;
      candidate_slot   = skid_head_slot;
      candidate_poison = skid_head_poison;
      candidate_meta   = skid_meta;
      {candidate_parity, candidate_syndrome, candidate_word} = skid_row;
    end else begin
      candidate_valid    = check_eligible;
      candidate_direct   = 1'b1;
      candidate_last     = check_last;
      candidate_tag      = check_tag;
      candidate_slot     = check_slot;
      candidate_poison   = check_poison;
      candidate_meta     = tracker_read_data;
      candidate_parity   = check_parity;
      candidate_syndrome = check_syndrome;
      candidate_word     = check_beat;
    end
  end

  assign candidate_single        = check_single;
  assign candidate_uncorrectable = check_uncorrectable;
  assign candidate_failed        = check_error;

endmodule
