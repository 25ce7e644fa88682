// ------------------------------------------------------------------
// tbe_status.sv    pipe-domain status, counters and error injection
// ------------------------------------------------------------------

module tbe_status (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  // register access from the ring crossing
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [7:0]      access_address,
  // Only INJECT is written here, and its reserved bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]     access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     access_read_data,
  output logic            access_error,
  // ingress and commit
  input  logic [7:0]      lane_full_error,
  input  logic            record_accepted_event,
  input  logic            commit_event,
  // lanes
  input  logic [7:0]      uncorrectable,
  input  logic [7:0]      corrected_event,
  input  logic [7:0]      stray_credit_event,
  input  logic [7:0]      stray_egress_event,
  input  logic [7:0]      active_version,
  input  logic [7:0]      marker_outstanding,
  input  logic [7:0]      inject_armed,
  input  logic [7:0][8:0] occupancy,
  input  logic [7:0][3:0] outstanding_writes,
  input  logic [7:0][4:0] epochs_in_use,
  // error injection
  output logic [7:0]      inject_arm,
  output logic [7:0]      inject_disarm,
  output logic            inject_double,
  output logic            inject_on_retire,
  output logic [6:0]      inject_bit_a,
  output logic [6:0]      inject_bit_b
);

  // ------------------------------------------------------------------
  // Register addresses
  // ------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ERROR     = 8'h03;
  localparam logic [7:0] ADDRESS_INJECT    = 8'h04;
  localparam logic [7:0] ADDRESS_VERSION   = 8'h05;
  localparam logic [7:0] ADDRESS_RECORDS   = 8'h06;
  localparam logic [7:0] ADDRESS_COMMITS   = 8'h07;
  localparam logic [4:0] BLOCK_CORRECTED   = 5'b00001;
  localparam logic [4:0] BLOCK_STRAY       = 5'b00010;
  localparam logic [4:0] BLOCK_LANE        = 5'b00011;

  // ------------------------------------------------------------------
  // Lane inputs
  // ------------------------------------------------------------------

  // The lane flags cross the lane field, so they are registered again at
  // this end before any logic.
  logic [7:0]      uncorrectable_q;
  logic [7:0]      corrected_q;
  logic [7:0]      stray_credit_q;
  logic [7:0]      stray_egress_q;
  logic [7:0]      inject_armed_q;
  logic [7:0][8:0] occupancy_q;
  logic [7:0][3:0] outstanding_q;
  logic            commit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      uncorrectable_q <= '0;
      corrected_q     <= '0;
      stray_credit_q  <= '0;
      stray_egress_q  <= '0;
      inject_armed_q  <= '0;
      occupancy_q     <= '0;
      outstanding_q   <= '0;
      commit_q        <= 1'b0;
    end else begin
      uncorrectable_q <= uncorrectable;
      corrected_q     <= corrected_event;
      stray_credit_q  <= stray_credit_event;
      stray_egress_q  <= stray_egress_event;
      inject_armed_q  <= inject_armed;
      occupancy_q     <= occupancy;
      outstanding_q   <= outstanding_writes;
      commit_q        <= commit_event;
    end
  end

  // ------------------------------------------------------------------
  // Version state
  // ------------------------------------------------------------------

  // The epoch count takes a second stage for its maximum over the lanes, so
  // the other version fields take one as well to stay in step with it.
  logic [7:0] version_first;
  logic [7:0] version_q;
  logic [7:0] outstanding_first;
  logic [7:0] outstanding_marker_q;
  logic [7:0][4:0] epochs_first;
  logic [4:0] epochs_maximum;
  logic [4:0] epochs_q;

  always_comb begin
    epochs_maximum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (epochs_first[lane] > epochs_maximum) begin
        epochs_maximum = epochs_first[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      version_first        <= '0;
      version_q            <= '0;
      outstanding_first    <= '0;
      outstanding_marker_q <= '0;
      epochs_first         <= '0;
      epochs_q             <= '0;
    end else begin
      version_first        <= active_version;
      version_q            <= version_first;
      outstanding_first    <= marker_outstanding;
      outstanding_marker_q <= outstanding_first;
      epochs_first         <= epochs_in_use;
      epochs_q             <= epochs_maximum;
    end
  end

  // ------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------

  logic [31:0]      records_count;
  logic [31:0]      commits_count;
  logic [7:0][15:0] corrected_count;
  logic [7:0][15:0] stray_credit_count;
  logic [7:0][15:0] stray_egress_count;

  tbe_event_counter #(
    .WIDTH    (32),
    .SATURATE (1'b0)
  ) u_records (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (record_accepted_event),
    .count     (records_count)
  );

  tbe_event_counter #(
    .WIDTH    (32),
    .SATURATE (1'b0)
  ) u_commits (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (commit_q),
    .count     (commits_count)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane

    tbe_event_counter u_corrected (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (corrected_q[lane]),
      .count     (corrected_count[lane])
    );

    tbe_event_counter u_stray_credit (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (stray_credit_q[lane]),
      .count     (stray_credit_count[lane])
    );

    tbe_event_counter u_stray_egress (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (stray_egress_q[lane]),
      .count     (stray_egress_count[lane])
    );

  end

  // ------------------------------------------------------------------
  // Injection register
  // ------------------------------------------------------------------

  logic       inject_write;
  logic       inject_enable;
  logic       inject_clk;
  logic [2:0] inject_lane;

  assign inject_write  = access_valid & access_write & (access_address == ADDRESS_INJECT);
  assign inject_enable = inject_write | reset;

  tbe_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_enable),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    if (reset) begin
      inject_lane      <= '0;
      inject_double    <= 1'b0;
      inject_on_retire <= 1'b0;
      inject_bit_a     <= '0;
      inject_bit_b     <= '0;
    end else begin
      inject_lane      <= access_write_data[2:0];
      inject_double    <= access_write_data[4];
      inject_on_retire <= access_write_data[5];
      inject_bit_a     <= access_write_data[14:8];
      inject_bit_b     <= access_write_data[22:16];
    end
  end

  // Arming one lane disarms every other, so that exactly one injection is
  // armed at a time.
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_arm    <= '0;
      inject_disarm <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        inject_arm[lane]    <= inject_write & access_write_data[3] & (access_write_data[2:0] == 3'(lane));
        inject_disarm[lane] <= inject_write & ~(access_write_data[3] & (access_write_data[2:0] == 3'(lane)));
      end
    end
  end

  // ------------------------------------------------------------------
  // Read snapshot
  // ------------------------------------------------------------------

  logic [31:0] read_value;
  logic        read_only;
  logic        mapped;
  logic [2:0]  index;
  logic [31:0] inject_value;

  assign index        = access_address[2:0];
  assign inject_value = {9'd0, inject_bit_b, 1'b0, inject_bit_a, 2'd0, inject_on_retire, inject_double,
                         inject_armed_q[inject_lane], inject_lane};

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    read_only  = 1'b1;
    case (access_address[7:3])
      BLOCK_CORRECTED: read_value = {16'd0, corrected_count[index]};
      BLOCK_STRAY:     read_value = {stray_egress_count[index], stray_credit_count[index]};
      BLOCK_LANE:      read_value = {12'd0, outstanding_q[index], 7'd0, occupancy_q[index]};
      default: begin
        case (access_address)
          ADDRESS_ERROR:   read_value = {15'd0, |uncorrectable_q, uncorrectable_q, lane_full_error};
          ADDRESS_INJECT: begin
            read_value = inject_value;
            read_only  = 1'b0;
          end
          ADDRESS_VERSION: read_value = {11'd0, epochs_q, outstanding_marker_q, version_q};
          ADDRESS_RECORDS: read_value = records_count;
          ADDRESS_COMMITS: read_value = commits_count;
          default:         mapped     = 1'b0;
        endcase
      end
    endcase
  end

  // The snapshot has no reset, so that a pipe reset never changes it while
  // the ring side may still be taking it.
  logic snapshot_clk;

  tbe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    access_read_data <= read_value;
    access_error     <= ~mapped | (access_write & read_only);
  end

endmodule
