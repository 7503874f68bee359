// Rename history
module rnm_history
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     inputs_enabled,

  // commit
  input  logic                     cmt_retire,
  output logic                     retire_release,

  // group numbers at stage F
  output logic [GROUP_W-1:0]       group_next,
  output logic                     group_available,
  output logic                     groups_in_flight_zero,
  input  logic                     alloc_fire,

  // rename into register R
  input  logic                     rename_fire,
  input  logic [GROUP_W-1:0]       rename_group,
  input  logic [RECORD_W-1:0]      rename_record,
  input  logic [3:0]               rename_registers,

  // pointers and records for recovery
  output logic [GROUP_W-1:0]       oldest_group,
  output logic [GROUP_W-1:0]       youngest_group,
  output logic [ALLOC_W-1:0]       alloc_count_r,
  output logic [RECORD_W-1:0]      record_read_data,
  input  logic                     record_read,
  input  logic [GROUP_W-1:0]       record_read_group,
  input  logic                     record_write_cancel,
  input  logic                     record_restore_load,
  input  logic [RECORD_W-1:0]      record_restore_data,
  input  logic                     point_load_checkpoint,
  input  logic                     point_load_walk,
  input  logic [GROUP_W-1:0]       checkpoint_group,
  input  logic [GROUP_W-1:0]       point_group,
  input  logic [ALLOC_W-1:0]       point_alloc_count,
  input  logic [3:0]               restore_step,
  input  logic [3:0]               walk_undo_registers,
  input  logic                     walk_undo_whole
);

  localparam int MACROS = RECORD_W / 64;

  logic                  retire_q;
  logic                  retire;
  logic [GROUP_W-1:0]    oldest;
  logic [GROUP_W-1:0]    oldest_next;
  logic [GROUP_W-1:0]    next_group;
  logic [GROUP_W-1:0]    youngest;
  logic [ALLOC_W-1:0]    count_r;
  logic [GROUP_W:0]      in_flight_f;
  logic [GROUP_W:0]      in_flight_r;
  logic [GROUP_W:0]      in_flight_r_next;
  logic [GROUP_W:0]      in_flight_restored;
  logic [GROUPS-1:0]     ckpt_flag;
  logic                  oldest_flag;
  logic [GROUP_W-1:0]    second_group;
  logic                  staged_flag;
  logic                  staged_second_flag;
  logic                  stage_load;
  logic                  staging_clk;
  logic [RECORD_W-1:0]   staging;
  logic [GROUP_W-1:0]    staged_group;
  logic                  staged_pending;
  logic                  record_write;
  logic [GROUP_W-1:0]    sram_address;

  // Register the retire
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= cmt_retire;
    end
  end

  assign retire = retire_q && inputs_enabled;
  assign retire_release = retire && oldest_flag;
  assign oldest_next = oldest + GROUP_W'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
    end else begin
      oldest <= oldest_next;
    end
  end

  // Mark the groups that hold a checkpoint from their staged records, a cycle
  // after they reach R, to keep the 256 flag enables off rename_fire. A group
  // retires two cycles after rename at the earliest.
  always_ff @(posedge clk) begin
    if (staged_pending) begin
      ckpt_flag[staged_group] <= staging[RECORD_W-1];
    end
  end

  // Keep the flag of the oldest group in a register, so that a retire
  // releases its checkpoint without the 256-way select. The flag of the
  // next group is selected beside it, and a flag written at the same edge is
  // taken from the staging register.
  assign second_group = oldest + GROUP_W'(1);
  assign staged_flag = staged_pending && staged_group == oldest;
  assign staged_second_flag = staged_pending && staged_group == second_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_flag <= 1'b0;
    end else if (retire) begin
      oldest_flag <= staged_second_flag ? staging[RECORD_W-1] : ckpt_flag[second_group];
    end else if (staged_flag) begin
      oldest_flag <= staging[RECORD_W-1];
    end
  end

  // Number groups at F, and move both ends to the point of a restore
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_group <= '0;
      youngest <= '1;
    end else if (point_load_checkpoint) begin
      next_group <= checkpoint_group + GROUP_W'(1);
      youngest <= checkpoint_group;
    end else if (point_load_walk) begin
      next_group <= point_group + GROUP_W'(1);
      youngest <= point_group;
    end else begin
      if (alloc_fire) begin
        next_group <= next_group + GROUP_W'(1);
      end
      if (rename_fire) begin
        youngest <= rename_group;
      end
    end
  end

  // Keep T as of the youngest group at R. A walk takes back the registers of
  // the slots that it undoes, and a checkpoint restore steps over its kept
  // slots two cycles after loading T of the checkpoint.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_r <= '0;
    end else if (point_load_checkpoint) begin
      count_r <= point_alloc_count;
    end else if (rename_fire) begin
      count_r <= count_r + ALLOC_W'(rename_registers);
    end else if (restore_step != 4'd0) begin
      count_r <= count_r + ALLOC_W'(restore_step);
    end else begin
      count_r <= count_r - ALLOC_W'(walk_undo_registers);
    end
  end

  // Count groups in flight at F and at R
  assign in_flight_restored = {1'b0, checkpoint_group - oldest_next} + (GROUP_W+1)'(1);
  assign in_flight_r_next = in_flight_r + (GROUP_W+1)'(rename_fire) - (GROUP_W+1)'(retire) - (GROUP_W+1)'(walk_undo_whole);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_f <= '0;
    end else if (point_load_checkpoint) begin
      in_flight_f <= in_flight_restored;
    end else if (point_load_walk) begin
      in_flight_f <= in_flight_r_next;
    end else begin
      in_flight_f <= in_flight_f + (GROUP_W+1)'(alloc_fire) - (GROUP_W+1)'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_r <= '0;
    end else if (point_load_checkpoint) begin
      in_flight_r <= in_flight_restored;
    end else begin
      in_flight_r <= in_flight_r_next;
    end
  end

  assign group_next = next_group;
  assign group_available = !in_flight_f[GROUP_W];
  assign groups_in_flight_zero = in_flight_f == '0;
  assign oldest_group = oldest;
  assign youngest_group = youngest;
  assign alloc_count_r = count_r;

  // Stage the record of each renamed group, or the written-back record of
  // a restore point
  assign stage_load = rename_fire || record_restore_load;

  rnm_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= rename_fire ? rename_record : record_restore_data;
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      staged_group <= rename_fire ? rename_group : point_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_pending <= 1'b0;
    end else begin
      staged_pending <= stage_load;
    end
  end

  // Write the staged record in the next cycle. A checkpoint restore reads in
  // that cycle and cancels the write, whose group it squashes or supersedes.
  assign record_write = staged_pending && !record_write_cancel;
  assign sram_address = record_write ? staged_group : record_read_group;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_sram
    rnm_sram_1p_256x64 u_sram (
      .clk          (clk),
      .enable       (record_read || record_write),
      .write_enable (record_write),
      .address      (sram_address),
      .write_data   (staging[macro*64 +: 64]),
      .read_data    (record_read_data[macro*64 +: 64])
    );
  end

  // Check the single port and the group counts
  assert property (@(posedge clk) disable iff (!rst_n) !(record_read && record_write));
  assert property (@(posedge clk) disable iff (!rst_n) in_flight_f <= (GROUP_W+1)'(GROUPS) && in_flight_r <= in_flight_f);
  assert property (@(posedge clk) disable iff (!rst_n) alloc_fire |-> group_available);
  assert property (@(posedge clk) disable iff (!rst_n) !(rename_fire && (point_load_checkpoint || point_load_walk || record_restore_load)));

endmodule
