// ------------------------------------------------------------------
// tbe_bus_pipe.sv    cell bus pass-through, two flop stages
// ------------------------------------------------------------------

module tbe_bus_pipe (
  input  logic         clk,
  input  logic [511:0] bus_in_data,
  input  logic [31:0]  bus_in_ctrl,
  output logic [511:0] bus_out_data,
  output logic [31:0]  bus_out_ctrl
);

  logic [511:0] stage_data;
  logic [31:0]  stage_ctrl;

  // West stage
  always_ff @(posedge clk) begin
    stage_data <= bus_in_data;
    stage_ctrl <= bus_in_ctrl;
  end

  // East stage
  always_ff @(posedge clk) begin
    bus_out_data <= stage_data;
    bus_out_ctrl <= stage_ctrl;
  end

endmodule
