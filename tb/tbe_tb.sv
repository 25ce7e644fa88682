// ------------------------------------------------------------------
// tbe_tb.sv    self-checking top-level testbench of the engine
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tbe_tb;

  import tbe_model_pkg::*;
  import tbe_pipe_pkg::*;

  // ================================================================
  // Clocks, resets and run selection
  // ================================================================

  real   period_ns;
  real   ring_period_ns;
  string test_name;
  int    seed;

  logic clk_pipe;
  logic clk_ring;
  logic rst_pipe_n;
  logic rst_ring_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ring_period_ns = 4.0;
  end

  // Pipe clock from +period_ns, split on the picosecond grid
  initial begin : pipe_clock
    real high_ns;
    real low_ns;
    clk_pipe = 1'b0;
    #0.001;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk_pipe = 1'b1;
      #(high_ns) clk_pipe = 1'b0;
    end
  end

  // Ring clock, asynchronous, with a phase drawn from the seed
  initial begin : ring_clock
    clk_ring = 1'b0;
    #0.001;
    #(0.123 + (seed % 17) * 0.211);
    forever begin
      #(ring_period_ns / 2.0) clk_ring = 1'b1;
      #(ring_period_ns / 2.0) clk_ring = 1'b0;
    end
  end

  // ================================================================
  // Engine
  // ================================================================

  logic         wr_valid;
  logic         wr_ready;
  logic [95:0]  wr_entry;
  logic [15:0]  wr_addr;
  logic [7:0]   wr_mask;
  logic [6:0]   wr_opcode;
  logic         wr_eoe;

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

  logic [511:0] bus_in_data;
  logic [31:0]  bus_in_ctrl;
  logic [511:0] bus_out_data;
  logic [31:0]  bus_out_ctrl;

  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tbe dut (
    .clk_pipe              (clk_pipe),
    .clk_ring              (clk_ring),
    .rst_pipe_n            (rst_pipe_n),
    .rst_ring_n            (rst_ring_n),
    .wr_valid              (wr_valid),
    .wr_ready              (wr_ready),
    .wr_entry              (wr_entry),
    .wr_addr               (wr_addr),
    .wr_mask               (wr_mask),
    .wr_opcode             (wr_opcode),
    .wr_eoe                (wr_eoe),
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
    .bus_in_data           (bus_in_data),
    .bus_in_ctrl           (bus_in_ctrl),
    .bus_out_data          (bus_out_data),
    .bus_out_ctrl          (bus_out_ctrl),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ================================================================
  // Model and pipes
  // ================================================================

  tbe_model    model;
  tbe_pipe     pipes[PIPES];
  logic [15:0] addresses[$];

  initial begin
    model = new();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe] = new(pipe, model);
    end
  end

  // ================================================================
  // Pipe clock domain: reset mirror, ingress, links, markers, bus
  // ================================================================

  // Mirror of the engine's reset synchronizer. The engine's flip-flops
  // take the reset at an edge where `pipe_reset` was high before it.
  logic    pipe_release;
  logic    pipe_reset;
  bit      pipe_reset_seen;
  bit      pipe_outputs_reset;
  bit      pipe_reset_acting;
  longint  pipe_reset_last_edge;

  // Ingress driver
  record_t ingress_queue[$];
  record_t presented;
  bit      presented_valid;
  int      accept_phase;
  longint  transfer_edges[$];
  int      ready_checks_off;

  // Cell bus history
  logic [543:0] bus_history[$];
  int           bus_checked;

  // Markers and writes as seen at the ports
  longint  marker_edges[$];
  bit      marker_versions[$];
  longint  write_edges[PIPES][$];
  bit      write_retires[PIPES][$];

  // The engine drives no write and no marker in this many cycles after
  // rst_pipe_n rises, so that no pulse from before the reset can answer one.
  localparam int RESET_QUIET_CYCLES = 8;
  int      edges_since_rise;

  // Credits and egress reports driven while the engine is held in reset,
  // at least two edges before it leaves
  bit      strays_in_reset;

  function automatic record_t random_record(logic [7:0] mask, logic eoe);
    record_t record;
    record.entry  = {$urandom, $urandom, $urandom};
    record.addr   = (addresses.size() > 0) ? addresses[$urandom_range(addresses.size() - 1)] : 16'($urandom);
    record.mask   = mask;
    record.opcode = 7'($urandom);
    record.eoe    = eoe;
    return record;
  endfunction

  function automatic bit stall_reason();
    if (!model.pending_valid) begin
      return 0;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (model.pending.mask[pipe] && model.occupancy_lagged(pipe) >= LANE_DEPTH) begin
        return 1;
      end
    end
    if (model.pending_opens && model.epochs_in_use_lagged() - 1 >= OUTSTANDING_EPOCHS) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic bit control_unknown();
    if ($isunknown(wr_ready)) begin
      return 1;
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if ($isunknown(pipe_wr_valid[pipe]) || $isunknown(pipe_marker_valid[pipe])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The mirror starts as if out of reset, so that it never judges earlier
  // than the engine's own synchronizer, whatever that holds at start.
  initial begin
    pipe_release         = 1'b1;
    pipe_reset           = 1'b0;
    pipe_reset_seen      = 0;
    pipe_outputs_reset   = 0;
    pipe_reset_acting    = 0;
    pipe_reset_last_edge = 0;
    edges_since_rise     = 0;
    presented_valid      = 0;
    strays_in_reset      = 0;
    accept_phase         = -1;
    ready_checks_off     = 0;
    bus_checked          = 0;
    pipe_edge            = 0;
    error_count          = 0;
    stop_request         = 0;
    wr_valid             = 1'b0;
    wr_entry             = '0;
    wr_addr              = '0;
    wr_mask              = '0;
    wr_opcode            = '0;
    wr_eoe               = 1'b0;
    bus_in_data          = '0;
    bus_in_ctrl          = '0;
    scan_en              = 1'b0;
    scan_in              = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipe_credit[pipe]         = 1'b0;
      pipe_egress_valid[pipe]   = 1'b0;
      pipe_egress_version[pipe] = 1'b0;
    end
  end

  always @(posedge clk_pipe) begin : pipe_cycle
    bit   judged;
    bit   transfer;
    bit   any_marker;
    bit   all_markers;
    logic marker_version;

    pipe_edge++;

    // Reset mirror
    judged             = pipe_reset_seen;
    pipe_outputs_reset = pipe_reset_acting;
    pipe_reset_acting  = pipe_reset;
    pipe_reset         = !pipe_release;
    pipe_release       = rst_pipe_n;
    if (pipe_reset_acting) begin
      pipe_reset_seen      = 1;
      pipe_reset_last_edge = pipe_edge;
    end
    if (rst_pipe_n !== 1'b1) begin
      edges_since_rise = 0;
    end else if (edges_since_rise <= RESET_QUIET_CYCLES) begin
      edges_since_rise++;
    end

    transfer = 0;
    if (judged) begin

      // Outputs held by the reset
      if (pipe_outputs_reset) begin
        if (wr_ready !== 1'b0) begin
          report_error("wr_ready not low in reset");
        end
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (pipe_wr_valid[pipe] !== 1'b0 || pipe_marker_valid[pipe] !== 1'b0) begin
            report_error($sformatf("pipe %0d link or marker output not low in reset", pipe));
          end
        end
      end
      if (control_unknown()) begin
        report_error("control output unknown after reset");
      end

      // Quiet cycles after the rise of rst_pipe_n
      if (edges_since_rise >= 1 && edges_since_rise <= RESET_QUIET_CYCLES) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (pipe_wr_valid[pipe] !== 1'b0 || pipe_marker_valid[pipe] !== 1'b0) begin
            report_error($sformatf("pipe %0d write or marker in cycle %0d after rst_pipe_n rose",
                                   pipe, edges_since_rise));
          end
        end
      end

      // Write log
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (pipe_wr_valid[pipe] === 1'b1) begin
          write_edges[pipe].push_back(pipe_edge);
          write_retires[pipe].push_back(pipe_wr_retire[pipe]);
        end
      end

      // Ready phase and write slot of the pending record
      if (wr_ready === 1'b1) begin
        if (accept_phase < 0) begin
          accept_phase = int'(pipe_edge % 3);
        end else if (int'(pipe_edge % 3) != accept_phase) begin
          report_error("wr_ready high outside the accept phase");
        end
        if (model.pending_valid && pipe_edge > model.pending_transfer_edge) begin
          model.write_slot(pipe_edge);
        end
      end else if (accept_phase >= 0 && int'(pipe_edge % 3) == accept_phase && !pipe_outputs_reset
                   && ready_checks_off == 0) begin
        if (!model.pending_valid) begin
          report_error("wr_ready low in an accept cycle with the ingress empty");
        end else if (!stall_reason()) begin
          report_error($sformatf("wr_ready low with no full lane or epoch slots (mask %h)", model.pending.mask));
        end
      end

      // Transfer
      transfer = presented_valid && wr_ready === 1'b1;
      if (transfer) begin
        int epoch;
        epoch = model.accept(presented, pipe_edge);
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (presented.mask[pipe]) begin
            pipes[pipe].expect_record(epoch, presented.addr, table_word(presented.opcode, presented.entry));
          end
        end
        transfer_edges.push_back(pipe_edge);
      end

      // Markers, all eight in one cycle
      any_marker     = 0;
      all_markers    = 1;
      marker_version = pipe_marker_version[0];
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (pipe_marker_valid[pipe] === 1'b1) begin
          any_marker = 1;
          if (pipe_marker_version[pipe] !== marker_version) begin
            report_error("markers carry different versions");
          end
        end else begin
          all_markers = 0;
        end
      end
      if (any_marker) begin
        if (!all_markers) begin
          report_error("markers not on all eight pipes in one cycle");
        end
        model.marker(pipe_edge, marker_version);
        marker_edges.push_back(pipe_edge);
        marker_versions.push_back(marker_version);
      end else if (!pipe_reset_acting) begin
        model.check_late(pipe_edge);
      end
    end

    // Pipes
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].step(pipe_edge, pipe_reset_acting || !judged,
                       judged ? pipe_wr_valid[pipe] : 1'b0, pipe_wr_retire[pipe], pipe_wr_addr[pipe],
                       pipe_wr_entry[pipe], pipe_wr_opcode[pipe],
                       judged ? pipe_marker_valid[pipe] : 1'b0, pipe_marker_version[pipe]);
      pipe_credit[pipe]         <= pipes[pipe].credit_out || (strays_in_reset && pipe_reset && !rst_pipe_n);
      pipe_egress_valid[pipe]   <= pipes[pipe].egress_valid_out || (strays_in_reset && pipe_reset && !rst_pipe_n);
      pipe_egress_version[pipe] <= pipes[pipe].egress_version_out;
    end

    if (pipe_reset_acting) begin
      model.reset_pipe_domain();
      accept_phase = -1;
    end

    // Ingress driver
    if (transfer) begin
      presented_valid = 0;
    end
    if (!presented_valid && ingress_queue.size() > 0) begin
      presented       = ingress_queue.pop_front();
      presented_valid = 1;
    end
    if (presented_valid) begin
      wr_valid  <= 1'b1;
      wr_entry  <= presented.entry;
      wr_addr   <= presented.addr;
      wr_mask   <= presented.mask;
      wr_opcode <= presented.opcode;
      wr_eoe    <= presented.eoe;
    end else begin
      wr_valid  <= 1'b0;
      wr_entry  <= {$urandom, $urandom, $urandom};
      wr_addr   <= 16'($urandom);
      wr_mask   <= 8'($urandom);
      wr_opcode <= 7'($urandom);
      wr_eoe    <= 1'($urandom);
    end

    // Cell bus, two stages in every cycle, reset or not
    if (bus_history.size() >= 3) begin
      if ({bus_out_ctrl, bus_out_data} !== bus_history[bus_history.size() - 3]) begin
        report_error("cell bus output differs from its input two cycles earlier");
      end
      bus_checked++;
    end
    begin
      logic [543:0] bus_word;
      for (int word = 0; word < 17; word++) begin
        bus_word[word * 32 +: 32] = $urandom;
      end
      bus_in_data <= bus_word[511:0];
      bus_in_ctrl <= bus_word[543:512];
      bus_history.push_back(bus_word);
      if (bus_history.size() > 4) begin
        void'(bus_history.pop_front());
      end
    end

    if (ready_checks_off > 0) begin
      ready_checks_off--;
    end

    if (stop_request) begin
      finish_run();
    end
  end

  // ================================================================
  // Ring clock domain: reset mirror and ring output monitor
  // ================================================================

  typedef struct {
    logic [31:0] word;
    longint      arrival;
  } pass_t;

  typedef struct {
    logic [31:0] command;
    logic [31:0] data;
    longint      command_edge;
  } reply_t;

  longint  ring_edge;
  logic    ring_release;
  logic    ring_reset;
  bit      ring_reset_seen;
  bit      ring_outputs_reset;
  bit      ring_reset_acting;
  longint  ring_reset_first_edge;
  longint  ring_reset_last_edge;
  pass_t   pass_expected[$];
  reply_t  replies[$];
  reply_t  reply_building;
  bit      reply_data_next;
  int      drops_seen;
  bit      drops_allowed;

  initial begin
    ring_edge            = 0;
    ring_release         = 1'b1;
    ring_reset           = 1'b0;
    ring_reset_seen      = 0;
    ring_outputs_reset   = 0;
    ring_reset_acting    = 0;
    ring_reset_first_edge = 0;
    ring_reset_last_edge = 0;
    reply_data_next      = 0;
    drops_seen           = 0;
    drops_allowed        = 0;
    ring_in_valid        = 1'b0;
    ring_in_data         = '0;
  end

  always @(posedge clk_ring) begin : ring_cycle
    bit judged;
    bit pass_due;
    bit passed;

    ring_edge++;
    judged             = ring_reset_seen;
    ring_outputs_reset = ring_reset_acting;
    ring_reset_acting  = ring_reset;
    ring_reset         = !ring_release;
    ring_release       = rst_ring_n;
    if (ring_reset_acting) begin
      if (!ring_outputs_reset) begin
        ring_reset_first_edge = ring_edge;
      end
      ring_reset_seen      = 1;
      ring_reset_last_edge = ring_edge;
    end

    if (judged) begin
      if (ring_outputs_reset && ring_out_valid !== 1'b0) begin
        report_error("ring_out_valid not low in ring reset");
      end
      if ($isunknown(ring_out_valid)) begin
        report_error("ring_out_valid unknown after reset");
      end

      while (pass_expected.size() > 0 && pass_expected[0].arrival + 2 < ring_edge) begin
        report_error($sformatf("ring word %h not passed on", pass_expected[0].word));
        void'(pass_expected.pop_front());
      end
      pass_due = pass_expected.size() > 0 && pass_expected[0].arrival + 2 == ring_edge;
      passed   = 0;
      if (ring_out_valid === 1'b1) begin
        if (reply_data_next) begin
          reply_building.data = ring_out_data;
          replies.push_back(reply_building);
          reply_data_next = 0;
        end else if (pass_due && ring_out_data === pass_expected[0].word) begin
          passed = 1;
        end else if (ring_out_data[31] && ring_out_data[23:16] == 8'(RING_NODE_ID)) begin
          reply_building.command      = ring_out_data;
          reply_building.command_edge = ring_edge;
          reply_data_next             = 1;
        end else begin
          report_error($sformatf("unexpected ring word %h", ring_out_data));
        end
      end else if (reply_data_next) begin
        report_error("reply frame without its data word");
        reply_data_next = 0;
      end
      if (pass_due) begin
        if (!passed) begin
          if (drops_allowed) begin
            drops_seen++;
          end else begin
            report_error($sformatf("ring word %h not passed on two cycles after it arrived", pass_expected[0].word));
          end
        end
        void'(pass_expected.pop_front());
      end
    end

    // Words that reach the node while its reset acts are dropped
    if (ring_reset_acting) begin
      model.reset_ring_domain();
      while (pass_expected.size() > 0 && pass_expected[0].arrival <= ring_edge) begin
        void'(pass_expected.pop_front());
      end
      reply_data_next = 0;
    end
  end

  // ================================================================
  // Ring master
  // ================================================================

  localparam int PIPE_REPLY_LIMIT = 16;
  localparam int REPLY_TIMEOUT    = 200;

  longint request_data_arrival;
  longint request_pipe_edge;
  int unsigned request_records;
  int unsigned request_commits;
  int     lost_seen;
  int     pipe_reply_cycles[int];

  function automatic bit register_listed(int register);
    return register <= 'h1F;
  endfunction

  function automatic bit register_writable(int register);
    return register == REG_SCRATCH || register == REG_INJECT;
  endfunction

  function automatic bit register_in_ring_domain(int register);
    return register == REG_ID || register == REG_SCRATCH || register == REG_RING_STATUS || !register_listed(register);
  endfunction

  // One ring cycle, driven between clock edges
  task automatic ring_drive(bit valid, logic [31:0] word, bit passes);
    @(negedge clk_ring);
    ring_in_valid = valid;
    ring_in_data  = valid ? word : $urandom;
    if (valid && passes) begin
      pass_t item;
      item.word    = word;
      item.arrival = ring_edge + 1;
      pass_expected.push_back(item);
    end
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles) begin
      ring_drive(0, '0, 0);
    end
  endtask

  function automatic logic [31:0] command_word(bit write, int node, int register);
    return {1'b0, write, 6'd0, 8'(node), 8'd0, 8'(register)};
  endfunction

  task automatic ring_request(bit write, int register, logic [31:0] value);
    if (replies.size() > 0) begin
      report_error("ring reply without a request");
      replies.delete();
    end
    request_pipe_edge = pipe_edge;
    request_records   = model.records_accepted;
    request_commits   = model.commits_count;
    ring_drive(1, command_word(write, RING_NODE_ID, register), 0);
    ring_drive(1, value, 0);
    request_data_arrival = ring_edge + 1;
    ring_drive(0, '0, 0);
  endtask

  task automatic ring_wait_reply(int timeout, output reply_t reply, output bit answered);
    answered = 0;
    for (int cycle = 0; cycle < timeout && replies.size() == 0; cycle++) begin
      ring_drive(0, '0, 0);
    end
    if (replies.size() > 0) begin
      reply    = replies.pop_front();
      answered = 1;
    end
  endtask

  // Request, reply and the checks that hold for every register
  task automatic ring_access(bit write, int register, logic [31:0] value, bit lost_allowed,
                             output reply_t reply, output bit answered);
    logic [31:0] expected_command;
    ring_request(write, register, value);
    ring_wait_reply(REPLY_TIMEOUT, reply, answered);
    if (!answered) begin
      string kind = write ? "write" : "read";
      report_error($sformatf("no reply to the %s of register %h", kind, register));
      return;
    end
    expected_command     = command_word(write, RING_NODE_ID, register);
    expected_command[31] = 1'b1;
    expected_command[29] = write ? (!register_writable(register)) : (!register_listed(register));
    expected_command[28] = reply.command[28];
    if (reply.command !== expected_command) begin
      report_error($sformatf("reply command %h to register %h, expected %h", reply.command, register, expected_command));
    end
    if (reply.command[28]) begin
      lost_seen++;
      model.ring_lost++;
      if (!lost_allowed) begin
        report_error($sformatf("reply to register %h has the lost bit set", register));
      end
    end
    if (register_in_ring_domain(register)) begin
      if (reply.command_edge != request_data_arrival + 2) begin
        report_error($sformatf("ring register %h answered %0d cycles after its data word, expected 2",
                               register, reply.command_edge - request_data_arrival));
      end
    end else begin
      if (!lost_allowed && reply.command_edge > request_data_arrival + PIPE_REPLY_LIMIT) begin
        report_error($sformatf("pipe register %h answered %0d cycles after its data word",
                               register, reply.command_edge - request_data_arrival));
      end
      if (!reply.command[28]) begin
        pipe_reply_cycles[int'(reply.command_edge - request_data_arrival)]++;
      end
    end
    if (!register_listed(register) && !write && reply.data !== 32'd0) begin
      report_error($sformatf("unlisted register %h read %h", register, reply.data));
    end
    if (write && register_writable(register) && reply.data !== value) begin
      report_error($sformatf("write reply to register %h carries %h, written %h", register, reply.data, value));
    end
  endtask

  task automatic read_register(int register, output logic [31:0] value);
    reply_t reply;
    bit     answered;
    ring_access(0, register, $urandom, 0, reply, answered);
    value = answered ? reply.data : 'x;
  endtask

  task automatic write_register(int register, logic [31:0] value);
    reply_t reply;
    bit     answered;
    ring_access(1, register, value, 0, reply, answered);
    if (answered && register == REG_SCRATCH) begin
      model.scratch = value;
    end
  endtask

  task automatic expect_register(int register, logic [31:0] expected, logic [31:0] care = '1);
    logic [31:0] value;
    read_register(register, value);
    if ((value & care) !== (expected & care)) begin
      report_error($sformatf("register %h reads %h, expected %h (bits %h)", register, value, expected, care));
    end
  endtask

  // A counter read during traffic lies between its values at request and reply
  task automatic expect_counter_range(int register);
    logic [31:0] value;
    int unsigned low;
    int unsigned high;
    read_register(register, value);
    low  = (register == REG_RECORDS) ? request_records : request_commits;
    high = (register == REG_RECORDS) ? model.records_accepted : model.commits_count;
    if (value < low || value > high) begin
      report_error($sformatf("register %h reads %0d during traffic, expected %0d to %0d", register, value, low, high));
    end
  endtask

  // ================================================================
  // Sequence helpers
  // ================================================================

  bit background_stop;
  bit background_running;
  bit feeder_stop;
  bit finished;

  task automatic pipe_wait(int cycles);
    repeat (cycles) @(negedge clk_pipe);
  endtask

  task automatic send_epoch(int count, logic [7:0] mask);
    if (count == 0) begin
      ingress_queue.push_back(random_record(8'h00, 1'b1));
    end
    for (int index = 0; index < count; index++) begin
      ingress_queue.push_back(random_record(mask, index == count - 1));
    end
  endtask

  function automatic logic [7:0] random_mask(logic [7:0] allowed);
    logic [7:0] mask;
    mask = 8'($urandom) & allowed;
    if ($urandom_range(3) == 0) begin
      mask = allowed;
    end
    return mask;
  endfunction

  task automatic send_random_epochs(int epochs, int max_length, logic [7:0] allowed);
    for (int epoch = 0; epoch < epochs; epoch++) begin
      int length = $urandom_range(max_length);
      for (int index = 0; index < length; index++) begin
        ingress_queue.push_back(random_record(random_mask(allowed), 1'b0));
      end
      ingress_queue.push_back(random_record(($urandom_range(4) == 0) ? 8'h00 : random_mask(allowed), 1'b1));
    end
  endtask

  function automatic void new_addresses(int count);
    addresses.delete();
    for (int index = 0; index < count; index++) begin
      addresses.push_back(16'($urandom));
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].addresses = addresses;
    end
  endfunction

  function automatic void set_pipes(int credit_latency, int drain_latency, int grant_percent);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].credit_latency = credit_latency;
      pipes[pipe].grant_percent  = grant_percent;
      pipes[pipe].set_drain_latency(drain_latency, pipe_edge);
    end
  endfunction

  function automatic bit pipes_idle();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (!pipes[pipe].idle()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_ingress_empty(int limit = 60000);
    int waited = 0;
    while ((ingress_queue.size() > 0 || presented_valid || model.pending_valid) && waited < limit) begin
      @(negedge clk_pipe);
      waited++;
    end
    if (waited >= limit) begin
      report_error("ingress did not drain");
    end
  endtask

  task automatic wait_quiescent(int limit = 60000);
    int waited = 0;
    wait_ingress_empty(limit);
    while (!(model.all_retired() && pipes_idle()) && waited < limit) begin
      @(negedge clk_pipe);
      waited++;
    end
    if (waited >= limit) begin
      report_error($sformatf("epochs did not retire: %0d committed of %0d opened", model.committed, model.last_epoch));
    end
    pipe_wait(12);
  endtask

  task automatic wait_pipe_reset_done();
    while (rst_pipe_n !== 1'b1 || pipe_reset || pipe_reset_acting) begin
      @(negedge clk_pipe);
    end
  endtask

  // The first record goes out in the first cycle after the reset ends
  task automatic pipe_reset_pulse(int cycles, int records_after = 0);
    @(negedge clk_pipe);
    rst_pipe_n = 1'b0;
    repeat (cycles) @(negedge clk_pipe);
    rst_pipe_n = 1'b1;
    @(negedge clk_pipe);
    if (records_after > 0) begin
      send_epoch(records_after, 8'hFF);
    end
    wait_pipe_reset_done();
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // A ring reset while a request is out. A reply may only have left before
  // the reset acted; the request is lost otherwise.
  task automatic ring_reset_after_request(int idle_cycles, int reset_cycles, output bit answered,
                                          output reply_t reply);
    answered = 0;
    ring_idle(idle_cycles);
    ring_reset_pulse(reset_cycles);
    ring_idle(1);
    while (replies.size() > 0) begin
      reply_t item = replies.pop_front();
      if (item.command_edge >= ring_reset_first_edge) begin
        report_error("reply to a ring access after a ring reset cut it");
      end else begin
        answered = 1;
        reply    = item;
      end
    end
  endtask

  function automatic logic [31:0] inject_value(int lane, bit armed, bit double_error, bit on_retire,
                                              int bit_a, int bit_b);
    return {9'd0, 7'(bit_b), 1'b0, 7'(bit_a), 2'd0, on_retire, double_error, armed, 3'(lane)};
  endfunction

  function automatic real marker_rate(int first, int last, int records_per_epoch);
    return real'(marker_edges[last] - marker_edges[first]) / real'((last - first) * records_per_epoch);
  endfunction

  function automatic real ingress_rate(int first, int last);
    return real'(transfer_edges[last] - transfer_edges[first]) / real'(last - first);
  endfunction

  // Measured rate against the formula of the specification. Below full
  // rate a lane also reads in write slots that carry no record for it, so
  // the rate may lie between the formula and its bound; 5% is allowed
  // beyond either.
  localparam real RATE_TOLERANCE = 0.05;

  function automatic void compare_rate(string name, real measured, int n, int a, int d);
    real predicted = tbe_model::cycles_per_record(n, a, d);
    real bound     = tbe_model::cycles_per_record_bound(n, a, d);
    $display("rate %s: n %0d a %0d D %0d measured %.3f cycles per record, formula %.3f, bound %.3f",
             name, n, a, d, measured, predicted, bound);
    $display("FIGURE cycles_per_record_%s %.3f", name, measured);
    if (measured > predicted * (1.0 + RATE_TOLERANCE) || measured < bound * (1.0 - RATE_TOLERANCE)) begin
      report_error($sformatf("rate %s outside the formula and its bound by more than 5%%", name));
    end
  endfunction

  // Every register against the model, with no traffic in flight
  task automatic check_registers_quiescent();
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_SCRATCH, model.scratch);
    expect_register(REG_RING_STATUS, model.ring_status_value(), 32'h00FF_FFFF);
    expect_register(REG_ERROR, model.error_value(), 32'h0001_FFFF);
    expect_register(REG_INJECT, 32'd0, 32'h0000_0008);
    expect_register(REG_VERSION, model.version_value({8{model.committed[0]}}, 8'h00), 32'h001F_FFFF);
    expect_register(REG_RECORDS, model.records_accepted);
    expect_register(REG_COMMITS, model.commits_count);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      expect_register(REG_CORRECTED + pipe, model.corrected_value(pipe), 32'h0000_FFFF);
      expect_register(REG_STRAY + pipe, model.stray_value(pipe));
      expect_register(REG_LANE + pipe, 32'd0, 32'h000F_01FF);
    end
  endtask

  // Reads and writes of every register while traffic runs
  task automatic ring_background();
    background_running = 1;
    while (!background_stop) begin
      logic [31:0] value;
      int          choice = $urandom_range(9);
      int          pipe   = $urandom_range(PIPES - 1);
      case (choice)
        0: expect_counter_range(REG_RECORDS);
        1: expect_counter_range(REG_COMMITS);
        2: expect_register(REG_ID, ID_VALUE);
        3: begin
          value = $urandom;
          write_register(REG_SCRATCH, value);
          expect_register(REG_SCRATCH, value);
        end
        4: begin
          read_register(REG_VERSION, value);
          if (value[20:16] > OUTSTANDING_EPOCHS) begin
            report_error($sformatf("VERSION reads %h, more epochs than slots", value));
          end
        end
        5: begin
          read_register(REG_LANE + pipe, value);
          if (value[8:0] > LANE_DEPTH || value[19:16] > LINK_CREDITS) begin
            report_error($sformatf("LANE %0d reads %h", pipe, value));
          end
        end
        6: begin
          expect_register(REG_ERROR, model.error_value(), 32'h0001_FFFF);
          expect_register(REG_RING_STATUS, model.ring_status_value(), 32'h00FF_FFFF);
        end
        7: begin
          value = inject_value($urandom_range(7), 0, $urandom_range(1), $urandom_range(1),
                               $urandom_range(127), $urandom_range(127));
          write_register(REG_INJECT, value);
          expect_register(REG_INJECT, value, 32'h007F_7F3F);
        end
        8: begin
          expect_register(REG_CORRECTED + pipe, model.corrected_value(pipe), 32'h0000_FFFF);
          expect_register(REG_STRAY + pipe, model.stray_value(pipe));
        end
        default: begin
          reply_t reply;
          bit     answered;
          ring_access($urandom_range(1), 'h20 + $urandom_range('hDF), $urandom, 0, reply, answered);
          ring_access(1, $urandom_range(1) ? REG_ID : REG_VERSION + $urandom_range(3), $urandom, 0, reply, answered);
        end
      endcase
      ring_idle($urandom_range(3));
    end
    background_running = 0;
  endtask

  task automatic stop_background();
    background_stop = 1;
    while (background_running) begin
      @(negedge clk_ring);
    end
    background_stop = 0;
  endtask

  // Keeps full-broadcast records waiting at the ingress until stopped
  task automatic feed_records(int epoch_length);
    while (!feeder_stop) begin
      if (ingress_queue.size() < epoch_length) begin
        send_epoch(epoch_length, 8'hFF);
      end
      @(negedge clk_pipe);
    end
  endtask

  task automatic wait_until_stalled(int limit);
    int waited = 0;
    int low    = 0;
    while (low < 30 && waited < limit) begin
      @(negedge clk_pipe);
      waited++;
      low = (model.pending_valid && wr_ready !== 1'b1 && presented_valid) ? low + 1 : 0;
    end
    if (waited >= limit) begin
      report_error("ingress never stalled");
    end
  endtask

  task automatic wait_markers(int count, int limit);
    int waited = 0;
    while (marker_edges.size() < count && waited < limit) begin
      @(negedge clk_pipe);
      waited++;
    end
    if (marker_edges.size() < count) begin
      report_error($sformatf("%0d markers after %0d cycles, expected %0d", marker_edges.size(), limit, count));
    end
  endtask

  // Writes on one link from index `first` on, as a string of S and R
  function automatic void expect_link_order(int pipe, int first, string expected, string where);
    string seen = "";
    for (int index = first; index < write_retires[pipe].size(); index++) begin
      seen = {seen, write_retires[pipe][index] ? "R" : "S"};
    end
    if (seen != expected) begin
      report_error($sformatf("%s: pipe %0d sent %s, expected %s", where, pipe, seen, expected));
    end
  endfunction

  // Cycle after the rise of rst_pipe_n in which each pipe saw its first
  // write and the first marker came
  function automatic void report_first_after_reset(longint rise_edge, int writes_at_rise[PIPES],
                                                   int markers_at_rise);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (write_edges[pipe].size() > writes_at_rise[pipe]) begin
        $display("first write on pipe %0d in cycle %0d after rst_pipe_n rose", pipe,
                 write_edges[pipe][writes_at_rise[pipe]] - rise_edge);
      end
    end
    if (marker_edges.size() > markers_at_rise) begin
      $display("first marker in cycle %0d after rst_pipe_n rose", marker_edges[markers_at_rise] - rise_edge);
    end
  endfunction

  // ================================================================
  // Runs
  // ================================================================

  // Full-broadcast epochs of 32 records, every pipe granting each cycle
  task automatic run_workload();
    int base = transfer_edges.size();
    real rate;
    new_addresses(256);
    set_pipes(1, 1, 100);
    for (int epoch = 0; epoch < 40; epoch++) begin
      send_epoch(32, 8'hFF);
    end
    fork
      ring_background();
    join_none
    wait_ingress_empty();
    stop_background();
    wait_quiescent();
    rate = ingress_rate(base + 64, base + 38 * 32);
    $display("FIGURE cycles_per_record %.3f", rate);
    if (rate > 3.0 + 1.0e-6) begin
      report_error($sformatf("ingress rate %.3f cycles per record, specified 3", rate));
    end
    check_registers_quiescent();
  endtask

  // Epochs shorter than the link gap; the commit rate is link-bound
  task automatic run_short_epochs();
    int lengths[3] = '{1, 4, 7};
    int counts[3]  = '{48, 30, 20};
    new_addresses(128);
    set_pipes(1, 1, 100);
    foreach (lengths[phase]) begin
      int base = marker_edges.size();
      for (int epoch = 0; epoch < counts[phase]; epoch++) begin
        send_epoch(lengths[phase], 8'hFF);
      end
      wait_quiescent();
      compare_rate($sformatf("n%0d", lengths[phase]),
                   marker_rate(base + 8, base + counts[phase] - 4, lengths[phase]), lengths[phase], 1, 1);
    end
    check_registers_quiescent();
  endtask

  // Pipes that take 30 cycles from marker to egress report
  task automatic run_slow_drain();
    int base;
    new_addresses(128);
    set_pipes(1, 30, 100);
    base = marker_edges.size();
    for (int epoch = 0; epoch < 16; epoch++) begin
      send_epoch(32, 8'hFF);
    end
    wait_quiescent();
    compare_rate("drain30", marker_rate(base + 4, base + 14, 32), 32, 1, 30);
    check_registers_quiescent();
  endtask

  // Pipes left out of epochs, empty end records and empty epochs
  task automatic run_sparse();
    int markers_before;
    int writes_before;
    int epoch;
    new_addresses(128);
    set_pipes(1, 1, 100);

    // Trace model_commit_flag: the first epoch has no records and every
    // pipe holds its egress report. Exactly one marker, version 1, within
    // four cycles of the end record's write slot.
    markers_before = marker_edges.size();
    writes_before  = write_edges[0].size();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].hold_egress = 1;
    end
    ingress_queue.push_back(random_record(8'h00, 1'b1));
    wait_markers(markers_before + 1, 200);
    epoch = model.committed;
    pipe_wait(12);
    if (marker_edges.size() != markers_before + 1) begin
      report_error("second marker while every pipe holds its report of the first");
    end else if (marker_versions[markers_before] !== 1'b1
                 || marker_edges[markers_before] > model.close_edge[epoch] + 4) begin
      report_error($sformatf("marker of the empty first epoch: version %0d, %0d cycles after its write slot",
                             marker_versions[markers_before], marker_edges[markers_before] - model.close_edge[epoch]));
    end

    // Trace model_empty_epoch: pipe 0 has records in epoch 2 only, and its
    // shadow writes wait for its own report of marker 1
    ingress_queue.push_back(random_record(8'h01, 1'b0));
    ingress_queue.push_back(random_record(8'h01, 1'b1));
    for (int pipe = 1; pipe < PIPES; pipe++) begin
      pipes[pipe].hold_egress = 0;
    end
    wait_ingress_empty();
    pipe_wait(40);
    if (write_edges[0].size() != writes_before || marker_edges.size() != markers_before + 1) begin
      report_error("pipe 0 written or marker 2 injected before pipe 0 reported marker 1");
    end
    pipes[0].hold_egress = 0;
    wait_quiescent();
    expect_link_order(0, writes_before, "SSRR", "epoch after an empty epoch");
    if (marker_edges.size() != markers_before + 2 || write_edges[0].size() != writes_before + 4) begin
      report_error("epoch after an empty epoch: wrong count of markers or writes");
    end else if (marker_versions[markers_before + 1] !== 1'b0
                 || marker_edges[markers_before + 1] >= write_edges[0][writes_before + 2]) begin
      report_error("marker 2 with version 1, or after the first retired write of its epoch");
    end

    // One pipe alone in every other epoch
    for (int round = 0; round < 6; round++) begin
      send_epoch(10, 8'h7F);
      send_epoch(10, 8'h80);
    end
    wait_quiescent();

    // Empty-mask records, closing and not
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 6; index++) begin
        ingress_queue.push_back(random_record(random_mask(8'hFF) | 8'h01, 1'b0));
        if (index == 2) begin
          ingress_queue.push_back(random_record(8'h00, 1'b0));
        end
      end
      ingress_queue.push_back(random_record(8'h00, 1'b1));
      ingress_queue.push_back(random_record(8'h00, 1'b1));
      ingress_queue.push_back(random_record(8'h00, 1'b0));
    end
    wait_quiescent();

    // Sixteen empty epochs, then one epoch at a time, so that each slot in
    // turn is the oldest while it still holds a freed empty epoch. A freed
    // slot must not be freed again, which VERSION would show.
    for (int round = 0; round < OUTSTANDING_EPOCHS; round++) begin
      send_epoch(0, 8'h00);
    end
    wait_quiescent();
    expect_register(REG_VERSION, model.version_value({8{model.committed[0]}}, 8'h00), 32'h001F_FFFF);
    for (int round = 0; round < OUTSTANDING_EPOCHS; round++) begin
      send_epoch(1 + round % 3, random_mask(8'hFF));
      wait_quiescent();
      expect_register(REG_VERSION, model.version_value({8{model.committed[0]}}, 8'h00), 32'h001F_FFFF);
    end

    // A slow pipe with no records holds each commit on its egress report
    pipes[7].set_drain_latency(40, pipe_edge);
    for (int round = 0; round < 8; round++) begin
      send_epoch((round % 3 == 2) ? 0 : 12, 8'h7F);
    end
    wait_quiescent();

    // Random masks, lengths and pipe latencies
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].credit_latency = $urandom_range(1, 3);
      pipes[pipe].set_drain_latency($urandom_range(1, 6), pipe_edge);
    end
    send_random_epochs(30, 20, 8'hFF);
    wait_quiescent();
    check_registers_quiescent();
  endtask

  // Pipe-domain resets with writes and markers outstanding, and during
  // ring accesses to pipe registers
  task automatic run_pipe_reset();
    int          waited;
    int          lost_before;
    logic [31:0] scratch_value = $urandom;
    longint      rise_edge;
    int          writes_at_rise[PIPES];
    int          markers_at_rise;
    new_addresses(128);
    set_pipes(1, 1, 100);
    write_register(REG_SCRATCH, scratch_value);

    // Trace model_stale_report: pipe 1 reports marker 1 in the cycle in
    // which rst_pipe_n falls. After the reset marker 1 again carries
    // version 1, and S(D) waits for a report that pipe 1 makes after it.
    ingress_queue.push_back(random_record(8'h02, 1'b1));
    ingress_queue.push_back(random_record(8'h02, 1'b1));
    waited = 0;
    while (!(pipe_egress_valid[1] === 1'b1 && !pipes[1].egress_is_stray && ingress_queue.size() == 0
             && !presented_valid) && waited < 2000) begin
      @(negedge clk_pipe);
      waited++;
    end
    if (waited >= 2000) begin
      report_error("pipe 1 never reported marker 1");
    end
    rst_pipe_n = 1'b0;
    repeat (3) @(negedge clk_pipe);
    rst_pipe_n = 1'b1;
    rise_edge = pipe_edge;
    foreach (writes_at_rise[pipe]) begin
      writes_at_rise[pipe] = write_edges[pipe].size();
    end
    markers_at_rise = marker_edges.size();
    ingress_queue.push_back(random_record(8'h00, 1'b1));
    ingress_queue.push_back(random_record(8'h02, 1'b1));
    pipes[1].hold_egress = 1;
    wait_pipe_reset_done();
    wait_markers(markers_at_rise + 1, 200);
    pipe_wait(30);
    if (marker_edges.size() != markers_at_rise + 1 || marker_versions[markers_at_rise] !== 1'b1) begin
      report_error("first marker after a pipe reset missing, repeated or not version 1");
    end
    if (write_edges[1].size() != writes_at_rise[1]) begin
      report_error("pipe 1 written before it reported the first marker after a pipe reset");
    end
    expect_register(REG_STRAY + 1, 32'd0);
    pipes[1].hold_egress = 0;
    wait_quiescent();
    expect_link_order(1, writes_at_rise[1], "SR", "epoch after a reset that met an egress report");
    report_first_after_reset(rise_edge, writes_at_rise, markers_at_rise);

    // Trace model_stale_credit: pipe 0's credit for S(A) is on the wire
    // when rst_pipe_n falls, and credits are driven while the engine is in
    // reset. S(C), offered at once after the reset, stays unacknowledged
    // until pipe 0 credits it.
    ingress_queue.push_back(random_record(8'hFF, 1'b1));
    ingress_queue.push_back(random_record(8'h01, 1'b1));
    writes_at_rise[0] = write_edges[0].size();
    waited = 0;
    while (!(pipe_credit[0] === 1'b1 && write_edges[0].size() > writes_at_rise[0] && ingress_queue.size() == 0
             && !presented_valid) && waited < 2000) begin
      @(negedge clk_pipe);
      waited++;
    end
    if (waited >= 2000) begin
      report_error("pipe 0 never credited S(A)");
    end
    strays_in_reset = 1;
    rst_pipe_n      = 1'b0;
    repeat (3) @(negedge clk_pipe);
    rst_pipe_n = 1'b1;
    rise_edge  = pipe_edge;
    foreach (writes_at_rise[pipe]) begin
      writes_at_rise[pipe] = write_edges[pipe].size();
    end
    markers_at_rise = marker_edges.size();
    ingress_queue.push_back(random_record(8'h01, 1'b0));
    pipes[0].grant_percent = 0;
    wait_pipe_reset_done();
    strays_in_reset = 0;
    waited = 0;
    while (write_edges[0].size() == writes_at_rise[0] && waited < 200) begin
      @(negedge clk_pipe);
      waited++;
    end
    pipe_wait(20);
    expect_register(REG_LANE + 0, 32'h0001_0001, 32'h000F_01FF);
    expect_register(REG_STRAY + 0, 32'd0);
    pipes[0].grant_percent = 100;
    ingress_queue.push_back(random_record(8'h01, 1'b1));
    wait_quiescent();
    expect_link_order(0, writes_at_rise[0], "SSRR", "epoch after a reset that met a credit");
    report_first_after_reset(rise_edge, writes_at_rise, markers_at_rise);
    check_registers_quiescent();
    set_pipes(4, 2, 60);

    // Writes outstanding
    for (int epoch = 0; epoch < 20; epoch++) begin
      send_epoch(16, 8'hFF);
    end
    waited = 0;
    while (!(model.committed >= 2 && pipes[2].outstanding >= 3) && waited < 20000) begin
      @(negedge clk_pipe);
      waited++;
    end
    ingress_queue.delete();
    $display("pipe reset with %0d writes unacknowledged on pipe 2, %0d epochs committed", pipes[2].outstanding, model.committed);
    strays_in_reset = 1;
    pipe_reset_pulse(6, 8);
    strays_in_reset = 0;
    send_epoch(16, 8'hFF);
    wait_quiescent();
    check_registers_quiescent();

    // Between commit and egress report
    set_pipes(1, 20, 100);
    send_epoch(12, 8'hFF);
    send_epoch(12, 8'hFF);
    waited = 0;
    while (!pipes[0].marker_outstanding && waited < 20000) begin
      @(negedge clk_pipe);
      waited++;
    end
    ingress_queue.delete();
    pipe_reset_pulse(4, 6);
    wait_quiescent();
    set_pipes(1, 1, 100);
    send_epoch(8, 8'hFF);
    wait_quiescent();

    // Shortest reset at every offset into a pipe-register access. Each read
    // follows a read of a disarmed INJECT pattern, so that a reply that
    // carries an earlier access's snapshot is seen.
    lost_before = lost_seen;
    for (int offset = 0; offset < 40; offset++) begin
      reply_t      reply;
      bit          answered;
      bit          write = offset % 2;
      int unsigned commits_before;
      logic [31:0] value;
      if (!write) begin
        value = inject_value(offset % 8, 0, 1, 1, 'h55, 'h2A);
        write_register(REG_INJECT, value);
        expect_register(REG_INJECT, value);
      end
      commits_before = model.commits_count;
      if (write) begin
        ring_request(1, REG_INJECT, inject_value(offset % 8, 1, 0, 0, 5, 9));
      end else begin
        ring_request(0, REG_COMMITS, $urandom);
      end
      fork
        ring_wait_reply(REPLY_TIMEOUT, reply, answered);
        begin
          pipe_wait(offset);
          pipe_reset_pulse(3);
        end
      join
      if (!answered) begin
        report_error($sformatf("no reply to an access cut by a pipe reset at offset %0d", offset));
        continue;
      end
      if (reply.command[28]) begin
        lost_seen++;
        model.ring_lost++;
      end
      if (!write && !reply.command[28] && reply.data !== commits_before && reply.data !== 32'd0) begin
        report_error($sformatf("COMMITS read %h across a pipe reset", reply.data));
      end
      $display("pipe reset %0d pipe cycles into a %s: reply %s, data %h", offset, write ? "write" : "read",
               reply.command[28] ? "lost" : "done", reply.data);
      if (write) begin
        read_register(REG_INJECT, value);
        if (reply.command[28] && value[3]) begin
          report_error("INJECT armed after a write reported lost");
        end
        write_register(REG_INJECT, 32'd0);
      end
    end
    if (lost_seen == lost_before) begin
      report_error("no access was reported lost across forty pipe resets");
    end

    // A ring access in the first cycle after the reset ends
    pipe_reset_pulse(3);
    @(negedge clk_ring);
    expect_register(REG_COMMITS, 32'd0);
    expect_register(REG_SCRATCH, scratch_value);
    send_epoch(10, 8'hFF);
    wait_quiescent();
    check_registers_quiescent();
  endtask

  // Ring-domain resets during accesses, with traffic running
  task automatic run_ring_reset();
    reply_t      reply;
    bit          answered;
    logic [31:0] value;
    logic [31:0] armed_value = inject_value(2, 1, 0, 0, $urandom_range(127), 0);
    new_addresses(128);
    set_pipes(2, 3, 90);

    write_register(REG_SCRATCH, $urandom);
    write_register(REG_INJECT, armed_value);
    expect_register(REG_INJECT, armed_value, 32'h007F_7F3F);
    send_random_epochs(40, 16, 8'hFB);

    // Reset from the command word of a ring-register write
    fork
      ring_request(1, REG_SCRATCH, $urandom);
      ring_reset_pulse(3);
    join
    ring_wait_reply(20, reply, answered);
    if (answered) begin
      report_error("reply to a ring access cut by a ring reset");
    end
    expect_register(REG_SCRATCH, 32'd0);

    // Words that run on past the end of a reset are ignored until the node
    // has seen an idle cycle, and count as dropped. The word that arrives at
    // the last reset edge may count or not, as the input register has no
    // reset.
    begin
      longint arrivals[$];
      int     after_reset = 0;
      fork
        ring_reset_pulse(3);
        for (int cycle = 0; cycle < 8; cycle++) begin
          ring_drive(1, command_word(0, RING_NODE_ID, REG_ID), 0);
          arrivals.push_back(ring_edge + 1);
        end
      join
      ring_idle(20);
      if (replies.size() > 0) begin
        report_error("reply to words that ran on past a ring reset");
        replies.delete();
      end
      foreach (arrivals[index]) begin
        if (arrivals[index] > ring_reset_last_edge) begin
          after_reset++;
        end
      end
      read_register(REG_RING_STATUS, value);
      if (value[15:0] < after_reset || value[15:0] > after_reset + 1) begin
        report_error($sformatf("RING_STATUS reads %h after %0d words ran on past a ring reset", value, after_reset));
      end
      model.ring_dropped = value[15:0];
    end

    // Reset during a pipe-register access; then an access in the first
    // cycle after the reset ends
    ring_request(0, REG_COMMITS, $urandom);
    ring_reset_after_request(1, 4, answered, reply);
    read_register(REG_VERSION, value);
    if (value[20:16] > OUTSTANDING_EPOCHS) begin
      report_error($sformatf("VERSION reads %h after a ring reset", value));
    end

    // Reset during a write of INJECT; the write is done once or not at all
    ring_request(1, REG_INJECT, armed_value);
    ring_reset_after_request(1, 3, answered, reply);
    expect_register(REG_INJECT, armed_value, 32'h007F_7F3F);
    expect_register(REG_RING_STATUS, 32'd0);

    // The armed injection survives, then lands on lane 2
    wait_quiescent();
    send_epoch(6, 8'hFF);
    wait_quiescent();
    model.corrected[2] += 2;
    check_registers_quiescent();

    // A ring reset at every cycle of a pipe-register read, each followed by
    // a read of another pipe register, which must not take the old answer
    for (int offset = 0; offset < 14; offset++) begin
      ring_request(0, REG_RECORDS, $urandom);
      ring_reset_after_request(offset, 3, answered, reply);
      if (answered && reply.data !== model.records_accepted) begin
        report_error($sformatf("RECORDS reads %h before a ring reset", reply.data));
      end
      expect_register(REG_VERSION, model.version_value({8{model.committed[0]}}, 8'h00), 32'h001F_FFFF);
    end
    check_registers_quiescent();
  endtask

  // Credits and egress reports that match nothing outstanding
  task automatic run_stray();
    int waited;
    new_addresses(64);
    set_pipes(1, 1, 100);
    for (int epoch = 0; epoch < 3; epoch++) begin
      send_epoch(8, 8'hFF);
    end
    wait_quiescent();

    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].stray_credits_wanted = 1 + (pipe + seed) % 4;
      pipes[pipe].stray_reports_wanted = 1 + (pipe + 2 * seed) % 3;
    end
    pipe_wait(40);
    check_registers_quiescent();

    // Stalled pipes after stray credits: seven writes outstanding on every
    // link, then eight, and a ninth record staged behind them
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].stray_credits_wanted = 2;
    end
    pipe_wait(10);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].grant_percent = 0;
    end
    for (int index = 0; index < LINK_CREDITS - 1; index++) begin
      ingress_queue.push_back(random_record(8'hFF, 1'b0));
    end
    wait_ingress_empty();
    pipe_wait(40);
    for (int lane = 0; lane < PIPES; lane++) begin
      expect_register(REG_LANE + lane, {12'd0, 4'(LINK_CREDITS - 1), 7'd0, 9'(LINK_CREDITS - 1)}, 32'h000F_01FF);
    end
    ingress_queue.push_back(random_record(8'hFF, 1'b0));
    ingress_queue.push_back(random_record(8'hFF, 1'b0));
    wait_ingress_empty();
    pipe_wait(40);
    for (int lane = 0; lane < PIPES; lane++) begin
      expect_register(REG_LANE + lane, {12'd0, 4'(LINK_CREDITS), 7'd0, 9'(LINK_CREDITS + 1)}, 32'h000F_01FF);
    end
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].grant_percent = 100;
    end
    send_epoch(12, 8'hFF);
    wait_quiescent();

    // Egress reports with the wrong version while a marker is outstanding
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].set_drain_latency(40 + 3 * pipe, pipe_edge);
      pipes[pipe].stray_report_wrong_version = 1;
      pipes[pipe].stray_reports_wanted       = 1 + pipe % 3;
    end
    send_epoch(6, 8'hFF);
    wait_quiescent();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].stray_report_wrong_version = 0;
      pipes[pipe].set_drain_latency(1, pipe_edge);
    end
    send_epoch(8, 8'hFF);
    wait_quiescent();
    check_registers_quiescent();

    // STRAY saturates: a stray credit and a stray report on every pipe in
    // every cycle, for more cycles than a 16-bit count holds
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].stray_credits_wanted = 32'h1_0000 + 16;
      pipes[pipe].stray_reports_wanted = 32'h1_0000 + 16;
    end
    waited = 0;
    while (pipes[PIPES - 1].stray_reports_wanted > 0 && waited < 70000) begin
      @(negedge clk_pipe);
      waited++;
    end
    pipe_wait(10);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      expect_register(REG_STRAY + pipe, 32'hFFFF_FFFF);
    end
    check_registers_quiescent();
  endtask

  // Lanes full of closed and of open epochs
  task automatic run_long_epoch();
    logic [31:0] value;
    int          markers_before;
    new_addresses(256);
    set_pipes(1, 1, 100);

    // Legal: 256 records closed by an empty-mask end record, then a record
    // that waits for retired writes to free the lane
    for (int index = 0; index < LANE_DEPTH; index++) begin
      ingress_queue.push_back(random_record(8'h08, 1'b0));
    end
    ingress_queue.push_back(random_record(8'h00, 1'b1));
    send_epoch(4, 8'h09);
    wait_quiescent();

    // Trace model_full_lane, case 1: every lane full of one closed epoch,
    // which takes each epoch slot in turn. The next record needs one lane
    // alone, whose pipe holds its egress report for a while. The record
    // waits for that lane's first retired write and sets no error bit.
    for (int round = 0; round < OUTSTANDING_EPOCHS; round++) begin
      int lane = round % PIPES;
      if (round == OUTSTANDING_EPOCHS / 2) begin
        send_epoch(0, 8'h00);
        wait_quiescent();
      end
      markers_before = marker_edges.size();
      pipes[lane].hold_egress = 1;
      send_epoch(LANE_DEPTH, 8'hFF);
      ingress_queue.push_back(random_record(8'h01 << lane, 1'b1));
      wait_markers(markers_before + 1, 5000);
      pipe_wait(60);
      if (!model.pending_valid || model.pending.mask != 8'h01 << lane || model.occupancy(lane) != LANE_DEPTH) begin
        report_error($sformatf("record written while lane %0d was full of a closed epoch", lane));
      end
      pipes[lane].hold_egress = 0;
      wait_quiescent();
    end
    expect_register(REG_ERROR, 32'd0);

    // Trace model_full_lane, case 2: every lane full of the open epoch. A
    // record for lanes 1, 3, 4 and 6 waits for ever, sets exactly their
    // error bits, and no marker is injected.
    for (int index = 0; index < LANE_DEPTH; index++) begin
      ingress_queue.push_back(random_record(8'hFF, 1'b0));
    end
    ingress_queue.push_back(random_record(8'h5A, 1'b0));
    ingress_queue.push_back(random_record(8'h00, 1'b1));
    wait_until_stalled(20000);
    markers_before = marker_edges.size();
    pipe_wait(600);
    if (!model.pending_valid || model.pending.mask != 8'h5A || marker_edges.size() != markers_before) begin
      report_error("record for full lanes of the open epoch did not wait, or a marker was injected");
    end
    model.lane_full_error = 8'h5A;
    expect_register(REG_ERROR, model.error_value(), 32'h0001_FFFF);
    for (int lane = 0; lane < PIPES; lane++) begin
      read_register(REG_LANE + lane, value);
      if (value[8:0] != LANE_DEPTH) begin
        report_error($sformatf("LANE %0d reads %h with the lane full", lane, value));
      end
    end

    // Recovery by a pipe reset, with records in the first cycle after it
    ingress_queue.delete();
    pipe_reset_pulse(4, 6);
    expect_register(REG_ERROR, 32'd0);
    send_random_epochs(6, 12, 8'hFF);
    wait_quiescent();
    check_registers_quiescent();
  endtask

  // Lane 4 stands for all eight, which share one counter design. The run
  // goes three injections past the top of the count.
  localparam int          SATURATION_LANE = 4;
  localparam int unsigned SATURATION_END  = 32'h1_0006;

  // One single-bit error, injected on the write of the lane's next record
  // and corrected on both of its reads. The record is offered only after
  // the reply, so that no arm is replaced before a record has taken it.
  task automatic inject_on_next_record(int lane, int bit_a, bit eoe);
    write_register(REG_INJECT, inject_value(lane, 1, 0, 0, bit_a, 0));
    ingress_queue.push_back(random_record(8'h01 << lane, eoe));
    model.corrected[lane] += 2;
  endtask

  // SEC-DED errors injected on the write and on the retired read
  task automatic run_ecc();
    logic [31:0] value;
    logic [31:0] previous;
    int          bit_a;
    int          bit_b;
    int          epoch;
    int          seq;
    new_addresses(128);
    set_pipes(1, 1, 100);

    // Single errors on the write: corrected on both reads
    for (int lane = 0; lane < PIPES; lane++) begin
      value = inject_value(lane, 1, 0, 0, $urandom_range(127), 0);
      write_register(REG_INJECT, value);
      expect_register(REG_INJECT, value, 32'h007F_7F3F);
      send_epoch(6, 8'hFF);
      wait_ingress_empty();
      pipe_wait(10);
      expect_register(REG_INJECT, 32'd0, 32'h0000_0008);
      model.corrected[lane] += 2;
    end
    wait_quiescent();

    // Single errors on the retired read
    for (int lane = 0; lane < PIPES; lane++) begin
      write_register(REG_INJECT, inject_value(lane, 1, 0, 1, $urandom_range(127), 0));
      send_epoch(5, 8'hFF);
      wait_quiescent();
      model.corrected[lane] += 1;
    end

    // Disarmed, then replaced
    write_register(REG_INJECT, inject_value(3, 1, 0, 0, 17, 0));
    write_register(REG_INJECT, inject_value(3, 0, 0, 0, 17, 0));
    write_register(REG_INJECT, inject_value(2, 1, 0, 0, 40, 0));
    write_register(REG_INJECT, inject_value(4, 1, 0, 0, 41, 0));
    send_epoch(6, 8'hFF);
    wait_quiescent();
    model.corrected[4] += 2;
    check_registers_quiescent();

    // Repeated corrections read over the ring while they happen
    feeder_stop = 0;
    fork
      feed_records(16);
    join_none
    previous = model.corrected[6];
    for (int round = 0; round < 72; round++) begin
      write_register(REG_INJECT, inject_value(6, 1, 0, 0, $urandom_range(127), 0));
      model.corrected[6] += 2;
      read_register(REG_CORRECTED + 6, value);
      if (value[15:0] < previous || value[15:0] > model.corrected[6]) begin
        report_error($sformatf("CORRECTED 6 reads %0d after %0d, at most %0d", value[15:0], previous, model.corrected[6]));
      end
      previous = value[15:0];
    end
    feeder_stop = 1;
    pipe_wait(2);
    wait_quiescent();
    check_registers_quiescent();

    // Every bit position in every lane
    for (int lane = 0; lane < PIPES; lane++) begin
      for (int position = 0; position < 128; position++) begin
        inject_on_next_record(lane, position, position % 16 == 15);
      end
    end
    wait_quiescent();
    check_registers_quiescent();

    // Double errors, on the write in even lanes and on the retired read in
    // odd ones: the lane stops at the word and no later marker is injected
    for (int lane = 0; lane < PIPES; lane++) begin
      bit on_retire = lane % 2;
      bit_a = $urandom_range(127);
      bit_b = (bit_a + 1 + $urandom_range(125)) % 128;
      if (!on_retire) begin
        send_epoch(5, 8'hFF);
        void'(ingress_queue.pop_back());
        ingress_queue.push_back(random_record(8'hFF, 1'b0));
        wait_ingress_empty();
        write_register(REG_INJECT, inject_value(lane, 1, 1, 0, bit_a, bit_b));
        epoch = model.open_epoch;
      end else begin
        write_register(REG_INJECT, inject_value(lane, 1, 1, 1, bit_a, bit_b));
        epoch = model.last_epoch + 1;
      end
      seq = model.next_seq[lane];
      model.expect_uncorrectable(lane, seq, on_retire, epoch, on_retire);
      send_epoch(7, 8'hFF);
      send_epoch(6, 8'hFF);
      wait_ingress_empty();
      pipe_wait(300);
      if (!on_retire) begin
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (pipe != lane && model.get_count(model.shadow_acked, key_of(epoch, pipe)) != model.count_of(epoch, pipe)) begin
            report_error($sformatf("pipe %0d did not finish its shadow writes beside stopped lane %0d", pipe, lane));
          end
        end
      end
      expect_register(REG_ERROR, model.error_value(), 32'h0001_FFFF);
      ingress_queue.delete();
      pipe_reset_pulse(4, 8);
      wait_quiescent();
    end
    check_registers_quiescent();

    // CORRECTED saturates, two corrections for each write of INJECT
    for (int index = 0; model.corrected[SATURATION_LANE] < SATURATION_END; index++) begin
      inject_on_next_record(SATURATION_LANE, index % 128, index % 16 == 15);
      if (model.corrected[SATURATION_LANE] == 32'hFFFE || model.corrected[SATURATION_LANE] >= 32'h1_0000) begin
        ingress_queue.push_back(random_record(8'h00, 1'b1));
        wait_quiescent();
        expect_register(REG_CORRECTED + SATURATION_LANE, model.corrected_value(SATURATION_LANE), 32'h0000_FFFF);
      end
    end
    check_registers_quiescent();
  endtask

  // Full staging, every epoch slot in use, stalls and register traffic
  task automatic run_stress();
    logic [31:0] value;
    new_addresses(192);
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].credit_latency = $urandom_range(1, 4);
      pipes[pipe].set_drain_latency($urandom_range(1, 8), pipe_edge);
      pipes[pipe].grant_percent  = $urandom_range(50, 100);
    end
    fork
      ring_background();
    join_none
    send_random_epochs(40, 24, 8'hFF);
    wait_ingress_empty();

    // Every epoch slot in use behind a pipe that holds its egress report
    pipes[3].hold_egress = 1;
    for (int epoch = 0; epoch < OUTSTANDING_EPOCHS + 4; epoch++) begin
      send_epoch(2, 8'hFF);
    end
    wait_until_stalled(20000);
    stop_background();
    read_register(REG_VERSION, value);
    if (value[20:16] != OUTSTANDING_EPOCHS || value[15:8] != 8'h08) begin
      report_error($sformatf("VERSION reads %h with every epoch slot in use behind pipe 3", value));
    end
    pipes[3].hold_egress = 0;
    wait_quiescent();

    // A lane full of closed epochs is not an error. The epochs are long
    // enough that the lane fills before the epoch slots run out.
    pipes[6].hold_egress = 1;
    for (int epoch = 0; epoch < OUTSTANDING_EPOCHS; epoch++) begin
      int length = LANE_DEPTH / (OUTSTANDING_EPOCHS - 2) + 4;
      for (int index = 0; index < length; index++) begin
        ingress_queue.push_back(random_record(random_mask(8'hFF) | 8'h40, index == length - 1));
      end
    end
    wait_until_stalled(40000);
    read_register(REG_LANE + 6, value);
    if (value[8:0] != LANE_DEPTH) begin
      report_error($sformatf("LANE 6 reads %h with the lane full", value));
    end
    expect_register(REG_ERROR, 32'd0, 32'h0001_FFFF);
    pipes[6].hold_egress = 0;
    wait_quiescent();

    // Trace model_read_wrap: every epoch slot in use, epochs 3 to E empty,
    // behind a pipe 0 that is slow with credits and reports. Pipe 0 sends
    // S(A), R(A), S(B), R(B) once each, and epoch E + 1 waits for a slot.
    begin
      int writes_before  = write_edges[0].size();
      int markers_before = marker_edges.size();
      int waited         = 0;
      set_pipes(1, 1, 100);
      pipes[0].credit_latency = 6;
      pipes[0].set_drain_latency(25, pipe_edge);
      ingress_queue.push_back(random_record(8'h01, 1'b1));
      ingress_queue.push_back(random_record(8'h01, 1'b1));
      for (int epoch = 3; epoch <= OUTSTANDING_EPOCHS + 1; epoch++) begin
        ingress_queue.push_back(random_record(8'h00, 1'b1));
      end
      while (model.epochs_in_use() < OUTSTANDING_EPOCHS && waited < 2000) begin
        @(negedge clk_pipe);
        waited++;
      end
      if (waited >= 2000) begin
        report_error("epoch slots never all in use behind pipe 0");
      end
      wait_quiescent();
      expect_link_order(0, writes_before, "SRSR", "pipe 0 after a run of empty epochs");
      if (marker_edges.size() != markers_before + OUTSTANDING_EPOCHS + 1) begin
        report_error($sformatf("%0d markers for %0d epochs", marker_edges.size() - markers_before,
                               OUTSTANDING_EPOCHS + 1));
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        pipes[pipe].credit_latency = $urandom_range(1, 4);
        pipes[pipe].set_drain_latency($urandom_range(1, 8), pipe_edge);
      end
    end

    // Credit stalls on a few pipes
    fork
      ring_background();
    join_none
    for (int pipe = 0; pipe < PIPES; pipe += 3) begin
      pipes[pipe].grant_percent = 15;
    end
    send_random_epochs(20, 24, 8'hFF);
    wait_ingress_empty();
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      pipes[pipe].grant_percent = 100;
    end
    stop_background();
    wait_quiescent();
    check_registers_quiescent();
  endtask

  // Frames for other nodes, unlisted registers and a master that breaks
  // the one-request rule
  task automatic run_ring_rules();
    reply_t      reply;
    bit          answered;
    logic [31:0] value;
    int          status_before;
    new_addresses(64);
    set_pipes(1, 1, 100);
    send_random_epochs(10, 10, 8'hFF);

    // Pass-through of other nodes' requests and of replies
    for (int frame = 0; frame < 12; frame++) begin
      int node = (RING_NODE_ID + 1 + $urandom_range(253)) % 256;
      logic [31:0] command = command_word($urandom_range(1), node, $urandom_range(255));
      if (frame % 3 == 0) begin
        command     = command_word($urandom_range(1), RING_NODE_ID, $urandom_range(31));
        command[31] = 1'b1;
      end
      ring_drive(1, command, 1);
      ring_drive(1, $urandom, 1);
      ring_idle(1 + $urandom_range(2));
    end
    ring_idle(4);

    // Register map edges
    write_register(REG_SCRATCH, 32'hA5C3_0F96);
    expect_register(REG_SCRATCH, 32'hA5C3_0F96);
    ring_access(1, REG_ID, 32'h1234_5678, 0, reply, answered);
    expect_register(REG_ID, ID_VALUE);
    ring_access(1, REG_COMMITS, 32'hFFFF_FFFF, 0, reply, answered);
    ring_access(0, 'h20, 0, 0, reply, answered);
    ring_access(1, 'h7F, 32'hDEAD_BEEF, 0, reply, answered);
    ring_access(0, 'hFF, 0, 0, reply, answered);
    expect_register(REG_RING_STATUS, 32'd0);

    // A lone word for this node
    ring_drive(1, command_word(0, RING_NODE_ID, REG_ID), 0);
    ring_idle(20);
    if (replies.size() > 0) begin
      report_error("reply to a lone command word");
      replies.delete();
    end
    model.ring_dropped += 1;
    expect_register(REG_RING_STATUS, model.ring_status_value());

    // A second request while the first is in progress
    status_before = model.ring_dropped;
    ring_request(0, REG_COMMITS, 0);
    ring_idle(1);
    ring_drive(1, command_word(0, RING_NODE_ID, REG_ID), 0);
    ring_drive(1, 32'd0, 0);
    ring_wait_reply(REPLY_TIMEOUT, reply, answered);
    if (!answered || reply.command[7:0] != REG_COMMITS) begin
      report_error("the request in progress was not answered");
    end
    ring_idle(20);
    if (replies.size() > 0) begin
      report_error("reply to a request sent while another was in progress");
      replies.delete();
    end
    read_register(REG_RING_STATUS, value);
    if (value[15:0] < status_before + 1 || value[15:0] > status_before + 2) begin
      report_error($sformatf("RING_STATUS reads %h after a dropped request frame", value));
    end
    $display("request frame dropped while another was in progress: %0d words counted", value[15:0] - status_before);
    model.ring_dropped = value[15:0];

    // Words to pass in the cycles of a reply
    drops_seen    = 0;
    drops_allowed = 1;
    ring_request(0, REG_COMMITS, 0);
    ring_idle(1);
    for (int frame = 0; frame < 12; frame++) begin
      ring_drive(1, command_word(0, 'h33, frame), 1);
      ring_drive(1, 32'h0000_1000 + frame, 1);
      ring_idle(1);
    end
    ring_wait_reply(REPLY_TIMEOUT, reply, answered);
    ring_idle(4);
    drops_allowed = 0;
    if (!answered) begin
      report_error("no reply while words to pass were arriving");
    end
    if (drops_seen == 0) begin
      report_error("the reply met no word to pass");
    end
    $display("reply among passing words: %0d words dropped", drops_seen);
    model.ring_dropped += drops_seen;
    expect_register(REG_RING_STATUS, model.ring_status_value());

    wait_quiescent();
    check_registers_quiescent();
  endtask

  // ================================================================
  // Main
  // ================================================================

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (model.latency_count > 0) begin
      $display("FIGURE commit_latency_cycles %0d", model.worst_latency);
    end
    foreach (pipe_reply_cycles[cycles]) begin
      $display("pipe-register replies %0d ring cycles after the data word: %0d", cycles, pipe_reply_cycles[cycles]);
    end
    $display("run %s: %0d records, %0d commits, %0d bus cycles checked, %0d errors",
             test_name, transfer_edges.size(), model.latency_count, bus_checked, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin : main
    real watchdog_ns;
    finished           = 0;
    background_stop    = 0;
    background_running = 0;
    feeder_stop        = 0;
    lost_seen          = 0;
    rst_pipe_n         = 1'b0;
    rst_ring_n         = 1'b0;
    #0.002;
    void'($urandom(seed));
    case (test_name)
      "stray":  watchdog_ns = 150000.0;
      "ecc":    watchdog_ns = 2000000.0;
      default:  watchdog_ns = 60000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        report_error($sformatf("watchdog: run %s still going after %.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    // Both domains in reset, then released apart
    repeat (5) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_pipe);
    rst_pipe_n = 1'b1;
    wait_pipe_reset_done();
    repeat (4) @(negedge clk_ring);

    // Every field of INJECT resets to 0
    expect_register(REG_INJECT, 32'd0, 32'h007F_7F3F);

    case (test_name)
      "workload":     run_workload();
      "short_epochs": run_short_epochs();
      "slow_drain":   run_slow_drain();
      "sparse":       run_sparse();
      "pipe_reset":   run_pipe_reset();
      "ring_reset":   run_ring_reset();
      "stray":        run_stray();
      "long_epoch":   run_long_epoch();
      "ecc":          run_ecc();
      "stress":       run_stress();
      "ring_rules":   run_ring_rules();
      default:        report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
