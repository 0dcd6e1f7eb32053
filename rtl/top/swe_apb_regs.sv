// APB4 register block on pclk with the per-slice counts crossed from clk.
module swe_apb_regs #(
  parameter int SLICES = 8
) (
  input  logic                 pclk,
  input  logic                 reset,

  // APB4 COMPLETER
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_irq,

  // FROM THE CLK DOMAIN
  input  logic [SLICES-1:0]    slice_released,
  input  logic                 counts_reset,
  input  logic [SLICES*16-1:0] swaps_gray,
  input  logic [SLICES*16-1:0] corrected_gray,
  input  logic [SLICES*16-1:0] uncorrectable_gray
);

  localparam logic [31:0] ID_VALUE = 32'h5357_4531;

  // SYNCHRONIZED INPUTS
  logic [SLICES-1:0]    released_sync;
  logic                 counts_reset_arrived;
  logic                 counts_reset_sync;
  logic [SLICES*16-1:0] swaps_sync;
  logic [SLICES*16-1:0] corrected_sync;
  logic [SLICES*16-1:0] uncorrectable_sync;

  // REFERENCES, IN GRAY CODE LIKE THE COUNTS
  logic [15:0]       swaps_reference [SLICES];
  logic [15:0]       corrected_reference [SLICES];
  logic [15:0]       uncorrectable_reference [SLICES];
  (* keep *) logic [SLICES-1:0] irq_status;   // kept for a metal-only change to reach

  // REGISTER ACCESS
  logic              irq_enable;
  logic              access;
  logic              commit;
  logic              mapped;
  logic              global_page;
  logic              count_page;
  logic [2:0]        slice_index;
  logic [1:0]        word_index;
  (* keep *) logic [SLICES-1:0] clear_select; // kept for a metal-only change to reach
  logic [SLICES-1:0] clear_swaps;
  logic [SLICES-1:0] clear_corrected;
  logic [SLICES-1:0] clear_uncorrectable;
  logic [15:0]       count_gray;
  logic [15:0]       reference_gray;
  logic [31:0]       read_data;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int b = 14; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  // CROSSINGS FROM CLK
  swe_sync #(
    .WIDTH (SLICES)
  ) u_released_sync (
    .clk (pclk),
    .d   (slice_released),
    .q   (released_sync)
  );

  swe_sync #(
    .WIDTH (1)
  ) u_counts_reset_sync (
    .clk (pclk),
    .d   (counts_reset),
    .q   (counts_reset_arrived)
  );

  // The marker is taken one pclk cycle after its synchronizer. A count change leads the
  // marker on clk, so it is sampled no later than the marker and shows here at least one
  // pclk cycle before the marker is seen.
  always_ff @(posedge pclk) begin
    counts_reset_sync <= counts_reset_arrived;
  end

  swe_sync #(
    .WIDTH (SLICES*16)
  ) u_swaps_sync (
    .clk (pclk),
    .d   (swaps_gray),
    .q   (swaps_sync)
  );

  swe_sync #(
    .WIDTH (SLICES*16)
  ) u_corrected_sync (
    .clk (pclk),
    .d   (corrected_gray),
    .q   (corrected_sync)
  );

  swe_sync #(
    .WIDTH (SLICES*16)
  ) u_uncorrectable_sync (
    .clk (pclk),
    .d   (uncorrectable_gray),
    .q   (uncorrectable_sync)
  );

  // REFERENCES
  // A core reset zeroes the counts on clk once its marker has reached pclk, so the
  // reference becomes zero while the marker is seen here and events after it are still
  // counted. An APB reset takes the current count instead.
  always_ff @(posedge pclk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (counts_reset_sync) begin
        swaps_reference[s]         <= '0;
        corrected_reference[s]     <= '0;
        uncorrectable_reference[s] <= '0;
      end else begin
        if (reset | clear_swaps[s]) begin
          swaps_reference[s] <= swaps_sync[s*16 +: 16];
        end
        if (reset | clear_corrected[s]) begin
          corrected_reference[s] <= corrected_sync[s*16 +: 16];
        end
        if (reset | clear_uncorrectable[s]) begin
          uncorrectable_reference[s] <= uncorrectable_sync[s*16 +: 16];
        end
      end
    end
  end

  // INTERRUPT
  // While the marker is seen, the counts and their references change at different
  // times, so IRQ_STATUS and the count reads show 0 until the marker has ended.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      irq_status[s] = (uncorrectable_sync[s*16 +: 16] != uncorrectable_reference[s]) & ~counts_reset_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_enable & (|irq_status);
    end
  end

  // ADDRESS DECODE
  assign access      = apb_psel & apb_penable & ~apb_pready;
  assign commit      = apb_psel & apb_penable & apb_pready & apb_pwrite & apb_pstrb[0];
  assign global_page = (apb_paddr[11:4] == 8'h00);
  assign count_page  = (apb_paddr[11:7] == 5'b00010);
  assign mapped      = global_page | count_page;
  assign slice_index = apb_paddr[6:4];
  assign word_index  = apb_paddr[3:2];

  // WRITES
  always_ff @(posedge pclk) begin
    if (reset) begin
      irq_enable <= 1'b0;
    end else if (commit & global_page & (word_index == 2'd1)) begin
      irq_enable <= apb_pwdata[0];
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      clear_select[s]        = commit & count_page & (slice_index == 3'(s)) & (word_index == 2'd3);
      clear_swaps[s]         = clear_select[s] & apb_pwdata[0];
      clear_corrected[s]     = clear_select[s] & apb_pwdata[1];
      clear_uncorrectable[s] = clear_select[s] & apb_pwdata[2];
    end
  end

  // READS
  always_comb begin
    case (word_index)
      2'd0: begin
        count_gray     = swaps_sync[slice_index*16 +: 16];
        reference_gray = swaps_reference[slice_index];
      end
      2'd1: begin
        count_gray     = corrected_sync[slice_index*16 +: 16];
        reference_gray = corrected_reference[slice_index];
      end
      default: begin
        count_gray     = uncorrectable_sync[slice_index*16 +: 16];
        reference_gray = uncorrectable_reference[slice_index];
      end
    endcase
  end

  always_comb begin
    read_data = '0;
    if (global_page) begin
      case (word_index)
        2'd0:    read_data = ID_VALUE;
        2'd1:    read_data = {31'd0, irq_enable};
        2'd2:    read_data = {{(32-SLICES){1'b0}}, released_sync};
        default: read_data = {{(32-SLICES){1'b0}}, irq_status};
      endcase
    end else if (count_page & (word_index != 2'd3) & ~counts_reset_sync) begin
      read_data = {16'd0, gray_to_binary(count_gray) - gray_to_binary(reference_gray)};
    end
  end

  // RESPONSE
  // These registers have no reset, so that a transfer started in the first
  // cycle after presetn rises completes while the synchronized reset still holds.
  always_ff @(posedge pclk) begin
    apb_pready  <= access;
    apb_pslverr <= access & ~mapped;
    apb_prdata  <= (access & ~apb_pwrite & mapped) ? read_data : '0;
  end

endmodule
