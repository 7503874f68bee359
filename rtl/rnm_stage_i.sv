// Idiom detector and producer select, register I
module rnm_stage_i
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
  input  logic                               alloc_fire,

  // oldest group of register D
  input  logic                               head_valid,
  output logic                               head_take,
  input  logic [SLOTS-1:0]                   head_slot_valid,
  input  logic [SLOTS*OP_W-1:0]              head_op,
  input  logic [SLOTS*SRCS-1:0]              head_src_valid,
  input  logic [SLOTS*SRCS*ARCH_W-1:0]       head_src,
  input  logic [SLOTS-1:0]                   head_dst_valid,
  input  logic [SLOTS*ARCH_W-1:0]            head_dst,
  input  logic [SLOTS*IMM_W-1:0]             head_imm,
  input  logic [SLOTS*CTRL_W-1:0]            head_ctrl,
  input  logic [PAIRS-1:0]                   head_upper_zero,
  input  logic [PAIRS-1:0]                   head_upper_ones,

  // idiom settings and constant table
  input  logic [3:0]                         idiom_enable,
  input  logic [CONST_ENTRIES-1:0]           const_valid,
  input  logic [CONST_ENTRIES*IMM_W-1:0]     const_value,

  // register I
  output logic                               i_valid,
  output logic [SLOTS-1:0]                   i_slot_valid,
  output logic [SLOTS*SRCS-1:0]              i_src_valid,
  output logic [SLOTS*SRCS*ARCH_W-1:0]       i_src,
  output logic [SLOTS-1:0]                   i_dst_valid,
  output logic [SLOTS*ARCH_W-1:0]            i_dst,
  output logic [SLOTS*IMM_W-1:0]             i_imm,
  output logic [SLOTS*CTRL_W-1:0]            i_ctrl,
  output logic [SLOTS-1:0]                   i_zero,
  output logic [SLOTS-1:0]                   i_inline,
  output logic [SLOTS-1:0]                   i_const,
  output logic [SLOTS*CONST_ENTRIES-1:0]     i_const_hit,
  output logic [SLOTS-1:0]                   i_fold_source,
  output logic [SLOTS*IMM_W-1:0]             i_known_value,
  output logic [SLOTS-1:0]                   i_fold_fits,
  output logic [SLOTS-1:0]                   i_fold_zero,
  output logic [SRCS*PAIRS-1:0]              i_src_producer,
  output logic [PAIRS-1:0]                   i_dst_producer,
  output logic                               i_has_branch,
  output logic                               i_zero_enable,
  output logic                               i_inline_enable
);

  // index the pair (later slot, earlier slot) of a producer vector
  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic                            accept;
  logic                            zero_enable;
  logic                            inline_enable;
  logic                            const_enable;
  logic                            fold_enable;

  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0]                dst_valid;
  logic [SLOTS*ARCH_W-1:0]         dst;
  logic [SLOTS*SRCS-1:0]           src_valid;
  logic [SLOTS-1:0]                is_movi;
  logic [SLOTS-1:0]                is_addi;
  logic [SLOTS-1:0]                is_zeroing;
  logic [SLOTS-1:0]                is_branch;
  logic [SLOTS-1:0]                imm_zero;
  logic [SLOTS-1:0]                imm_fits;
  logic [SLOTS*CONST_ENTRIES-1:0]  const_hit;
  logic [SLOTS-1:0]                const_match;
  logic [SLOTS-1:0]                zero;
  logic [SLOTS-1:0]                inline_imm;
  logic [SLOTS-1:0]                const_reg;
  logic [SLOTS-1:0]                known;
  logic [SRCS*PAIRS-1:0]           src_match;
  logic [SRCS*PAIRS-1:0]           src_producer;
  logic [PAIRS-1:0]                dst_match;
  logic [PAIRS-1:0]                dst_producer;
  logic [SLOTS-1:1]                fold_source;
  logic [SLOTS*IMM_W-1:IMM_W]      known_value;
  logic [SLOTS-1:1]                fold_fits;
  logic [SLOTS-1:1]                fold_zero;

  // split the idiom settings
  assign zero_enable = idiom_enable[0];
  assign inline_enable = idiom_enable[1];
  assign const_enable = idiom_enable[2];
  assign fold_enable = idiom_enable[3];

  // qualify fields by the slot valid bit
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = head_slot_valid[s];
      dst_valid[s] = head_slot_valid[s] & head_dst_valid[s];
      dst[s*ARCH_W +: ARCH_W] = dst_valid[s] ? head_dst[s*ARCH_W +: ARCH_W] : '0;
      for (int j = 0; j < SRCS; j++) begin
        src_valid[s*SRCS + j] = head_slot_valid[s] & head_src_valid[s*SRCS + j];
      end
    end
  end

  // decode the classes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [OP_W-1:0] op;
      logic            same_sources;
      op = head_op[s*OP_W +: OP_W];
      same_sources = src_valid[s*SRCS] & src_valid[s*SRCS + 1]
                   & (head_src[s*SRCS*ARCH_W +: ARCH_W] == head_src[(s*SRCS + 1)*ARCH_W +: ARCH_W]);
      is_movi[s] = op == OP_MOVI;
      is_addi[s] = op == OP_ADDI;
      is_branch[s] = slot_valid[s] & (op == OP_BRANCH);
      imm_zero[s] = head_imm[s*IMM_W +: IMM_W] == '0;
      imm_fits[s] = (head_imm[s*IMM_W+9 +: IMM_W-9] == '0) | (head_imm[s*IMM_W+9 +: IMM_W-9] == '1);
      is_zeroing[s] = (((op == OP_SUB) | (op == OP_XOR)) & same_sources) | (is_movi[s] & imm_zero[s]);
    end
  end

  // compare every immediate with the constant table
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < CONST_ENTRIES; k++) begin
        const_hit[s*CONST_ENTRIES + k] = const_valid[k]
                                       & (head_imm[s*IMM_W +: IMM_W] == const_value[k*IMM_W +: IMM_W]);
      end
    end
  end

  // note any match, leaving the entry encode to stage F
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      const_match[s] = |const_hit[s*CONST_ENTRIES +: CONST_ENTRIES];
    end
  end

  // apply rules 1 to 3
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      zero[s] = zero_enable & dst_valid[s] & is_zeroing[s];
      inline_imm[s] = inline_enable & dst_valid[s] & is_movi[s] & imm_fits[s] & ~zero[s];
      const_reg[s] = const_enable & dst_valid[s] & is_movi[s] & const_match[s] & ~zero[s] & ~inline_imm[s];
      known[s] = zero[s] | inline_imm[s] | const_reg[s];
    end
  end

  // compare sources and destinations with earlier destinations
  always_comb begin
    for (int s = 1; s < SLOTS; s++) begin
      for (int t = 0; t < s; t++) begin
        for (int j = 0; j < SRCS; j++) begin
          src_match[j*PAIRS + pair(s, t)] = src_valid[s*SRCS + j] & dst_valid[t]
                                          & (head_src[(s*SRCS + j)*ARCH_W +: ARCH_W] == dst[t*ARCH_W +: ARCH_W]);
        end
        dst_match[pair(s, t)] = dst_valid[s] & dst_valid[t] & (dst[s*ARCH_W +: ARCH_W] == dst[t*ARCH_W +: ARCH_W]);
      end
    end
  end

  // keep the nearest earlier writer
  always_comb begin
    for (int s = 1; s < SLOTS; s++) begin
      logic dst_later;
      dst_later = 1'b0;
      for (int t = s - 1; t >= 0; t--) begin
        dst_producer[pair(s, t)] = dst_match[pair(s, t)] & ~dst_later;
        dst_later = dst_later | dst_match[pair(s, t)];
      end
      for (int j = 0; j < SRCS; j++) begin
        logic src_later;
        src_later = 1'b0;
        for (int t = s - 1; t >= 0; t--) begin
          src_producer[j*PAIRS + pair(s, t)] = src_match[j*PAIRS + pair(s, t)] & ~src_later;
          src_later = src_later | src_match[j*PAIRS + pair(s, t)];
        end
      end
    end
  end

  // select the known value of each add-immediate's source 0
  always_comb begin
    fold_source = '0;
    known_value = '0;
    for (int s = 1; s < SLOTS; s++) begin
      logic writer_known;
      writer_known = 1'b0;
      for (int t = 0; t < s; t++) begin
        writer_known = writer_known | (src_producer[pair(s, t)] & known[t]);
        if (src_producer[pair(s, t)] && is_movi[t]) begin
          known_value[s*IMM_W +: IMM_W] = known_value[s*IMM_W +: IMM_W] | head_imm[t*IMM_W +: IMM_W];
        end
      end
      fold_source[s] = fold_enable & dst_valid[s] & is_addi[s] & src_valid[s*SRCS] & writer_known;
    end
  end

  // Finish the sum check of every pair with the low ten bits and the carry
  // into bit 9, then select the check of each add-immediate's writer. A sum
  // is zero when its upper bits are and each low half sum equals the OR of
  // the two bits below it. The decode buffer checks the upper bits of pairs
  // within one arm; pairs across the arms are checked here.
  always_comb begin
    fold_fits = '0;
    fold_zero = '0;
    for (int s = 1; s < SLOTS; s++) begin
      for (int t = 0; t < s; t++) begin
        logic [9:0] addend;
        logic [9:0] immediate;
        logic [9:0] half;
        logic [9:0] either;
        logic [9:0] low;
        logic       upper_zero;
        logic       upper_ones;
        logic       fits;
        logic       sum_zero;
        if (same_arm(SLOTS, s, t)) begin
          upper_zero = head_upper_zero[pair(s, t)];
          upper_ones = head_upper_ones[pair(s, t)];
        end else begin
          {upper_zero, upper_ones} = fold_upper_check(is_movi[t] ? head_imm[t*IMM_W +: IMM_W] : '0,
                                                      head_imm[s*IMM_W +: IMM_W]);
        end
        addend = is_movi[t] ? head_imm[t*IMM_W +: 10] : '0;
        immediate = head_imm[s*IMM_W +: 10];
        half = addend ^ immediate;
        either = addend | immediate;
        low = {1'b0, addend[8:0]} + {1'b0, immediate[8:0]};
        fits = (upper_zero & (half[9] == low[9])) | (upper_ones & (half[9] != low[9]));
        sum_zero = upper_zero & ~half[0] & (&(half[9:1] ~^ either[8:0]));
        fold_fits[s] = fold_fits[s] | (src_producer[pair(s, t)] & fits);
        fold_zero[s] = fold_zero[s] | (src_producer[pair(s, t)] & sum_zero);
      end
    end
  end

  // move the group from D to I
  assign accept = ~i_valid | alloc_fire;
  assign head_take = block_ready & head_valid & accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_valid <= 1'b0;
    end else if (squash) begin
      i_valid <= 1'b0;
    end else if (accept) begin
      i_valid <= head_take;
    end
  end

  // load register I
  always_ff @(posedge clk) begin
    if (accept) begin
      i_slot_valid <= slot_valid;
      i_src_valid <= src_valid;
      i_src <= head_src;
      i_dst_valid <= dst_valid;
      i_dst <= dst;
      i_imm <= head_imm;
      i_ctrl <= head_ctrl;
      i_zero <= zero;
      i_inline <= inline_imm;
      i_const <= const_reg;
      i_const_hit <= const_hit;
      i_src_producer <= src_producer;
      i_dst_producer <= dst_producer;
      i_has_branch <= |is_branch;
      i_zero_enable <= zero_enable;
      i_inline_enable <= inline_enable;
    end
  end

  // hold known values from slot 1 on, because slot 0 has no earlier writer
  assign i_fold_source[0] = 1'b0;
  assign i_known_value[IMM_W-1:0] = '0;
  assign i_fold_fits[0] = 1'b0;
  assign i_fold_zero[0] = 1'b0;

  for (genvar s = 1; s < SLOTS; s++) begin : g_known
    always_ff @(posedge clk) begin
      if (accept) begin
        i_fold_source[s] <= fold_source[s];
        i_known_value[s*IMM_W +: IMM_W] <= known_value[s*IMM_W +: IMM_W];
        i_fold_fits[s] <= fold_fits[s];
        i_fold_zero[s] <= fold_zero[s];
      end
    end
  end

  // check the producer selects
  for (genvar s = 1; s < SLOTS; s++) begin : g_check
    for (genvar j = 0; j < SRCS; j++) begin : g_source
      assert property (@(posedge clk) disable iff (!rst_n) i_valid |-> $onehot0(i_src_producer[j*PAIRS + pair(s, 0) +: s]));
    end
    assert property (@(posedge clk) disable iff (!rst_n) i_valid |-> $onehot0(i_dst_producer[pair(s, 0) +: s]));
  end

endmodule
