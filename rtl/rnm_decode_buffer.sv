// Decode buffer, register D
module rnm_decode_buffer
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8,
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // pipeline control
  input  logic                         block_ready,
  input  logic                         block_ready_next,
  input  logic                         squash,

  // decode link
  input  logic                         dec_valid,
  output logic                         dec_ready,
  input  logic [SLOTS-1:0]             dec_slot_valid,
  input  logic [SLOTS*OP_W-1:0]        dec_op,
  input  logic [SLOTS*SRCS-1:0]        dec_src_valid,
  input  logic [SLOTS*SRCS*ARCH_W-1:0] dec_src,
  input  logic [SLOTS-1:0]             dec_dst_valid,
  input  logic [SLOTS*ARCH_W-1:0]      dec_dst,
  input  logic [SLOTS*IMM_W-1:0]       dec_imm,
  input  logic [SLOTS*CTRL_W-1:0]      dec_ctrl,

  // oldest group, to stage I
  output logic                         head_valid,
  input  logic                         head_take,
  output logic [SLOTS-1:0]             head_slot_valid,
  output logic [SLOTS*OP_W-1:0]        head_op,
  output logic [SLOTS*SRCS-1:0]        head_src_valid,
  output logic [SLOTS*SRCS*ARCH_W-1:0] head_src,
  output logic [SLOTS-1:0]             head_dst_valid,
  output logic [SLOTS*ARCH_W-1:0]      head_dst,
  output logic [SLOTS*IMM_W-1:0]       head_imm,
  output logic [SLOTS*CTRL_W-1:0]      head_ctrl,
  output logic [PAIRS-1:0]             head_upper_zero,
  output logic [PAIRS-1:0]             head_upper_ones
);

  localparam int SLOT_W = 2 + OP_W + SRCS + SRCS * ARCH_W + ARCH_W + IMM_W + CTRL_W;

  // index the pair (later slot, earlier slot) of a pair vector
  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  logic [SLOT_W-1:0] entry [2][SLOTS];
  logic [SLOT_W-1:0] head_word [SLOTS];
  logic [PAIRS-1:0]  upper_zero;
  logic [PAIRS-1:0]  upper_ones;
  logic              write_pointer;
  logic [SLOTS:0]    read_pointer;
  logic              occupied;
  logic              full;
  logic              push;
  logic              pop;
  logic              occupied_next;
  logic              full_next;
  logic              dec_ready_q;

  // Check the upper bits of the sum of every pair of immediates from one arm
  // on the way in, so that the fold check in stage I starts at a 10-bit add.
  // The writer's value is its immediate for a move immediate and 0 otherwise.
  // Pairs across the arms are checked in stage I, so that no input crosses to
  // the other arm before its first register.
  always_comb begin
    upper_zero = '0;
    upper_ones = '0;
    for (int s = 1; s < SLOTS; s++) begin
      for (int t = 0; t < s; t++) begin
        if (same_arm(SLOTS, s, t)) begin
          logic [1:0] pair_check;
          logic [1:0] alone_check;
          pair_check = fold_upper_check(dec_imm[t*IMM_W +: IMM_W], dec_imm[s*IMM_W +: IMM_W]);
          alone_check = fold_upper_check('0, dec_imm[s*IMM_W +: IMM_W]);
          {upper_zero[pair(s, t)], upper_ones[pair(s, t)]} = dec_op[t*OP_W +: OP_W] == OP_MOVI ? pair_check : alone_check;
        end
      end
    end
  end

  // write the free entry in every cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!full && !write_pointer) begin
        entry[0][s] <= {dec_ctrl[s*CTRL_W +: CTRL_W], dec_imm[s*IMM_W +: IMM_W], dec_dst[s*ARCH_W +: ARCH_W],
                         dec_dst_valid[s], dec_src[s*SRCS*ARCH_W +: SRCS*ARCH_W], dec_src_valid[s*SRCS +: SRCS],
                         dec_op[s*OP_W +: OP_W], dec_slot_valid[s]};
      end
      if (!full && write_pointer) begin
        entry[1][s] <= {dec_ctrl[s*CTRL_W +: CTRL_W], dec_imm[s*IMM_W +: IMM_W], dec_dst[s*ARCH_W +: ARCH_W],
                         dec_dst_valid[s], dec_src[s*SRCS*ARCH_W +: SRCS*ARCH_W], dec_src_valid[s*SRCS +: SRCS],
                         dec_op[s*OP_W +: OP_W], dec_slot_valid[s]};
      end
    end
  end

  // hold the checks of the pairs within one arm
  for (genvar s = 1; s < SLOTS; s++) begin : g_later
    for (genvar t = 0; t < s; t++) begin : g_earlier
      if (same_arm(SLOTS, s, t)) begin : g_same_arm
        logic [1:0] check_q [2];

        always_ff @(posedge clk) begin
          if (!full && !write_pointer) begin
            check_q[0] <= {upper_zero[pair(s, t)], upper_ones[pair(s, t)]};
          end
          if (!full && write_pointer) begin
            check_q[1] <= {upper_zero[pair(s, t)], upper_ones[pair(s, t)]};
          end
        end

        assign {head_upper_zero[pair(s, t)], head_upper_ones[pair(s, t)]} = read_pointer[SLOTS] ? check_q[1] : check_q[0];
      end else begin : g_cross_arm
        assign head_upper_zero[pair(s, t)] = 1'b0;
        assign head_upper_ones[pair(s, t)] = 1'b0;
      end
    end
  end

  // count the transfers
  assign push = dec_valid & dec_ready_q;
  assign pop = head_take;

  always_comb begin
    occupied_next = occupied;
    full_next = full;
    if (push && !pop) begin
      occupied_next = 1'b1;
      full_next = occupied;
    end
    if (pop && !push) begin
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
      dec_ready_q <= 1'b0;
    end else begin
      if (squash) begin
        write_pointer <= 1'b0;
        read_pointer <= '0;
      end else begin
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ {(SLOTS + 1){pop}};
      end
      occupied <= occupied_next;
      full <= full_next;
      dec_ready_q <= block_ready_next & ~full_next;
    end
  end

  assign dec_ready = dec_ready_q;

  // select the oldest entry
  //
  // Each slot has its own copy of the read pointer, because one flop would
  // drive about a thousand multiplexers spread over both decode arms.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_word[s] = read_pointer[s] ? entry[1][s] : entry[0][s];
      {head_ctrl[s*CTRL_W +: CTRL_W], head_imm[s*IMM_W +: IMM_W], head_dst[s*ARCH_W +: ARCH_W], head_dst_valid[s],
       head_src[s*SRCS*ARCH_W +: SRCS*ARCH_W], head_src_valid[s*SRCS +: SRCS], head_op[s*OP_W +: OP_W],
       head_slot_valid[s]} = head_word[s];
    end
  end

  assign head_valid = occupied;

  // check the handshake
  assert property (@(posedge clk) disable iff (!rst_n) dec_ready_q |-> block_ready);
  assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> occupied && block_ready);
  assert property (@(posedge clk) disable iff (!rst_n) read_pointer == '0 || read_pointer == '1);

endmodule
