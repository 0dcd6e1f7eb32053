// Per-slice event counts on clk, kept in Gray code for the crossing to pclk.
module swe_stat_counters #(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [SLICES-1:0]    swap_done,
  input  logic [SLICES-1:0]    ecc_corrected,
  input  logic [SLICES-1:0]    ecc_uncorrectable,
  output logic [SLICES*16-1:0] swaps_gray,
  output logic [SLICES*16-1:0] corrected_gray,
  output logic [SLICES*16-1:0] uncorrectable_gray,
  output logic                 counts_reset,
  output logic                 counts_cleared
);

  localparam int RESET_HOLD  = 21;
  localparam int CLEAR_DELAY = 20;

  logic [SLICES-1:0] swap_done_q;
  logic [SLICES-1:0] ecc_corrected_q;
  logic [SLICES-1:0] ecc_uncorrectable_q;
  logic              reset_seen;
  logic [4:0]        reset_hold;
  logic [4:0]        marker_age;
  logic              counts_clear;

  // Next value of a reflected Gray count. With even parity bit 0 flips, otherwise
  // the bit above the lowest set bit, and 0x8000 wraps to zero.
  function automatic logic [15:0] gray_increment(input logic [15:0] gray);
    logic [15:0] lowest;
    logic [15:0] flip;
    logic        below;
    below = 1'b0;
    for (int b = 0; b < 16; b++) begin
      lowest[b] = gray[b] & ~below;
      below     = below | gray[b];
    end
    if (^gray) begin
      flip = {lowest[14:0], 1'b0};
      flip[15] = flip[15] | lowest[15];
    end else begin
      flip = 16'd1;
    end
    return gray ^ flip;
  endfunction

  // RESET MARKER FOR PCLK
  // The marker rises one clk cycle after the reset is first seen, since an event
  // registered before the reset still advances its count on that edge: every count
  // change before a reset leads the marker by at least one clk cycle. It falls 23 clk
  // cycles after the reset ends, 3 after the count clear, so that a core reset of eight
  // clk cycles, shorter than one pclk period, still gives a marker of 31.
  always_ff @(posedge clk) begin
    reset_seen <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      reset_hold   <= 5'(RESET_HOLD);
      counts_reset <= 1'b1;
    end else if (reset_hold != '0) begin
      reset_hold <= reset_hold - 1'b1;
    end else begin
      counts_reset <= 1'b0;
    end
  end

  // COUNT CLEAR
  // The counts are cleared 20 clk cycles after the reset ends, at least 26 after the marker
  // rises, once the marker has passed the pclk side's three flops, so that the pclk side
  // never sees a cleared count before the marker. The slices leave reset only once the
  // marker has fallen, so every event after the reset shows on pclk after the marker's
  // end. A reset while the marker is still high clears them at once.
  always_ff @(posedge clk) begin
    if (reset | !counts_reset) begin
      marker_age <= '0;
    end else if (marker_age != 5'(CLEAR_DELAY)) begin
      marker_age <= marker_age + 1'b1;
    end
  end

  assign counts_clear   = counts_reset & ((marker_age == 5'(CLEAR_DELAY - 1)) | (reset & (marker_age == 5'(CLEAR_DELAY))));
  assign counts_cleared = ~counts_reset;

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      swap_done_q         <= '0;
      ecc_corrected_q     <= '0;
      ecc_uncorrectable_q <= '0;
    end else begin
      swap_done_q         <= swap_done;
      ecc_corrected_q     <= ecc_corrected;
      ecc_uncorrectable_q <= ecc_uncorrectable;
    end
  end

  // GRAY COUNTS
  always_ff @(posedge clk) begin
    if (counts_clear) begin
      swaps_gray         <= '0;
      corrected_gray     <= '0;
      uncorrectable_gray <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (swap_done_q[s]) begin
          swaps_gray[s*16 +: 16] <= gray_increment(swaps_gray[s*16 +: 16]);
        end
        if (ecc_corrected_q[s]) begin
          corrected_gray[s*16 +: 16] <= gray_increment(corrected_gray[s*16 +: 16]);
        end
        if (ecc_uncorrectable_q[s]) begin
          uncorrectable_gray[s*16 +: 16] <= gray_increment(uncorrectable_gray[s*16 +: 16]);
        end
      end
    end
  end

endmodule
