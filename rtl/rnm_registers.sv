// AHB registers and constant table
module rnm_registers
  import goatfish_rnm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // register access from the core half of the bridge
  input  logic                             access_valid,
  input  logic                             access_write,
  input  logic [11:2]                      access_address,
  input  logic [31:0]                      access_write_data,
  output logic [31:0]                      access_read_data,
  output logic                             access_error,

  // idiom controls
  output logic [3:0]                       idiom_enable,
  output logic [CONST_ENTRIES-1:0]         const_valid,
  output logic [CONST_ENTRIES*IMM_W-1:0]   const_value,

  // register file write of a constant
  output logic                             dsp_const_valid,
  output logic [PREG_W-1:0]                dsp_const_reg,
  output logic [IMM_W-1:0]                 dsp_const_value,

  // rename pipeline
  input  logic                             rename_fire,
  input  logic [3:0]                       fold_zero_count,
  input  logic [3:0]                       fold_inline_count,
  input  logic [3:0]                       fold_const_count,
  input  logic [3:0]                       fold_addi_count,
  input  logic                             pipeline_empty,
  input  logic [ARCH_REGS*TAG_W-1:0]       map_state,

  // free list and recovery
  input  logic [10:0]                      free_count,
  input  logic [3:0]                       ecc_corrected,
  input  logic                             core_ready,
  input  logic                             groups_in_flight_zero,
  input  logic                             recovering,
  input  logic                             inject_done,
  output logic                             inject_armed,
  output logic [5:0]                       inject_bit
);

  localparam int FOLD_COUNTERS = 4;

  logic                                idle;
  logic                                is_status;
  logic                                is_idiom_enable;
  logic                                is_free_count;
  logic                                is_ecc_count;
  logic                                is_ecc_inject;
  logic [FOLD_COUNTERS-1:0]            is_fold;
  logic                                is_const_value;
  logic                                is_const_ctrl;
  logic [3:0]                          value_entry;
  logic                                value_high;
  logic [3:0]                          ctrl_entry;
  logic [CONST_ENTRIES-1:0]            value_select;
  logic [CONST_ENTRIES-1:0]            ctrl_select;
  logic [CONST_ENTRIES-1:0]            entry_held;
  logic                                referenced;
  logic                                value_locked;
  logic [31:0]                         read_data;
  logic                                error;
  logic                                write_strobe;
  logic                                set_valid;
  logic [CONST_ENTRIES-1:0]            value_write_low;
  logic [CONST_ENTRIES-1:0]            value_write_high;

  logic [3:0]                          idiom_enable_q;
  logic [31:0]                         ecc_count_q;
  logic                                inject_armed_q;
  logic [5:0]                          inject_bit_q;
  logic [FOLD_COUNTERS-1:0][3:0]       fold_count;
  logic [FOLD_COUNTERS-1:0][31:0]      fold_q;
  logic [CONST_ENTRIES-1:0][31:0]      value_low_q;
  logic [CONST_ENTRIES-1:0][31:0]      value_high_q;
  logic [CONST_ENTRIES-1:0]            const_valid_q;
  logic                                dsp_const_valid_q;
  logic [PREG_W-1:0]                   dsp_const_reg_q;
  logic [IMM_W-1:0]                    dsp_const_value_q;

  assign idle = pipeline_empty & groups_in_flight_zero & !recovering;

  // The address is held from the cycle before the access, so its decode is
  // registered and the access sees only flops.
  always_ff @(posedge clk) begin
    is_status <= access_address == ADDR_STATUS[11:2];
    is_idiom_enable <= access_address == ADDR_IDIOM_EN[11:2];
    is_free_count <= access_address == ADDR_FREE_COUNT[11:2];
    is_ecc_count <= access_address == ADDR_ECC_COUNT[11:2];
    is_ecc_inject <= access_address == ADDR_ECC_INJECT[11:2];
    is_fold[0] <= access_address == ADDR_FOLD_ZERO[11:2];
    is_fold[1] <= access_address == ADDR_FOLD_INLINE[11:2];
    is_fold[2] <= access_address == ADDR_FOLD_CONST[11:2];
    is_fold[3] <= access_address == ADDR_FOLD_ADDI[11:2];
    is_const_value <= access_address[11:7] == ADDR_CONST_VALUE[11:7];
    is_const_ctrl <= access_address[11:6] == ADDR_CONST_CTRL[11:6];
    for (int entry = 0; entry < CONST_ENTRIES; entry++) begin
      value_select[entry] <= access_address[6:3] == 4'(entry);
      ctrl_select[entry] <= access_address[5:2] == 4'(entry);
    end
  end

  assign value_entry = access_address[6:3];
  assign value_high = access_address[2];
  assign ctrl_entry = access_address[5:2];

  // find the constant registers that the map holds
  always_comb begin
    entry_held = '0;
    for (int arch = 0; arch < ARCH_REGS; arch++) begin
      for (int entry = 0; entry < CONST_ENTRIES; entry++) begin
        entry_held[entry] = entry_held[entry] | ((map_state[TAG_W*arch+1 +: PREG_W] == PREG_W'(entry + 1))
                                                 & !map_state[TAG_W*arch+TAG_W-1]);
      end
    end
  end

  assign referenced = |(entry_held & value_select);
  assign value_locked = |(const_valid_q & value_select) | !idle | referenced;

  // select read data and error
  always_comb begin
    read_data = '0;
    error = 1'b0;
    if (is_status) begin
      read_data = {30'd0, idle, core_ready};
      error = access_write;
    end else if (is_idiom_enable) begin
      read_data = {28'd0, idiom_enable_q};
    end else if (is_free_count) begin
      read_data = {21'd0, free_count};
      error = access_write;
    end else if (is_ecc_count) begin
      read_data = ecc_count_q;
    end else if (is_ecc_inject) begin
      read_data = {23'd0, inject_armed_q, 2'd0, inject_bit_q};
    end else if (is_fold[0]) begin
      read_data = fold_q[0];
    end else if (is_fold[1]) begin
      read_data = fold_q[1];
    end else if (is_fold[2]) begin
      read_data = fold_q[2];
    end else if (is_fold[3]) begin
      read_data = fold_q[3];
    end else if (is_const_value) begin
      read_data = value_high ? value_high_q[value_entry] : value_low_q[value_entry];
      error = access_write & value_locked;
    end else if (is_const_ctrl) begin
      read_data = {31'd0, const_valid_q[ctrl_entry]};
    end else begin
      error = 1'b1;
    end
  end

  assign access_read_data = read_data;
  assign access_error = error;
  // Writable registers other than the constant values never answer ERROR,
  // and the address decode is one-hot, so their strobe leaves out the error
  // select and with it the map table's compare for the constant lock.
  assign write_strobe = access_valid & access_write;

  // hold the idiom enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idiom_enable_q <= 4'hF;
    end else if (write_strobe & is_idiom_enable) begin
      idiom_enable_q <= access_write_data[3:0];
    end
  end

  // count corrected errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_count_q <= '0;
    end else if (write_strobe & is_ecc_count) begin
      ecc_count_q <= '0;
    end else begin
      ecc_count_q <= ecc_count_q + {28'd0, ecc_corrected};
    end
  end

  // arm and clear the injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
      inject_bit_q <= '0;
    end else if (write_strobe & is_ecc_inject) begin
      inject_armed_q <= access_write_data[8];
      inject_bit_q <= access_write_data[5:0];
    end else if (inject_done) begin
      inject_armed_q <= 1'b0;
    end
  end

  // count folded slots
  assign fold_count[0] = fold_zero_count;
  assign fold_count[1] = fold_inline_count;
  assign fold_count[2] = fold_const_count;
  assign fold_count[3] = fold_addi_count;

  for (genvar counter = 0; counter < FOLD_COUNTERS; counter++) begin : g_fold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fold_q[counter] <= '0;
      end else if (write_strobe & is_fold[counter]) begin
        fold_q[counter] <= '0;
      end else if (rename_fire) begin
        fold_q[counter] <= fold_q[counter] + {28'd0, fold_count[counter]};
      end
    end
  end

  // store the constant table
  //
  // Each entry's write enable tests only its own lock, so the map table's
  // compare reaches the 32 flops of one half through one gate and not through
  // the error select and the shared strobe. The value select is one-hot, so
  // this is the write strobe of the decode above.
  for (genvar entry = 0; entry < CONST_ENTRIES; entry++) begin : g_const
    assign value_write_low[entry] = access_valid & access_write & is_const_value & value_select[entry] & !value_high
                                  & idle & !const_valid_q[entry] & !entry_held[entry];
    assign value_write_high[entry] = access_valid & access_write & is_const_value & value_select[entry] & value_high
                                   & idle & !const_valid_q[entry] & !entry_held[entry];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value_low_q[entry] <= '0;
      end else if (value_write_low[entry]) begin
        value_low_q[entry] <= access_write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        value_high_q[entry] <= '0;
      end else if (value_write_high[entry]) begin
        value_high_q[entry] <= access_write_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        const_valid_q[entry] <= 1'b0;
      end else if (write_strobe & is_const_ctrl & ctrl_select[entry]) begin
        const_valid_q[entry] <= access_write_data[0];
      end
    end

    assign const_value[IMM_W*entry +: IMM_W] = {value_high_q[entry], value_low_q[entry]};
  end

  // Send a new constant to the register file. A CONST_CTRL write never gets
  // an error, so the error select is left out of this path.
  assign set_valid = access_valid & access_write & is_const_ctrl & access_write_data[0] & !(|(const_valid_q & ctrl_select));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_const_valid_q <= 1'b0;
      dsp_const_reg_q <= '0;
      dsp_const_value_q <= '0;
    end else begin
      dsp_const_valid_q <= set_valid;
      dsp_const_reg_q <= set_valid ? {6'd0, ctrl_entry} + 10'd1 : '0;
      dsp_const_value_q <= set_valid ? {value_high_q[ctrl_entry], value_low_q[ctrl_entry]} : '0;
    end
  end

  // check the decodes that the write enables rely on
  assert property (@(posedge clk) disable iff (!rst_n) access_valid |-> $onehot(value_select));
  assert property (@(posedge clk) disable iff (!rst_n)
                   access_valid |-> $onehot0({is_status, is_idiom_enable, is_free_count, is_ecc_count, is_ecc_inject,
                                              is_fold, is_const_value, is_const_ctrl}));

  assign idiom_enable = idiom_enable_q;
  assign const_valid = const_valid_q;
  assign dsp_const_valid = dsp_const_valid_q;
  assign dsp_const_reg = dsp_const_reg_q;
  assign dsp_const_value = dsp_const_value_q;
  assign inject_armed = inject_armed_q;
  assign inject_bit = inject_bit_q;

endmodule
