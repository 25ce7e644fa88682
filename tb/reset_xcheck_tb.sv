// ------------------------------------------------------------------
// reset_xcheck_tb.sv    four-state check of outputs and registers after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int  PIPES          = 8;
  localparam int  RING_CHAIN     = 15;
  localparam int  RESET_CYCLES   = 3;
  localparam int  IDLE_CYCLES    = 300;
  localparam int  REPORT_LIMIT   = 200;
  localparam real PIPE_PERIOD    = 0.941;
  localparam real RING_PERIOD    = 4.0;

  // ================================================================
  // Clocks
  // ================================================================

  logic clk_pipe;
  logic clk_ring;

  initial begin
    clk_pipe = 1'b0;
    forever begin
      #0.471 clk_pipe = 1'b1;
      #0.470 clk_pipe = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #0.317;
    forever begin
      #(RING_PERIOD / 2.0) clk_ring = 1'b1;
      #(RING_PERIOD / 2.0) clk_ring = 1'b0;
    end
  end

  // ================================================================
  // Engine
  // ================================================================

  // Idle controls are driven low. Data that a valid qualifies stays
  // unknown, and so does scan_in, which functional mode never reads.
  logic         rst_pipe_n;
  logic         rst_ring_n;
  logic         wr_ready;
  logic         pipe_wr_valid       [PIPES];
  logic         pipe_wr_retire      [PIPES];
  logic [15:0]  pipe_wr_addr        [PIPES];
  logic [95:0]  pipe_wr_entry       [PIPES];
  logic [6:0]   pipe_wr_opcode      [PIPES];
  logic         pipe_credit         [PIPES];
  logic         pipe_marker_valid   [PIPES];
  logic         pipe_marker_version [PIPES];
  logic         pipe_egress_valid   [PIPES];
  logic         pipe_egress_version [PIPES];
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  initial begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_credit[pipe]         = 1'b0;
      pipe_egress_valid[pipe]   = 1'b0;
      pipe_egress_version[pipe] = 1'bx;
    end
  end

  tbe dut (
    .clk_pipe             (clk_pipe),
    .clk_ring             (clk_ring),
    .rst_pipe_n           (rst_pipe_n),
    .rst_ring_n           (rst_ring_n),
    .wr_valid             (1'b0),
    .wr_ready             (wr_ready),
    .wr_entry             ({96{1'bx}}),
    .wr_addr              ({16{1'bx}}),
    .wr_mask              ({8{1'bx}}),
    .wr_opcode            ({7{1'bx}}),
    .wr_eoe               (1'bx),
    .pipe0_wr_valid       (pipe_wr_valid[0]),
    .pipe0_wr_retire      (pipe_wr_retire[0]),
    .pipe0_wr_addr        (pipe_wr_addr[0]),
    .pipe0_wr_entry       (pipe_wr_entry[0]),
    .pipe0_wr_opcode      (pipe_wr_opcode[0]),
    .pipe0_credit         (pipe_credit[0]),
    .pipe0_marker_valid   (pipe_marker_valid[0]),
    .pipe0_marker_version (pipe_marker_version[0]),
    .pipe0_egress_valid   (pipe_egress_valid[0]),
    .pipe0_egress_version (pipe_egress_version[0]),
    .pipe1_wr_valid       (pipe_wr_valid[1]),
    .pipe1_wr_retire      (pipe_wr_retire[1]),
    .pipe1_wr_addr        (pipe_wr_addr[1]),
    .pipe1_wr_entry       (pipe_wr_entry[1]),
    .pipe1_wr_opcode      (pipe_wr_opcode[1]),
    .pipe1_credit         (pipe_credit[1]),
    .pipe1_marker_valid   (pipe_marker_valid[1]),
    .pipe1_marker_version (pipe_marker_version[1]),
    .pipe1_egress_valid   (pipe_egress_valid[1]),
    .pipe1_egress_version (pipe_egress_version[1]),
    .pipe2_wr_valid       (pipe_wr_valid[2]),
    .pipe2_wr_retire      (pipe_wr_retire[2]),
    .pipe2_wr_addr        (pipe_wr_addr[2]),
    .pipe2_wr_entry       (pipe_wr_entry[2]),
    .pipe2_wr_opcode      (pipe_wr_opcode[2]),
    .pipe2_credit         (pipe_credit[2]),
    .pipe2_marker_valid   (pipe_marker_valid[2]),
    .pipe2_marker_version (pipe_marker_version[2]),
    .pipe2_egress_valid   (pipe_egress_valid[2]),
    .pipe2_egress_version (pipe_egress_version[2]),
    .pipe3_wr_valid       (pipe_wr_valid[3]),
    .pipe3_wr_retire      (pipe_wr_retire[3]),
    .pipe3_wr_addr        (pipe_wr_addr[3]),
    .pipe3_wr_entry       (pipe_wr_entry[3]),
    .pipe3_wr_opcode      (pipe_wr_opcode[3]),
    .pipe3_credit         (pipe_credit[3]),
    .pipe3_marker_valid   (pipe_marker_valid[3]),
    .pipe3_marker_version (pipe_marker_version[3]),
    .pipe3_egress_valid   (pipe_egress_valid[3]),
    .pipe3_egress_version (pipe_egress_version[3]),
    .pipe4_wr_valid       (pipe_wr_valid[4]),
    .pipe4_wr_retire      (pipe_wr_retire[4]),
    .pipe4_wr_addr        (pipe_wr_addr[4]),
    .pipe4_wr_entry       (pipe_wr_entry[4]),
    .pipe4_wr_opcode      (pipe_wr_opcode[4]),
    .pipe4_credit         (pipe_credit[4]),
    .pipe4_marker_valid   (pipe_marker_valid[4]),
    .pipe4_marker_version (pipe_marker_version[4]),
    .pipe4_egress_valid   (pipe_egress_valid[4]),
    .pipe4_egress_version (pipe_egress_version[4]),
    .pipe5_wr_valid       (pipe_wr_valid[5]),
    .pipe5_wr_retire      (pipe_wr_retire[5]),
    .pipe5_wr_addr        (pipe_wr_addr[5]),
    .pipe5_wr_entry       (pipe_wr_entry[5]),
    .pipe5_wr_opcode      (pipe_wr_opcode[5]),
    .pipe5_credit         (pipe_credit[5]),
    .pipe5_marker_valid   (pipe_marker_valid[5]),
    .pipe5_marker_version (pipe_marker_version[5]),
    .pipe5_egress_valid   (pipe_egress_valid[5]),
    .pipe5_egress_version (pipe_egress_version[5]),
    .pipe6_wr_valid       (pipe_wr_valid[6]),
    .pipe6_wr_retire      (pipe_wr_retire[6]),
    .pipe6_wr_addr        (pipe_wr_addr[6]),
    .pipe6_wr_entry       (pipe_wr_entry[6]),
    .pipe6_wr_opcode      (pipe_wr_opcode[6]),
    .pipe6_credit         (pipe_credit[6]),
    .pipe6_marker_valid   (pipe_marker_valid[6]),
    .pipe6_marker_version (pipe_marker_version[6]),
    .pipe6_egress_valid   (pipe_egress_valid[6]),
    .pipe6_egress_version (pipe_egress_version[6]),
    .pipe7_wr_valid       (pipe_wr_valid[7]),
    .pipe7_wr_retire      (pipe_wr_retire[7]),
    .pipe7_wr_addr        (pipe_wr_addr[7]),
    .pipe7_wr_entry       (pipe_wr_entry[7]),
    .pipe7_wr_opcode      (pipe_wr_opcode[7]),
    .pipe7_credit         (pipe_credit[7]),
    .pipe7_marker_valid   (pipe_marker_valid[7]),
    .pipe7_marker_version (pipe_marker_version[7]),
    .pipe7_egress_valid   (pipe_egress_valid[7]),
    .pipe7_egress_version (pipe_egress_version[7]),
    .bus_in_data          ({512{1'bx}}),
    .bus_in_ctrl          ({32{1'bx}}),
    .bus_out_data         (),
    .bus_out_ctrl         (),
    .ring_in_valid        (1'b0),
    .ring_in_data         ({32{1'bx}}),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (),
    .scan_en              (1'b0),
    .scan_in              ({16{1'bx}}),
    .scan_out             (scan_out)
  );

  // ================================================================
  // Control outputs
  // ================================================================

  string phase;
  bit    pipe_watch;
  bit    ring_watch;
  int    output_errors;
  int    register_errors;
  int    phase_register_errors;

  int    unknown_cycles [string];
  string first_unknown  [string];

  task automatic output_unknown(string name);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name]  = $sformatf("%s, %.3f ns", phase, $realtime);
    end
    unknown_cycles[name]++;
    output_errors++;
  endtask

  always @(negedge clk_pipe) begin
    if (pipe_watch) begin
      if ($isunknown(wr_ready)) begin
        output_unknown("wr_ready");
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if ($isunknown(pipe_wr_valid[pipe])) begin
          output_unknown($sformatf("pipe%0d_wr_valid", pipe));
        end
        if ($isunknown(pipe_marker_valid[pipe])) begin
          output_unknown($sformatf("pipe%0d_marker_valid", pipe));
        end
      end
      for (int chain = 0; chain < RING_CHAIN; chain++) begin
        if ($isunknown(scan_out[chain])) begin
          output_unknown($sformatf("scan_out[%0d]", chain));
        end
      end
    end
  end

  always @(negedge clk_ring) begin
    if (ring_watch) begin
      if ($isunknown(ring_out_valid)) begin
        output_unknown("ring_out_valid");
      end
      if ($isunknown(scan_out[RING_CHAIN])) begin
        output_unknown($sformatf("scan_out[%0d]", RING_CHAIN));
      end
    end
  end

  // ================================================================
  // Registers
  // ================================================================

  function automatic void register_unknown(string name);
    if (phase_register_errors < REPORT_LIMIT) begin
      $display("FAIL  %s: register %s unknown", phase, name);
    end
    phase_register_errors++;
    register_errors++;
  endfunction

  `include "registers.svh"

  task automatic registers_known(string when, bit pipe_domain, bit ring_domain);
    int earlier_errors;
    earlier_errors = register_errors;
    phase_register_errors = 0;
    check_registers(pipe_domain, ring_domain);
    $display("%s: %s, pipe %s, ring %s, unknown %0d", phase, when,
             pipe_domain ? "checked" : "not checked", ring_domain ? "checked" : "not checked",
             register_errors - earlier_errors);
  endtask

  // ================================================================
  // Resets
  // ================================================================

  // Unknown registers of one domain in the RTL reach the other through
  // its crossings, which a reachable state never does, so the other
  // domain's registers are judged only in the netlist.
`ifdef NETLIST
  localparam bit OTHER_DOMAIN = 1;
`else
  localparam bit OTHER_DOMAIN = 0;
`endif

  // A reset port is held low for its minimum of three cycles of its own
  // clock and released at a falling edge.
  task automatic pulse_pipe_reset();
    @(negedge clk_pipe);
    rst_pipe_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_pipe);
    rst_pipe_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  initial begin : main
    output_errors   = 0;
    register_errors = 0;
    pipe_watch      = 0;
    ring_watch      = 0;
    $display("registers with reset: %0d pipe, %0d ring; %0d flops without reset",
             PIPE_REGISTERS, RING_REGISTERS, UNRESET_FLOPS);

    // Both domains from unknown
    phase      = "both";
    rst_pipe_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      begin
        // At power-up the pipe domain may leave reset only once the ring
        // domain's reset has been released.
        repeat (RESET_CYCLES) @(negedge clk_pipe);
        wait (rst_ring_n);
        @(negedge clk_pipe);
        rst_pipe_n = 1'b1;
        pipe_watch = 1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk_ring);
        rst_ring_n = 1'b1;
        ring_watch = 1;
      end
    join
    repeat (2) @(negedge clk_ring);
    registers_known("after reset", 1, 1);
    repeat (IDLE_CYCLES) @(negedge clk_pipe);
    registers_known("after idle cycles", 1, 1);

    // Pipe domain alone. In the RTL its registers are first made unknown,
    // and its outputs are judged once the reset has acted.
    phase = "pipe alone";
`ifndef NETLIST
    pipe_watch = 0;
    @(negedge clk_pipe);
    unknown_pipe_registers();
`endif
    pulse_pipe_reset();
    pipe_watch = 1;
    repeat (2) @(negedge clk_pipe);
    registers_known("after reset", 1, 0);
    repeat (IDLE_CYCLES) @(negedge clk_pipe);
    registers_known("after idle cycles", 1, OTHER_DOMAIN);

    // Ring domain alone
    phase = "ring alone";
`ifndef NETLIST
    ring_watch = 0;
    @(negedge clk_ring);
    unknown_ring_registers();
`endif
    pulse_ring_reset();
    ring_watch = 1;
    repeat (2) @(negedge clk_ring);
    registers_known("after reset", 0, 1);
    repeat (IDLE_CYCLES) @(negedge clk_pipe);
    registers_known("after idle cycles", OTHER_DOMAIN, 1);

    foreach (unknown_cycles[name]) begin
      $display("FAIL  output %s unknown in %0d cycles, first in %s", name, unknown_cycles[name], first_unknown[name]);
    end
    if (output_errors == 0 && register_errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown outputs, %0d unknown registers", output_errors, register_errors);
      $error("reset check");
    end
    $finish;
  end

endmodule
