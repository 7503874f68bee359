// Goatfish-RNM shared definitions
package goatfish_rnm_pkg;

  // register space
  localparam int ARCH_REGS = 64;
  localparam int ARCH_W = 6;
  localparam int PREG_W = 10;
  localparam int CONST_ENTRIES = 16;
  localparam int FIRST_POOL_REG = 17;
  localparam int POOL_REGS = 1007;

  // tags: kind, payload, ready
  localparam int TAG_W = 12;
  localparam logic [TAG_W-1:0] TAG_ZERO = 12'h001;

  // micro-op classes
  localparam int OP_W = 5;
  localparam logic [OP_W-1:0] OP_OTHER = 5'd0;
  localparam logic [OP_W-1:0] OP_ADD = 5'd1;
  localparam logic [OP_W-1:0] OP_SUB = 5'd2;
  localparam logic [OP_W-1:0] OP_AND = 5'd3;
  localparam logic [OP_W-1:0] OP_OR = 5'd4;
  localparam logic [OP_W-1:0] OP_XOR = 5'd5;
  localparam logic [OP_W-1:0] OP_MOVI = 5'd6;
  localparam logic [OP_W-1:0] OP_ADDI = 5'd7;
  localparam logic [OP_W-1:0] OP_BRANCH = 5'd8;

  // operand fields
  localparam int SRCS = 3;
  localparam int IMM_W = 64;
  localparam int CTRL_W = 24;

  // groups and checkpoints
  localparam int GROUP_W = 8;
  localparam int GROUPS = 256;
  localparam int CKPT_W = 7;
  localparam int CKPTS = 128;
  localparam int ALLOC_W = 10;

  // history record: destination valid, destination, old tag, new tag
  localparam int SLOT_REC_W = 1 + ARCH_W + 2 * TAG_W;
  localparam int RECORD_W = 256;

  // free list
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 32;
  localparam int REGS_PER_WORD = 4;
  localparam int CODE_W = 6;
  localparam int WORD_W = REGS_PER_WORD * PREG_W + CODE_W;

  // Test bits 10 to 63 of a sum for all zeros and all ones without a carry
  // chain. Where the sum is all zeros the carry into each bit is the OR of the
  // two bits below it, and where it is all ones their AND, so every bit is
  // checked on its own. Stage I completes both tests with the low ten bits.
  function automatic logic [1:0] fold_upper_check(input logic [IMM_W-1:0] addend, input logic [IMM_W-1:0] immediate);
    logic [IMM_W-1:0] half;
    logic [IMM_W-1:0] both;
    logic [IMM_W-1:0] either;
    half = addend ^ immediate;
    both = addend & immediate;
    either = addend | immediate;
    return {&(half[IMM_W-1:10] ~^ either[IMM_W-2:9]), &(half[IMM_W-1:10] ^ both[IMM_W-2:9])};
  endfunction

  // Tell whether two slots enter on the same notch edge. The lower half of
  // the slots enters on the west-facing edge, the rest on the north-facing one.
  function automatic bit same_arm(input int slots, input int later, input int earlier);
    return (later < slots / 2) == (earlier < slots / 2);
  endfunction

  // AHB register map (byte addresses)
  localparam logic [11:0] ADDR_STATUS = 12'h000;
  localparam logic [11:0] ADDR_IDIOM_EN = 12'h004;
  localparam logic [11:0] ADDR_FREE_COUNT = 12'h008;
  localparam logic [11:0] ADDR_ECC_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_ECC_INJECT = 12'h010;
  localparam logic [11:0] ADDR_FOLD_ZERO = 12'h020;
  localparam logic [11:0] ADDR_FOLD_INLINE = 12'h024;
  localparam logic [11:0] ADDR_FOLD_CONST = 12'h028;
  localparam logic [11:0] ADDR_FOLD_ADDI = 12'h02C;
  localparam logic [11:0] ADDR_CONST_VALUE = 12'h100;
  localparam logic [11:0] ADDR_CONST_CTRL = 12'h200;

endpackage
