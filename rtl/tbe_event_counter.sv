// ------------------------------------------------------------------
// tbe_event_counter.sv    gated event counter, saturating or wrapping
// ------------------------------------------------------------------

module tbe_event_counter #(
  parameter int WIDTH    = 16,
  parameter bit SATURATE = 1'b1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic full;
  logic enable;
  logic counter_clk;

  assign full   = SATURATE & (&count);
  assign enable = reset | (increment & ~full);

  tbe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
