// AHB-Lite target, fabric half
module rnm_ahb_fabric (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // bridge to the core half
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [11:2] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error,
  input  logic        bridge_ready
);

  logic        ready_sync;
  logic        acknowledge_sync;

  logic        request_q;
  logic        pending_q;
  logic        error_first_q;
  logic        write_q;
  logic [11:2] address_q;
  logic [31:0] write_data_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  logic        address_phase;
  logic        bad_format;
  logic        start_error;
  logic        start_good;
  logic        start_request;
  logic        start_pending;
  logic        pending_error;
  logic        pending_raise;
  logic        pending_hold;
  logic        wait_abort;
  logic        wait_done;
  logic        wait_hold;
  logic        error_next;
  logic        request_next;
  logic        pending_next;

  // Keep the ready synchronizer out of the fabric reset, so that a transfer in
  // the first cycle after a fabric reset sees the core as it is and is not
  // refused while the core is ready.
  rnm_sync u_ready_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (bridge_ready),
    .sync_out (ready_sync)
  );

  // synchronize the acknowledge
  rnm_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // decode the address phase
  assign address_phase = rst_n & ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout_q;
  assign bad_format = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign start_error = address_phase & (bad_format | !ready_sync);
  assign start_good = address_phase & !bad_format & ready_sync;

  // A read requests at once when the last handshake has ended. A write waits
  // one cycle for its data.
  assign start_request = start_good & !ahb_hwrite & !acknowledge_sync;
  assign start_pending = start_good & !start_request;

  // raise the request
  assign pending_error = pending_q & !ready_sync;
  assign pending_raise = pending_q & ready_sync & !acknowledge_sync;
  assign pending_hold = pending_q & ready_sync & acknowledge_sync;

  // wait for the acknowledge
  assign wait_abort = request_q & !ready_sync;
  assign wait_done = request_q & ready_sync & acknowledge_sync;
  assign wait_hold = request_q & ready_sync & !acknowledge_sync;

  // choose the next state
  assign error_next = start_error | pending_error | wait_abort | (wait_done & bridge_error);
  assign request_next = start_request | pending_raise | wait_hold;
  assign pending_next = start_pending | pending_hold;

  // sequence the transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      pending_q <= 1'b0;
      error_first_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      request_q <= request_next;
      pending_q <= pending_next;
      error_first_q <= error_next;
      hreadyout_q <= !(error_next | request_next | pending_next);
      hresp_q <= error_next | error_first_q;
      hrdata_q <= wait_done ? bridge_read_data : '0;
    end
  end

  // The held address, write flag and data have no reset. A fabric reset then
  // leaves the core half either a steady request with steady data or none.
  always_ff @(posedge clk) begin
    if (address_phase) begin
      write_q <= ahb_hwrite;
      address_q <= ahb_haddr[11:2];
    end
  end

  // take the write data
  always_ff @(posedge clk) begin
    if (pending_raise & write_q) begin
      write_data_q <= ahb_hwdata;
    end
  end

  assign bridge_request = request_q;
  assign bridge_write = write_q;
  assign bridge_address = address_q;
  assign bridge_write_data = write_data_q;

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

endmodule
