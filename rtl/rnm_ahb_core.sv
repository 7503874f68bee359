// AHB-Lite target, core half
module rnm_ahb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // bridge to the fabric half
  input  logic        bridge_request,
  input  logic        bridge_write,
  input  logic [11:2] bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge,
  output logic [31:0] bridge_read_data,
  output logic        bridge_error,
  output logic        bridge_ready,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic        request_sync;
  logic        capture;
  logic        decode_q;
  logic        access_q;
  logic        acknowledge_q;
  logic        ready_q;
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;
  logic        error_q;

  rnm_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_request),
    .sync_out (request_sync)
  );

  // Take one access per request. The register block decodes the address in
  // the cycle after capture, so the access itself is one cycle later.
  assign capture = request_sync & core_ready & !decode_q & !access_q & !acknowledge_q;

  // sequence the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_q <= 1'b0;
      access_q <= 1'b0;
      acknowledge_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      decode_q <= capture;
      access_q <= decode_q;
      ready_q <= core_ready;
      if (access_q) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // The held request fields are taken into core flops before use, so the
  // crossing paths end on plain flops and the decode stays in this domain.
  always_ff @(posedge clk) begin
    if (capture) begin
      write_q <= bridge_write;
      address_q <= bridge_address;
      write_data_q <= bridge_write_data;
    end
  end

  // The response flops have no reset, so a read that the core answered just
  // before a core reset still reaches the bus whole. The read data is not
  // gated by the error, because a read is refused only at an unused address,
  // where the registers return 0 already.
  always_ff @(posedge clk) begin
    if (access_q) begin
      read_data_q <= write_q ? 32'd0 : access_read_data;
      error_q <= access_error;
    end
  end

  assign access_valid = access_q;
  assign access_write = write_q;
  assign access_address = address_q;
  assign access_write_data = write_data_q;

  assign bridge_acknowledge = acknowledge_q;
  assign bridge_read_data = read_data_q;
  assign bridge_error = error_q;
  assign bridge_ready = ready_q;

endmodule
