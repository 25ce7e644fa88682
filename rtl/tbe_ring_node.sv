// ------------------------------------------------------------------
// tbe_ring_node.sv    configuration ring node and register crossing
// ------------------------------------------------------------------

module tbe_ring_node #(
  parameter logic [7:0] RING_NODE_ID = 8'h10
) (
  input  logic        clk_ring,
  input  logic        reset_ring,
  input  logic        clk_pipe,
  input  logic        reset_pipe,
  input  logic        scan_en,
  // ring ports
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  // pipe-domain register access
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  localparam logic [31:0] ID_VALUE = 32'h7BE0_0100;

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH     = 8'h01;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_PIPE_FIRST  = 8'h03;
  localparam logic [7:0] ADDRESS_PIPE_LAST   = 8'h1F;

  // ------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------

  // The valid bit has no reset, so that an idle cycle at the port in the
  // last cycle of a reset counts for alignment and a frame can start in the
  // first cycle after it.
  logic        in_valid;
  logic [31:0] in_data;

  always_ff @(posedge clk_ring) begin
    in_valid <= ring_in_valid;
    in_data  <= ring_in_data;
  end

  // ------------------------------------------------------------------
  // Framing
  // ------------------------------------------------------------------

  // Words are ignored after reset until an idle cycle marks a frame
  // boundary. Frame position then alternates on every valid word.
  logic aligned;
  logic second_word;

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      aligned     <= 1'b0;
      second_word <= 1'b0;
    end else begin
      if (~in_valid) begin
        aligned <= 1'b1;
      end
      second_word <= in_valid & aligned & ~second_word;
    end
  end

  // ------------------------------------------------------------------
  // Request decode
  // ------------------------------------------------------------------

  logic busy;
  logic taking;
  logic refusing;
  logic command_word;
  logic data_word;
  logic for_node;
  logic take_command;
  logic refuse_command;
  logic take_data;
  logic refuse_data;
  logic lone_request;

  assign command_word   = in_valid & aligned & ~second_word;
  assign data_word      = in_valid & aligned & second_word;
  assign for_node       = ~in_data[31] & (in_data[23:16] == RING_NODE_ID);
  assign take_command   = command_word & for_node & ~busy;
  assign refuse_command = command_word & for_node & busy;
  assign take_data      = data_word & taking;
  assign refuse_data    = data_word & refusing;
  assign lone_request   = taking & ~in_valid;

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      taking   <= 1'b0;
      refusing <= 1'b0;
    end else begin
      taking   <= take_command;
      refusing <= refuse_command;
    end
  end

  // ------------------------------------------------------------------
  // Held request
  // ------------------------------------------------------------------

  // Held from the command word until the reply has left. The pipe side of
  // the crossing reads them only while the request level is high.
  logic        held_write;
  logic [27:0] held_command;
  logic [31:0] held_data;
  logic        command_clk;
  logic        data_clk;

  tbe_clock_gate u_command_gate (
    .clk         (clk_ring),
    .enable      (take_command),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    held_write   <= in_data[30];
    held_command <= in_data[27:0];
  end

  tbe_clock_gate u_data_gate (
    .clk         (clk_ring),
    .enable      (take_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= in_data;
  end

  logic [7:0] held_address;
  logic       pipe_register;
  logic       unmapped;

  assign held_address  = held_command[7:0];
  assign pipe_register = (held_address >= ADDRESS_PIPE_FIRST) & (held_address <= ADDRESS_PIPE_LAST);
  assign unmapped      = held_address > ADDRESS_PIPE_LAST;

  // ------------------------------------------------------------------
  // Crossing, ring side
  // ------------------------------------------------------------------

  logic pipe_ack;
  logic pipe_reset_pending;
  logic pipe_reset_seen;
  logic ack_sync;
  logic pipe_reset_sync;
  logic reset_seen_sync;
  logic request;
  logic reset_ack;
  logic ring_reset_pending;
  logic access_waiting;
  logic start_request;
  logic pipe_complete;
  logic pipe_lost;

  tbe_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk_ring),
    .reset    (reset_ring),
    .async_in ({pipe_ack, pipe_reset_pending, pipe_reset_seen}),
    .sync_out ({ack_sync, pipe_reset_sync, reset_seen_sync})
  );

  // A new request waits until both reset notices are answered and the last
  // acknowledge has fallen, so that no level left over from a reset of
  // either side is taken as part of it.
  assign start_request = access_waiting & ~request & ~ack_sync & ~pipe_reset_sync & ~reset_ack
                         & ~ring_reset_pending & ~reset_seen_sync;

  // An acknowledge wins over a pipe reset notice seen in the same cycle,
  // because the snapshot it qualifies is never cleared by that reset.
  assign pipe_complete = request & ack_sync;
  assign pipe_lost     = request & ~ack_sync & pipe_reset_sync;

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      access_waiting <= 1'b0;
    end else if (take_data & pipe_register) begin
      access_waiting <= 1'b1;
    end else if (start_request) begin
      access_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (pipe_complete | pipe_lost) begin
      request <= 1'b0;
    end
  end

  // The answer to a pipe reset rises one cycle after the request has
  // fallen, so the pipe side sees the request low first.
  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= pipe_reset_sync & ~request;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      ring_reset_pending <= 1'b1;
    end else if (reset_seen_sync) begin
      ring_reset_pending <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Crossing, pipe side
  // ------------------------------------------------------------------

  tbe_ring_access u_access (
    .clk                (clk_pipe),
    .reset              (reset_pipe),
    .scan_en            (scan_en),
    .ring_request       (request),
    .ring_reset_pending (ring_reset_pending),
    .ring_reset_ack     (reset_ack),
    .ring_write         (held_write),
    .ring_address       (held_address),
    .ring_write_data    (held_data),
    .pipe_ack           (pipe_ack),
    .pipe_reset_pending (pipe_reset_pending),
    .pipe_reset_seen    (pipe_reset_seen),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data)
  );

  // ------------------------------------------------------------------
  // Ring registers
  // ------------------------------------------------------------------

  logic [31:0] scratch;
  logic        scratch_write;
  logic        scratch_enable;
  logic        scratch_clk;
  logic [15:0] dropped_count;
  logic [7:0]  lost_count;
  logic [31:0] ring_status;

  assign scratch_write  = take_data & held_write & (held_address == ADDRESS_SCRATCH);
  assign scratch_enable = scratch_write | reset_ring;

  tbe_clock_gate u_scratch_gate (
    .clk         (clk_ring),
    .enable      (scratch_enable),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (reset_ring) begin
      scratch <= '0;
    end else begin
      scratch <= in_data;
    end
  end

  assign ring_status = {8'd0, lost_count, dropped_count};

  // ------------------------------------------------------------------
  // Reply
  // ------------------------------------------------------------------

  logic        local_reply;
  logic        reply_now;
  logic        send_data;
  logic        reply_error;
  logic        reply_lost;
  logic [31:0] reply_value;
  logic [31:0] reply_command;
  logic [31:0] reply_data;
  logic        reply_clk;

  assign local_reply = take_data & ~pipe_register;
  assign reply_now   = local_reply | pipe_complete | pipe_lost;

  always_comb begin
    reply_error = 1'b0;
    reply_lost  = 1'b0;
    reply_value = '0;
    if (local_reply) begin
      reply_error = unmapped | (held_write & (held_address != ADDRESS_SCRATCH));
      if (held_write) begin
        reply_value = unmapped ? 32'd0 : in_data;
      end else begin
        case (held_address)
          ADDRESS_ID:          reply_value = ID_VALUE;
          ADDRESS_SCRATCH:     reply_value = scratch;
          ADDRESS_RING_STATUS: reply_value = ring_status;
          default:             reply_value = '0;
        endcase
      end
    end else if (pipe_complete) begin
      reply_error = access_error;
      reply_value = held_write ? held_data : access_read_data;
    end else begin
      reply_lost  = 1'b1;
      reply_value = held_write ? held_data : 32'd0;
    end
  end

  assign reply_command = {1'b1, held_write, reply_error, reply_lost, held_command};

  tbe_clock_gate u_reply_gate (
    .clk         (clk_ring),
    .enable      (reply_now),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    reply_data <= reply_value;
  end

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      send_data <= 1'b0;
    end else begin
      send_data <= reply_now;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      busy <= 1'b0;
    end else if (take_command) begin
      busy <= 1'b1;
    end else if (send_data | lone_request) begin
      busy <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------

  logic pass_word;
  logic replying;

  assign pass_word = in_valid & aligned & ~take_command & ~refuse_command & ~take_data & ~refuse_data;
  assign replying  = reply_now | send_data;

  always_ff @(posedge clk_ring) begin
    if (reset_ring) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (reply_now) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= reply_command;
    end else if (send_data) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= reply_data;
    end else if (pass_word) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= in_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Status counters
  // ------------------------------------------------------------------

  logic dropped_word;

  assign dropped_word = (in_valid & ~aligned) | refuse_command | refuse_data | lone_request
                        | (pass_word & replying);

  tbe_event_counter #(
    .WIDTH (16)
  ) u_dropped (
    .clk       (clk_ring),
    .reset     (reset_ring),
    .scan_en   (scan_en),
    .increment (dropped_word),
    .count     (dropped_count)
  );

  tbe_event_counter #(
    .WIDTH (8)
  ) u_lost (
    .clk       (clk_ring),
    .reset     (reset_ring),
    .scan_en   (scan_en),
    .increment (pipe_lost),
    .count     (lost_count)
  );

endmodule
