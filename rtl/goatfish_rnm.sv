// Goatfish-RNM register rename stage
module goatfish_rnm
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 7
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

  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  // resets
  logic                             core_rst_sync_n;
  logic                             fabric_rst_sync_n;

  // pipeline control
  logic                             block_ready;
  logic                             block_ready_next;
  logic                             squash;
  logic                             recovering;
  logic                             inputs_enabled;
  logic                             core_ready;

  // register D
  logic                             head_valid;
  logic                             head_take;
  logic [SLOTS-1:0]                 head_slot_valid;
  logic [SLOTS*OP_W-1:0]            head_op;
  logic [SLOTS*SRCS-1:0]            head_src_valid;
  logic [SLOTS*SRCS*ARCH_W-1:0]     head_src;
  logic [SLOTS-1:0]                 head_dst_valid;
  logic [SLOTS*ARCH_W-1:0]          head_dst;
  logic [SLOTS*IMM_W-1:0]           head_imm;
  logic [SLOTS*CTRL_W-1:0]          head_ctrl;
  logic [PAIRS-1:0]                 head_upper_zero;
  logic [PAIRS-1:0]                 head_upper_ones;

  // register I
  logic                             i_valid;
  logic [SLOTS-1:0]                 i_slot_valid;
  logic [SLOTS*SRCS-1:0]            i_src_valid;
  logic [SLOTS*SRCS*ARCH_W-1:0]     i_src;
  logic [SLOTS-1:0]                 i_dst_valid;
  logic [SLOTS*ARCH_W-1:0]          i_dst;
  logic [SLOTS*IMM_W-1:0]           i_imm;
  logic [SLOTS*CTRL_W-1:0]          i_ctrl;
  logic [SLOTS-1:0]                 i_zero;
  logic [SLOTS-1:0]                 i_inline;
  logic [SLOTS-1:0]                 i_const;
  logic [SLOTS*CONST_ENTRIES-1:0]   i_const_hit;
  logic [SLOTS-1:0]                 i_fold_source;
  logic [SLOTS*IMM_W-1:0]           i_known_value;
  logic [SLOTS-1:0]                 i_fold_fits;
  logic [SLOTS-1:0]                 i_fold_zero;
  logic [SRCS*PAIRS-1:0]            i_src_producer;
  logic [PAIRS-1:0]                 i_dst_producer;
  logic                             i_has_branch;
  logic                             i_zero_enable;
  logic                             i_inline_enable;

  // allocation at stage F
  logic [ALLOC_W-1:0]               alloc_count_t;
  logic [BANKS*PREG_W-1:0]          bank_head_reg;
  logic [BANKS-1:0]                 bank_head_ok;
  logic                             ckpt_available;
  logic [CKPT_W-1:0]                ckpt_next;
  logic                             group_available;
  logic [GROUP_W-1:0]               group_next;
  logic                             alloc_fire;
  logic [3:0]                       alloc_registers;
  logic [SLOTS-1:0]                 alloc_mask;
  logic                             alloc_ckpt;

  // register F
  logic                             f_valid;
  logic [SLOTS-1:0]                 f_slot_valid;
  logic [SLOTS*SRCS*ARCH_REGS-1:0]  f_src_select;
  logic [SLOTS*ARCH_REGS-1:0]       f_dst_select;
  logic [SLOTS-1:0]                 f_dst_valid;
  logic [SLOTS*ARCH_W-1:0]          f_dst;
  logic [SLOTS*IMM_W-1:0]           f_imm;
  logic [SLOTS*CTRL_W-1:0]          f_ctrl;
  logic [SLOTS*TAG_W-1:0]           f_new_tag;
  logic [SLOTS-1:0]                 f_folded;
  logic [SRCS*PAIRS-1:0]            f_src_producer;
  logic [PAIRS-1:0]                 f_dst_producer;
  logic [GROUP_W-1:0]               f_group;
  logic                             f_ckpt_valid;
  logic [CKPT_W-1:0]                f_ckpt;
  logic [3:0]                       f_registers;
  logic [3:0]                       fold_zero_count;
  logic [3:0]                       fold_inline_count;
  logic [3:0]                       fold_const_count;
  logic [3:0]                       fold_addi_count;

  // rename into register R
  logic                             rename_fire;
  logic [SLOTS-1:0]                 rename_write;
  logic [RECORD_W-1:0]              rename_record;
  logic [ARCH_REGS*TAG_W-1:0]       map_state;
  logic [SLOTS*SRCS*TAG_W-1:0]      resolved_src_tag;
  logic [SLOTS*TAG_W-1:0]           resolved_old_tag;
  logic [SLOTS-1:0]                 resolved_old_free;
  logic                             dispatch_space;
  logic                             dispatch_occupied;

  // map restore
  logic                             restore_load;
  logic [ARCH_REGS*TAG_W-1:0]       restore_snapshot;
  logic [SLOTS-1:0]                 restore_write;
  logic [SLOTS*ARCH_W-1:0]          restore_arch;
  logic [SLOTS*TAG_W-1:0]           restore_tag;
  logic                             restore_reverse;

  // recovery, checkpoints and history
  logic [GROUP_W-1:0]               oldest_group;
  logic [GROUP_W-1:0]               youngest_group;
  logic [ALLOC_W-1:0]               alloc_count_r;
  logic [GROUP_W-1:0]               checkpoint_group;
  logic [RECORD_W-1:0]              record_read_data;
  logic                             record_read;
  logic [GROUP_W-1:0]               record_read_group;
  logic                             record_write_cancel;
  logic                             record_restore_load;
  logic [RECORD_W-1:0]              record_restore_data;
  logic                             point_load_checkpoint;
  logic                             point_load_walk;
  logic [GROUP_W-1:0]               point_group;
  logic [3:0]                       walk_undo_registers;
  logic                             walk_undo_whole;
  logic                             walk_give_back;
  logic                             retire_release;
  logic                             groups_in_flight_zero;
  logic [ARCH_REGS*TAG_W-1:0]       snapshot_data;
  logic [ALLOC_W-1:0]               checkpoint_base;
  logic [3:0]                       checkpoint_offset;
  logic                             snapshot_read;
  logic [CKPT_W-1:0]                restore_ckpt;
  logic [SLOTS-1:0]                 restore_keep_mask;
  logic                             alloc_restore;
  logic [ALLOC_W-1:0]               point_alloc_count;
  logic [ALLOC_W-1:0]               alloc_restore_count;
  logic [3:0]                       restore_step;

  // registers
  logic [3:0]                       idiom_enable;
  logic [CONST_ENTRIES-1:0]         const_valid;
  logic [CONST_ENTRIES*IMM_W-1:0]   const_value;
  logic                             pipeline_empty;
  logic [10:0]                      free_count;
  logic [3:0]                       ecc_corrected;
  logic                             inject_armed;
  logic [5:0]                       inject_bit;
  logic                             inject_done;

  // AHB bridge
  logic                             bridge_request;
  logic                             bridge_write;
  logic [11:2]                      bridge_address;
  logic [31:0]                      bridge_write_data;
  logic                             bridge_acknowledge;
  logic [31:0]                      bridge_read_data;
  logic                             bridge_error;
  logic                             bridge_ready;
  logic                             access_valid;
  logic                             access_write;
  logic [11:2]                      access_address;
  logic [31:0]                      access_write_data;
  logic [31:0]                      access_read_data;
  logic                             access_error;

  // synchronize the resets
  rnm_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  rnm_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .rst_out_n (fabric_rst_sync_n)
  );

  // buffer the decode group in register D
  rnm_decode_buffer #(
    .SLOTS (SLOTS)
  ) u_decode_buffer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .block_ready      (block_ready),
    .block_ready_next (block_ready_next),
    .squash           (squash),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_slot_valid   (dec_slot_valid),
    .dec_op           (dec_op),
    .dec_src_valid    (dec_src_valid),
    .dec_src          (dec_src),
    .dec_dst_valid    (dec_dst_valid),
    .dec_dst          (dec_dst),
    .dec_imm          (dec_imm),
    .dec_ctrl         (dec_ctrl),
    .head_valid       (head_valid),
    .head_take        (head_take),
    .head_slot_valid  (head_slot_valid),
    .head_op          (head_op),
    .head_src_valid   (head_src_valid),
    .head_src         (head_src),
    .head_dst_valid   (head_dst_valid),
    .head_dst         (head_dst),
    .head_imm         (head_imm),
    .head_ctrl        (head_ctrl),
    .head_upper_zero  (head_upper_zero),
    .head_upper_ones  (head_upper_ones)
  );

  // detect idioms and producers into register I
  rnm_stage_i #(
    .SLOTS (SLOTS)
  ) u_stage_i (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .block_ready     (block_ready),
    .squash          (squash),
    .alloc_fire      (alloc_fire),
    .head_valid      (head_valid),
    .head_take       (head_take),
    .head_slot_valid (head_slot_valid),
    .head_op         (head_op),
    .head_src_valid  (head_src_valid),
    .head_src        (head_src),
    .head_dst_valid  (head_dst_valid),
    .head_dst        (head_dst),
    .head_imm        (head_imm),
    .head_ctrl       (head_ctrl),
    .head_upper_zero (head_upper_zero),
    .head_upper_ones (head_upper_ones),
    .idiom_enable    (idiom_enable),
    .const_valid     (const_valid),
    .const_value     (const_value),
    .i_valid         (i_valid),
    .i_slot_valid    (i_slot_valid),
    .i_src_valid     (i_src_valid),
    .i_src           (i_src),
    .i_dst_valid     (i_dst_valid),
    .i_dst           (i_dst),
    .i_imm           (i_imm),
    .i_ctrl          (i_ctrl),
    .i_zero          (i_zero),
    .i_inline        (i_inline),
    .i_const         (i_const),
    .i_const_hit     (i_const_hit),
    .i_fold_source   (i_fold_source),
    .i_known_value   (i_known_value),
    .i_fold_fits     (i_fold_fits),
    .i_fold_zero     (i_fold_zero),
    .i_src_producer  (i_src_producer),
    .i_dst_producer  (i_dst_producer),
    .i_has_branch    (i_has_branch),
    .i_zero_enable   (i_zero_enable),
    .i_inline_enable (i_inline_enable)
  );

  // fold and allocate into register F
  rnm_stage_f #(
    .SLOTS (SLOTS)
  ) u_stage_f (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .block_ready         (block_ready),
    .squash              (squash),
    .dispatch_space      (dispatch_space),
    .rename_fire         (rename_fire),
    .i_valid             (i_valid),
    .i_slot_valid        (i_slot_valid),
    .i_src_valid         (i_src_valid),
    .i_src               (i_src),
    .i_dst_valid         (i_dst_valid),
    .i_dst               (i_dst),
    .i_imm               (i_imm),
    .i_ctrl              (i_ctrl),
    .i_zero              (i_zero),
    .i_inline            (i_inline),
    .i_const             (i_const),
    .i_const_hit         (i_const_hit),
    .i_fold_source       (i_fold_source),
    .i_known_value       (i_known_value),
    .i_fold_fits         (i_fold_fits),
    .i_fold_zero         (i_fold_zero),
    .i_src_producer      (i_src_producer),
    .i_dst_producer      (i_dst_producer),
    .i_has_branch        (i_has_branch),
    .i_zero_enable       (i_zero_enable),
    .i_inline_enable     (i_inline_enable),
    .alloc_bank          (alloc_count_t[2:0]),
    .bank_head_reg       (bank_head_reg),
    .bank_head_ok        (bank_head_ok),
    .ckpt_available      (ckpt_available),
    .ckpt_next           (ckpt_next),
    .group_available     (group_available),
    .group_next          (group_next),
    .alloc_fire          (alloc_fire),
    .alloc_registers     (alloc_registers),
    .alloc_mask          (alloc_mask),
    .alloc_ckpt          (alloc_ckpt),
    .f_valid             (f_valid),
    .f_slot_valid        (f_slot_valid),
    .f_src_select        (f_src_select),
    .f_dst_select        (f_dst_select),
    .f_dst_valid         (f_dst_valid),
    .f_dst               (f_dst),
    .f_imm               (f_imm),
    .f_ctrl              (f_ctrl),
    .f_new_tag           (f_new_tag),
    .f_folded            (f_folded),
    .f_src_producer      (f_src_producer),
    .f_dst_producer      (f_dst_producer),
    .f_group             (f_group),
    .f_ckpt_valid        (f_ckpt_valid),
    .f_ckpt              (f_ckpt),
    .f_registers         (f_registers),
    .f_fold_zero_count   (fold_zero_count),
    .f_fold_inline_count (fold_inline_count),
    .f_fold_const_count  (fold_const_count),
    .f_fold_addi_count   (fold_addi_count)
  );

  // write the map from register F as the group enters R
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      rename_write[s] = rename_fire & f_dst_valid[s];
    end
  end

  rnm_map_table #(
    .SLOTS (SLOTS)
  ) u_map_table (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .rename_write     (rename_write),
    .rename_arch      (f_dst),
    .rename_tag       (f_new_tag),
    .restore_load     (restore_load),
    .restore_snapshot (restore_snapshot),
    .restore_write    (restore_write),
    .restore_arch     (restore_arch),
    .restore_tag      (restore_tag),
    .restore_reverse  (restore_reverse),
    .map_state        (map_state)
  );

  // read the map and bypass within the group
  rnm_resolver #(
    .SLOTS (SLOTS)
  ) u_resolver (
    .f_src_select   (f_src_select),
    .f_dst_select   (f_dst_select),
    .f_dst_valid    (f_dst_valid),
    .f_dst          (f_dst),
    .f_new_tag      (f_new_tag),
    .f_src_producer (f_src_producer),
    .f_dst_producer (f_dst_producer),
    .f_ckpt_valid   (f_ckpt_valid),
    .f_ckpt         (f_ckpt),
    .map_state      (map_state),
    .src_tag        (resolved_src_tag),
    .old_tag        (resolved_old_tag),
    .old_free       (resolved_old_free),
    .rename_record  (rename_record)
  );

  // hold renamed groups in register R
  rnm_dispatch_buffer #(
    .SLOTS (SLOTS)
  ) u_dispatch_buffer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .block_ready    (block_ready),
    .squash         (squash),
    .write          (rename_fire),
    .space          (dispatch_space),
    .occupied       (dispatch_occupied),
    .slot_valid     (f_slot_valid),
    .src_tag        (resolved_src_tag),
    .dst_valid      (f_dst_valid),
    .dst_tag        (f_new_tag),
    .old_tag        (resolved_old_tag),
    .old_free       (resolved_old_free),
    .folded         (f_folded),
    .imm            (f_imm),
    .ctrl           (f_ctrl),
    .group          (f_group),
    .ckpt_valid     (f_ckpt_valid),
    .ckpt           (f_ckpt),
    .dsp_valid      (dsp_valid),
    .dsp_ready      (dsp_ready),
    .dsp_slot_valid (dsp_slot_valid),
    .dsp_src_tag    (dsp_src_tag),
    .dsp_dst_valid  (dsp_dst_valid),
    .dsp_dst_tag    (dsp_dst_tag),
    .dsp_old_tag    (dsp_old_tag),
    .dsp_old_free   (dsp_old_free),
    .dsp_folded     (dsp_folded),
    .dsp_imm        (dsp_imm),
    .dsp_ctrl       (dsp_ctrl),
    .dsp_group      (dsp_group),
    .dsp_ckpt_valid (dsp_ckpt_valid),
    .dsp_ckpt       (dsp_ckpt)
  );

  // report an empty pipeline
  assign pipeline_empty = ~head_valid & ~i_valid & ~f_valid & ~dispatch_occupied;

  // keep the free pool
  rnm_free_list #(
    .SLOTS (SLOTS)
  ) u_free_list (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .inputs_enabled       (inputs_enabled),
    .cmt_free_valid       (cmt_free_valid),
    .cmt_free_reg         (cmt_free_reg),
    .alloc_count_t        (alloc_count_t),
    .bank_head_reg        (bank_head_reg),
    .bank_head_ok         (bank_head_ok),
    .alloc_fire           (alloc_fire),
    .alloc_registers      (alloc_registers),
    .alloc_restore        (alloc_restore),
    .alloc_restore_count  (alloc_restore_count),
    .restore_step         (restore_step),
    .inject_armed         (inject_armed),
    .inject_bit           (inject_bit),
    .inject_done          (inject_done),
    .free_count           (free_count),
    .ecc_corrected        (ecc_corrected),
    .core_ready           (core_ready)
  );

  // keep the checkpoints
  rnm_checkpoints #(
    .SLOTS (SLOTS)
  ) u_checkpoints (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .ckpt_available        (ckpt_available),
    .ckpt_next             (ckpt_next),
    .alloc_fire            (alloc_fire),
    .alloc_ckpt            (alloc_ckpt),
    .alloc_mask            (alloc_mask),
    .alloc_count_t         (alloc_count_t),
    .rename_fire           (rename_fire),
    .rename_ckpt_valid     (f_ckpt_valid),
    .rename_ckpt           (f_ckpt),
    .map_state             (map_state),
    .retire_release        (retire_release),
    .squash                (squash),
    .snapshot_read         (snapshot_read),
    .restore_ckpt          (restore_ckpt),
    .restore_keep_mask     (restore_keep_mask),
    .snapshot_data         (snapshot_data),
    .restore_base          (checkpoint_base),
    .restore_offset        (checkpoint_offset),
    .point_load_checkpoint (point_load_checkpoint),
    .point_load_walk       (point_load_walk),
    .walk_give_back        (walk_give_back)
  );

  // keep the history
  rnm_history #(
    .SLOTS (SLOTS)
  ) u_history (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .inputs_enabled        (inputs_enabled),
    .cmt_retire            (cmt_retire),
    .retire_release        (retire_release),
    .group_next            (group_next),
    .group_available       (group_available),
    .groups_in_flight_zero (groups_in_flight_zero),
    .alloc_fire            (alloc_fire),
    .rename_fire           (rename_fire),
    .rename_group          (f_group),
    .rename_record         (rename_record),
    .rename_registers      (f_registers),
    .oldest_group          (oldest_group),
    .youngest_group        (youngest_group),
    .alloc_count_r         (alloc_count_r),
    .checkpoint_group      (checkpoint_group),
    .record_read_data      (record_read_data),
    .record_read           (record_read),
    .record_read_group     (record_read_group),
    .record_write_cancel   (record_write_cancel),
    .record_restore_load   (record_restore_load),
    .record_restore_data   (record_restore_data),
    .point_load_checkpoint (point_load_checkpoint),
    .point_load_walk       (point_load_walk),
    .point_group           (point_group),
    .point_alloc_count     (point_alloc_count),
    .restore_step          (restore_step),
    .walk_undo_registers   (walk_undo_registers),
    .walk_undo_whole       (walk_undo_whole)
  );

  // restore after a flush
  rnm_recovery #(
    .SLOTS (SLOTS)
  ) u_recovery (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .flush_valid           (flush_valid),
    .flush_group           (flush_group),
    .flush_keep            (flush_keep),
    .flush_ckpt_valid      (flush_ckpt_valid),
    .flush_ckpt            (flush_ckpt),
    .core_ready            (core_ready),
    .block_ready           (block_ready),
    .block_ready_next      (block_ready_next),
    .squash                (squash),
    .recovering            (recovering),
    .inputs_enabled        (inputs_enabled),
    .oldest_group          (oldest_group),
    .youngest_group        (youngest_group),
    .alloc_count_r         (alloc_count_r),
    .checkpoint_group      (checkpoint_group),
    .record_read_data      (record_read_data),
    .record_read           (record_read),
    .record_read_group     (record_read_group),
    .record_write_cancel   (record_write_cancel),
    .record_restore_load   (record_restore_load),
    .record_restore_data   (record_restore_data),
    .point_load_checkpoint (point_load_checkpoint),
    .point_load_walk       (point_load_walk),
    .point_group           (point_group),
    .walk_undo_registers   (walk_undo_registers),
    .walk_undo_whole       (walk_undo_whole),
    .walk_give_back        (walk_give_back),
    .snapshot_data         (snapshot_data),
    .checkpoint_base       (checkpoint_base),
    .checkpoint_offset     (checkpoint_offset),
    .snapshot_read         (snapshot_read),
    .restore_ckpt          (restore_ckpt),
    .restore_keep_mask     (restore_keep_mask),
    .alloc_restore         (alloc_restore),
    .point_alloc_count     (point_alloc_count),
    .alloc_restore_count   (alloc_restore_count),
    .restore_step          (restore_step),
    .restore_load          (restore_load),
    .restore_snapshot      (restore_snapshot),
    .restore_write         (restore_write),
    .restore_arch          (restore_arch),
    .restore_tag           (restore_tag),
    .restore_reverse       (restore_reverse)
  );

  // serve the registers and the constant table
  rnm_registers u_registers (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_read_data      (access_read_data),
    .access_error          (access_error),
    .idiom_enable          (idiom_enable),
    .const_valid           (const_valid),
    .const_value           (const_value),
    .dsp_const_valid       (dsp_const_valid),
    .dsp_const_reg         (dsp_const_reg),
    .dsp_const_value       (dsp_const_value),
    .rename_fire           (rename_fire),
    .fold_zero_count       (fold_zero_count),
    .fold_inline_count     (fold_inline_count),
    .fold_const_count      (fold_const_count),
    .fold_addi_count       (fold_addi_count),
    .pipeline_empty        (pipeline_empty),
    .map_state             (map_state),
    .free_count            (free_count),
    .ecc_corrected         (ecc_corrected),
    .core_ready            (core_ready),
    .groups_in_flight_zero (groups_in_flight_zero),
    .recovering            (recovering),
    .inject_done           (inject_done),
    .inject_armed          (inject_armed),
    .inject_bit            (inject_bit)
  );

  // bridge the AHB-Lite target
  rnm_ahb_fabric u_ahb_fabric (
    .clk                (fabric_clk),
    .rst_n              (fabric_rst_sync_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .bridge_ready       (bridge_ready)
  );

  rnm_ahb_core u_ahb_core (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .core_ready         (core_ready),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error),
    .bridge_ready       (bridge_ready),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  // Scan chains are stitched in the layout, so the RTL ties their outputs low
  // and leaves scan_in unread.
  assign scan_out = '0;

endmodule
