// Free-list bank
module rnm_free_bank
  import goatfish_rnm_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  // initialization
  input  logic                init_write,
  input  logic [4:0]          init_word,
  input  logic                reads_enabled,

  // head at the allocation count
  input  logic [6:0]          head_position,
  input  logic                advance,
  output logic [PREG_W-1:0]   head_register,
  output logic                head_ok,
  output logic                head_full,

  // head re-read after a restore of the allocation count
  input  logic                restore_load,
  input  logic [4:0]          restore_word,

  // frees routed to this bank
  input  logic                free_valid,
  input  logic [PREG_W-1:0]   free_register,
  output logic                gather_write,
  input  logic [WORD_W-1:0]   inject_mask,

  // code check
  output logic                corrected
);

  localparam int DATA_W = REGS_PER_WORD * PREG_W;
  localparam int POSITIONS = 128;

  // Reset state: 31 words are written by initialization, and the last
  // registers of the bank wait in the gather buffer (one in bank 7).
  localparam int WRITTEN_ENTRIES = (BANK_WORDS - 1) * REGS_PER_WORD * BANKS;
  localparam int PRELOAD_FIRST = FIRST_POOL_REG + WRITTEN_ENTRIES + BANK;
  localparam int PRELOAD_SECOND = (PRELOAD_FIRST + BANKS) % 1024;
  localparam logic [6:0] TAIL_RESET = 7'((POOL_REGS + BANKS - 1 - BANK) / BANKS);

  logic                free_valid_q;
  logic [PREG_W-1:0]   free_register_q;
  logic [6:0]          tail_position;
  logic [PREG_W-1:0]   gather [0:2];
  logic [DATA_W-1:0]   init_data;
  logic [DATA_W-1:0]   write_plain;
  logic [CODE_W-1:0]   write_check;
  logic [CODE_W-1:0]   init_check;
  logic [CODE_W-1:0]   gather_check;
  logic                write_enable;
  logic [4:0]          write_address;
  logic                written_last;

  logic [4:0]          head_word;
  logic [1:0]          head_slot;
  logic                head_parity;
  logic [4:0]          tail_word;
  logic [1:0]          tail_slot;
  logic                ahead_one;
  logic                ahead_two;
  logic                ahead_three;
  logic                head_pending;
  logic                next_pending;
  logic                want_head;
  logic                want_next;
  logic                read_enable;
  logic [4:0]          read_address;
  logic                read_pending;
  logic [4:0]          read_word;
  logic                read_offset;
  logic                read_in_window;
  logic                written_at_issue;
  logic                capture;
  logic [WORD_W-1:0]   read_code;
  logic [DATA_W-1:0]   read_plain;
  logic                read_corrected;
  logic [DATA_W-1:0]   buffer [0:1];
  logic [1:0]          buffer_valid;

  // Register the routed free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_register_q <= free_register;
  end

  // Gather frees into a word at the tail
  assign tail_word = tail_position[6:2];
  assign tail_slot = tail_position[1:0];
  assign gather_write = free_valid_q && tail_slot == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_position <= TAIL_RESET;
    end else if (free_valid_q) begin
      tail_position <= tail_position + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather[0] <= PREG_W'(PRELOAD_FIRST);
      gather[1] <= PREG_W'(PRELOAD_SECOND);
    end else if (free_valid_q && tail_slot != 2'd3) begin
      gather[tail_slot] <= free_register_q;
    end
  end

  // Number the registers of an initialization word
  always_comb begin
    for (int slot = 0; slot < REGS_PER_WORD; slot++) begin
      init_data[slot*PREG_W +: PREG_W] = PREG_W'({init_word, 5'd0}) + PREG_W'(FIRST_POOL_REG + BANKS * slot + BANK);
    end
  end

  // Write an initialization word or a full gather word
  assign write_plain = init_write ? init_data : {free_register_q, gather[2], gather[1], gather[0]};
  assign write_enable = init_write || gather_write;
  assign write_address = init_write ? init_word : tail_word;

  // Encode both words and select the code last, so that the select of the
  // initialization words, which reaches every bank, does not start the
  // parity trees.
  rnm_ecc_encode u_encode_init (
    .data       (init_data),
    .check_bits (init_check)
  );

  rnm_ecc_encode u_encode (
    .data       ({free_register_q, gather[2], gather[1], gather[0]}),
    .check_bits (gather_check)
  );

  assign write_check = init_write ? init_check : gather_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_last <= 1'b0;
    end else begin
      written_last <= gather_write;
    end
  end

  // Find the written words ahead of the head. The tail word is the one being
  // gathered, and it holds the head word only when the tail slot is not behind
  // the head slot (else the tail is a full lap of 32 words ahead).
  assign head_word = head_position[6:2];
  assign head_slot = head_position[1:0];
  assign head_parity = head_word[0];
  assign ahead_one = !(tail_word == head_word && tail_slot >= head_slot);
  assign ahead_two = ahead_one && tail_word != head_word + 5'd1;
  assign ahead_three = ahead_two && tail_word != head_word + 5'd2;

  // Prefetch the head word, then the next one
  assign head_pending = read_pending && read_word == head_word;
  assign next_pending = read_pending && read_word == head_word + 5'd1;
  assign want_head = !buffer_valid[head_parity] && !head_pending && ahead_one;
  assign want_next = !buffer_valid[!head_parity] && !next_pending && ahead_two;
  assign read_enable = restore_load || (reads_enabled && (want_head || want_next));
  assign read_address = restore_load ? restore_word : (want_head ? head_word : head_word + 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_word <= read_address;
    end
  end

  rnm_sram_2p_32x46 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_code),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({write_check, write_plain} ^ inject_mask)
  );

  // Keep the word only if it is the head word or the next one, and if it had
  // been written before the read. A restore read is issued before its address
  // is checked, and a word written at the edge of the read returns its old
  // contents, which moves the bound by one word.
  assign read_offset = read_word != head_word;
  assign read_in_window = !read_offset || read_word == head_word + 5'd1;

  always_comb begin
    case ({read_offset, written_last})
      2'b00:   written_at_issue = ahead_one;
      2'b11:   written_at_issue = ahead_three;
      default: written_at_issue = ahead_two;
    endcase
  end

  assign capture = read_pending && read_in_window && written_at_issue && !restore_load;

  rnm_ecc_decode u_decode (
    .code_word (read_code),
    .data      (read_plain),
    .corrected (read_corrected)
  );

  // Fill the head buffer, and free a word when the head leaves it. The step
  // of a restore can leave the word that arrives in the same cycle, so the
  // head leaving a word wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else if (restore_load) begin
      buffer_valid <= 2'b00;
    end else begin
      if (capture) begin
        buffer_valid[read_word[0]] <= 1'b1;
      end
      if (advance && head_slot == 2'd3) begin
        buffer_valid[head_parity] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      buffer[read_word[0]] <= read_plain;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= 1'b0;
    end else begin
      corrected <= capture && read_corrected;
    end
  end

  // Drive the head
  assign head_register = buffer[head_parity][head_slot*PREG_W +: PREG_W];
  assign head_ok = buffer_valid[head_parity];
  assign head_full = &buffer_valid;

  // Check the bank bound and the head against the written words. In the
  // cycle after a checkpoint restore the head lies up to one entry behind
  // its place, until the kept slots are stepped over.
  assert property (@(posedge clk) disable iff (!rst_n) !$past(restore_load) |-> 7'(tail_position - head_position) <= 7'(POSITIONS - 2));
  assert property (@(posedge clk) disable iff (!rst_n) head_ok |-> ahead_one);

endmodule
