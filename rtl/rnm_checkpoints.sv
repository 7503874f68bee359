// Checkpoints
module rnm_checkpoints
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // allocation at stage F
  output logic                         ckpt_available,
  output logic [CKPT_W-1:0]            ckpt_next,
  input  logic                         alloc_fire,
  input  logic                         alloc_ckpt,
  input  logic [SLOTS-1:0]             alloc_mask,
  input  logic [ALLOC_W-1:0]           alloc_count_t,

  // rename into register R
  input  logic                         rename_fire,
  input  logic                         rename_ckpt_valid,
  input  logic [CKPT_W-1:0]            rename_ckpt,
  input  logic [ARCH_REGS*TAG_W-1:0]   map_state,

  // release at retire
  input  logic                         retire_release,

  // recovery
  input  logic                         squash,
  input  logic                         snapshot_read,
  input  logic [CKPT_W-1:0]            restore_ckpt,
  input  logic [SLOTS-1:0]             restore_keep_mask,
  output logic [ARCH_REGS*TAG_W-1:0]   snapshot_data,
  output logic [ALLOC_W-1:0]           restore_base,
  output logic [3:0]                   restore_offset,
  input  logic                         point_load_checkpoint,
  input  logic                         point_load_walk,
  input  logic                         walk_give_back
);

  localparam int MAP_W = ARCH_REGS * TAG_W;
  localparam int MACROS = MAP_W / 64;

  logic [CKPT_W-1:0]     oldest;
  logic [CKPT_W-1:0]     oldest_next;
  logic [CKPT_W:0]       taken_f;
  logic [CKPT_W:0]       taken_r;
  logic [CKPT_W:0]       taken_r_next;
  logic [CKPT_W:0]       taken_restored;
  logic [ALLOC_W-1:0]    ckpt_count [0:CKPTS-1];
  logic [SLOTS-1:0]      ckpt_mask [0:CKPTS-1];
  logic                  entry_pending;
  logic [CKPT_W-1:0]     entry_index;
  logic [ALLOC_W-1:0]    entry_count;
  logic [SLOTS-1:0]      entry_mask;
  logic                  stage_load;
  logic                  staging_clk;
  logic [MAP_W-1:0]      staging;
  logic                  staged_pending;
  logic [CKPT_W-1:0]     staged_ckpt;
  logic                  snapshot_write;
  logic [CKPT_W-1:0]     sram_address;
  logic [CKPT_W-1:0]     snapshot_ckpt;
  logic [SLOTS-1:0]      kept_mask;

  // Release the oldest checkpoint when its group retires
  assign oldest_next = oldest + CKPT_W'(retire_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else begin
      oldest <= oldest_next;
    end
  end

  // Count checkpoints taken at F and at R. A checkpoint restore keeps every
  // checkpoint up to its own, and a walk keeps the count at R less the ones
  // that its undone groups give back.
  assign taken_restored = {1'b0, restore_ckpt - oldest_next} + (CKPT_W+1)'(1);
  assign taken_r_next = taken_r + (CKPT_W+1)'(rename_fire && rename_ckpt_valid) - (CKPT_W+1)'(retire_release) - (CKPT_W+1)'(walk_give_back);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_f <= '0;
    end else if (point_load_checkpoint) begin
      taken_f <= taken_restored;
    end else if (point_load_walk) begin
      taken_f <= taken_r_next;
    end else begin
      taken_f <= taken_f + (CKPT_W+1)'(alloc_fire && alloc_ckpt) - (CKPT_W+1)'(retire_release);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_r <= '0;
    end else if (point_load_checkpoint) begin
      taken_r <= taken_restored;
    end else begin
      taken_r <= taken_r_next;
    end
  end

  assign ckpt_next = oldest + taken_f[CKPT_W-1:0];
  assign ckpt_available = !taken_f[CKPT_W];

  // Keep the allocation count and mask of each checkpoint. The entry is
  // written a cycle after allocation to keep the 128 entry enables off the
  // late alloc_fire. A restore reads it three cycles later at the earliest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
    end else begin
      entry_pending <= alloc_fire && alloc_ckpt;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire && alloc_ckpt) begin
      entry_index <= ckpt_next;
      entry_count <= alloc_count_t;
      entry_mask <= alloc_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pending) begin
      ckpt_count[entry_index] <= entry_count;
      ckpt_mask[entry_index] <= entry_mask;
    end
  end

  // Select T of the checkpoint for the point's T_R, and register the kept
  // part of its allocation mask, whose count steps T a cycle later
  assign restore_base = ckpt_count[restore_ckpt];

  always_ff @(posedge clk) begin
    kept_mask <= ckpt_mask[restore_ckpt] & restore_keep_mask;
  end

  always_comb begin
    restore_offset = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      restore_offset = restore_offset + 4'(kept_mask[slot]);
    end
  end

  // Stage the map of a group that takes a checkpoint
  assign stage_load = rename_fire && rename_ckpt_valid;

  rnm_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= map_state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_pending <= 1'b0;
    end else begin
      staged_pending <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      staged_ckpt <= rename_ckpt;
    end
  end

  // Write the staged snapshot in the next cycle, unless a flush squashes its
  // group. A restore reads its snapshot a cycle after the flush is decided,
  // from the number of the cycle before, and never meets a staged write.
  // Only the enables see the squash, to keep it off the address pins.
  always_ff @(posedge clk) begin
    snapshot_ckpt <= restore_ckpt;
  end

  assign snapshot_write = staged_pending && !squash;
  assign sram_address = staged_pending ? staged_ckpt : snapshot_ckpt;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_sram
    rnm_sram_1p_128x64 u_sram (
      .clk          (clk),
      .enable       (snapshot_read || snapshot_write),
      .write_enable (snapshot_write),
      .address      (sram_address),
      .write_data   (staging[macro*64 +: 64]),
      .read_data    (snapshot_data[macro*64 +: 64])
    );
  end

  // Check the counts and the single port
  assert property (@(posedge clk) disable iff (!rst_n) !(snapshot_read && snapshot_write));
  assert property (@(posedge clk) disable iff (!rst_n) taken_f <= (CKPT_W+1)'(CKPTS) && taken_r <= (CKPT_W+1)'(CKPTS));
  assert property (@(posedge clk) disable iff (!rst_n) alloc_fire && alloc_ckpt |-> ckpt_available);
  assert property (@(posedge clk) disable iff (!rst_n) !(snapshot_read && staged_pending));
  assert property (@(posedge clk) disable iff (!rst_n) !(entry_pending && point_load_checkpoint && entry_index == restore_ckpt));

endmodule
