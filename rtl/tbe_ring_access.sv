// ------------------------------------------------------------------
// tbe_ring_access.sv    pipe side of the ring register crossing
// ------------------------------------------------------------------

module tbe_ring_access (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  // ring-domain levels and held request
  input  logic        ring_request,
  input  logic        ring_reset_pending,
  input  logic        ring_reset_ack,
  input  logic        ring_write,
  input  logic [7:0]  ring_address,
  input  logic [31:0] ring_write_data,
  // pipe-domain levels
  output logic        pipe_ack,
  output logic        pipe_reset_pending,
  output logic        pipe_reset_seen,
  // access to the status registers
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data
);

  // ------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------

  logic request_sync;
  logic ring_reset_sync;
  logic reset_ack_sync;

  tbe_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .reset    (reset),
    .async_in ({ring_request, ring_reset_pending, ring_reset_ack}),
    .sync_out ({request_sync, ring_reset_sync, reset_ack_sync})
  );

  // ------------------------------------------------------------------
  // Pipe reset notice
  // ------------------------------------------------------------------

  // The flag outlives the reset until the ring side has answered it, so even
  // a reset shorter than one ring cycle is seen there. Until then the
  // request level here may still show an edge that the reset caused, and it
  // is ignored.
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_reset_pending <= 1'b1;
    end else if (reset_ack_sync) begin
      pipe_reset_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Ring reset notice
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_reset_seen <= 1'b0;
    end else begin
      pipe_reset_seen <= ring_reset_sync & ~access_valid & ~pipe_ack;
    end
  end

  // ------------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------------

  logic start;
  logic capture_clk;

  assign start = request_sync & ~pipe_reset_pending & ~access_valid & ~pipe_ack;

  tbe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write      <= ring_write;
    access_address    <= ring_address;
    access_write_data <= ring_write_data;
  end

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------

  // The status unit takes its snapshot at the end of the access cycle, and
  // the acknowledge rises one cycle later with the snapshot held.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      pipe_ack     <= 1'b0;
    end else begin
      access_valid <= start;
      if (access_valid) begin
        pipe_ack <= 1'b1;
      end else if (~request_sync) begin
        pipe_ack <= 1'b0;
      end
    end
  end

endmodule
