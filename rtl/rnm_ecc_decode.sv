// Free-list word decoder
module rnm_ecc_decode
  import goatfish_rnm_pkg::*;
(
  input  logic [WORD_W-1:0]               code_word,
  output logic [REGS_PER_WORD*PREG_W-1:0] data,
  output logic                            corrected
);

  localparam int DATA_W = REGS_PER_WORD * PREG_W;

  logic [CODE_W-1:0] recoded;
  logic [CODE_W-1:0] syndrome;

  // Hamming position of data bit i, as in the encoder
  function automatic logic [CODE_W-1:0] data_position(int target);
    int index;
    data_position = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == target) begin
          data_position = CODE_W'(position);
        end
        index++;
      end
    end
  endfunction

  // Recompute the check bits
  rnm_ecc_encode u_recode (
    .data       (code_word[DATA_W-1:0]),
    .check_bits (recoded)
  );

  assign syndrome = recoded ^ code_word[WORD_W-1:DATA_W];

  // Flip the data bit that the syndrome names
  for (genvar index = 0; index < DATA_W; index++) begin : g_correct
    assign data[index] = code_word[index] ^ (syndrome == data_position(index));
  end

  // Count one flipped bit of the 46, data or check. A syndrome beyond the
  // word comes from two or more flips and is left uncounted.
  assign corrected = syndrome != '0 && syndrome <= CODE_W'(WORD_W);

endmodule
