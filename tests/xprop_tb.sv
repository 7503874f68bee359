// Reset X check testbench
`timescale 1ns/1ps
module xprop_tb;

  localparam int SLOTS = 7;
  localparam real CORE_PERIOD = 0.87;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 300;
  localparam int FABRIC_CYCLES = 100;

  logic                    core_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic                    fabric_clk = 1'b0;
  logic                    fabric_rst_n = 1'b0;

  logic                    dec_valid = 1'b0;
  wire                     dec_ready;
  logic [SLOTS-1:0]        dec_slot_valid = '0;
  logic [SLOTS*5-1:0]      dec_op = '0;
  logic [SLOTS*3-1:0]      dec_src_valid = '0;
  logic [SLOTS*18-1:0]     dec_src = '0;
  logic [SLOTS-1:0]        dec_dst_valid = '0;
  logic [SLOTS*6-1:0]      dec_dst = '0;
  logic [SLOTS*64-1:0]     dec_imm = '0;
  logic [SLOTS*24-1:0]     dec_ctrl = '0;

  wire                     dsp_valid;
  logic                    dsp_ready = 1'b1;
  wire  [SLOTS-1:0]        dsp_slot_valid;
  wire  [SLOTS*36-1:0]     dsp_src_tag;
  wire  [SLOTS-1:0]        dsp_dst_valid;
  wire  [SLOTS*12-1:0]     dsp_dst_tag;
  wire  [SLOTS*12-1:0]     dsp_old_tag;
  wire  [SLOTS-1:0]        dsp_old_free;
  wire  [SLOTS-1:0]        dsp_folded;
  wire  [SLOTS*64-1:0]     dsp_imm;
  wire  [SLOTS*24-1:0]     dsp_ctrl;
  wire  [7:0]              dsp_group;
  wire                     dsp_ckpt_valid;
  wire  [6:0]              dsp_ckpt;
  wire                     dsp_const_valid;
  wire  [9:0]              dsp_const_reg;
  wire  [63:0]             dsp_const_value;

  logic [SLOTS-1:0]        cmt_free_valid = '0;
  logic [SLOTS*10-1:0]     cmt_free_reg = '0;
  logic                    cmt_retire = 1'b0;

  logic                    flush_valid = 1'b0;
  logic [7:0]              flush_group = '0;
  logic [3:0]              flush_keep = '0;
  logic                    flush_ckpt_valid = 1'b0;
  logic [6:0]              flush_ckpt = '0;

  logic                    ahb_hsel = 1'b0;
  logic [11:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = '0;
  logic                    ahb_hwrite = 1'b0;
  logic [2:0]              ahb_hsize = 3'd2;
  logic [31:0]             ahb_hwdata = '0;
  logic                    ahb_hready = 1'b1;
  wire                     ahb_hreadyout;
  wire  [31:0]             ahb_hrdata;
  wire                     ahb_hresp;

  logic                    scan_en = 1'b0;
  logic [15:0]             scan_in = '0;
  wire  [15:0]             scan_out;

  goatfish_rnm dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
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
    .dsp_valid        (dsp_valid),
    .dsp_ready        (dsp_ready),
    .dsp_slot_valid   (dsp_slot_valid),
    .dsp_src_tag      (dsp_src_tag),
    .dsp_dst_valid    (dsp_dst_valid),
    .dsp_dst_tag      (dsp_dst_tag),
    .dsp_old_tag      (dsp_old_tag),
    .dsp_old_free     (dsp_old_free),
    .dsp_folded       (dsp_folded),
    .dsp_imm          (dsp_imm),
    .dsp_ctrl         (dsp_ctrl),
    .dsp_group        (dsp_group),
    .dsp_ckpt_valid   (dsp_ckpt_valid),
    .dsp_ckpt         (dsp_ckpt),
    .dsp_const_valid  (dsp_const_valid),
    .dsp_const_reg    (dsp_const_reg),
    .dsp_const_value  (dsp_const_value),
    .cmt_free_valid   (cmt_free_valid),
    .cmt_free_reg     (cmt_free_reg),
    .cmt_retire       (cmt_retire),
    .flush_valid      (flush_valid),
    .flush_group      (flush_group),
    .flush_keep       (flush_keep),
    .flush_ckpt_valid (flush_ckpt_valid),
    .flush_ckpt       (flush_ckpt),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  // control outputs, in the order of the report
  localparam int CORE_OUTPUTS = 6;
  localparam int FABRIC_OUTPUTS = 2;
  string core_names [CORE_OUTPUTS] = '{"dec_ready", "dsp_valid", "dsp_slot_valid", "dsp_dst_valid",
                                       "dsp_ckpt_valid", "dsp_const_valid"};
  string fabric_names [FABRIC_OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp"};
  int core_unknown [CORE_OUTPUTS];
  int fabric_unknown [FABRIC_OUTPUTS];
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  function automatic bit core_output_unknown(int index);
    case (index)
      0: return $isunknown(dec_ready);
      1: return $isunknown(dsp_valid);
      2: return $isunknown(dsp_slot_valid);
      3: return $isunknown(dsp_dst_valid);
      4: return $isunknown(dsp_ckpt_valid);
      5: return $isunknown(dsp_const_valid);
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit fabric_output_unknown(int index);
    return index == 0 ? $isunknown(ahb_hreadyout) : $isunknown(ahb_hresp);
  endfunction

  // Count the control outputs that are unknown before the first clock edge.
  initial begin
    int unknown;
    #(CORE_PERIOD / 4);
    unknown = 0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      unknown += core_output_unknown(index);
    end
    for (int index = 0; index < FABRIC_OUTPUTS; index++) begin
      unknown += fabric_output_unknown(index);
    end
    $display("XPROP START %0d of %0d control outputs unknown", unknown, CORE_OUTPUTS + FABRIC_OUTPUTS);
  end

  // Hold each reset for its minimum, release it on a falling edge, then check
  // from the second rising edge after the release, where the reset ends.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("XPROP RESET core_rst_n released at %0t", $realtime);
    repeat (2) @(posedge core_clk);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if (core_output_unknown(index)) begin
          core_unknown[index]++;
          if (core_unknown[index] == 1) begin
            $display("XPROP UNKNOWN %s first in core cycle %0d at %0t", core_names[index], cycle, $realtime);
          end
        end
      end
    end
    core_done = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    $display("XPROP RESET fabric_rst_n released at %0t", $realtime);
    repeat (2) @(posedge fabric_clk);
    for (int cycle = 0; cycle < FABRIC_CYCLES; cycle++) begin
      @(negedge fabric_clk);
      for (int index = 0; index < FABRIC_OUTPUTS; index++) begin
        if (fabric_output_unknown(index)) begin
          fabric_unknown[index]++;
          if (fabric_unknown[index] == 1) begin
            $display("XPROP UNKNOWN %s first in fabric cycle %0d at %0t", fabric_names[index], cycle, $realtime);
          end
        end
      end
    end
    fabric_done = 1'b1;
  end

  // Count the unknown bits of a data output, which only the report shows.
  function automatic int unknown_bits(logic [SLOTS*64-1:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  // summary
  initial begin
    int failed;
    wait (core_done && fabric_done);
    failed = 0;
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      $display("XPROP OUTPUT %s unknown in %0d of %0d core cycles", core_names[index], core_unknown[index],
               CORE_CYCLES);
      failed += core_unknown[index] != 0;
    end
    for (int index = 0; index < FABRIC_OUTPUTS; index++) begin
      $display("XPROP OUTPUT %s unknown in %0d of %0d fabric cycles", fabric_names[index], fabric_unknown[index],
               FABRIC_CYCLES);
      failed += fabric_unknown[index] != 0;
    end
    $display("XPROP DATA dsp_src_tag %0d of %0d bits unknown", unknown_bits(dsp_src_tag, SLOTS * 36), SLOTS * 36);
    $display("XPROP DATA dsp_dst_tag %0d of %0d bits unknown", unknown_bits(dsp_dst_tag, SLOTS * 12), SLOTS * 12);
    $display("XPROP DATA dsp_old_tag %0d of %0d bits unknown", unknown_bits(dsp_old_tag, SLOTS * 12), SLOTS * 12);
    $display("XPROP DATA dsp_old_free %0d of %0d bits unknown", unknown_bits(dsp_old_free, SLOTS), SLOTS);
    $display("XPROP DATA dsp_folded %0d of %0d bits unknown", unknown_bits(dsp_folded, SLOTS), SLOTS);
    $display("XPROP DATA dsp_imm %0d of %0d bits unknown", unknown_bits(dsp_imm, SLOTS * 64), SLOTS * 64);
    $display("XPROP DATA dsp_ctrl %0d of %0d bits unknown", unknown_bits(dsp_ctrl, SLOTS * 24), SLOTS * 24);
    $display("XPROP DATA dsp_group %0d of %0d bits unknown", unknown_bits(dsp_group, 8), 8);
    $display("XPROP DATA dsp_ckpt %0d of %0d bits unknown", unknown_bits(dsp_ckpt, 7), 7);
    $display("XPROP DATA dsp_const_reg %0d of %0d bits unknown", unknown_bits(dsp_const_reg, 10), 10);
    $display("XPROP DATA dsp_const_value %0d of %0d bits unknown", unknown_bits(dsp_const_value, 64), 64);
    $display("XPROP DATA ahb_hrdata %0d of %0d bits unknown", unknown_bits(ahb_hrdata, 32), 32);
    $display("XPROP DATA scan_out %0d of %0d bits unknown", unknown_bits(scan_out, 16), 16);
    if (failed == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
