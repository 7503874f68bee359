// Map table entry
module rnm_map_entry
  import goatfish_rnm_pkg::*;
#(
  parameter int SLOTS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // write ports that name this entry
  input  logic [SLOTS-1:0]       port_hit,
  input  logic [SLOTS*TAG_W-1:0] port_tag,
  input  logic                   reverse,

  // restore load
  input  logic                   load,
  input  logic [TAG_W-1:0]       load_tag,

  output logic [TAG_W-1:0]       tag
);

  logic [SLOTS-1:0] winner;
  logic [TAG_W-1:0] port_value;
  logic [TAG_W-1:0] next_tag;
  logic             enable;
  logic             entry_clk;

  // pick the highest port, or the lowest in reverse order
  always_comb begin
    port_value = '0;
    for (int p = 0; p < SLOTS; p++) begin
      logic above;
      logic below;
      above = 1'b0;
      below = 1'b0;
      for (int q = 0; q < SLOTS; q++) begin
        if (q > p) begin
          above = above | port_hit[q];
        end
        if (q < p) begin
          below = below | port_hit[q];
        end
      end
      winner[p] = port_hit[p] & (reverse ? ~below : ~above);
      port_value = port_value | ({TAG_W{winner[p]}} & port_tag[p*TAG_W +: TAG_W]);
    end
  end

  // let a port override the restore load
  assign next_tag = |port_hit ? port_value : load_tag;

  // gate the entry clock
  assign enable = ~rst_n | (|port_hit) | load;

  rnm_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      tag <= TAG_ZERO;
    end else begin
      tag <= next_tag;
    end
  end

  // check the port priority
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(winner));

endmodule
