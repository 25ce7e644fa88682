// ------------------------------------------------------------------
// tbe_ingress.sv    write ingress, encoder and record broadcast
// ------------------------------------------------------------------

module tbe_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         wr_valid,
  input  logic [95:0]  wr_entry,
  input  logic [15:0]  wr_addr,
  input  logic [7:0]   wr_mask,
  input  logic [6:0]   wr_opcode,
  input  logic         wr_eoe,
  output logic         wr_ready,
  input  logic [7:0]   lane_full,
  input  logic [7:0]   epoch_slot_free,
  input  logic [7:0]   open_epoch_full,
  output logic         record_valid,
  output logic         record_open,
  output logic         record_eoe,
  output logic [7:0]   record_write,
  output logic [127:0] record_word,
  output logic [7:0]   lane_full_error,
  output logic         record_accepted_event
);

  // ------------------------------------------------------------------
  // Slot phase
  // ------------------------------------------------------------------

  // Phase 1 is the accept cycle, phase 2 decides and encodes, and phase 0
  // drives the record to the lanes, whose SRAMs write at the end of the
  // following accept cycle.
  localparam logic [1:0] PHASE_DRIVE  = 2'd0;
  localparam logic [1:0] PHASE_ACCEPT = 2'd1;
  localparam logic [1:0] PHASE_DECIDE = 2'd2;

  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_DRIVE;
    end else begin
      case (phase)
        PHASE_DRIVE:  phase <= PHASE_ACCEPT;
        PHASE_ACCEPT: phase <= PHASE_DECIDE;
        default:      phase <= PHASE_DRIVE;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  // Loaded only at accept edges, so the ports feed the flip-flops directly
  // and a waiting record is held here.
  logic        input_enable;
  logic        input_clk;
  logic        input_valid;
  logic [95:0] input_entry;
  logic [15:0] input_addr;
  logic [7:0]  input_mask;
  logic [6:0]  input_opcode;
  logic        input_eoe;

  assign input_enable = wr_ready | reset;

  tbe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= wr_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_entry  <= wr_entry;
    input_addr   <= wr_addr;
    input_mask   <= wr_mask;
    input_opcode <= wr_opcode;
    input_eoe    <= wr_eoe;
  end

  // ------------------------------------------------------------------
  // Hold and issue
  // ------------------------------------------------------------------

  logic accepted;
  logic issued;
  logic pending;
  logic epoch_open;
  logic opens_epoch;
  logic blocked;
  logic issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
    end else begin
      accepted <= wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
    end else if (wr_ready) begin
      issued <= 1'b0;
    end else if (issue) begin
      issued <= 1'b1;
    end
  end

  assign pending     = input_valid & ~issued;
  assign opens_epoch = ~epoch_open & ((|input_mask) | input_eoe);

  // The lane flags come from registers at the lanes with no second register
  // here, because the decision must see the write made at the edge before.
  assign blocked = (|(input_mask & lane_full)) | (opens_epoch & ~(&epoch_slot_free));
  assign issue   = pending & (phase == PHASE_DECIDE) & ~blocked;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_open <= 1'b0;
    end else if (issue) begin
      epoch_open <= ~input_eoe & (epoch_open | opens_epoch);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= (phase == PHASE_DRIVE) & ~pending;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_accepted_event <= 1'b0;
    end else begin
      record_accepted_event <= accepted & input_valid;
    end
  end

  // ------------------------------------------------------------------
  // Encode and record register
  // ------------------------------------------------------------------

  logic [127:0] encoded_word;
  logic         record_clk;

  tbe_secded_encode u_encode (
    .data ({input_eoe, input_opcode, input_addr, input_entry}),
    .word (encoded_word)
  );

  tbe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_word <= encoded_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_open  <= 1'b0;
      record_eoe   <= 1'b0;
      record_write <= '0;
    end else begin
      record_valid <= issue;
      record_open  <= issue & opens_epoch;
      record_eoe   <= issue & input_eoe;
      record_write <= {8{issue}} & input_mask;
    end
  end

  // ------------------------------------------------------------------
  // Lane full error
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_full_error <= '0;
    end else if (pending & (phase == PHASE_DECIDE)) begin
      lane_full_error <= lane_full_error | (input_mask & open_epoch_full);
    end
  end

endmodule
