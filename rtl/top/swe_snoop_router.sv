// Routes snoops to the slices by line address and merges the responses in the order the snoops were taken.
module swe_snoop_router (
  input  logic         clk,
  input  logic         reset,
  input  logic         flush_release,

  // SNOOP PORT
  input  logic         snp_req_valid,
  output logic         snp_req_ready,
  input  logic [39:0]  snp_req_addr,
  input  logic         snp_req_op,
  input  logic [7:0]   snp_req_tag,
  output logic         snp_rsp_valid,
  output logic [7:0]   snp_rsp_tag,
  output logic [1:0]   snp_rsp_state,
  output logic [13:0]  snp_rsp_meta,

  // SLICE SIDE
  output logic [7:0]   slice_req_valid,
  output logic [319:0] slice_req_addr,
  output logic [7:0]   slice_req_op,
  input  logic [7:0]   slice_rsp_valid,
  input  logic [15:0]  slice_rsp_state,
  input  logic [111:0] slice_rsp_meta
);

  localparam int SLICES      = 8;
  localparam int CREDITS     = 12;
  localparam int ORDER_DEPTH = 32;
  localparam int RESERVE     = 2;        // the port register and the snoop that ready lets in

  // PORT STAGE
  logic        active;
  logic        port_valid;
  logic [39:0] port_addr;
  logic        port_op;
  logic [7:0]  port_tag;
  logic        accept;
  logic        room;                     // every slice and the order queue keep RESERVE free

  // ROUTE STAGE
  logic [2:0]        port_slice;
  logic [SLICES-1:0] port_select;
  logic              route_go;
  logic [SLICES-1:0] route_valid;
  logic [39:0]       route_addr;
  logic              route_op;

  // CREDITS
  logic [3:0]        credit_used [SLICES];
  logic [SLICES-1:0] credit_room;
  logic [SLICES-1:0] credit_take;
  logic [SLICES-1:0] credit_return;

  // ORDER QUEUE
  logic [2:0]        order_slice [ORDER_DEPTH];
  logic [7:0]        order_tag [ORDER_DEPTH];
  logic [4:0]        order_write_ptr;
  logic [4:0]        order_read_ptr;
  logic [4:0]        order_behind_ptr;   // read pointer plus one
  logic [5:0]        order_count;
  logic [5:0]        order_count_next;
  logic              head_from_queue;
  logic              head_from_port;
  logic [SLICES-1:0] head_select;        // one-hot slice of the oldest snoop, zero when empty
  logic [7:0]        head_tag;

  // RESPONSE SIDE
  logic [SLICES-1:0] response_valid;
  logic [15:0]       response_data [SLICES];
  logic [SLICES-1:0] queue_valid;
  logic [15:0]       queue_data [SLICES];
  logic [SLICES-1:0] queue_pop;
  logic              merge_take;
  logic              merge_valid;
  logic [7:0]        merge_tag;
  logic [15:0]       merge_data;
  logic [15:0]       merge_data_next;

  // ACTIVE AFTER FLUSH
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (flush_release) begin
      active <= 1'b1;
    end
  end

  // PORT REGISTER AND READY
  // Ready is registered, so after it falls one more snoop can be taken while another waits
  // in the port register. Ready therefore stays high only while every slice has RESERVE
  // credits free and the order queue RESERVE entries, and a taken snoop is routed in the
  // next cycle without exception. A snoop held back in the router would be matched after
  // its match cycle and could miss a line that filled and left its window meanwhile.
  // The room counts this cycle's route but not this cycle's returns, which keeps the merge
  // off the ready flop's input.
  assign accept = snp_req_valid & snp_req_ready;
  assign room   = &credit_room & (order_count + 6'(route_go) <= 6'(ORDER_DEPTH - RESERVE));

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid    <= 1'b0;
      snp_req_ready <= 1'b0;
    end else begin
      port_valid    <= accept;
      snp_req_ready <= active & room;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= snp_req_addr;
    port_op   <= snp_req_op;
    port_tag  <= snp_req_tag;
  end

  // ROUTE
  assign port_slice  = port_addr[2:0] ^ port_addr[5:3] ^ port_addr[8:6];
  assign port_select = SLICES'(1) << port_slice;
  assign route_go    = port_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      route_valid <= '0;
    end else begin
      route_valid <= route_go ? port_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    route_addr <= port_addr;
    route_op   <= port_op;
  end

  // SPINE RETIMING TOWARDS THE SLICES
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_req_valid <= '0;
    end else begin
      slice_req_valid <= route_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_req_addr[s*40 +: 40] <= route_addr;
      slice_req_op[s]            <= route_op;
    end
  end

  // CREDITS PER SLICE
  // A credit is held from the route stage until the merge takes the response.
  assign credit_take = route_go ? port_select : '0;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit_room
    assign credit_room[s] = credit_used[s] + 4'(credit_take[s]) <= 4'(CREDITS - RESERVE);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < SLICES; s++) begin
        credit_used[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (credit_take[s] & ~credit_return[s]) begin
          credit_used[s] <= credit_used[s] + 1'b1;
        end else if (credit_return[s] & ~credit_take[s]) begin
          credit_used[s] <= credit_used[s] - 1'b1;
        end
      end
    end
  end

  // ORDER QUEUE
  always_comb begin
    order_count_next = order_count;
    if (route_go & ~merge_take) begin
      order_count_next = order_count + 1'b1;
    end else if (merge_take & ~route_go) begin
      order_count_next = order_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write_ptr  <= '0;
      order_read_ptr   <= '0;
      order_behind_ptr <= 5'd1;
      order_count      <= '0;
    end else begin
      if (route_go) begin
        order_write_ptr <= order_write_ptr + 1'b1;
      end
      if (merge_take) begin
        order_read_ptr   <= order_read_ptr + 1'b1;
        order_behind_ptr <= order_behind_ptr + 1'b1;
      end
      order_count <= order_count_next;
    end
  end

  // The entry at the write pointer is written in every cycle, to keep the route decision
  // off the write enables. With the queue full the write pointer is on the head's entry,
  // which the head registers already hold.
  always_ff @(posedge clk) begin
    order_slice[order_write_ptr] <= port_slice;
    order_tag[order_write_ptr]   <= port_tag;
  end

  // ORDER HEAD
  // The oldest entry is held in registers so that the merge decides from flops.
  // It is refilled from the entry behind it, or from the route stage when the
  // queue runs empty.
  assign head_from_queue = merge_take & (order_count > 6'd1);
  assign head_from_port  = route_go & ((order_count == '0) | (merge_take & (order_count == 6'd1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= '0;
    end else if (head_from_queue) begin
      head_select <= SLICES'(1) << order_slice[order_behind_ptr];
    end else if (head_from_port) begin
      head_select <= port_select;
    end else if (merge_take) begin
      head_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue) begin
      head_tag <= order_tag[order_behind_ptr];
    end else if (head_from_port) begin
      head_tag <= port_tag;
    end
  end

  // SPINE RETIMING FROM THE SLICES
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
    end else begin
      response_valid <= slice_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      response_data[s] <= {slice_rsp_state[s*2 +: 2], slice_rsp_meta[s*14 +: 14]};
    end
  end

  // RESPONSE QUEUES
  for (genvar s = 0; s < SLICES; s++) begin : gen_queue
    swe_snoop_queue #(
      .DEPTH (CREDITS),
      .WIDTH (16)
    ) u_queue (
      .clk        (clk),
      .reset      (reset),
      .push       (response_valid[s]),
      .push_data  (response_data[s]),
      .pop        (queue_pop[s]),
      .head_valid (queue_valid[s]),
      .head_data  (queue_data[s])
    );
  end

  // IN-ORDER MERGE
  assign queue_pop     = head_select & queue_valid;
  assign merge_take    = |queue_pop;
  assign credit_return = queue_pop;

  always_comb begin
    merge_data_next = '0;
    for (int s = 0; s < SLICES; s++) begin
      merge_data_next = merge_data_next | (queue_data[s] & {16{head_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid   <= 1'b0;
      snp_rsp_valid <= 1'b0;
    end else begin
      merge_valid   <= merge_take;
      snp_rsp_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_tag  <= head_tag;
    merge_data <= merge_data_next;
  end

  // The response fields hold their last value, and are zero after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      snp_rsp_tag   <= '0;
      snp_rsp_state <= '0;
      snp_rsp_meta  <= '0;
    end else if (merge_valid) begin
      snp_rsp_tag   <= merge_tag;
      snp_rsp_state <= merge_data[15:14];
      snp_rsp_meta  <= merge_data[13:0];
    end
  end

endmodule
