// Map reads and in-group bypass
module rnm_resolver
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8,
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
) (
  // register F
  input  logic [SLOTS*SRCS*ARCH_REGS-1:0]    f_src_select,
  input  logic [SLOTS*ARCH_REGS-1:0]         f_dst_select,
  input  logic [SLOTS-1:0]                   f_dst_valid,
  input  logic [SLOTS*ARCH_W-1:0]            f_dst,
  input  logic [SLOTS*TAG_W-1:0]             f_new_tag,
  input  logic [SRCS*PAIRS-1:0]              f_src_producer,
  input  logic [PAIRS-1:0]                   f_dst_producer,
  input  logic                               f_ckpt_valid,
  input  logic [CKPT_W-1:0]                  f_ckpt,

  // map table
  input  logic [ARCH_REGS*TAG_W-1:0]         map_state,

  // renamed group
  output logic [SLOTS*SRCS*TAG_W-1:0]        src_tag,
  output logic [SLOTS*TAG_W-1:0]             old_tag,
  output logic [SLOTS-1:0]                   old_free,

  // history record
  output logic [RECORD_W-1:0]                rename_record
);

  // index the pair (later slot, earlier slot) of a producer vector
  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic [ARCH_REGS-1:0] map_pool;
  logic [SLOTS-1:0]     new_pool;

  // mark the pool registers among the map entries and the new mappings
  always_comb begin
    for (int e = 0; e < ARCH_REGS; e++) begin
      map_pool[e] = ~map_state[e*TAG_W + TAG_W - 1] & (map_state[e*TAG_W + 1 +: PREG_W] >= PREG_W'(FIRST_POOL_REG));
    end
    for (int t = 0; t < SLOTS; t++) begin
      new_pool[t] = ~f_new_tag[t*TAG_W + TAG_W - 1] & (f_new_tag[t*TAG_W + 1 +: PREG_W] >= PREG_W'(FIRST_POOL_REG));
    end
  end

  // The selects and producer bits of an operand are one-hot or all zero, so
  // the map read and the bypass of earlier slots are a single AND-OR.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SRCS; j++) begin
        logic [TAG_W-1:0] tag;
        tag = '0;
        for (int e = 0; e < ARCH_REGS; e++) begin
          tag = tag | ({TAG_W{f_src_select[(s*SRCS + j)*ARCH_REGS + e]}} & map_state[e*TAG_W +: TAG_W]);
        end
        for (int t = 0; t < s; t++) begin
          tag = tag | ({TAG_W{f_src_producer[j*PAIRS + pair(s, t)]}} & f_new_tag[t*TAG_W +: TAG_W]);
        end
        src_tag[(s*SRCS + j)*TAG_W +: TAG_W] = tag;
      end
    end
  end

  // find the mapping each destination replaces
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [TAG_W-1:0] tag;
      logic             pool;
      tag = '0;
      pool = 1'b0;
      for (int e = 0; e < ARCH_REGS; e++) begin
        tag = tag | ({TAG_W{f_dst_select[s*ARCH_REGS + e]}} & map_state[e*TAG_W +: TAG_W]);
        pool = pool | (f_dst_select[s*ARCH_REGS + e] & map_pool[e]);
      end
      for (int t = 0; t < s; t++) begin
        tag = tag | ({TAG_W{f_dst_producer[pair(s, t)]}} & f_new_tag[t*TAG_W +: TAG_W]);
        pool = pool | (f_dst_producer[pair(s, t)] & new_pool[t]);
      end
      old_tag[s*TAG_W +: TAG_W] = tag;
      old_free[s] = pool;
    end
  end

  // pack the history record
  always_comb begin
    rename_record = '0;
    for (int s = 0; s < SLOTS; s++) begin
      rename_record[s*SLOT_REC_W +: SLOT_REC_W] = {f_dst_valid[s], f_dst[s*ARCH_W +: ARCH_W],
                                                   old_tag[s*TAG_W +: TAG_W], f_new_tag[s*TAG_W +: TAG_W]};
    end
    rename_record[RECORD_W-1] = f_ckpt_valid;
    rename_record[RECORD_W-2 -: CKPT_W] = f_ckpt;
  end

endmodule
