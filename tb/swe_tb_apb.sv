`timescale 1ns / 1ps

module swe_tb_apb
  import swe_bench_pkg::*;
(
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam realtime PCLK_PERIOD = 10.0;

  random_stream random;
  realtime access_start = 0;      // edge that begins the setup cycle
  realtime access_end = -1;       // edge that completes the transfer
  int transfers = 0;

  initial begin
    longint seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 1000 + 777);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  // TRANSFER
  // Inputs change 1 ns after an edge and outputs are sampled between edges, so neither
  // depends on the order of processes at the edge. A call made right after a transfer
  // starts its setup cycle at once, so back-to-back transfers occur as well as idle gaps.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                        output logic [31:0] read_data, output bit error);
    if ($realtime != access_end) begin
      @(posedge pclk);
      #1;
    end
    access_start = $realtime - 1;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    pstrb <= write ? strobe : 4'b0000;
    pprot <= 3'(random.next());

    @(posedge pclk);
    #1;
    penable <= 1'b1;

    @(negedge pclk);
    if (pready !== 1'b0) fail($sformatf("APB %h: pready high in the first access cycle", address));

    @(negedge pclk);
    if (pready !== 1'b1) begin
      fail($sformatf("APB %h: pready low in the second access cycle", address));
      for (int k = 0; k < 8 && pready !== 1'b1; k++) @(negedge pclk);
    end
    read_data = prdata;
    error = pslverr;
    transfers++;
    if ((write || error) && prdata != '0)
      fail($sformatf("APB %h: prdata %h on a %s, 0 expected", address, prdata, error ? "error" : "write"));

    @(posedge pclk);
    #1;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'(random.next());
    paddr <= 12'(random.next());
    pwdata <= 32'(random.next());
    access_end = $realtime;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'b1111);
    logic [31:0] read_data;
    bit error;
    access(1'b1, address, data, strobe, read_data, error);
    if (error) fail($sformatf("APB write %h: pslverr on a mapped address", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    bit error;
    access(1'b0, address, '0, '0, read_data, error);
    if (error) fail($sformatf("APB read %h: pslverr on a mapped address", address));
    else if (read_data != expected) fail($sformatf("APB read %h: %h, expected %h", address, read_data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address);
    logic [31:0] read_data;
    bit error;
    access(write, address, 32'(random.next()), 4'b1111, read_data, error);
    if (!error) fail($sformatf("APB %s %h: no pslverr on an unmapped address", write ? "write" : "read", address));
  endtask

  // COUNTS
  function automatic logic [11:0] count_address(int slice, int kind);
    return 12'(12'h100 + 16 * slice + 4 * kind);
  endfunction

  // Events at least 4 pclk cycles before the setup cycle must show, and none after the read.
  task automatic read_count(input int slice, input int kind, output int value);
    logic [31:0] read_data;
    bit error;
    int lowest;
    int highest;
    slice_board board = boards[slice];
    access(1'b0, count_address(slice, kind), '0, '0, read_data, error);
    value = int'(read_data[15:0]);
    lowest = board.events_between(kind, board.reference_high[kind], access_start - 4 * PCLK_PERIOD);
    highest = board.events_between(kind, board.reference_low[kind], access_end);
    if (error) fail($sformatf("APB count %0d of slice %0d: pslverr", kind, slice));
    else if (read_data[31:16] != '0 || value < lowest || value > highest)
      fail($sformatf("APB count %0d of slice %0d at %0t: %0d, expected %0d to %0d", kind, slice, access_start,
                     read_data, lowest, highest));
  endtask

  task automatic check_count(input int slice, input int kind);
    int value;
    read_count(slice, kind, value);
  endtask

  task automatic check_all_counts();
    for (int slice = 0; slice < SLICES; slice++)
      for (int kind = 0; kind < 3; kind++) check_count(slice, kind);
  endtask

  // Bit 3 stays low, since in B0 it clears the uncorrectable flag.
  task automatic clear_counts(input int slice, input logic [2:0] which);
    clear(slice, {1'b0, which});
  endtask

  // B0: a count that is not zero sets the flag again at once, so a cleared flag is set by
  // every event that its count still holds.
  task automatic clear(input int slice, input logic [3:0] which);
    write(count_address(slice, 3), {28'(random.next()), which}, 4'b0001);
    for (int kind = 0; kind < 3; kind++)
      if (which[kind]) boards[slice].set_reference(kind, access_start - 4 * PCLK_PERIOD, access_end + 2 * PCLK_PERIOD);
    if (which[3]) begin
      boards[slice].flag_low = boards[slice].reference_low[COUNT_UNCORRECTABLE];
      boards[slice].flag_high = boards[slice].reference_high[COUNT_UNCORRECTABLE];
    end
  endtask

endmodule
