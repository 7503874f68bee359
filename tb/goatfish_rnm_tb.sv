// Goatfish-RNM top-level testbench
module goatfish_rnm_tb;
  import goatfish_rnm_tb_pkg::*;
  import goatfish_rnm_bench_pkg::*;

  goatfish_rnm_if bus ();

  // single target on the bus, so ahb_hready is its own ahb_hreadyout
  goatfish_rnm dut (
    .core_clk(bus.core_clk),
    .core_rst_n(bus.core_rst_n),
    .fabric_clk(bus.fabric_clk),
    .fabric_rst_n(bus.fabric_rst_n),
    .dec_valid(bus.dec_valid),
    .dec_ready(bus.dec_ready),
    .dec_slot_valid(bus.dec_slot_valid),
    .dec_op(bus.dec_op),
    .dec_src_valid(bus.dec_src_valid),
    .dec_src(bus.dec_src),
    .dec_dst_valid(bus.dec_dst_valid),
    .dec_dst(bus.dec_dst),
    .dec_imm(bus.dec_imm),
    .dec_ctrl(bus.dec_ctrl),
    .dsp_valid(bus.dsp_valid),
    .dsp_ready(bus.dsp_ready),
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
    .cmt_free_valid(bus.cmt_free_valid),
    .cmt_free_reg(bus.cmt_free_reg),
    .cmt_retire(bus.cmt_retire),
    .flush_valid(bus.flush_valid),
    .flush_group(bus.flush_group),
    .flush_keep(bus.flush_keep),
    .flush_ckpt_valid(bus.flush_ckpt_valid),
    .flush_ckpt(bus.flush_ckpt),
    .ahb_hsel(bus.ahb_hsel),
    .ahb_haddr(bus.ahb_haddr),
    .ahb_htrans(bus.ahb_htrans),
    .ahb_hwrite(bus.ahb_hwrite),
    .ahb_hsize(bus.ahb_hsize),
    .ahb_hwdata(bus.ahb_hwdata),
    .ahb_hready(bus.ahb_hreadyout),
    .ahb_hreadyout(bus.ahb_hreadyout),
    .ahb_hrdata(bus.ahb_hrdata),
    .ahb_hresp(bus.ahb_hresp),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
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
