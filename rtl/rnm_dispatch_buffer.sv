// Dispatch buffer, register R
module rnm_dispatch_buffer
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // pipeline control
  input  logic                         block_ready,
  input  logic                         squash,
  input  logic                         write,
  output logic                         space,
  output logic                         occupied,

  // renamed group
  input  logic [SLOTS-1:0]             slot_valid,
  input  logic [SLOTS*SRCS*TAG_W-1:0]  src_tag,
  input  logic [SLOTS-1:0]             dst_valid,
  input  logic [SLOTS*TAG_W-1:0]       dst_tag,
  input  logic [SLOTS*TAG_W-1:0]       old_tag,
  input  logic [SLOTS-1:0]             old_free,
  input  logic [SLOTS-1:0]             folded,
  input  logic [SLOTS*IMM_W-1:0]       imm,
  input  logic [SLOTS*CTRL_W-1:0]      ctrl,
  input  logic [GROUP_W-1:0]           group,
  input  logic                         ckpt_valid,
  input  logic [CKPT_W-1:0]            ckpt,

  // dispatch link
  output logic                         dsp_valid,
  input  logic                         dsp_ready,
  output logic [SLOTS-1:0]             dsp_slot_valid,
  output logic [SLOTS*SRCS*TAG_W-1:0]  dsp_src_tag,
  output logic [SLOTS-1:0]             dsp_dst_valid,
  output logic [SLOTS*TAG_W-1:0]       dsp_dst_tag,
  output logic [SLOTS*TAG_W-1:0]       dsp_old_tag,
  output logic [SLOTS-1:0]             dsp_old_free,
  output logic [SLOTS-1:0]             dsp_folded,
  output logic [SLOTS*IMM_W-1:0]       dsp_imm,
  output logic [SLOTS*CTRL_W-1:0]      dsp_ctrl,
  output logic [GROUP_W-1:0]           dsp_group,
  output logic                         dsp_ckpt_valid,
  output logic [CKPT_W-1:0]            dsp_ckpt
);

  localparam int SLOT_W = 4 + (SRCS + 2) * TAG_W + IMM_W + CTRL_W;
  localparam int GROUP_FIELDS_W = GROUP_W + 1 + CKPT_W;

  logic [SLOT_W-1:0]         entry [2][SLOTS];
  logic [GROUP_FIELDS_W-1:0] entry_group [2];
  logic [SLOT_W-1:0]         slot_word [SLOTS];
  logic [SLOT_W-1:0]         head_word [SLOTS];
  logic                      write_pointer;
  logic [SLOTS:0]            read_pointer;
  logic                      full;
  logic                      pop;
  logic                      occupied_next;
  logic                      full_next;

  // pack the renamed fields of each slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_word[s] = {ctrl[s*CTRL_W +: CTRL_W], imm[s*IMM_W +: IMM_W], folded[s], old_free[s],
                      old_tag[s*TAG_W +: TAG_W], dst_tag[s*TAG_W +: TAG_W], dst_valid[s],
                      src_tag[s*SRCS*TAG_W +: SRCS*TAG_W], slot_valid[s]};
    end
  end

  // write the free entry in every cycle
  always_ff @(posedge clk) begin
    if (!full && !write_pointer) begin
      entry[0] <= slot_word;
      entry_group[0] <= {ckpt, ckpt_valid, group};
    end
    if (!full && write_pointer) begin
      entry[1] <= slot_word;
      entry_group[1] <= {ckpt, ckpt_valid, group};
    end
  end

  // count the transfers
  assign pop = dsp_valid & dsp_ready;

  always_comb begin
    occupied_next = occupied;
    full_next = full;
    if (write && !pop) begin
      occupied_next = 1'b1;
      full_next = occupied;
    end
    if (pop && !write) begin
      occupied_next = full;
      full_next = 1'b0;
    end
    if (squash) begin
      occupied_next = 1'b0;
      full_next = 1'b0;
    end
  end

  // update pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= '0;
      occupied <= 1'b0;
      full <= 1'b0;
    end else begin
      if (squash) begin
        write_pointer <= 1'b0;
        read_pointer <= '0;
      end else begin
        write_pointer <= write_pointer ^ write;
        read_pointer <= read_pointer ^ {(SLOTS + 1){pop}};
      end
      occupied <= occupied_next;
      full <= full_next;
    end
  end

  assign space = ~full;

  // show the oldest entry
  //
  // Each slot and the group fields have their own copy of the read pointer,
  // because one flop would drive about 1,230 output multiplexers along the
  // south edge.
  assign dsp_valid = occupied & block_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_word[s] = read_pointer[s] ? entry[1][s] : entry[0][s];
      {dsp_ctrl[s*CTRL_W +: CTRL_W], dsp_imm[s*IMM_W +: IMM_W], dsp_folded[s], dsp_old_free[s],
       dsp_old_tag[s*TAG_W +: TAG_W], dsp_dst_tag[s*TAG_W +: TAG_W], dsp_dst_valid[s],
       dsp_src_tag[s*SRCS*TAG_W +: SRCS*TAG_W], dsp_slot_valid[s]} = head_word[s];
    end
  end

  assign {dsp_ckpt, dsp_ckpt_valid, dsp_group} = read_pointer[SLOTS] ? entry_group[1] : entry_group[0];

  // check the handshake
  assert property (@(posedge clk) disable iff (!rst_n) write |-> !full && block_ready);
  assert property (@(posedge clk) disable iff (!rst_n) read_pointer == '0 || read_pointer == '1);

endmodule
