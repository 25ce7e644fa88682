// ------------------------------------------------------------------
// tbe_reset_sync.sv    reset synchronizer, active-high output
// ------------------------------------------------------------------

module tbe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic release_stage;

  // Plain flip-flops, because the kit's scan flip-flops have no asynchronous
  // reset. The port must therefore stay low for at least three clock cycles.
  always_ff @(posedge clk) begin
    release_stage <= reset_in_n;
    reset         <= ~release_stage;
  end

endmodule
