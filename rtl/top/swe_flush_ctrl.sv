// Ends the TSV channel flush once every channel has acknowledged it after the core reset.
module swe_flush_ctrl #(
  parameter int CHANNELS = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [CHANNELS-1:0] flush_ack_seen,
  input  logic                counts_cleared,
  output logic                flush_release
);

  logic flushing;

  always_ff @(posedge clk) begin
    if (reset) begin
      flushing      <= 1'b1;
      flush_release <= 1'b0;
    end else begin
      flush_release <= flushing & ~flush_release & (&flush_ack_seen) & counts_cleared;
      if (flush_release) begin
        flushing <= 1'b0;
      end
    end
  end

endmodule
