// Goatfish-RNM top-level testbench
module goatfish_rnm_tb;
  import goatfish_rnm_tb_pkg::*;
  import goatfish_rnm_bench_pkg::*;

  goatfish_rnm_if bus ();

  // Copy the inputs in a process of their own. The sign-off simulator never
  // re-evaluates logic whose only inputs are written through the virtual
  // interface (the AHB format check kept its start-up value), and a process
  // that waits on events is not merged into continuous logic.
  logic pin_dec_valid;
  logic [SLOTS-1:0] pin_dec_slot_valid;
  logic [5*SLOTS-1:0] pin_dec_op;
  logic [3*SLOTS-1:0] pin_dec_src_valid;
  logic [18*SLOTS-1:0] pin_dec_src;
  logic [SLOTS-1:0] pin_dec_dst_valid;
  logic [6*SLOTS-1:0] pin_dec_dst;
  logic [64*SLOTS-1:0] pin_dec_imm;
  logic [24*SLOTS-1:0] pin_dec_ctrl;
  logic pin_dsp_ready;
  logic [SLOTS-1:0] pin_cmt_free_valid;
  logic [10*SLOTS-1:0] pin_cmt_free_reg;
  logic pin_cmt_retire;
  logic pin_flush_valid;
  logic [7:0] pin_flush_group;
  logic [3:0] pin_flush_keep;
  logic pin_flush_ckpt_valid;
  logic [6:0] pin_flush_ckpt;
  logic pin_ahb_hsel;
  logic [11:0] pin_ahb_haddr;
  logic [1:0] pin_ahb_htrans;
  logic pin_ahb_hwrite;
  logic [2:0] pin_ahb_hsize;
  logic [31:0] pin_ahb_hwdata;
  logic pin_scan_en;
  logic [15:0] pin_scan_in;

  initial begin
    forever begin
      pin_dec_valid = bus.dec_valid;
      pin_dec_slot_valid = bus.dec_slot_valid;
      pin_dec_op = bus.dec_op;
      pin_dec_src_valid = bus.dec_src_valid;
      pin_dec_src = bus.dec_src;
      pin_dec_dst_valid = bus.dec_dst_valid;
      pin_dec_dst = bus.dec_dst;
      pin_dec_imm = bus.dec_imm;
      pin_dec_ctrl = bus.dec_ctrl;
      pin_dsp_ready = bus.dsp_ready;
      pin_cmt_free_valid = bus.cmt_free_valid;
      pin_cmt_free_reg = bus.cmt_free_reg;
      pin_cmt_retire = bus.cmt_retire;
      pin_flush_valid = bus.flush_valid;
      pin_flush_group = bus.flush_group;
      pin_flush_keep = bus.flush_keep;
      pin_flush_ckpt_valid = bus.flush_ckpt_valid;
      pin_flush_ckpt = bus.flush_ckpt;
      pin_ahb_hsel = bus.ahb_hsel;
      pin_ahb_haddr = bus.ahb_haddr;
      pin_ahb_htrans = bus.ahb_htrans;
      pin_ahb_hwrite = bus.ahb_hwrite;
      pin_ahb_hsize = bus.ahb_hsize;
      pin_ahb_hwdata = bus.ahb_hwdata;
      pin_scan_en = bus.scan_en;
      pin_scan_in = bus.scan_in;
      @(bus.dec_valid or bus.dec_slot_valid or bus.dec_op or bus.dec_src_valid or bus.dec_src or
        bus.dec_dst_valid or bus.dec_dst or bus.dec_imm or bus.dec_ctrl or bus.dsp_ready or
        bus.cmt_free_valid or bus.cmt_free_reg or bus.cmt_retire or bus.flush_valid or
        bus.flush_group or bus.flush_keep or bus.flush_ckpt_valid or bus.flush_ckpt or
        bus.ahb_hsel or bus.ahb_haddr or bus.ahb_htrans or bus.ahb_hwrite or bus.ahb_hsize or
        bus.ahb_hwdata or bus.scan_en or bus.scan_in);
    end
  end

  // single target on the bus, so ahb_hready is its own ahb_hreadyout
  goatfish_rnm dut (
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .fabric_clk(bus.fabric_clk),
    .fabric_rst_n(bus.fabric_rst_n),
    .dec_valid(pin_dec_valid),
    .dec_ready(bus.dec_ready),
    .dec_slot_valid(pin_dec_slot_valid),
    .dec_op(pin_dec_op),
    .dec_src_valid(pin_dec_src_valid),
    .dec_src(pin_dec_src),
    .dec_dst_valid(pin_dec_dst_valid),
    .dec_dst(pin_dec_dst),
    .dec_imm(pin_dec_imm),
    .dec_ctrl(pin_dec_ctrl),
    .dsp_valid(bus.dsp_valid),
    .dsp_ready(pin_dsp_ready),
    .dsp_slot_valid(bus.dsp_slot_valid),
    .dsp_src_tag(bus.dsp_src_tag),
    .dsp_dst_valid(bus.dsp_dst_valid),
    .dsp_dst_tag(bus.dsp_dst_tag),
    .dsp_old_tag(bus.dsp_old_tag),
    .dsp_old_free(bus.dsp_old_free),
    .dsp_folded(bus.dsp_folded),
    .dsp_imm(bus.dsp_imm),
    .dsp_ctrl(bus.dsp_ctrl),
    .dsp_group(bus.dsp_group),
    .dsp_ckpt_valid(bus.dsp_ckpt_valid),
    .dsp_ckpt(bus.dsp_ckpt),
    .dsp_const_valid(bus.dsp_const_valid),
    .dsp_const_reg(bus.dsp_const_reg),
    .dsp_const_value(bus.dsp_const_value),
    .cmt_free_valid(pin_cmt_free_valid),
    .cmt_free_reg(pin_cmt_free_reg),
    .cmt_retire(pin_cmt_retire),
    .flush_valid(pin_flush_valid),
    .flush_group(pin_flush_group),
    .flush_keep(pin_flush_keep),
    .flush_ckpt_valid(pin_flush_ckpt_valid),
    .flush_ckpt(pin_flush_ckpt),
    .ahb_hsel(pin_ahb_hsel),
    .ahb_haddr(pin_ahb_haddr),
    .ahb_htrans(pin_ahb_htrans),
    .ahb_hwrite(pin_ahb_hwrite),
    .ahb_hsize(pin_ahb_hsize),
    .ahb_hwdata(pin_ahb_hwdata),
    .ahb_hready(bus.ahb_hreadyout),
    .ahb_hreadyout(bus.ahb_hreadyout),
    .ahb_hrdata(bus.ahb_hrdata),
    .ahb_hresp(bus.ahb_hresp),
    .scan_en(pin_scan_en),
    .scan_in(pin_scan_in),
    .scan_out(bus.scan_out)
  );

  goatfish_rnm_bench bench = null;

  // clocks without a common period
  initial begin
    bench = new(bus);
    bench.configure();
    bus.core_clk = 1'b0;
    bus.fabric_clk = 1'b0;
    fork
      forever #(bench.core_half_ns) bus.core_clk = ~bus.core_clk;
      begin
        #(bench.fabric_phase_ns);
        forever #(bench.fabric_half_ns) bus.fabric_clk = ~bus.fabric_clk;
      end
    join_none
    bench.run();
  end

  always @(posedge bus.core_clk)
    if (bench != null)
      bench.core_edge();

  always @(posedge bus.fabric_clk)
    if (bench != null)
      bench.fabric_edge();

  // watchdog in simulated time
  initial begin
    #(200us);
    fail("watchdog: 200 us of simulated time");
  end

endmodule
