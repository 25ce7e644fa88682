// ------------------------------------------------------------------
// scan_shift_tb.sv    scan shift through every chain of a netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 16;
  localparam int  WALK_BITS    = 32;
  localparam int  RANDOM_BITS  = 256;
  localparam int  SNAPSHOTS    = 16;
  localparam real SHIFT_PERIOD = 10.0;

  // ================================================================
  // Chain list
  // ================================================================

  string chain_file;
  int    seed;
  string chain_clock     [CHAINS];
  int    listed_length   [CHAINS];
  int    counted_length  [CHAINS];
  int    last_inversions [CHAINS];
  int    file_errors;

  // Header rows give clock and length. Flop rows give chain, position,
  // name and the inversions from scan_in to the flop's content.
  task automatic read_chain_file();
    int    file;
    string line;
    string word;
    string clock;
    string name;
    int    chain;
    int    position;
    int    length;
    int    inversions;

    file_errors = 0;
    for (int index = 0; index < CHAINS; index++) begin
      chain_clock[index]     = "";
      listed_length[index]   = -1;
      counted_length[index]  = 0;
      last_inversions[index] = -1;
    end

    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("FAIL  chain file %s cannot be read", chain_file);
      file_errors++;
      return;
    end

    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%s %d %s %d", word, chain, clock, length) == 4 && word == "chain") begin
        if (chain < 0 || chain >= CHAINS) begin
          $display("FAIL  chain file lists chain %0d", chain);
          file_errors++;
        end else begin
          chain_clock[chain]   = clock;
          listed_length[chain] = length;
        end
      end else if ($sscanf(line, "%d %d %s %d", chain, position, name, inversions) == 4) begin
        if (chain < 0 || chain >= CHAINS) begin
          $display("FAIL  flop %s on chain %0d", name, chain);
          file_errors++;
        end else if (position != counted_length[chain]) begin
          $display("FAIL  flop %s at position %0d of chain %0d, expected %0d",
                   name, position, chain, counted_length[chain]);
          file_errors++;
        end else begin
          counted_length[chain]++;
          last_inversions[chain] = inversions;
        end
      end else if (line != "\n") begin
        $display("FAIL  chain file line not understood: %s", line);
        file_errors++;
      end
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++) begin
      if (listed_length[index] != counted_length[index] || counted_length[index] == 0) begin
        $display("FAIL  chain %0d: header length %0d, %0d flops listed",
                 index, listed_length[index], counted_length[index]);
        file_errors++;
      end
    end
  endtask

  // ================================================================
  // Design under test
  // ================================================================

  logic         clk_pipe;
  logic         clk_ring;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [511:0] bus_in_data;
  logic [31:0]  bus_in_ctrl;
  logic [31:0]  ring_in_data;

  assign bus_in_data  = '0;
  assign bus_in_ctrl  = '0;
  assign ring_in_data = '0;

  tbe dut (
    .clk_pipe             (clk_pipe),
    .clk_ring             (clk_ring),
    .rst_pipe_n           (1'b1),
    .rst_ring_n           (1'b1),
    .wr_valid             (1'b0),
    .wr_ready             (),
    .wr_entry             (96'd0),
    .wr_addr              (16'd0),
    .wr_mask              (8'd0),
    .wr_opcode            (7'd0),
    .wr_eoe               (1'b0),
    .pipe0_wr_valid       (),
    .pipe0_wr_retire      (),
    .pipe0_wr_addr        (),
    .pipe0_wr_entry       (),
    .pipe0_wr_opcode      (),
    .pipe0_credit         (1'b0),
    .pipe0_marker_valid   (),
    .pipe0_marker_version (),
    .pipe0_egress_valid   (1'b0),
    .pipe0_egress_version (1'b0),
    .pipe1_wr_valid       (),
    .pipe1_wr_retire      (),
    .pipe1_wr_addr        (),
    .pipe1_wr_entry       (),
    .pipe1_wr_opcode      (),
    .pipe1_credit         (1'b0),
    .pipe1_marker_valid   (),
    .pipe1_marker_version (),
    .pipe1_egress_valid   (1'b0),
    .pipe1_egress_version (1'b0),
    .pipe2_wr_valid       (),
    .pipe2_wr_retire      (),
    .pipe2_wr_addr        (),
    .pipe2_wr_entry       (),
    .pipe2_wr_opcode      (),
    .pipe2_credit         (1'b0),
    .pipe2_marker_valid   (),
    .pipe2_marker_version (),
    .pipe2_egress_valid   (1'b0),
    .pipe2_egress_version (1'b0),
    .pipe3_wr_valid       (),
    .pipe3_wr_retire      (),
    .pipe3_wr_addr        (),
    .pipe3_wr_entry       (),
    .pipe3_wr_opcode      (),
    .pipe3_credit         (1'b0),
    .pipe3_marker_valid   (),
    .pipe3_marker_version (),
    .pipe3_egress_valid   (1'b0),
    .pipe3_egress_version (1'b0),
    .pipe4_wr_valid       (),
    .pipe4_wr_retire      (),
    .pipe4_wr_addr        (),
    .pipe4_wr_entry       (),
    .pipe4_wr_opcode      (),
    .pipe4_credit         (1'b0),
    .pipe4_marker_valid   (),
    .pipe4_marker_version (),
    .pipe4_egress_valid   (1'b0),
    .pipe4_egress_version (1'b0),
    .pipe5_wr_valid       (),
    .pipe5_wr_retire      (),
    .pipe5_wr_addr        (),
    .pipe5_wr_entry       (),
    .pipe5_wr_opcode      (),
    .pipe5_credit         (1'b0),
    .pipe5_marker_valid   (),
    .pipe5_marker_version (),
    .pipe5_egress_valid   (1'b0),
    .pipe5_egress_version (1'b0),
    .pipe6_wr_valid       (),
    .pipe6_wr_retire      (),
    .pipe6_wr_addr        (),
    .pipe6_wr_entry       (),
    .pipe6_wr_opcode      (),
    .pipe6_credit         (1'b0),
    .pipe6_marker_valid   (),
    .pipe6_marker_version (),
    .pipe6_egress_valid   (1'b0),
    .pipe6_egress_version (1'b0),
    .pipe7_wr_valid       (),
    .pipe7_wr_retire      (),
    .pipe7_wr_addr        (),
    .pipe7_wr_entry       (),
    .pipe7_wr_opcode      (),
    .pipe7_credit         (1'b0),
    .pipe7_marker_valid   (),
    .pipe7_marker_version (),
    .pipe7_egress_valid   (1'b0),
    .pipe7_egress_version (1'b0),
    .bus_in_data          (bus_in_data),
    .bus_in_ctrl          (bus_in_ctrl),
    .bus_out_data         (),
    .bus_out_ctrl         (),
    .ring_in_valid        (1'b0),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (),
    .ring_out_data        (),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ================================================================
  // Shift
  // ================================================================

  // Both clocks run in phase at the shift period, so every chain
  // moves one place per cycle.
  initial begin
    clk_pipe = 1'b0;
    clk_ring = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk_pipe = ~clk_pipe;
      clk_ring = ~clk_ring;
    end
  end

  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int checked    [CHAINS];
  int misplaced  [CHAINS];
  int flops_checked;
  int shifted;

  // ================================================================
  // Flop contents
  // ================================================================

  // After n shifts the flop at position p holds bit n - 1 - p of its
  // chain's pattern, and QN shows it inverted once more.
  function automatic void flop_content(int chain, int position, int inversions, logic qn, string name);
    int   index;
    logic expected;
    index = shifted - 1 - position;
    if (index < 0) begin
      return;
    end
    expected = ~(pattern[chain][index] ^ inversions[0]);
    flops_checked++;
    if (qn !== expected) begin
      if (misplaced[chain] < 3) begin
        $display("chain %2d position %4d: %s holds QN %b after %0d shifts, expected %b",
                 chain, position, name, qn, shifted, expected);
      end
      misplaced[chain]++;
    end
  endfunction

  `include "scan_flops.svh"

  initial begin : main
    int  cycles;
    int  longest;
    int  expected_index;
    int  failed;
    bit  out_inversion;
    logic expected;

    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "scan_chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    read_chain_file();
    if (file_errors > 0) begin
      $display("SCAN SHIFT FAIL: the chain file is not usable");
      $error("scan shift");
      $finish;
    end

    // Walking one at a different place on each chain, then random bits
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (counted_length[chain] > longest) begin
        longest = counted_length[chain];
      end
    end
    cycles = longest + WALK_BITS + RANDOM_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < WALK_BITS) begin
          pattern[chain].push_back(bit_index == (chain * 2 + 1));
        end else begin
          pattern[chain].push_back($urandom_range(1, 0));
        end
      end
      mismatches[chain] = 0;
      checked[chain]    = 0;
      misplaced[chain]  = 0;
    end
    flops_checked = 0;

    // The bit driven before edge n leaves scan_out before edge n + length,
    // inverted once more by the last flop's QN.
    @(negedge clk_pipe);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shifted = cycle;
      if (cycle >= cycles - SNAPSHOTS) begin
        check_flop_contents();
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        expected_index = cycle - counted_length[chain];
        if (expected_index >= 0) begin
          out_inversion = (last_inversions[chain] + 1) % 2;
          expected      = pattern[chain][expected_index] ^ out_inversion;
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("chain %2d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk_pipe);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s  length %5d  inverted %0d  bits out %4d  wrong %4d  flops wrong %4d  %s",
               chain, chain_clock[chain], counted_length[chain], (last_inversions[chain] + 1) % 2,
               checked[chain], mismatches[chain], misplaced[chain],
               mismatches[chain] == 0 && misplaced[chain] == 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || misplaced[chain] != 0 || checked[chain] < RANDOM_BITS) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles, %0d flop contents", CHAINS, cycles, flops_checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift");
    end
    $finish;
  end

endmodule
