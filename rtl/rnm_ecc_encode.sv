// Free-list word encoder
module rnm_ecc_encode
  import goatfish_rnm_pkg::*;
(
  input  logic [REGS_PER_WORD*PREG_W-1:0] data,
  output logic [CODE_W-1:0]               check_bits
);

  localparam int DATA_W = REGS_PER_WORD * PREG_W;

  // Data bit i sits at the i-th Hamming position that is not a power of two,
  // and check bit c covers the positions that have bit c set.
  function automatic logic [DATA_W-1:0] check_mask(int check);
    int index;
    check_mask = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0 && index < DATA_W) begin
        check_mask[index] = ((position >> check) & 1) != 0;
        index++;
      end
    end
  endfunction

  // Form the check bits
  for (genvar check = 0; check < CODE_W; check++) begin : g_check
    assign check_bits[check] = ^(data & check_mask(check));
  end

endmodule
