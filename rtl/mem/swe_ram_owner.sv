// Dual-ownership table in one 64x28 macro with registered pins and a buffer of the newest records.
module swe_ram_owner (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [5:0]  write_row,
  input  logic [27:0] write_data,
  output logic        write_ready,

  // read data follows two cycles after the request
  input  logic        read_valid,
  input  logic [5:0]  read_row,
  output logic [27:0] read_data
);

  localparam int DEPTH = 16;
  localparam int INDEX = $clog2(DEPTH);

  logic             incoming_valid;
  logic [5:0]       incoming_row;
  logic [27:0]      incoming_data;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_pending;   // not yet written to the macro
  logic [5:0]       entry_row  [DEPTH];
  logic [27:0]      entry_data [DEPTH];
  logic [INDEX-1:0] oldest;          // next entry to take a record
  logic [INDEX-1:0] unwritten;       // oldest pending entry
  logic             port_read;
  logic             do_write;

  logic [DEPTH-1:0] row_match;
  logic [DEPTH-1:0] evicted;
  logic [DEPTH-1:0] buffer_match;
  logic [DEPTH-1:0] buffer_match_q;
  logic             buffer_hit;
  logic [27:0]      buffer_data;
  logic [1:0]       buffer_q;
  logic [27:0]      buffer_data_q;

  logic             pin_ce;
  logic             pin_we;
  logic [5:0]       pin_addr;
  logic [27:0]      pin_wdata;
  logic [27:0]      macro_rdata;

  // INCOMING RECORD
  // The request arrives late, so the record loads every cycle and only its valid bit waits
  // for it. A record reaches the buffer in the cycle after its request, before any snoop
  // can read its row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    incoming_row  <= write_row;
    incoming_data <= write_data;
  end

  // RECORD BUFFER
  // The newest DEPTH records stay here after they are written to the macro, so a read of
  // one of their rows takes no macro cycle. The late read row only meets a compare per
  // entry and an OR. The entry that a new record replaces in the read cycle is left out, so
  // that read goes to the macro, which already holds that record.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign row_match[entry] = entry_valid[entry] && entry_row[entry] == read_row;
    assign evicted[entry]   = incoming_valid && oldest == INDEX'(entry);
  end

  assign buffer_match = row_match & ~evicted;
  assign buffer_hit   = |buffer_match;

  // The newest match is picked in the next cycle from registered matches. No matched
  // entry has changed since, and the age order is the same from either oldest pointer.
  always_ff @(posedge clk)
    buffer_match_q <= buffer_match;

  always_comb begin
    buffer_data = entry_data[oldest];
    for (int age = 0; age < DEPTH; age++) begin
      if (buffer_match_q[oldest + INDEX'(age)]) begin
        buffer_data = entry_data[oldest + INDEX'(age)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_pending <= '0;
      oldest        <= '0;
      unwritten     <= '0;
    end else begin
      if (do_write) begin
        entry_pending[unwritten] <= 1'b0;
        unwritten                <= unwritten + 1'b1;
      end
      if (incoming_valid) begin
        entry_valid[oldest]   <= 1'b1;
        entry_pending[oldest] <= 1'b1;
        oldest                <= oldest + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      entry_row[oldest]  <= incoming_row;
      entry_data[oldest] <= incoming_data;
    end
  end

  // PIN REGISTERS
  // Reads that miss the buffer have the port, and a pending record is written in a cycle
  // without one. A new record needs the oldest entry written.
  assign write_ready = !entry_pending[oldest] && !incoming_valid;
  assign port_read   = read_valid && !buffer_hit;
  assign do_write    = entry_pending[unwritten] && !port_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ce <= 1'b0;
      pin_we <= 1'b0;
    end else begin
      pin_ce <= port_read || do_write;
      pin_we <= do_write;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr  <= do_write ? entry_row[unwritten] : read_row;
    pin_wdata <= entry_data[unwritten];
  end

  fakeram7_64x28 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (pin_addr),
    .we_in   (pin_we),
    .wd_in   (pin_wdata),
    .clk     (clk),
    .ce_in   (pin_ce)
  );

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_q <= 2'b00;
    end else begin
      buffer_q <= {buffer_q[0], read_valid && buffer_hit};
    end
  end

  always_ff @(posedge clk)
    buffer_data_q <= buffer_data;

  assign read_data = buffer_q[1] ? buffer_data_q : macro_rdata;

endmodule
