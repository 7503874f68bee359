// Fold and allocation, register F
module rnm_stage_f
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8,
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // pipeline control
  input  logic                               block_ready,
  input  logic                               squash,
  input  logic                               dispatch_space,
  output logic                               rename_fire,

  // register I
  input  logic                               i_valid,
  input  logic [SLOTS-1:0]                   i_slot_valid,
  input  logic [SLOTS*SRCS-1:0]              i_src_valid,
  input  logic [SLOTS*SRCS*ARCH_W-1:0]       i_src,
  input  logic [SLOTS-1:0]                   i_dst_valid,
  input  logic [SLOTS*ARCH_W-1:0]            i_dst,
  input  logic [SLOTS*IMM_W-1:0]             i_imm,
  input  logic [SLOTS*CTRL_W-1:0]            i_ctrl,
  input  logic [SLOTS-1:0]                   i_zero,
  input  logic [SLOTS-1:0]                   i_inline,
  input  logic [SLOTS-1:0]                   i_const,
  input  logic [SLOTS*CONST_ENTRIES-1:0]     i_const_hit,
  input  logic [SLOTS-1:0]                   i_fold_source,
  input  logic [SLOTS*IMM_W-1:0]             i_known_value,
  input  logic [SLOTS-1:0]                   i_fold_fits,
  input  logic [SLOTS-1:0]                   i_fold_zero,
  input  logic [SRCS*PAIRS-1:0]              i_src_producer,
  input  logic [PAIRS-1:0]                   i_dst_producer,
  input  logic                               i_has_branch,
  input  logic                               i_zero_enable,
  input  logic                               i_inline_enable,

  // free list, checkpoints and history
  input  logic [2:0]                         alloc_bank,
  input  logic [BANKS*PREG_W-1:0]            bank_head_reg,
  input  logic [BANKS-1:0]                   bank_head_ok,
  input  logic                               ckpt_available,
  input  logic [CKPT_W-1:0]                  ckpt_next,
  input  logic                               group_available,
  input  logic [GROUP_W-1:0]                 group_next,
  output logic                               alloc_fire,
  output logic [3:0]                         alloc_registers,
  output logic [SLOTS-1:0]                   alloc_mask,
  output logic                               alloc_ckpt,

  // register F
  output logic                               f_valid,
  output logic [SLOTS-1:0]                   f_slot_valid,
  output logic [SLOTS*SRCS*ARCH_REGS-1:0]    f_src_select,
  output logic [SLOTS*ARCH_REGS-1:0]         f_dst_select,
  output logic [SLOTS-1:0]                   f_dst_valid,
  output logic [SLOTS*ARCH_W-1:0]            f_dst,
  output logic [SLOTS*IMM_W-1:0]             f_imm,
  output logic [SLOTS*CTRL_W-1:0]            f_ctrl,
  output logic [SLOTS*TAG_W-1:0]             f_new_tag,
  output logic [SLOTS-1:0]                   f_folded,
  output logic [SRCS*PAIRS-1:0]              f_src_producer,
  output logic [PAIRS-1:0]                   f_dst_producer,
  output logic [GROUP_W-1:0]                 f_group,
  output logic                               f_ckpt_valid,
  output logic [CKPT_W-1:0]                  f_ckpt,
  output logic [3:0]                         f_registers,
  output logic [3:0]                         f_fold_zero_count,
  output logic [3:0]                         f_fold_inline_count,
  output logic [3:0]                         f_fold_const_count,
  output logic [3:0]                         f_fold_addi_count
);

  // index the pair (later slot, earlier slot) of a producer vector
  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic                            accept;
  logic [SLOTS-1:0]                fold_zero;
  logic [SLOTS-1:0]                fold_inline;
  logic [SLOTS-1:0]                fold_any;
  logic [SLOTS*10-1:0]             fold_sum;
  logic [SLOTS-1:0]                need;
  logic [SLOTS*3-1:0]              need_before;
  logic [SLOTS*3-1:0]              fold_before;
  logic [3:0]                      need_count;
  logic [3:0]                      fold_count;
  logic [SLOTS*SRCS*ARCH_REGS-1:0] src_select;
  logic [SLOTS*ARCH_REGS-1:0]      dst_select;
  logic [BANKS-1:0]                need_sorted;
  logic [BANKS-1:0]                needed_bank;
  logic                            heads_ok;
  logic [SLOTS*TAG_W-1:0]          new_tag;
  logic [SLOTS-1:0]                folded;
  logic [3:0]                      zero_count;
  logic [3:0]                      inline_count;
  logic [3:0]                      const_count;
  logic [3:0]                      addi_count;

  // fold add-immediates on a known source
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [IMM_W-1:0] addend;
      logic [IMM_W-1:0] immediate;
      logic [9:0]       low;
      addend = i_known_value[s*IMM_W +: IMM_W];
      immediate = i_imm[s*IMM_W +: IMM_W];
      low = {1'b0, addend[8:0]} + {1'b0, immediate[8:0]};
      fold_sum[s*10 +: 10] = {addend[9] ^ immediate[9] ^ low[9], low[8:0]};
      fold_zero[s] = i_fold_source[s] & i_zero_enable & i_fold_zero[s];
      fold_inline[s] = i_fold_source[s] & i_inline_enable & i_fold_fits[s] & ~fold_zero[s];
      fold_any[s] = i_fold_source[s] & ((i_inline_enable & i_fold_fits[s]) | (i_zero_enable & i_fold_zero[s]));
    end
  end

  // mark slots that can need a register and slots that take one
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      need[s] = i_dst_valid[s] & ~(i_zero[s] | i_inline[s] | i_const[s]);
      folded[s] = i_zero[s] | i_inline[s] | i_const[s] | fold_zero[s] | fold_inline[s];
      alloc_mask[s] = need[s] & ~fold_any[s];
    end
  end

  // count earlier slots that can need a register and earlier folds
  always_comb begin
    need_count = '0;
    fold_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      need_before[s*3 +: 3] = need_count[2:0];
      fold_before[s*3 +: 3] = fold_count[2:0];
      need_count = need_count + 4'(need[s]);
      fold_count = fold_count + 4'(fold_any[s]);
    end
  end

  // The register count is a population count of the allocation mask rather
  // than the difference of the two counts above, because it steps every bank
  // head in the free list in the same cycle.
  always_comb begin
    alloc_registers = '0;
    for (int s = 0; s < SLOTS; s++) begin
      alloc_registers = alloc_registers + 4'(alloc_mask[s]);
    end
  end

  // build the new mappings
  //
  // A slot takes the head of bank T mod 8 plus its count of earlier slots
  // that take a register. The bank number comes from flops alone, so the
  // heads pass a single multiplexer.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [PREG_W-1:0] pool_reg;
      logic [PREG_W-1:0] const_reg;
      logic [2:0]        bank;
      bank = alloc_bank + need_before[s*3 +: 3] - fold_before[s*3 +: 3];
      pool_reg = bank_head_reg[bank*PREG_W +: PREG_W];
      const_reg = '0;
      for (int k = CONST_ENTRIES - 1; k >= 0; k--) begin
        if (i_const_hit[s*CONST_ENTRIES + k]) begin
          const_reg = PREG_W'(k + 1);
        end
      end
      new_tag[s*TAG_W +: TAG_W] = ({TAG_W{i_zero[s] | fold_zero[s]}} & TAG_ZERO)
                                | ({TAG_W{i_inline[s]}} & {1'b1, i_imm[s*IMM_W +: 10], 1'b1})
                                | ({TAG_W{fold_inline[s]}} & {1'b1, fold_sum[s*10 +: 10], 1'b1})
                                | ({TAG_W{i_const[s]}} & {1'b0, const_reg, 1'b1})
                                | ({TAG_W{alloc_mask[s]}} & {1'b0, pool_reg, 1'b0});
    end
  end

  // count the slots of each rule
  always_comb begin
    zero_count = '0;
    inline_count = '0;
    const_count = '0;
    addi_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      zero_count = zero_count + 4'(i_zero[s]);
      inline_count = inline_count + 4'(i_inline[s]);
      const_count = const_count + 4'(i_const[s]);
      addi_count = addi_count + 4'(fold_zero[s] | fold_inline[s]);
    end
  end

  // decode the map entries that each source and destination reads
  //
  // A read is selected only when no earlier slot of the group supplies the
  // register, so stage R merges the map and the bypass in one AND-OR.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic dst_from_map;
      for (int j = 0; j < SRCS; j++) begin
        logic src_from_map;
        src_from_map = i_src_valid[s*SRCS + j];
        for (int t = 0; t < s; t++) begin
          src_from_map = src_from_map & ~i_src_producer[j*PAIRS + pair(s, t)];
        end
        for (int e = 0; e < ARCH_REGS; e++) begin
          src_select[(s*SRCS + j)*ARCH_REGS + e] = src_from_map
                                                 & (i_src[(s*SRCS + j)*ARCH_W +: ARCH_W] == ARCH_W'(e));
        end
      end
      dst_from_map = i_dst_valid[s];
      for (int t = 0; t < s; t++) begin
        dst_from_map = dst_from_map & ~i_dst_producer[pair(s, t)];
      end
      for (int e = 0; e < ARCH_REGS; e++) begin
        dst_select[s*ARCH_REGS + e] = dst_from_map & (i_dst[s*ARCH_W +: ARCH_W] == ARCH_W'(e));
      end
    end
  end

  // sort the need bits into a count in thermometer code
  //
  // A bitonic network of OR and AND gates gives the count in six gate levels,
  // where an adder and compare take about ten, and the stall is on the path
  // that enables every flop of register I.
  always_comb begin
    logic [BANKS-1:0] bits;
    bits = BANKS'(need);
    for (int size = 2; size <= BANKS; size = size * 2) begin
      for (int step = size / 2; step > 0; step = step / 2) begin
        for (int first = 0; first < BANKS; first = first + 2 * step) begin
          for (int i = first; i < first + step; i++) begin
            logic low;
            logic high;
            low = bits[i] & bits[i + step];
            high = bits[i] | bits[i + step];
            bits[i] = ((i & size) == 0) ? low : high;
            bits[i + step] = ((i & size) == 0) ? high : low;
          end
        end
      end
    end
    for (int j = 0; j < BANKS; j++) begin
      need_sorted[j] = bits[BANKS - 1 - j];
    end
  end

  // stall on the banks of every slot that can need a register
  //
  // The needed banks are found from T and register I alone, so the ready
  // bits of the heads enter only the final AND.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] offset;
      offset = 3'(b) - alloc_bank;
      needed_bank[b] = need_sorted[offset];
    end
  end

  assign heads_ok = &(bank_head_ok | ~needed_bank);

  // move the group from I to F
  assign rename_fire = block_ready & f_valid & dispatch_space;
  assign accept = ~f_valid | rename_fire;
  assign alloc_fire = block_ready & i_valid & accept & group_available & heads_ok;
  assign alloc_ckpt = i_has_branch & ckpt_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else if (squash) begin
      f_valid <= 1'b0;
    end else if (accept) begin
      f_valid <= alloc_fire;
    end
  end

  // load register F
  always_ff @(posedge clk) begin
    if (accept) begin
      f_slot_valid <= i_slot_valid;
      f_src_select <= src_select;
      f_dst_select <= dst_select;
      f_dst_valid <= i_dst_valid;
      f_dst <= i_dst;
      f_imm <= i_imm;
      f_ctrl <= i_ctrl;
      f_new_tag <= new_tag;
      f_folded <= folded;
      f_src_producer <= i_src_producer;
      f_dst_producer <= i_dst_producer;
      f_group <= group_next;
      f_ckpt_valid <= alloc_ckpt;
      f_ckpt <= alloc_ckpt ? ckpt_next : '0;
      f_registers <= alloc_registers;
      f_fold_zero_count <= zero_count;
      f_fold_inline_count <= inline_count;
      f_fold_const_count <= const_count;
      f_fold_addi_count <= addi_count;
    end
  end

  // check that every register comes from an allocatable head
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     alloc_fire && (alloc_registers > 4'(3'(b) - alloc_bank)) |-> bank_head_ok[b]);
  end

endmodule
