// ------------------------------------------------------------------
// tbe_commit.sv    commit decision and epoch marker registers
// ------------------------------------------------------------------

module tbe_commit (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] shadow_done,
  input  logic [7:0] uncorrectable,
  output logic [7:0] marker_valid,
  output logic [7:0] marker_version,
  output logic       commits_blocked
);

  // The decision is one cycle from the lanes' flags to the markers. No
  // stage may be added, because the commit latency has one cycle of margin.
  logic commit;

  assign commit = &shadow_done & ~|uncorrectable & ~|marker_valid;

  // Each pipe's version register toggles with its own marker, so the eight
  // stay equal and every pipe sees the new version with its marker.
  always_ff @(posedge clk) begin
    if (reset) begin
      marker_valid    <= '0;
      marker_version  <= '0;
      commits_blocked <= 1'b0;
    end else begin
      marker_valid    <= {8{commit}};
      commits_blocked <= |uncorrectable;
      if (commit) begin
        marker_version <= ~marker_version;
      end
    end
  end

endmodule
