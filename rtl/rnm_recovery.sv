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

  // A checkpoint restore is decided in the cycle that accepts its flush and
  // goes on through SECOND and THIRD. A walk reads its first record in
  // WALK_FIRST, reads and undoes one record a cycle in WALK, each two cycles
  // after its read, and then ends through SECOND and THIRD in the same way.
  typedef enum logic [2:0] {
    IDLE,
    WALK_FIRST,
    WALK,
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
  logic                  walk_read;
  logic [GROUP_W-1:0]    walk_read_group;
  logic                  read_target;
  logic [GROUP_W-1:0]    read_next;
  logic                  reading;
  logic                  walk_fetch;
  logic                  fetch_target;
  logic                  fetch_checkpoint;
  logic                  undo_valid;
  logic                  undo_target;
  logic                  reached;
  logic [SLOTS-1:0]      port_write;
  logic [SLOTS*ARCH_W-1:0] port_arch;
  logic [SLOTS*TAG_W-1:0] port_tag;
  logic [3:0]            undo_registers;
  logic [SLOTS-1:0]      port_write_q;
  logic [SLOTS*ARCH_W-1:0] port_arch_q;
  logic [SLOTS*TAG_W-1:0] port_tag_q;
  logic                  give_back_q;
  logic [ALLOC_W-1:0]    checkpoint_base_q;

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

  // Read one record a cycle from the youngest group back to the point. The
  // walk starts a cycle after the flush is decided, so the staged record of
  // the youngest group has been written by then.
  assign walk_first = phase == WALK_FIRST;
  assign walk_read = walk_first || (phase == WALK && reading);
  assign walk_read_group = walk_first ? youngest_group : read_next;
  assign read_target = walk_read_group == run_group;

  always_ff @(posedge clk) begin
    if (walk_read) begin
      read_next <= walk_read_group - GROUP_W'(1);
    end
  end

  // Follow each read through the SRAM output and the record register. A
  // checkpoint restore that starts drops the records still on their way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      walk_fetch <= 1'b0;
      undo_valid <= 1'b0;
    end else begin
      reading <= walk_read && !read_target && !start_checkpoint;
      walk_fetch <= walk_read && !start_checkpoint;
      undo_valid <= walk_fetch && !start_checkpoint;
    end
  end

  always_ff @(posedge clk) begin
    fetch_target <= read_target;
    undo_target <= fetch_target;
  end

  // Decode the record at the SRAM output. A walk undoes every slot of a
  // younger record and the slots from keep on of the point's own record, with
  // their old mappings. A checkpoint restore writes the kept slots of the
  // point's record, with their new mappings.
  assign fetch_checkpoint = phase == SECOND && run_checkpoint;

  always_comb begin
    logic [TAG_W-1:0] new_tag;
    logic             kept;
    undo_registers = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      new_tag = slot_new_tag(record_read_data, slot);
      kept = 4'(slot) < run_keep;
      port_write[slot] = slot_dst_valid(record_read_data, slot) && (fetch_checkpoint ? kept : walk_fetch && (!fetch_target || !kept));
      port_arch[slot*ARCH_W +: ARCH_W] = slot_dst_arch(record_read_data, slot);
      port_tag[slot*TAG_W +: TAG_W] = fetch_checkpoint ? new_tag : slot_old_tag(record_read_data, slot);
      undo_registers = undo_registers + 4'(walk_fetch && port_write[slot] && !new_tag[TAG_W-1] && new_tag[TAG_W-2:1] >= PREG_W'(FIRST_POOL_REG));
    end
  end

  // Register the decoded record before the map's write ports, which the
  // SRAM output cannot reach in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write_q <= '0;
      walk_undo_registers <= '0;
    end else if (start_checkpoint) begin
      port_write_q <= '0;
      walk_undo_registers <= '0;
    end else begin
      port_write_q <= port_write;
      walk_undo_registers <= undo_registers;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_fetch || fetch_checkpoint) begin
      port_arch_q <= port_arch;
      port_tag_q <= port_tag;
      give_back_q <= record_read_data[RECORD_W-1];
    end
  end

  // Undo one record a cycle, two cycles after its read, and give back the
  // checkpoint of a group that is undone whole
  assign reached = undo_valid && undo_target;
  assign walk_undo_whole = undo_valid && !undo_target;
  assign walk_give_back = walk_undo_whole && give_back_q;

  // Drive the map's write ports from the record register. In a walk the
  // earliest slot wins, and in cycle 3 of a checkpoint restore the latest
  // kept slot wins over the snapshot.
  assign restore_write = port_write_q;
  assign restore_arch = port_arch_q;
  assign restore_tag = port_tag_q;
  assign restore_reverse = !run_checkpoint;
  assign restore_load = phase == THIRD && run_checkpoint;
  assign restore_snapshot = snapshot_data;

  // Stage the point's record for its write-back from the SRAM output, with
  // destination valid cleared from keep on, so that a later walk does not
  // undo those slots twice
  assign record_restore_load = (fetch_checkpoint || (walk_fetch && fetch_target)) && !start_checkpoint;

  always_comb begin
    record_restore_data = record_read_data;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (4'(slot) >= run_keep) begin
        record_restore_data[slot*SLOT_REC_W + ARCH_W + 2*TAG_W] = 1'b0;
      end
    end
  end

  // Read the record and move the pointers in cycle 1 of a checkpoint
  // restore, and read the snapshot in cycle 2, when the decision comes from
  // a register. The checkpoints unit keeps the snapshot's number for that.
  assign snapshot_read = fetch_checkpoint;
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
  assign point_alloc_count = checkpoint_base;

  // Restore T and re-read the heads in cycle 2, from T of the checkpoint or
  // from T_R after a walk. A checkpoint restore steps over the registers of
  // its kept slots in cycle 3.
  always_ff @(posedge clk) begin
    if (start_checkpoint) begin
      checkpoint_base_q <= checkpoint_base;
    end
  end

  assign alloc_restore = phase == SECOND;
  assign alloc_restore_count = run_checkpoint ? checkpoint_base_q : alloc_count_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restore_step <= '0;
    end else begin
      restore_step <= (fetch_checkpoint && !start_checkpoint) ? checkpoint_offset : 4'd0;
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
        WALK:       phase_next = reached ? SECOND : WALK;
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
  assert property (@(posedge clk) disable iff (!rst_n) walk_read |-> GROUP_W'(walk_read_group - run_group) <= GROUP_W'(youngest_group - run_group));
  assert property (@(posedge clk) disable iff (!rst_n) squash |-> !block_ready);
  assert property (@(posedge clk) disable iff (!rst_n) wait_valid |-> busy);

endmodule
