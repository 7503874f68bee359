// Goatfish-RNM register rename stage
module goatfish_rnm
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8
) (
  // clocks and resets
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             fabric_clk,
  input  logic                             fabric_rst_n,

  // decode link
  input  logic                             dec_valid,
  output logic                             dec_ready,
  input  logic [SLOTS-1:0]                 dec_slot_valid,
  input  logic [SLOTS*OP_W-1:0]            dec_op,
  input  logic [SLOTS*SRCS-1:0]            dec_src_valid,
  input  logic [SLOTS*SRCS*ARCH_W-1:0]     dec_src,
  input  logic [SLOTS-1:0]                 dec_dst_valid,
  input  logic [SLOTS*ARCH_W-1:0]          dec_dst,
  input  logic [SLOTS*IMM_W-1:0]           dec_imm,
  input  logic [SLOTS*CTRL_W-1:0]          dec_ctrl,

  // dispatch link
  output logic                             dsp_valid,
  input  logic                             dsp_ready,
  output logic [SLOTS-1:0]                 dsp_slot_valid,
  output logic [SLOTS*SRCS*TAG_W-1:0]      dsp_src_tag,
  output logic [SLOTS-1:0]                 dsp_dst_valid,
  output logic [SLOTS*TAG_W-1:0]           dsp_dst_tag,
  output logic [SLOTS*TAG_W-1:0]           dsp_old_tag,
  output logic [SLOTS-1:0]                 dsp_old_free,
  output logic [SLOTS-1:0]                 dsp_folded,
  output logic [SLOTS*IMM_W-1:0]           dsp_imm,
  output logic [SLOTS*CTRL_W-1:0]          dsp_ctrl,
  output logic [GROUP_W-1:0]               dsp_group,
  output logic                             dsp_ckpt_valid,
  output logic [CKPT_W-1:0]                dsp_ckpt,
  output logic                             dsp_const_valid,
  output logic [PREG_W-1:0]                dsp_const_reg,
  output logic [IMM_W-1:0]                 dsp_const_value,

  // commit
  input  logic [SLOTS-1:0]                 cmt_free_valid,
  input  logic [SLOTS*PREG_W-1:0]          cmt_free_reg,
  input  logic                             cmt_retire,

  // branch resolution
  input  logic                             flush_valid,
  input  logic [GROUP_W-1:0]               flush_group,
  input  logic [3:0]                       flush_keep,
  input  logic                             flush_ckpt_valid,
  input  logic [CKPT_W-1:0]                flush_ckpt,

  // AHB-Lite target on fabric_clk
  input  logic                             ahb_hsel,
  input  logic [11:0]                      ahb_haddr,
  input  logic [1:0]                       ahb_htrans,
  input  logic                             ahb_hwrite,
  input  logic [2:0]                       ahb_hsize,
  input  logic [31:0]                      ahb_hwdata,
  input  logic                             ahb_hready,
  output logic                             ahb_hreadyout,
  output logic [31:0]                      ahb_hrdata,
  output logic                             ahb_hresp,

  // scan
  input  logic                             scan_en,
  input  logic [15:0]                      scan_in,
  output logic [15:0]                      scan_out
);

endmodule
