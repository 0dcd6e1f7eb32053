// Correction or poisoning of one (72,64) code word from its syndrome.
module swe_ecc_correct (
  input  logic [71:0] word,
  input  logic [6:0]  syndrome,
  input  logic        parity_error,
  input  logic        poison,           // the line holds an uncorrectable word
  input  logic        poison_late,      // the same, decided last: applied after poison
  output logic [71:0] corrected
);

  function automatic int data_position(input int index);
    int count;
    data_position = 0;
    count = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          data_position = position;
        count = count + 1;
      end
    end
  endfunction

  logic [63:0] data_flip;
  logic [6:0]  check_flip;

  // FLIP DECODE
  for (genvar index = 0; index < 64; index++) begin : g_data
    localparam logic [6:0] POSITION = 7'(data_position(index));
    assign data_flip[index] = parity_error && syndrome == POSITION;
  end

  for (genvar check = 0; check < 7; check++) begin : g_check
    assign check_flip[check] = parity_error && syndrome == 7'(1 << check);
  end

  // A poisoned word keeps its data and gets check bits recomputed from it with c0 and c1
  // inverted. The overall parity follows from e, p and the parity of the syndrome.
  // Either poison input poisons the word; poison_late is applied last, in the final gate
  // of each bit, so that its path is one mask and one exclusive or.
  logic [63:0] data_keep;
  logic [6:0]  check_poisoned;
  logic [6:0]  check_early;
  logic        parity_poisoned;
  logic        parity_early;

  assign data_keep       = poison ? 64'd0 : data_flip;
  assign check_poisoned  = word[70:64] ^ syndrome ^ 7'b0000011;
  assign check_early     = poison ? check_poisoned : word[70:64] ^ check_flip;
  assign parity_poisoned = parity_error ^ word[71] ^ (^syndrome);
  assign parity_early    = poison ? parity_poisoned : word[71] ^ (parity_error && syndrome == 7'd0);

  assign corrected[63:0]  = word[63:0] ^ (data_keep & {64{!poison_late}});
  assign corrected[70:64] = poison_late ? check_poisoned : check_early;
  assign corrected[71]    = poison_late ? parity_poisoned : parity_early;

endmodule
