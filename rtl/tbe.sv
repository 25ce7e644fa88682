// ------------------------------------------------------------------
// tbe.sv    table-update broadcast engine, top level
// ------------------------------------------------------------------

module tbe #(
  parameter int         OUTSTANDING_EPOCHS = 16,
  parameter int         LINK_CREDITS       = 8,
  parameter int         READ_AHEAD         = 8,
  parameter logic [7:0] RING_NODE_ID       = 8'h10
) (
  // clocks and resets
  input  logic         clk_pipe,
  input  logic         clk_ring,
  input  logic         rst_pipe_n,
  input  logic         rst_ring_n,
  // write ingress
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [95:0]  wr_entry,
  input  logic [15:0]  wr_addr,
  input  logic [7:0]   wr_mask,
  input  logic [6:0]   wr_opcode,
  input  logic         wr_eoe,
  // pipe 0
  output logic         pipe0_wr_valid,
  output logic         pipe0_wr_retire,
  output logic [15:0]  pipe0_wr_addr,
  output logic [95:0]  pipe0_wr_entry,
  output logic [6:0]   pipe0_wr_opcode,
  input  logic         pipe0_credit,
  output logic         pipe0_marker_valid,
  output logic         pipe0_marker_version,
  input  logic         pipe0_egress_valid,
  input  logic         pipe0_egress_version,
  // pipe 1
  output logic         pipe1_wr_valid,
  output logic         pipe1_wr_retire,
  output logic [15:0]  pipe1_wr_addr,
  output logic [95:0]  pipe1_wr_entry,
  output logic [6:0]   pipe1_wr_opcode,
  input  logic         pipe1_credit,
  output logic         pipe1_marker_valid,
  output logic         pipe1_marker_version,
  input  logic         pipe1_egress_valid,
  input  logic         pipe1_egress_version,
  // pipe 2
  output logic         pipe2_wr_valid,
  output logic         pipe2_wr_retire,
  output logic [15:0]  pipe2_wr_addr,
  output logic [95:0]  pipe2_wr_entry,
  output logic [6:0]   pipe2_wr_opcode,
  input  logic         pipe2_credit,
  output logic         pipe2_marker_valid,
  output logic         pipe2_marker_version,
  input  logic         pipe2_egress_valid,
  input  logic         pipe2_egress_version,
  // pipe 3
  output logic         pipe3_wr_valid,
  output logic         pipe3_wr_retire,
  output logic [15:0]  pipe3_wr_addr,
  output logic [95:0]  pipe3_wr_entry,
  output logic [6:0]   pipe3_wr_opcode,
  input  logic         pipe3_credit,
  output logic         pipe3_marker_valid,
  output logic         pipe3_marker_version,
  input  logic         pipe3_egress_valid,
  input  logic         pipe3_egress_version,
  // pipe 4
  output logic         pipe4_wr_valid,
  output logic         pipe4_wr_retire,
  output logic [15:0]  pipe4_wr_addr,
  output logic [95:0]  pipe4_wr_entry,
  output logic [6:0]   pipe4_wr_opcode,
  input  logic         pipe4_credit,
  output logic         pipe4_marker_valid,
  output logic         pipe4_marker_version,
  input  logic         pipe4_egress_valid,
  input  logic         pipe4_egress_version,
  // pipe 5
  output logic         pipe5_wr_valid,
  output logic         pipe5_wr_retire,
  output logic [15:0]  pipe5_wr_addr,
  output logic [95:0]  pipe5_wr_entry,
  output logic [6:0]   pipe5_wr_opcode,
  input  logic         pipe5_credit,
  output logic         pipe5_marker_valid,
  output logic         pipe5_marker_version,
  input  logic         pipe5_egress_valid,
  input  logic         pipe5_egress_version,
  // pipe 6
  output logic         pipe6_wr_valid,
  output logic         pipe6_wr_retire,
  output logic [15:0]  pipe6_wr_addr,
  output logic [95:0]  pipe6_wr_entry,
  output logic [6:0]   pipe6_wr_opcode,
  input  logic         pipe6_credit,
  output logic         pipe6_marker_valid,
  output logic         pipe6_marker_version,
  input  logic         pipe6_egress_valid,
  input  logic         pipe6_egress_version,
  // pipe 7
  output logic         pipe7_wr_valid,
  output logic         pipe7_wr_retire,
  output logic [15:0]  pipe7_wr_addr,
  output logic [95:0]  pipe7_wr_entry,
  output logic [6:0]   pipe7_wr_opcode,
  input  logic         pipe7_credit,
  output logic         pipe7_marker_valid,
  output logic         pipe7_marker_version,
  input  logic         pipe7_egress_valid,
  input  logic         pipe7_egress_version,
  // cell bus
  input  logic [511:0] bus_in_data,
  input  logic [31:0]  bus_in_ctrl,
  output logic [511:0] bus_out_data,
  output logic [31:0]  bus_out_ctrl,
  // configuration ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  // scan
  input  logic         scan_en,
  // The chains are stitched in the layout, which connects these ports.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------

  logic reset_pipe;
  logic reset_ring;

  tbe_reset_sync u_reset_pipe (
    .clk        (clk_pipe),
    .reset_in_n (rst_pipe_n),
    .reset      (reset_pipe)
  );

  tbe_reset_sync u_reset_ring (
    .clk        (clk_ring),
    .reset_in_n (rst_ring_n),
    .reset      (reset_ring)
  );

  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Write ingress
  // ------------------------------------------------------------------

  logic         record_valid;
  logic         record_open;
  logic         record_eoe;
  logic [7:0]   record_write;
  logic [127:0] record_word;
  logic [7:0]   lane_full;
  logic [7:0]   epoch_slot_free;
  logic [7:0]   open_epoch_full;
  logic [7:0]   lane_full_error;
  logic         record_accepted_event;

  tbe_ingress u_ingress (
    .clk                   (clk_pipe),
    .reset                 (reset_pipe),
    .scan_en               (scan_en),
    .wr_valid              (wr_valid),
    .wr_entry              (wr_entry),
    .wr_addr               (wr_addr),
    .wr_mask               (wr_mask),
    .wr_opcode             (wr_opcode),
    .wr_eoe                (wr_eoe),
    .wr_ready              (wr_ready),
    .lane_full             (lane_full),
    .epoch_slot_free       (epoch_slot_free),
    .open_epoch_full       (open_epoch_full),
    .record_valid          (record_valid),
    .record_open           (record_open),
    .record_eoe            (record_eoe),
    .record_write          (record_write),
    .record_word           (record_word),
    .lane_full_error       (lane_full_error),
    .record_accepted_event (record_accepted_event)
  );

  // ------------------------------------------------------------------
  // Staging lanes
  // ------------------------------------------------------------------

  logic [7:0]      shadow_done;
  logic [7:0]      marker_valid;
  logic [7:0]      marker_version;
  logic [7:0]      uncorrectable;
  logic [7:0]      corrected_event;
  logic [7:0]      stray_credit_event;
  logic [7:0]      stray_egress_event;
  logic [7:0]      active_version;
  logic [7:0]      marker_outstanding;
  logic [7:0]      inject_armed;
  logic [7:0][8:0] occupancy;
  logic [7:0][3:0] outstanding_writes;
  logic [7:0][4:0] epochs_in_use;
  logic [7:0]      inject_arm;
  logic [7:0]      inject_disarm;
  logic            inject_double;
  logic            inject_on_retire;
  logic [6:0]      inject_bit_a;
  logic [6:0]      inject_bit_b;

  tbe_lane #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS),
    .LINK_CREDITS       (LINK_CREDITS),
    .READ_AHEAD         (READ_AHEAD)
  ) u_lane0 (
    .clk                 (clk_pipe),
    .reset               (reset_pipe),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_open         (record_open),
    .record_eoe          (record_eoe),
    .record_write        (record_write[0]),
    .record_word         (record_word),
    .lane_full           (lane_full[0]),
    .epoch_slot_free     (epoch_slot_free[0]),
    .open_epoch_full     (open_epoch_full[0]),
    .shadow_done         (shadow_done[0]),
    .marker_valid        (marker_valid[0]),
    .marker_version      (marker_version[0]),
    .pipe_wr_valid       (pipe0_wr_valid),
    .pipe_wr_retire      (pipe0_wr_retire),
    .pipe_wr_addr        (pipe0_wr_addr),
    .pipe_wr_entry       (pipe0_wr_entry),
    .pipe_wr_opcode      (pipe0_wr_opcode),
    .pipe_credit         (pipe0_credit),
    .pipe_egress_valid   (pipe0_egress_valid),
    .pipe_egress_version (pipe0_egress_version),
    .inject_arm          (inject_arm[0]),
    .inject_disarm       (inject_disarm[0]),
    .inject_double       (inject_double),
    .inject_on_retire    (inject_on_retire),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_armed        (inject_armed[0]),
    .uncorrectable       (uncorrectable[0]),
    .corrected_event     (corrected_event[0]),
    .stray_credit_event  (stray_credit_event[0]),
    .stray_egress_event  (stray_egress_event[0]),
    .occupancy           (occupancy[0]),
    .outstanding_writes  (outstanding_writes[0]),
    .active_version      (active_version[0]),
    .marker_outstanding  (marker_outstanding[0]),
    .epochs_in_use       (epochs_in_use[0])
  );

  tbe_lane #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS),
    .LINK_CREDITS       (LINK_CREDITS),
    .READ_AHEAD         (READ_AHEAD)
  ) u_lane1 (
    .clk                 (clk_pipe),
    .reset               (reset_pipe),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_open         (record_open),
    .record_eoe          (record_eoe),
    .record_write        (record_write[1]),
    .record_word         (record_word),
    .lane_full           (lane_full[1]),
    .epoch_slot_free     (epoch_slot_free[1]),
    .open_epoch_full     (open_epoch_full[1]),
    .shadow_done         (shadow_done[1]),
    .marker_valid        (marker_valid[1]),
    .marker_version      (marker_version[1]),
    .pipe_wr_valid       (pipe1_wr_valid),
    .pipe_wr_retire      (pipe1_wr_retire),
    .pipe_wr_addr        (pipe1_wr_addr),
    .pipe_wr_entry       (pipe1_wr_entry),
    .pipe_wr_opcode      (pipe1_wr_opcode),
    .pipe_credit         (pipe1_credit),
    .pipe_egress_valid   (pipe1_egress_valid),
    .pipe_egress_version (pipe1_egress_version),
    .inject_arm          (inject_arm[1]),
    .inject_disarm       (inject_disarm[1]),
    .inject_double       (inject_double),
    .inject_on_retire    (inject_on_retire),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_armed        (inject_armed[1]),
    .uncorrectable       (uncorrectable[1]),
    .corrected_event     (corrected_event[1]),
    .stray_credit_event  (stray_credit_event[1]),
    .stray_egress_event  (stray_egress_event[1]),
    .occupancy           (occupancy[1]),
    .outstanding_writes  (outstanding_writes[1]),
    .active_version      (active_version[1]),
    .marker_outstanding  (marker_outstanding[1]),
    .epochs_in_use       (epochs_in_use[1])
  );

  tbe_lane #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS),
    .LINK_CREDITS       (LINK_CREDITS),
    .READ_AHEAD         (READ_AHEAD)
  ) u_lane2 (
    .clk                 (clk_pipe),
    .reset               (reset_pipe),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_open         (record_open),
    .record_eoe          (record_eoe),
    .record_write        (record_write[2]),
    .record_word         (record_word),
    .lane_full           (lane_full[2]),
    .epoch_slot_free     (epoch_slot_free[2]),
    .open_epoch_full     (open_epoch_full[2]),
    .shadow_done         (shadow_done[2]),
    .marker_valid        (marker_valid[2]),
    .marker_version      (marker_version[2]),
    .pipe_wr_valid       (pipe2_wr_valid),
    .pipe_wr_retire      (pipe2_wr_retire),
    .pipe_wr_addr        (pipe2_wr_addr),
    .pipe_wr_entry       (pipe2_wr_entry),
    .pipe_wr_opcode      (pipe2_wr_opcode),
    .pipe_credit         (pipe2_credit),
    .pipe_egress_valid   (pipe2_egress_valid),
    .pipe_egress_version (pipe2_egress_version),
    .inject_arm          (inject_arm[2]),
    .inject_disarm       (inject_disarm[2]),
    .inject_double       (inject_double),
    .inject_on_retire    (inject_on_retire),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_armed        (inject_armed[2]),
    .uncorrectable       (uncorrectable[2]),
    .corrected_event     (corrected_event[2]),
    .stray_credit_event  (stray_credit_event[2]),
    .stray_egress_event  (stray_egress_event[2]),
    .occupancy           (occupancy[2]),
    .outstanding_writes  (outstanding_writes[2]),
    .active_version      (active_version[2]),
    .marker_outstanding  (marker_outstanding[2]),
    .epochs_in_use       (epochs_in_use[2])
  );

  tbe_lane #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS),
    .LINK_CREDITS       (LINK_CREDITS),
    .READ_AHEAD         (READ_AHEAD)
  ) u_lane3 (
    .clk                 (clk_pipe),
    .reset               (reset_pipe),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_open         (record_open),
    .record_eoe          (record_eoe),
    .record_write        (record_write[3]),
    .record_word         (record_word),
    .lane_full           (lane_full[3]),
    .epoch_slot_free     (epoch_slot_free[3]),
    .open_epoch_full     (open_epoch_full[3]),
    .shadow_done         (shadow_done[3]),
    .marker_valid        (marker_valid[3]),
    .marker_version      (marker_version[3]),
    .pipe_wr_valid       (pipe3_wr_valid),
    .pipe_wr_retire      (pipe3_wr_retire),
    .pipe_wr_addr        (pipe3_wr_addr),
    .pipe_wr_entry       (pipe3_wr_entry),
    .pipe_wr_opcode      (pipe3_wr_opcode),
    .pipe_credit         (pipe3_credit),
    .pipe_egress_valid   (pipe3_egress_valid),
    .pipe_egress_version (pipe3_egress_version),
    .inject_arm          (inject_arm[3]),
    .inject_disarm       (inject_disarm[3]),
    .inject_double       (inject_double),
    .inject_on_retire    (inject_on_retire),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_armed        (inject_armed[3]),
    .uncorrectable       (uncorrectable[3]),
    .corrected_event     (corrected_event[3]),
    .stray_credit_event  (stray_credit_event[3]),
    .stray_egress_event  (stray_egress_event[3]),
    .occupancy           (occupancy[3]),
    .outstanding_writes  (outstanding_writes[3]),
    .active_version      (active_version[3]),
    .marker_outstanding  (marker_outstanding[3]),
    .epochs_in_use       (epochs_in_use[3])
  );

  tbe_lane #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS),
    .LINK_CREDITS       (LINK_CREDITS),
    .READ_AHEAD         (READ_AHEAD)
  ) u_lane4 (
    .clk                 (clk_pipe),
    .reset               (reset_pipe),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_open         (record_open),
    .record_eoe          (record_eoe),
    .record_write        (record_write[4]),
    .record_word         (record_word),
    .lane_full           (lane_full[4]),
    .epoch_slot_free     (epoch_slot_free[4]),
    .open_epoch_full     (open_epoch_full[4]),
    .shadow_done         (shadow_done[4]),
    .marker_valid        (marker_valid[4]),
    .marker_version      (marker_version[4]),
    .pipe_wr_valid       (pipe4_wr_valid),
    .pipe_wr_retire      (pipe4_wr_retire),
    .pipe_wr_addr        (pipe4_wr_addr),
    .pipe_wr_entry       (pipe4_wr_entry),
    .pipe_wr_opcode      (pipe4_wr_opcode),
    .pipe_credit         (pipe4_credit),
    .pipe_egress_valid   (pipe4_egress_valid),
    .pipe_egress_version (pipe4_egress_version),
    .inject_arm          (inject_arm[4]),
    .inject_disarm       (inject_disarm[4]),
    .inject_double       (inject_double),
    .inject_on_retire    (inject_on_retire),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_armed        (inject_armed[4]),
    .uncorrectable       (uncorrectable[4]),
    .corrected_event     (corrected_event[4]),
    .stray_credit_event  (stray_credit_event[4]),
    .stray_egress_event  (stray_egress_event[4]),
    .occupancy           (occupancy[4]),
    .outstanding_writes  (outstanding_writes[4]),
    .active_version      (active_version[4]),
    .marker_outstanding  (marker_outstanding[4]),
    .epochs_in_use       (epochs_in_use[4])
  );

  tbe_lane #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS),
    .LINK_CREDITS       (LINK_CREDITS),
    .READ_AHEAD         (READ_AHEAD)
  ) u_lane5 (
    .clk                 (clk_pipe),
    .reset               (reset_pipe),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_open         (record_open),
    .record_eoe          (record_eoe),
    .record_write        (record_write[5]),
    .record_word         (record_word),
    .lane_full           (lane_full[5]),
    .epoch_slot_free     (epoch_slot_free[5]),
    .open_epoch_full     (open_epoch_full[5]),
    .shadow_done         (shadow_done[5]),
    .marker_valid        (marker_valid[5]),
    .marker_version      (marker_version[5]),
    .pipe_wr_valid       (pipe5_wr_valid),
    .pipe_wr_retire      (pipe5_wr_retire),
    .pipe_wr_addr        (pipe5_wr_addr),
    .pipe_wr_entry       (pipe5_wr_entry),
    .pipe_wr_opcode      (pipe5_wr_opcode),
    .pipe_credit         (pipe5_credit),
    .pipe_egress_valid   (pipe5_egress_valid),
    .pipe_egress_version (pipe5_egress_version),
    .inject_arm          (inject_arm[5]),
    .inject_disarm       (inject_disarm[5]),
    .inject_double       (inject_double),
    .inject_on_retire    (inject_on_retire),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_armed        (inject_armed[5]),
    .uncorrectable       (uncorrectable[5]),
    .corrected_event     (corrected_event[5]),
    .stray_credit_event  (stray_credit_event[5]),
    .stray_egress_event  (stray_egress_event[5]),
    .occupancy           (occupancy[5]),
    .outstanding_writes  (outstanding_writes[5]),
    .active_version      (active_version[5]),
    .marker_outstanding  (marker_outstanding[5]),
    .epochs_in_use       (epochs_in_use[5])
  );

  tbe_lane #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS),
    .LINK_CREDITS       (LINK_CREDITS),
    .READ_AHEAD         (READ_AHEAD)
  ) u_lane6 (
    .clk                 (clk_pipe),
    .reset               (reset_pipe),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_open         (record_open),
    .record_eoe          (record_eoe),
    .record_write        (record_write[6]),
    .record_word         (record_word),
    .lane_full           (lane_full[6]),
    .epoch_slot_free     (epoch_slot_free[6]),
    .open_epoch_full     (open_epoch_full[6]),
    .shadow_done         (shadow_done[6]),
    .marker_valid        (marker_valid[6]),
    .marker_version      (marker_version[6]),
    .pipe_wr_valid       (pipe6_wr_valid),
    .pipe_wr_retire      (pipe6_wr_retire),
    .pipe_wr_addr        (pipe6_wr_addr),
    .pipe_wr_entry       (pipe6_wr_entry),
    .pipe_wr_opcode      (pipe6_wr_opcode),
    .pipe_credit         (pipe6_credit),
    .pipe_egress_valid   (pipe6_egress_valid),
    .pipe_egress_version (pipe6_egress_version),
    .inject_arm          (inject_arm[6]),
    .inject_disarm       (inject_disarm[6]),
    .inject_double       (inject_double),
    .inject_on_retire    (inject_on_retire),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_armed        (inject_armed[6]),
    .uncorrectable       (uncorrectable[6]),
    .corrected_event     (corrected_event[6]),
    .stray_credit_event  (stray_credit_event[6]),
    .stray_egress_event  (stray_egress_event[6]),
    .occupancy           (occupancy[6]),
    .outstanding_writes  (outstanding_writes[6]),
    .active_version      (active_version[6]),
    .marker_outstanding  (marker_outstanding[6]),
    .epochs_in_use       (epochs_in_use[6])
  );

  tbe_lane #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS),
    .LINK_CREDITS       (LINK_CREDITS),
    .READ_AHEAD         (READ_AHEAD)
  ) u_lane7 (
    .clk                 (clk_pipe),
    .reset               (reset_pipe),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_open         (record_open),
    .record_eoe          (record_eoe),
    .record_write        (record_write[7]),
    .record_word         (record_word),
    .lane_full           (lane_full[7]),
    .epoch_slot_free     (epoch_slot_free[7]),
    .open_epoch_full     (open_epoch_full[7]),
    .shadow_done         (shadow_done[7]),
    .marker_valid        (marker_valid[7]),
    .marker_version      (marker_version[7]),
    .pipe_wr_valid       (pipe7_wr_valid),
    .pipe_wr_retire      (pipe7_wr_retire),
    .pipe_wr_addr        (pipe7_wr_addr),
    .pipe_wr_entry       (pipe7_wr_entry),
    .pipe_wr_opcode      (pipe7_wr_opcode),
    .pipe_credit         (pipe7_credit),
    .pipe_egress_valid   (pipe7_egress_valid),
    .pipe_egress_version (pipe7_egress_version),
    .inject_arm          (inject_arm[7]),
    .inject_disarm       (inject_disarm[7]),
    .inject_double       (inject_double),
    .inject_on_retire    (inject_on_retire),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_armed        (inject_armed[7]),
    .uncorrectable       (uncorrectable[7]),
    .corrected_event     (corrected_event[7]),
    .stray_credit_event  (stray_credit_event[7]),
    .stray_egress_event  (stray_egress_event[7]),
    .occupancy           (occupancy[7]),
    .outstanding_writes  (outstanding_writes[7]),
    .active_version      (active_version[7]),
    .marker_outstanding  (marker_outstanding[7]),
    .epochs_in_use       (epochs_in_use[7])
  );

  // ------------------------------------------------------------------
  // Commit controller
  // ------------------------------------------------------------------

  // ERROR reads its commits-blocked bit as the OR of the lane bits that it
  // shows beside it, so the controller's own copy has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic commits_blocked;
  /* verilator lint_on UNUSEDSIGNAL */

  tbe_commit u_commit (
    .clk             (clk_pipe),
    .reset           (reset_pipe),
    .shadow_done     (shadow_done),
    .uncorrectable   (uncorrectable),
    .marker_valid    (marker_valid),
    .marker_version  (marker_version),
    .commits_blocked (commits_blocked)
  );

  assign pipe0_marker_valid   = marker_valid[0];
  assign pipe1_marker_valid   = marker_valid[1];
  assign pipe2_marker_valid   = marker_valid[2];
  assign pipe3_marker_valid   = marker_valid[3];
  assign pipe4_marker_valid   = marker_valid[4];
  assign pipe5_marker_valid   = marker_valid[5];
  assign pipe6_marker_valid   = marker_valid[6];
  assign pipe7_marker_valid   = marker_valid[7];

  assign pipe0_marker_version = marker_version[0];
  assign pipe1_marker_version = marker_version[1];
  assign pipe2_marker_version = marker_version[2];
  assign pipe3_marker_version = marker_version[3];
  assign pipe4_marker_version = marker_version[4];
  assign pipe5_marker_version = marker_version[5];
  assign pipe6_marker_version = marker_version[6];
  assign pipe7_marker_version = marker_version[7];

  // ------------------------------------------------------------------
  // Cell bus
  // ------------------------------------------------------------------

  tbe_bus_pipe u_bus (
    .clk          (clk_pipe),
    .bus_in_data  (bus_in_data),
    .bus_in_ctrl  (bus_in_ctrl),
    .bus_out_data (bus_out_data),
    .bus_out_ctrl (bus_out_ctrl)
  );

  // ------------------------------------------------------------------
  // Configuration ring
  // ------------------------------------------------------------------

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        access_error;

  tbe_ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring (
    .clk_ring          (clk_ring),
    .reset_ring        (reset_ring),
    .clk_pipe          (clk_pipe),
    .reset_pipe        (reset_pipe),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_error      (access_error)
  );

  // ------------------------------------------------------------------
  // Status registers
  // ------------------------------------------------------------------

  tbe_status u_status (
    .clk                   (clk_pipe),
    .reset                 (reset_pipe),
    .scan_en               (scan_en),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_read_data      (access_read_data),
    .access_error          (access_error),
    .lane_full_error       (lane_full_error),
    .record_accepted_event (record_accepted_event),
    .commit_event          (marker_valid[0]),
    .uncorrectable         (uncorrectable),
    .corrected_event       (corrected_event),
    .stray_credit_event    (stray_credit_event),
    .stray_egress_event    (stray_egress_event),
    .active_version        (active_version),
    .marker_outstanding    (marker_outstanding),
    .inject_armed          (inject_armed),
    .occupancy             (occupancy),
    .outstanding_writes    (outstanding_writes),
    .epochs_in_use         (epochs_in_use),
    .inject_arm            (inject_arm),
    .inject_disarm         (inject_disarm),
    .inject_double         (inject_double),
    .inject_on_retire      (inject_on_retire),
    .inject_bit_a          (inject_bit_a),
    .inject_bit_b          (inject_bit_b)
  );

endmodule
