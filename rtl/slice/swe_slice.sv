// Core-side swap partition serving one L3 slice.
module swe_slice #(
  parameter int SLOTS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  // L3 request
  input  logic         l3_req_valid,
  output logic         l3_req_ready,
  input  logic [287:0] l3_req_beat,
  input  logic [39:0]  l3_req_hit_addr,
  input  logic [39:0]  l3_req_victim_addr,
  input  logic [15:0]  l3_req_die_loc,
  input  logic [15:0]  l3_req_l3_loc,
  input  logic [7:0]   l3_req_id,
  input  logic [13:0]  l3_req_hit_meta,
  input  logic [13:0]  l3_req_victim_meta,

  // L3 fill
  output logic         l3_fill_valid,
  input  logic         l3_fill_ready,
  output logic [287:0] l3_fill_beat,
  output logic         l3_fill_last,
  output logic [39:0]  l3_fill_addr,
  output logic [15:0]  l3_fill_loc,
  output logic [7:0]   l3_fill_id,
  output logic [1:0]   l3_fill_status,

  // TSV channel
  output logic         tsv_tx_valid,
  output logic [287:0] tsv_tx_beat,
  output logic         tsv_tx_last,
  output logic [4:0]   tsv_tx_tag,
  output logic [15:0]  tsv_tx_loc,
  input  logic         tsv_tx_credit,
  input  logic         tsv_rx_valid,
  input  logic [287:0] tsv_rx_beat,
  input  logic         tsv_rx_last,
  input  logic [4:0]   tsv_rx_tag,
  input  logic         tsv_rx_error,

  // snoop
  input  logic         snp_req_valid,
  input  logic [39:0]  snp_req_addr,
  input  logic         snp_req_op,
  output logic         snp_rsp_valid,
  output logic [1:0]   snp_rsp_state,
  output logic [13:0]  snp_rsp_meta,

  // invalidated victims
  output logic         l3_invalidate_valid,
  output logic [39:0]  l3_invalidate_addr,

  // event pulses
  output logic         stat_swap_done,
  output logic         stat_ecc_corrected,
  output logic         stat_ecc_uncorrectable
);

  assign scan_out = 6'd0;

  // INTAKE
  logic         header_valid;
  logic [39:0]  header_hit_addr;
  logic [39:0]  header_victim_addr;
  logic [15:0]  header_l3_loc;
  logic [7:0]   header_id;
  logic [27:0]  header_meta;
  logic         header_held;
  logic         header_held_set;
  logic         header_victim_invalid;
  logic         header_hit_invalid;
  logic         header_victim_set;
  logic         header_hit_set;
  logic         alloc;
  logic [4:0]   alloc_tag;
  logic         beat_valid;
  logic         beat_last;
  logic [4:0]   beat_tag;
  logic [15:0]  beat_die_loc;
  logic [287:0] beat_data;
  logic         beat_pair_ready;

  swe_intake u_intake (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .l3_req_valid          (l3_req_valid),
    .l3_req_ready          (l3_req_ready),
    .l3_req_beat           (l3_req_beat),
    .l3_req_hit_addr       (l3_req_hit_addr),
    .l3_req_victim_addr    (l3_req_victim_addr),
    .l3_req_die_loc        (l3_req_die_loc),
    .l3_req_l3_loc         (l3_req_l3_loc),
    .l3_req_id             (l3_req_id),
    .l3_req_hit_meta       (l3_req_hit_meta),
    .l3_req_victim_meta    (l3_req_victim_meta),
    .header_valid          (header_valid),
    .header_hit_addr       (header_hit_addr),
    .header_victim_addr    (header_victim_addr),
    .header_l3_loc         (header_l3_loc),
    .header_id             (header_id),
    .header_meta           (header_meta),
    .header_held           (header_held),
    .header_held_set       (header_held_set),
    .header_victim_invalid (header_victim_invalid),
    .header_hit_invalid    (header_hit_invalid),
    .header_victim_set     (header_victim_set),
    .header_hit_set        (header_hit_set),
    .alloc                 (alloc),
    .alloc_tag             (alloc_tag),
    .beat_valid            (beat_valid),
    .beat_last             (beat_last),
    .beat_tag              (beat_tag),
    .beat_die_loc          (beat_die_loc),
    .beat_data             (beat_data),
    .beat_pair_ready       (beat_pair_ready)
  );

  // SLOT TABLE
  logic [SLOTS-1:0]    write_onehot;
  logic [SLOTS-1:0]    alloc_onehot;
  logic                alloc_held;
  logic                alloc_victim_invalid;
  logic                alloc_hit_invalid;
  logic [4:0]          last_alloc_tag;
  logic [SLOTS-1:0]    victim_set;
  logic [SLOTS-1:0]    hit_set;
  logic                start_valid;
  logic [4:0]          start_tag;
  logic                flag_valid;
  logic [4:0]          flag_tag;
  logic                flag_poison;
  logic                flag_corrected;
  logic                flag_failed;
  logic                held_set_valid;
  logic [4:0]          held_set_tag;
  logic                close_valid;
  logic [4:0]          close_tag;
  logic                close_gen;
  logic [39:0]         close_addr;
  logic                release_held;
  logic [SLOTS*40-1:0] slot_hit_addr;
  logic [SLOTS*40-1:0] slot_victim_addr;
  logic [SLOTS-1:0]    slot_valid;
  logic [SLOTS-1:0]    slot_victim_invalid;
  logic [SLOTS-1:0]    slot_hit_invalid;
  logic [SLOTS-1:0]    slot_started;
  logic [SLOTS-1:0]    slot_held;
  logic [SLOTS-1:0]    slot_poison;
  logic [SLOTS-1:0]    slot_corrected;
  logic [SLOTS-1:0]    slot_failed;
  logic [SLOTS-1:0]    slot_gen;

  swe_slot_table #(.SLOTS(SLOTS)) u_slot_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .write_onehot         (write_onehot),
    .alloc_onehot         (alloc_onehot),
    .alloc_hit_addr       (header_hit_addr),
    .alloc_victim_addr    (header_victim_addr),
    .alloc_held           (alloc_held),
    .alloc_victim_invalid (alloc_victim_invalid),
    .alloc_hit_invalid    (alloc_hit_invalid),
    .start_valid          (start_valid),
    .start_tag            (start_tag),
    .flag_valid           (flag_valid),
    .flag_tag             (flag_tag),
    .flag_poison          (flag_poison),
    .flag_corrected       (flag_corrected),
    .flag_failed          (flag_failed),
    .held_set_valid       (held_set_valid),
    .held_set_tag         (held_set_tag),
    .victim_set           (victim_set),
    .hit_set              (hit_set),
    .close_valid          (close_valid),
    .close_tag            (close_tag),
    .hit_addr             (slot_hit_addr),
    .victim_addr          (slot_victim_addr),
    .valid                (slot_valid),
    .victim_invalid       (slot_victim_invalid),
    .hit_invalid          (slot_hit_invalid),
    .started              (slot_started),
    .held                 (slot_held),
    .poison               (slot_poison),
    .corrected            (slot_corrected),
    .failed               (slot_failed),
    .gen                  (slot_gen)
  );

  // IN-FLIGHT MATCH
  logic             issue_valid;
  logic [39:0]      issue_addr;
  logic             issue_op;
  logic             conflict;
  logic             decision_valid;
  logic             decision_op;
  logic [SLOTS-1:0] decision_victim;
  logic [SLOTS-1:0] decision_hit;
  logic [SLOTS-1:0] decision_fresh;
  logic             decision_header_victim;
  logic             decision_header_hit;
  logic [27:0]      decision_header_meta;
  logic [1:0]       decision_window_victim;
  logic [1:0]       decision_window_hit;
  logic [11:0]      decision_window_row;
  logic [39:0]      decision_addr;

  swe_match #(.SLOTS(SLOTS)) u_match (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .issue_valid            (issue_valid),
    .issue_addr             (issue_addr),
    .issue_op               (issue_op),
    .slot_hit_addr          (slot_hit_addr),
    .slot_victim_addr       (slot_victim_addr),
    .slot_valid             (slot_valid),
    .slot_victim_invalid    (slot_victim_invalid),
    .slot_hit_invalid       (slot_hit_invalid),
    .slot_started           (slot_started),
    .slot_write             (write_onehot),
    .header_valid           (header_valid),
    .header_hit_addr        (header_hit_addr),
    .header_victim_addr     (header_victim_addr),
    .header_meta            (header_meta),
    .header_victim_invalid  (header_victim_invalid),
    .header_hit_invalid     (header_hit_invalid),
    .close_valid            (close_valid),
    .close_tag              (close_tag),
    .close_gen              (close_gen),
    .close_addr             (close_addr),
    .last_alloc_tag         (last_alloc_tag),
    .victim_set             (victim_set),
    .hit_set                (hit_set),
    .header_victim_set      (header_victim_set),
    .header_hit_set         (header_hit_set),
    .conflict               (conflict),
    .decision_valid         (decision_valid),
    .decision_op            (decision_op),
    .decision_victim        (decision_victim),
    .decision_hit           (decision_hit),
    .decision_fresh         (decision_fresh),
    .decision_header_victim (decision_header_victim),
    .decision_header_hit    (decision_header_hit),
    .decision_header_meta   (decision_header_meta),
    .decision_window_victim (decision_window_victim),
    .decision_window_hit    (decision_window_hit),
    .decision_window_row    (decision_window_row),
    .decision_addr          (decision_addr)
  );

  // SWAP TRACKER AND DUAL-OWNERSHIP TABLE
  logic        tracker_write_valid;
  logic [4:0]  tracker_write_row;
  logic [23:0] tracker_write_data;
  logic        tracker_ready;
  logic        tracker_read_valid;
  logic [4:0]  tracker_read_row;
  logic [23:0] tracker_read_data;
  logic        owner_write_valid;
  logic [5:0]  owner_write_row;
  logic [27:0] owner_write_data;
  logic        owner_ready;
  logic        owner_read_valid;
  logic [5:0]  owner_read_row;
  logic [27:0] owner_read_data;

  swe_ram_tracker #(.WIDTH(24)) u_tracker (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (tracker_write_valid),
    .write_row   (tracker_write_row),
    .write_data  (tracker_write_data),
    .write_ready (tracker_ready),
    .read_valid  (tracker_read_valid),
    .read_row    (tracker_read_row),
    .read_data   (tracker_read_data)
  );

  swe_ram_owner u_owner (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (owner_write_valid),
    .write_row   (owner_write_row),
    .write_data  (owner_write_data),
    .write_ready (owner_ready),
    .read_valid  (owner_read_valid),
    .read_row    (owner_read_row),
    .read_data   (owner_read_data)
  );

  // SWAP SCHEDULER
  logic         out_write_enable;
  logic [5:0]   out_write_row;
  logic [319:0] out_write_data;
  logic         out_read_enable;
  logic [5:0]   out_read_row;
  logic [319:0] out_read_data;

  swe_scheduler #(.SLOTS(SLOTS)) u_scheduler (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .header_valid          (header_valid),
    .header_l3_loc         (header_l3_loc),
    .header_id             (header_id),
    .header_meta           (header_meta),
    .header_held           (header_held),
    .header_held_set       (header_held_set),
    .header_victim_invalid (header_victim_invalid),
    .header_hit_invalid    (header_hit_invalid),
    .header_victim_set     (header_victim_set),
    .header_hit_set        (header_hit_set),
    .conflict              (conflict),
    .slot_valid            (slot_valid),
    .slot_gen              (slot_gen),
    .tracker_ready         (tracker_ready),
    .owner_ready           (owner_ready),
    .alloc                 (alloc),
    .alloc_onehot          (alloc_onehot),
    .write_onehot          (write_onehot),
    .alloc_tag             (alloc_tag),
    .alloc_held            (alloc_held),
    .alloc_victim_invalid  (alloc_victim_invalid),
    .alloc_hit_invalid     (alloc_hit_invalid),
    .last_alloc_tag        (last_alloc_tag),
    .tracker_write_valid   (tracker_write_valid),
    .tracker_write_row     (tracker_write_row),
    .tracker_write_data    (tracker_write_data),
    .owner_write_valid     (owner_write_valid),
    .owner_write_row       (owner_write_row),
    .owner_write_data      (owner_write_data),
    .beat_valid            (beat_valid),
    .beat_last             (beat_last),
    .beat_tag              (beat_tag),
    .beat_die_loc          (beat_die_loc),
    .beat_data             (beat_data),
    .beat_pair_ready       (beat_pair_ready),
    .staging_write_enable  (out_write_enable),
    .staging_write_row     (out_write_row),
    .staging_write_data    (out_write_data),
    .staging_read_enable   (out_read_enable),
    .staging_read_row      (out_read_row),
    .staging_read_data     (out_read_data),
    .tsv_tx_valid          (tsv_tx_valid),
    .tsv_tx_beat           (tsv_tx_beat),
    .tsv_tx_last           (tsv_tx_last),
    .tsv_tx_tag            (tsv_tx_tag),
    .tsv_tx_loc            (tsv_tx_loc),
    .tsv_tx_credit         (tsv_tx_credit)
  );

  swe_ram_staging u_staging_out (
    .clk          (clk),
    .write_enable (out_write_enable),
    .write_row    (out_write_row),
    .write_data   (out_write_data),
    .read_enable  (out_read_enable),
    .read_row     (out_read_row),
    .read_data    (out_read_data)
  );

  // INBOUND PATH
  logic         in_write_enable;
  logic [5:0]   in_write_row;
  logic [319:0] in_write_data;
  logic         in_read_enable;
  logic [5:0]   in_read_row;
  logic [319:0] in_read_data;
  logic         candidate_valid;
  logic         candidate_last;
  logic [4:0]   candidate_tag;
  logic [SLOTS-1:0] candidate_slot;
  logic [287:0] candidate_word;
  logic [27:0]  candidate_syndrome;
  logic [3:0]   candidate_parity;
  logic         candidate_direct;
  logic         candidate_single;
  logic         candidate_uncorrectable;
  logic         candidate_failed;
  logic         candidate_poison;
  logic         candidate_poison_late;
  logic [23:0]  candidate_meta;
  logic         candidate_accept;

  swe_inbound #(.SLOTS(SLOTS)) u_inbound (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .tsv_rx_valid            (tsv_rx_valid),
    .tsv_rx_beat             (tsv_rx_beat),
    .tsv_rx_last             (tsv_rx_last),
    .tsv_rx_tag              (tsv_rx_tag),
    .tsv_rx_error            (tsv_rx_error),
    .flag_valid              (flag_valid),
    .flag_tag                (flag_tag),
    .flag_poison             (flag_poison),
    .flag_corrected          (flag_corrected),
    .flag_failed             (flag_failed),
    .tracker_read_valid      (tracker_read_valid),
    .tracker_read_row        (tracker_read_row),
    .tracker_read_data       (tracker_read_data),
    .staging_write_enable    (in_write_enable),
    .staging_write_row       (in_write_row),
    .staging_write_data      (in_write_data),
    .staging_read_enable     (in_read_enable),
    .staging_read_row        (in_read_row),
    .staging_read_data       (in_read_data),
    .candidate_valid         (candidate_valid),
    .candidate_last          (candidate_last),
    .candidate_tag           (candidate_tag),
    .candidate_slot          (candidate_slot),
    .candidate_word          (candidate_word),
    .candidate_syndrome      (candidate_syndrome),
    .candidate_parity        (candidate_parity),
    .candidate_direct        (candidate_direct),
    .candidate_single        (candidate_single),
    .candidate_uncorrectable (candidate_uncorrectable),
    .candidate_failed        (candidate_failed),
    .candidate_poison        (candidate_poison),
    .candidate_poison_late   (candidate_poison_late),
    .candidate_meta          (candidate_meta),
    .candidate_accept        (candidate_accept),
    .slot_poison             (slot_poison)
  );

  swe_ram_staging u_staging_in (
    .clk          (clk),
    .write_enable (in_write_enable),
    .write_row    (in_write_row),
    .write_data   (in_write_data),
    .read_enable  (in_read_enable),
    .read_row     (in_read_row),
    .read_data    (in_read_data)
  );

  // FILL
  swe_fill #(.SLOTS(SLOTS)) u_fill (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .candidate_valid         (candidate_valid),
    .candidate_last          (candidate_last),
    .candidate_tag           (candidate_tag),
    .candidate_slot          (candidate_slot),
    .candidate_word          (candidate_word),
    .candidate_syndrome      (candidate_syndrome),
    .candidate_parity        (candidate_parity),
    .candidate_direct        (candidate_direct),
    .candidate_single        (candidate_single),
    .candidate_uncorrectable (candidate_uncorrectable),
    .candidate_failed        (candidate_failed),
    .candidate_poison        (candidate_poison),
    .candidate_poison_late   (candidate_poison_late),
    .candidate_meta          (candidate_meta),
    .candidate_accept        (candidate_accept),
    .slot_hit_addr           (slot_hit_addr),
    .slot_poison             (slot_poison),
    .slot_corrected          (slot_corrected),
    .slot_failed             (slot_failed),
    .slot_held               (slot_held),
    .slot_gen                (slot_gen),
    .start_valid             (start_valid),
    .start_tag               (start_tag),
    .close_valid             (close_valid),
    .close_tag               (close_tag),
    .close_gen               (close_gen),
    .close_addr              (close_addr),
    .release_held            (release_held),
    .l3_fill_valid           (l3_fill_valid),
    .l3_fill_ready           (l3_fill_ready),
    .l3_fill_beat            (l3_fill_beat),
    .l3_fill_last            (l3_fill_last),
    .l3_fill_addr            (l3_fill_addr),
    .l3_fill_loc             (l3_fill_loc),
    .l3_fill_id              (l3_fill_id),
    .l3_fill_status          (l3_fill_status),
    .stat_swap_done          (stat_swap_done),
    .stat_ecc_corrected      (stat_ecc_corrected),
    .stat_ecc_uncorrectable  (stat_ecc_uncorrectable)
  );

  // SNOOP RESPONDER
  swe_snoop #(.SLOTS(SLOTS)) u_snoop (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .snp_req_valid          (snp_req_valid),
    .snp_req_addr           (snp_req_addr),
    .snp_req_op             (snp_req_op),
    .issue_valid            (issue_valid),
    .issue_addr             (issue_addr),
    .issue_op               (issue_op),
    .decision_valid         (decision_valid),
    .decision_op            (decision_op),
    .decision_victim        (decision_victim),
    .decision_hit           (decision_hit),
    .decision_fresh         (decision_fresh),
    .decision_header_victim (decision_header_victim),
    .decision_header_hit    (decision_header_hit),
    .decision_header_meta   (decision_header_meta),
    .decision_window_victim (decision_window_victim),
    .decision_window_hit    (decision_window_hit),
    .decision_window_row    (decision_window_row),
    .decision_addr          (decision_addr),
    .slot_gen               (slot_gen),
    .header_valid           (header_valid),
    .last_alloc_tag         (last_alloc_tag),
    .alloc                  (alloc),
    .alloc_row              (owner_write_row),
    .held_set_valid         (held_set_valid),
    .held_set_tag           (held_set_tag),
    .held_set_header        (header_held_set),
    .release_held           (release_held),
    .release_row            ({close_gen, close_tag}),
    .owner_read_valid       (owner_read_valid),
    .owner_read_row         (owner_read_row),
    .owner_read_data        (owner_read_data),
    .snp_rsp_valid          (snp_rsp_valid),
    .snp_rsp_state          (snp_rsp_state),
    .snp_rsp_meta           (snp_rsp_meta),
    .l3_invalidate_valid    (l3_invalidate_valid),
    .l3_invalidate_addr     (l3_invalidate_addr)
  );

endmodule
