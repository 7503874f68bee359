// Free list
module rnm_free_list
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       inputs_enabled,

  // commit
  input  logic [SLOTS-1:0]           cmt_free_valid,
  input  logic [SLOTS*PREG_W-1:0]    cmt_free_reg,

  // allocation at stage F
  output logic [ALLOC_W-1:0]         alloc_count_t,
  output logic [BANKS*PREG_W-1:0]    bank_head_reg,
  output logic [BANKS-1:0]           bank_head_ok,
  input  logic                       alloc_fire,
  input  logic [3:0]                 alloc_registers,

  // restore of the allocation count
  input  logic                       alloc_restore,
  input  logic [ALLOC_W-1:0]         alloc_restore_count,
  input  logic [3:0]                 restore_step,

  // registers
  input  logic                       inject_armed,
  input  logic [5:0]                 inject_bit,
  output logic                       inject_done,
  output logic [10:0]                free_count,
  output logic [3:0]                 ecc_corrected,
  output logic                       core_ready
);

  logic [ALLOC_W-1:0]        alloc_count;
  logic [3:0]                alloc_step;
  logic [ALLOC_W-1:0]        free_position;
  logic [SLOTS-1:0]          cmt_valid_q;
  logic [SLOTS*PREG_W-1:0]   cmt_reg_q;
  logic [SLOTS-1:0]          lane_accept;
  logic [SLOTS*3-1:0]        lane_bank;
  logic [3:0]                accepted;
  logic [BANKS-1:0]          bank_free_valid;
  logic [BANKS*PREG_W-1:0]   bank_free_reg;
  logic [4:0]                init_word;
  logic                      writes_done;
  logic [BANKS-1:0]          bank_full;
  logic [BANKS-1:0]          bank_write;
  logic [BANKS-1:0]          first_write;
  logic [WORD_W-1:0]         inject_pattern;
  logic [BANKS-1:0]          bank_corrected;

  // Count allocations. A checkpoint restore loads T of the checkpoint first
  // and steps over the registers of the kept slots in the next cycle, which
  // moves the bank heads as an allocation would.
  assign alloc_step = (alloc_fire ? alloc_registers : 4'd0) | restore_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count <= '0;
    end else if (alloc_restore) begin
      alloc_count <= alloc_restore_count;
    end else begin
      alloc_count <= alloc_count + ALLOC_W'(alloc_step);
    end
  end

  assign alloc_count_t = alloc_count;

  // Register the commit lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmt_valid_q <= '0;
    end else begin
      cmt_valid_q <= cmt_free_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmt_reg_q <= cmt_free_reg;
  end

  // Drop lanes below the pool and give the k-th accepted lane to bank F + k
  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int lane = 0; lane < SLOTS; lane++) begin
      lane_accept[lane] = inputs_enabled && cmt_valid_q[lane] && cmt_reg_q[lane*PREG_W +: PREG_W] >= PREG_W'(FIRST_POOL_REG);
      lane_bank[lane*3 +: 3] = free_position[2:0] + rank[2:0];
      rank = rank + 4'(lane_accept[lane]);
    end
    accepted = rank;
  end

  always_comb begin
    logic hit;
    bank_free_valid = '0;
    bank_free_reg = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int lane = 0; lane < SLOTS; lane++) begin
        hit = lane_accept[lane] && lane_bank[lane*3 +: 3] == 3'(bank);
        bank_free_valid[bank] = bank_free_valid[bank] || hit;
        bank_free_reg[bank*PREG_W +: PREG_W] |= hit ? cmt_reg_q[lane*PREG_W +: PREG_W] : '0;
      end
    end
  end

  // Count frees
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_position <= ALLOC_W'(POOL_REGS);
    end else begin
      free_position <= free_position + ALLOC_W'(accepted);
    end
  end

  assign free_count = {1'b0, free_position - alloc_count};

  // Write 31 words in every bank after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_word <= '0;
      writes_done <= 1'b0;
    end else if (!writes_done) begin
      init_word <= init_word + 5'd1;
      writes_done <= init_word == 5'(BANK_WORDS - 2);
    end
  end

  // Report ready once every head buffer holds its first two words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (writes_done && &bank_full) begin
      core_ready <= 1'b1;
    end
  end

  // Invert the armed bit in the lowest bank that writes a gather word
  assign first_write = bank_write & ~(bank_write - BANKS'(1));
  assign inject_done = inject_armed && |bank_write;

  always_comb begin
    inject_pattern = '0;
    for (int position = 0; position < WORD_W; position++) begin
      inject_pattern[position] = inject_bit == 6'(position);
    end
  end

  // Build the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [6:0] head_position;
    logic [6:0] restore_position;
    logic       advance;

    // Bank b's head is the first ring entry at or after T in that bank. It is
    // kept in its own register, stepped with T, so that the head select
    // toward stage F starts at a flop.
    assign restore_position = 7'((alloc_restore_count + ALLOC_W'(BANKS - 1 - bank)) >> 3);
    assign advance = {1'b0, 3'(bank) - alloc_count[2:0]} < alloc_step;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_position <= '0;
      end else if (alloc_restore) begin
        head_position <= restore_position;
      end else if (advance) begin
        head_position <= head_position + 7'd1;
      end
    end

    // Check the head against T
    assert property (@(posedge clk) disable iff (!rst_n) head_position == 7'((alloc_count + ALLOC_W'(BANKS - 1 - bank)) >> 3));

    rnm_free_bank #(
      .BANK (bank)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .init_write    (!writes_done),
      .init_word     (init_word),
      .reads_enabled (writes_done),
      .head_position (head_position),
      .advance       (advance),
      .head_register (bank_head_reg[bank*PREG_W +: PREG_W]),
      .head_ok       (bank_head_ok[bank]),
      .head_full     (bank_full[bank]),
      .restore_load  (alloc_restore),
      .restore_word  (restore_position[6:2]),
      .free_valid    (bank_free_valid[bank]),
      .free_register (bank_free_reg[bank*PREG_W +: PREG_W]),
      .gather_write  (bank_write[bank]),
      .inject_mask   ((inject_armed && first_write[bank]) ? inject_pattern : '0),
      .corrected     (bank_corrected[bank])
    );
  end

  // Count corrections
  always_comb begin
    ecc_corrected = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      ecc_corrected = ecc_corrected + 4'(bank_corrected[bank]);
    end
  end

  // Check the pool bound and that every register handed out is allocatable
  for (genvar index = 0; index < BANKS; index++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) alloc_fire && 4'(index) < alloc_registers |-> bank_head_ok[3'(alloc_count[2:0] + 3'(index))]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) ALLOC_W'(free_position - alloc_count - ALLOC_W'(restore_step)) <= ALLOC_W'(POOL_REGS));
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_fire && (alloc_restore || restore_step != 4'd0)));

endmodule
