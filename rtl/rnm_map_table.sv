// Map table
module rnm_map_table
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // rename writes from register F
  input  logic [SLOTS-1:0]             rename_write,
  input  logic [SLOTS*ARCH_W-1:0]      rename_arch,
  input  logic [SLOTS*TAG_W-1:0]       rename_tag,

  // recovery
  input  logic                         restore_load,
  input  logic [ARCH_REGS*TAG_W-1:0]   restore_snapshot,
  input  logic [SLOTS-1:0]             restore_write,
  input  logic [SLOTS*ARCH_W-1:0]      restore_arch,
  input  logic [SLOTS*TAG_W-1:0]       restore_tag,
  input  logic                         restore_reverse,

  output logic [ARCH_REGS*TAG_W-1:0]   map_state
);

  logic [SLOTS*TAG_W-1:0]     port_tag;
  logic [ARCH_REGS*SLOTS-1:0] port_hit;
  logic                       reverse;

  // merge rename and restore ports
  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      port_tag[p*TAG_W +: TAG_W] = restore_write[p] ? restore_tag[p*TAG_W +: TAG_W] : rename_tag[p*TAG_W +: TAG_W];
    end
  end

  // decode the entry of each port
  always_comb begin
    for (int e = 0; e < ARCH_REGS; e++) begin
      for (int p = 0; p < SLOTS; p++) begin
        port_hit[e*SLOTS + p] = (rename_write[p] & (rename_arch[p*ARCH_W +: ARCH_W] == ARCH_W'(e)))
                              | (restore_write[p] & (restore_arch[p*ARCH_W +: ARCH_W] == ARCH_W'(e)));
      end
    end
  end

  // reverse the priority only for a walk
  assign reverse = restore_reverse & (|restore_write);

  // build the entries
  for (genvar e = 0; e < ARCH_REGS; e++) begin : g_entry
    rnm_map_entry #(
      .SLOTS (SLOTS)
    ) u_entry (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .port_hit (port_hit[e*SLOTS +: SLOTS]),
      .port_tag (port_tag),
      .reverse  (reverse),
      .load     (restore_load),
      .load_tag (restore_snapshot[e*TAG_W +: TAG_W]),
      .tag      (map_state[e*TAG_W +: TAG_W])
    );
  end

  // check that rename and recovery never write together
  assert property (@(posedge clk) disable iff (!rst_n) !((|rename_write) && ((|restore_write) || restore_load)));

endmodule
