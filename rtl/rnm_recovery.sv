// Flush recovery
module rnm_recovery
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // branch resolution
  input  logic                         flush_valid,
  input  logic [GROUP_W-1:0]           flush_group,
  input  logic [3:0]                   flush_keep,
  input  logic                         flush_ckpt_valid,
  input  logic [CKPT_W-1:0]            flush_ckpt,

  // pipeline control
  input  logic                         core_ready,
  output logic                         block_ready,
  output logic                         block_ready_next,
  output logic                         squash,
  output logic                         recovering,
  output logic                         inputs_enabled,

  // history
  input  logic [GROUP_W-1:0]           oldest_group,
  input  logic [GROUP_W-1:0]           youngest_group,
  input  logic [ALLOC_W-1:0]           alloc_count_r,
  input  logic [RECORD_W-1:0]          record_read_data,
  output logic                         record_read,
  output logic [GROUP_W-1:0]           record_read_group,
  output logic                         record_write_cancel,
  output logic                         record_restore_load,
  output logic [RECORD_W-1:0]          record_restore_data,
  output logic                         point_load_checkpoint,
  output logic                         point_load_walk,
  output logic [GROUP_W-1:0]           checkpoint_group,
  output logic [GROUP_W-1:0]           point_group,
  output logic [ALLOC_W-1:0]           point_alloc_count,
  output logic [3:0]                   walk_undo_registers,
  output logic                         walk_undo_whole,
  output logic                         walk_give_back,

  // checkpoints
  input  logic [ARCH_REGS*TAG_W-1:0]   snapshot_data,
  input  logic [ALLOC_W-1:0]           checkpoint_base,
  input  logic [3:0]                   checkpoint_offset,
  output logic                         snapshot_read,
  output logic [CKPT_W-1:0]            restore_ckpt,
  output logic [SLOTS-1:0]             restore_keep_mask,

  // free list
  output logic                         alloc_restore,
  output logic [ALLOC_W-1:0]           alloc_restore_count,
  output logic [3:0]                   restore_step,

  // map table
  output logic                         restore_load,
  output logic [ARCH_REGS*TAG_W-1:0]   restore_snapshot,
  output logic [SLOTS-1:0]             restore_write,
  output logic [SLOTS*ARCH_W-1:0]      restore_arch,
  output logic [SLOTS*TAG_W-1:0]       restore_tag,
  output logic                         restore_reverse
);

  // A checkpoint restore starts in the cycle that accepts its flush and goes
  // on through SECOND and THIRD. A walk reads its first record in WALK_FIRST,
  // undoes one record a cycle in WALK, reloads the heads in RELOAD and then
  // ends through SECOND and THIRD in the same way.
  typedef enum logic [2:0] {
    IDLE,
    WALK_FIRST,
    WALK,
    RELOAD,
    SECOND,
    THIRD
  } phase_t;

  phase_t                phase;
  phase_t                phase_next;
  logic                  started;
  logic                  flush_q;
  logic [GROUP_W-1:0]    flush_group_q;
  logic [3:0]            flush_keep_q;
  logic                  flush_ckpt_valid_q;
  logic [CKPT_W-1:0]     flush_ckpt_q;
  logic [3:0]            new_keep;
  logic [GROUP_W-1:0]    run_group;
  logic [3:0]            run_keep;
  logic                  run_checkpoint;
  logic                  wait_valid;
  logic [GROUP_W-1:0]    wait_group;
  logic [3:0]            wait_keep;
  logic                  busy;
  logic                  point_held;
  logic                  accept;
  logic                  start_checkpoint;
  logic                  accept_walk;
  logic                  take_new;
  logic                  take_wait;
  logic                  walk_first;
  logic                  undo_valid;
  logic [GROUP_W-1:0]    undo_group;
  logic                  undo_target;
  logic                  reached;
  logic                  walk_read;
  logic [GROUP_W-1:0]    walk_read_group;
  logic                  map_load;
  logic                  reload;
  logic [SLOTS-1:0]      walk_write;
  logic [3:0]            undo_registers;

  // Order two points by age from the oldest group in flight, then by keep.
  // Three compares stand in for the two subtractions: group a is the older
  // one exactly when an odd number of a < b, a < oldest and b < oldest hold.
  function automatic logic older(logic [GROUP_W-1:0] group_a, logic [3:0] keep_a,
                                 logic [GROUP_W-1:0] group_b, logic [3:0] keep_b,
                                 logic [GROUP_W-1:0] oldest);
    older = ((group_a < group_b) ^ (group_a < oldest) ^ (group_b < oldest)) || (group_a == group_b && keep_a < keep_b);
  endfunction

  // Slot fields of a record
  function automatic logic slot_dst_valid(logic [RECORD_W-1:0] record, int slot);
    slot_dst_valid = record[slot*SLOT_REC_W + ARCH_W + 2*TAG_W];
  endfunction

  function automatic logic [ARCH_W-1:0] slot_dst_arch(logic [RECORD_W-1:0] record, int slot);
    slot_dst_arch = record[slot*SLOT_REC_W + 2*TAG_W +: ARCH_W];
  endfunction

  function automatic logic [TAG_W-1:0] slot_old_tag(logic [RECORD_W-1:0] record, int slot);
    slot_old_tag = record[slot*SLOT_REC_W + TAG_W +: TAG_W];
  endfunction

  function automatic logic [TAG_W-1:0] slot_new_tag(logic [RECORD_W-1:0] record, int slot);
    slot_new_tag = record[slot*SLOT_REC_W +: TAG_W];
  endfunction

  // Take inputs once dec_ready has risen after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (block_ready) begin
      started <= 1'b1;
    end
  end

  assign inputs_enabled = started;

  // Register the flush with no logic ahead of it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b0;
    end else begin
      flush_q <= flush_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_group_q <= flush_group;
    flush_keep_q <= flush_keep;
    flush_ckpt_valid_q <= flush_ckpt_valid;
    flush_ckpt_q <= flush_ckpt;
  end

  assign squash = flush_q && started;
  assign new_keep = flush_keep_q > 4'(SLOTS) ? 4'(SLOTS) : flush_keep_q;

  // Accept a flush that is older than the running and the waiting point. A
  // restore that has ended stays the running point until block_ready rises,
  // because a flush on the pins in its last cycle keeps dec_ready low.
  assign busy = phase != IDLE;
  assign accept = squash && (!(busy || point_held) || (older(flush_group_q, new_keep, run_group, run_keep, oldest_group)
                                                       && (!wait_valid || older(flush_group_q, new_keep, wait_group, wait_keep, oldest_group))));
  assign start_checkpoint = accept && flush_ckpt_valid_q;
  assign accept_walk = accept && !flush_ckpt_valid_q;

  // Walk one record a cycle from the youngest group back to the point, each
  // record a cycle after its read. The walk starts a cycle after the flush
  // is decided, so the staged record of the youngest group has been written
  // by then. A checkpoint restore that starts in the same cycle takes
  // priority in every unit and overwrites the whole map next cycle, so the
  // walk's own writes in that cycle need no cancel.
  assign walk_first = phase == WALK_FIRST;
  assign undo_valid = phase == WALK;
  assign undo_target = undo_group == run_group;
  assign reached = undo_valid && undo_target;
  assign walk_read = walk_first || (undo_valid && !undo_target);
  assign walk_read_group = walk_first ? youngest_group : undo_group - GROUP_W'(1);

  always_ff @(posedge clk) begin
    if (walk_read) begin
      undo_group <= walk_read_group;
    end
  end

  // Undo every slot of a younger record and the slots from keep on of the
  // point's own record, the earliest slot winning
  always_comb begin
    logic [TAG_W-1:0] new_tag;
    walk_write = '0;
    undo_registers = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      new_tag = slot_new_tag(record_read_data, slot);
      walk_write[slot] = slot_dst_valid(record_read_data, slot) && (!undo_target || 4'(slot) >= run_keep);
      undo_registers = undo_registers + 4'(undo_valid && walk_write[slot] && !new_tag[TAG_W-1] && new_tag[TAG_W-2:1] >= PREG_W'(FIRST_POOL_REG));
    end
  end

  // Take the undone registers off T_R a cycle later, to keep the record read,
  // the count and the subtraction out of one cycle. The reload after the
  // walk subtracts the count of the last record itself, and a checkpoint
  // restore that abandons the walk drops the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_undo_registers <= '0;
    end else begin
      walk_undo_registers <= start_checkpoint ? 4'd0 : undo_registers;
    end
  end

  assign walk_undo_whole = undo_valid && !undo_target;
  assign walk_give_back = walk_undo_whole && record_read_data[RECORD_W-1];

  // Load the map in cycle 2 of a checkpoint restore: the snapshot, overwritten
  // by the kept slots of the point's record, the latest slot winning
  assign map_load = phase == SECOND && run_checkpoint;
  assign restore_load = map_load;
  assign restore_snapshot = snapshot_data;
  assign restore_reverse = !run_checkpoint;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      restore_write[slot] = map_load ? slot_dst_valid(record_read_data, slot) && 4'(slot) < run_keep : undo_valid && walk_write[slot];
      restore_arch[slot*ARCH_W +: ARCH_W] = slot_dst_arch(record_read_data, slot);
      restore_tag[slot*TAG_W +: TAG_W] = run_checkpoint ? slot_new_tag(record_read_data, slot) : slot_old_tag(record_read_data, slot);
    end
  end

  // Stage the point's record for its write-back, with destination valid
  // cleared from keep on, so that a later walk does not undo those slots twice
  assign record_restore_load = (map_load || reached) && !start_checkpoint;

  always_comb begin
    record_restore_data = record_read_data;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (4'(slot) >= run_keep) begin
        record_restore_data[slot*SLOT_REC_W + ARCH_W + 2*TAG_W] = 1'b0;
      end
    end
  end

  // Read the snapshot and the record, and move the pointers, in cycle 1 of a
  // checkpoint restore. The snapshot is read for every flush that names a
  // checkpoint, accepted or not, to keep the decision off the twelve macros.
  // Only cycle 2 of a restore uses the read data, and it always follows the
  // read of its own cycle 1.
  assign snapshot_read = squash && flush_ckpt_valid_q;
  assign restore_ckpt = flush_ckpt_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      restore_keep_mask[slot] = 4'(slot) < new_keep;
    end
  end

  assign record_read = start_checkpoint || walk_read;
  assign record_read_group = start_checkpoint ? flush_group_q : walk_read_group;
  assign record_write_cancel = start_checkpoint;
  assign point_load_checkpoint = start_checkpoint;
  assign point_load_walk = reached;
  assign checkpoint_group = flush_group_q;
  assign point_group = run_group;

  // Restore T and re-read the heads, in cycle 1 of a checkpoint restore or
  // after the walk. A checkpoint restore loads T of the checkpoint and steps
  // over the registers of the kept slots in cycle 2, to keep the checkpoint
  // select, the count and the sum out of one cycle.
  assign reload = phase == RELOAD;
  assign alloc_restore = start_checkpoint || reload;
  assign alloc_restore_count = start_checkpoint ? checkpoint_base : alloc_count_r - ALLOC_W'(walk_undo_registers);
  assign point_alloc_count = checkpoint_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_step <= '0;
    end else begin
      restore_step <= start_checkpoint ? checkpoint_offset : 4'd0;
    end
  end

  // Step the phase
  always_comb begin
    phase_next = phase;
    if (start_checkpoint) begin
      phase_next = SECOND;
    end else begin
      case (phase)
        IDLE:       phase_next = accept_walk ? WALK_FIRST : IDLE;
        WALK_FIRST: phase_next = WALK;
        WALK:       phase_next = reached ? RELOAD : WALK;
        RELOAD:     phase_next = SECOND;
        SECOND:     phase_next = THIRD;
        default:    phase_next = (wait_valid || accept_walk) ? WALK_FIRST : IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      phase <= phase_next;
    end
  end

  // Take the new point at once, or after the running restore if it walks
  assign take_new = start_checkpoint || (accept_walk && (phase == IDLE || phase == THIRD));
  assign take_wait = !take_new && phase == THIRD && wait_valid;

  always_ff @(posedge clk) begin
    if (take_new) begin
      run_group <= flush_group_q;
      run_keep <= new_keep;
    end else if (take_wait) begin
      run_group <= wait_group;
      run_keep <= wait_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_checkpoint <= 1'b0;
    end else if (take_new) begin
      run_checkpoint <= flush_ckpt_valid_q;
    end else if (take_wait) begin
      run_checkpoint <= 1'b0;
    end
  end

  // Keep only the oldest waiting point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else if (start_checkpoint || phase == THIRD) begin
      wait_valid <= 1'b0;
    end else if (accept_walk && busy) begin
      wait_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_walk && busy) begin
      wait_group <= flush_group_q;
      wait_keep <= new_keep;
    end
  end

  // Hold the pipeline while a flush is on the pins or a restore runs or waits
  assign block_ready_next = core_ready && !flush_valid && phase_next == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      point_held <= 1'b0;
    end else begin
      block_ready <= block_ready_next;
      point_held <= phase_next != IDLE || (point_held && !block_ready_next);
    end
  end

  assign recovering = busy || squash;

  // Check that the walk stays between its point and the youngest group
  assert property (@(posedge clk) disable iff (!rst_n) undo_valid |-> GROUP_W'(undo_group - run_group) <= GROUP_W'(youngest_group - run_group));
  assert property (@(posedge clk) disable iff (!rst_n) squash |-> !block_ready);
  assert property (@(posedge clk) disable iff (!rst_n) wait_valid |-> busy);

endmodule
