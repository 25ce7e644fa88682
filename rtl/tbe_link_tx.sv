// ------------------------------------------------------------------
// tbe_link_tx.sv    credit counter and output register of a link
// ------------------------------------------------------------------

module tbe_link_tx #(
  parameter int LINK_CREDITS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // credit, registered at the port
  input  logic        credit,

  // write from the read-ahead buffer
  input  logic        send,
  input  logic        send_retire,
  input  logic [15:0] send_addr,
  input  logic [95:0] send_entry,
  input  logic [6:0]  send_opcode,

  output logic        credit_available,
  output logic        idle,
  output logic        acknowledged_retire,
  output logic        stray_credit_event,
  output logic [3:0]  outstanding_writes,

  // pipe port
  output logic        pipe_wr_valid,
  output logic        pipe_wr_retire,
  output logic [15:0] pipe_wr_addr,
  output logic [95:0] pipe_wr_entry,
  output logic [6:0]  pipe_wr_opcode
);

  localparam int CountBits = $clog2(LINK_CREDITS + 1);
  localparam int OrderBits = $clog2(LINK_CREDITS);

  typedef logic [OrderBits-1:0] order_t;

  function automatic order_t order_after(order_t index);
    if (index == order_t'(LINK_CREDITS - 1)) begin
      return '0;
    end
    return index + order_t'(1);
  endfunction

  // ---------------------------------------------------------------
  // Credit counter
  // ---------------------------------------------------------------

  logic [CountBits-1:0] outstanding;
  logic                 acknowledged;

  assign credit_available    = outstanding != CountBits'(LINK_CREDITS);
  assign idle                = outstanding == '0;
  assign acknowledged        = credit & ~idle;
  assign outstanding_writes  = 4'(outstanding);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding        <= '0;
      stray_credit_event <= 1'b0;
    end else begin
      outstanding        <= outstanding + CountBits'(send) - CountBits'(acknowledged);
      stray_credit_event <= credit & idle;
    end
  end

  // ---------------------------------------------------------------
  // Write order
  // ---------------------------------------------------------------

  // Credits come back in write order, so a ring of retire flags, one per
  // unacknowledged write, tells which acknowledgement frees a record.
  logic [LINK_CREDITS-1:0] retire_order;
  order_t                  order_push;
  order_t                  order_pop;

  assign acknowledged_retire = acknowledged & retire_order[order_pop];

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_order <= '0;
      order_push   <= '0;
      order_pop    <= '0;
    end else begin
      if (send) begin
        retire_order[order_push] <= send_retire;
        order_push               <= order_after(order_push);
      end
      if (acknowledged) begin
        order_pop <= order_after(order_pop);
      end
    end
  end

  // ---------------------------------------------------------------
  // Link output register
  // ---------------------------------------------------------------

  logic output_clk;

  tbe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_wr_valid <= 1'b0;
    end else begin
      pipe_wr_valid <= send;
    end
  end

  always_ff @(posedge output_clk) begin
    if (reset) begin
      pipe_wr_retire <= 1'b0;
      pipe_wr_addr   <= '0;
      pipe_wr_entry  <= '0;
      pipe_wr_opcode <= '0;
    end else begin
      pipe_wr_retire <= send_retire;
      pipe_wr_addr   <= send_addr;
      pipe_wr_entry  <= send_entry;
      pipe_wr_opcode <= send_opcode;
    end
  end

endmodule
