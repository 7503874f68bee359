// Map reads and in-group bypass
module rnm_resolver
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8,
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
) (
  // register F
  input  logic [SLOTS*SRCS-1:0]              f_src_valid,
  input  logic [SLOTS*SRCS*ARCH_W-1:0]       f_src,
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

  // take the nearest earlier writer, else the map
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < SRCS; j++) begin
        logic [ARCH_W-1:0] arch;
        logic [TAG_W-1:0]  bypass;
        logic              found;
        arch = f_src[(s*SRCS + j)*ARCH_W +: ARCH_W];
        bypass = '0;
        found = 1'b0;
        for (int t = 0; t < s; t++) begin
          bypass = bypass | ({TAG_W{f_src_producer[j*PAIRS + pair(s, t)]}} & f_new_tag[t*TAG_W +: TAG_W]);
          found = found | f_src_producer[j*PAIRS + pair(s, t)];
        end
        src_tag[(s*SRCS + j)*TAG_W +: TAG_W] = {TAG_W{f_src_valid[s*SRCS + j]}}
                                             & (found ? bypass : map_state[arch*TAG_W +: TAG_W]);
      end
    end
  end

  // find the mapping each destination replaces
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [ARCH_W-1:0] arch;
      logic [TAG_W-1:0]  bypass;
      logic              found;
      arch = f_dst[s*ARCH_W +: ARCH_W];
      bypass = '0;
      found = 1'b0;
      for (int t = 0; t < s; t++) begin
        bypass = bypass | ({TAG_W{f_dst_producer[pair(s, t)]}} & f_new_tag[t*TAG_W +: TAG_W]);
        found = found | f_dst_producer[pair(s, t)];
      end
      old_tag[s*TAG_W +: TAG_W] = {TAG_W{f_dst_valid[s]}} & (found ? bypass : map_state[arch*TAG_W +: TAG_W]);
    end
  end

  // mark old mappings that return to the pool
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [TAG_W-1:0] tag;
      tag = old_tag[s*TAG_W +: TAG_W];
      old_free[s] = f_dst_valid[s] & ~tag[TAG_W-1] & (tag[PREG_W:1] >= PREG_W'(FIRST_POOL_REG));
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
