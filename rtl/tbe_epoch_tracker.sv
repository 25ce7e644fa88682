// ------------------------------------------------------------------
// tbe_epoch_tracker.sv    epoch slots and commit state of a lane
// ------------------------------------------------------------------

module tbe_epoch_tracker #(
  parameter int OUTSTANDING_EPOCHS = 8
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,

  // write slot, from the broadcast register
  input  logic                                  record_valid,
  input  logic                                  record_open,
  input  logic                                  record_eoe,
  input  logic                                  record_write,

  // link
  input  logic                                  shadow_sent,
  input  logic                                  retire_acknowledged,
  input  logic                                  link_idle,

  // markers, egress report registered at the port
  input  logic                                  marker_valid,
  input  logic                                  marker_version,
  input  logic                                  egress_valid,
  input  logic                                  egress_version,

  // read cursor lookup
  input  logic [$clog2(OUTSTANDING_EPOCHS)-1:0] cursor_slot,
  output logic                                  cursor_closed,
  output logic                                  cursor_written,
  output logic                                  cursor_has_next,
  output logic [$clog2(OUTSTANDING_EPOCHS)-1:0] cursor_next_slot,
  output logic [8:0]                            next_count,
  output logic                                  next_has_records,
  output logic                                  next_written,

  // state
  output logic [$clog2(OUTSTANDING_EPOCHS)-1:0] undrained_slot,
  output logic                                  shadow_done,
  output logic                                  lane_full,
  output logic                                  epoch_slot_free,
  output logic                                  open_epoch_full,
  output logic [8:0]                            occupancy,
  output logic [4:0]                            epochs_in_use,
  output logic                                  marker_outstanding,
  output logic                                  active_version,
  output logic                                  stray_egress_event
);

  localparam int SlotBits = $clog2(OUTSTANDING_EPOCHS);

  typedef logic [SlotBits-1:0] slot_t;

  function automatic slot_t slot_after(slot_t slot);
    if (slot == slot_t'(OUTSTANDING_EPOCHS - 1)) begin
      return '0;
    end
    return slot + slot_t'(1);
  endfunction

  // ---------------------------------------------------------------
  // Slot pointers
  // ---------------------------------------------------------------

  // The tail is the oldest allocated epoch, and the head the oldest one
  // whose marker has not been reported at egress.
  slot_t                         allocate_slot;
  slot_t                         open_slot;
  slot_t                         tail_slot;
  slot_t                         head_slot;
  logic [4:0]                    slots_in_use;

  logic                          slot_valid   [OUTSTANDING_EPOCHS];
  logic                          slot_closed  [OUTSTANDING_EPOCHS];
  logic                          slot_drained [OUTSTANDING_EPOCHS];
  logic [8:0]                    slot_count   [OUTSTANDING_EPOCHS];
  logic [OUTSTANDING_EPOCHS-1:0] slot_has_records;

  logic [8:0]                    open_count_next;
  logic [8:0]                    shadow_sent_count;
  logic [8:0]                    retired_count;

  // ---------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------

  logic        allocate;
  logic        append;
  logic        report_matches;
  logic        drain;
  logic        free_tail;

  assign allocate       = record_valid & record_open;
  assign append         = record_valid & ~record_open;
  assign report_matches = marker_outstanding & (egress_version == active_version);
  assign drain          = egress_valid & report_matches;

  // An empty epoch is freed as soon as its marker is reported.
  assign free_tail      = slot_valid[tail_slot] & slot_drained[tail_slot]
                          & (retired_count == slot_count[tail_slot]);

  // Only the open epoch grows, so its slot shares one incrementer.
  assign open_count_next = slot_count[open_slot] + 9'(record_valid & record_write);

  // ---------------------------------------------------------------
  // Slot entries
  // ---------------------------------------------------------------

  for (genvar slot = 0; slot < OUTSTANDING_EPOCHS; slot++) begin : g_slot
    logic       allocate_here;
    logic       append_here;
    logic       drain_here;
    logic       free_here;
    logic       slot_clk;
    logic       valid;
    logic       closed;
    logic       drained;
    logic [8:0] count;

    assign allocate_here = allocate  & (allocate_slot == slot_t'(slot));
    assign append_here   = append    & (open_slot == slot_t'(slot));
    assign drain_here    = drain     & (head_slot == slot_t'(slot));
    assign free_here     = free_tail & (tail_slot == slot_t'(slot));

    tbe_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_here | append_here | drain_here | free_here | reset),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (reset) begin
        valid   <= 1'b0;
        closed  <= 1'b0;
        drained <= 1'b0;
        count   <= '0;
      end else begin
        if (free_here) begin
          valid <= 1'b0;
        end
        if (allocate_here) begin
          valid   <= 1'b1;
          closed  <= record_eoe;
          drained <= 1'b0;
          count   <= 9'(record_write);
        end
        if (append_here) begin
          closed <= closed | record_eoe;
          count  <= open_count_next;
        end
        if (drain_here) begin
          drained <= 1'b1;
        end
      end
    end

    assign slot_valid[slot]       = valid;
    assign slot_closed[slot]      = closed;
    assign slot_drained[slot]     = drained;
    assign slot_count[slot]       = count;
    assign slot_has_records[slot] = count != 9'd0;
  end

  // ---------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------

  logic [8:0]  occupancy_next;
  logic [4:0]  slots_in_use_next;
  logic        open_epoch_full_next;

  assign occupancy_next    = occupancy + 9'(record_valid & record_write) - 9'(retire_acknowledged);
  assign slots_in_use_next = slots_in_use + 5'(allocate) - 5'(free_tail);

  assign open_epoch_full_next = ~allocate & ~slot_closed[open_slot] & ~(record_valid & record_eoe)
                                & (open_count_next == 9'd256);

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_slot   <= '0;
      open_slot       <= '0;
      tail_slot       <= '0;
      head_slot       <= '0;
      slots_in_use    <= '0;
      occupancy       <= '0;
      lane_full       <= 1'b0;
      open_epoch_full <= 1'b0;
      epoch_slot_free <= 1'b0;
    end else begin
      if (allocate) begin
        allocate_slot <= slot_after(allocate_slot);
        open_slot     <= allocate_slot;
      end
      if (free_tail) begin
        tail_slot <= slot_after(tail_slot);
      end
      if (drain) begin
        head_slot <= slot_after(head_slot);
      end
      slots_in_use    <= slots_in_use_next;
      occupancy       <= occupancy_next;
      lane_full       <= occupancy_next == 9'd256;
      open_epoch_full <= open_epoch_full_next;
      epoch_slot_free <= slots_in_use_next != 5'(OUTSTANDING_EPOCHS);
    end
  end

  assign epochs_in_use = slots_in_use;

  // ---------------------------------------------------------------
  // Acknowledgement counts
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_sent_count <= '0;
      retired_count     <= '0;
    end else begin
      shadow_sent_count <= (drain ? 9'd0 : shadow_sent_count) + 9'(shadow_sent);
      retired_count     <= (free_tail ? 9'd0 : retired_count) + 9'(retire_acknowledged);
    end
  end

  // ---------------------------------------------------------------
  // Markers and egress reports
  // ---------------------------------------------------------------

  logic shadow_done_next;

  // A report registered at the port releases the link in the same cycle,
  // so the first retired write leaves one cycle after the report is taken.
  assign undrained_slot = drain ? slot_after(head_slot) : head_slot;

  // The head epoch is closed and has every shadow write sent, and with the
  // link idle every earlier write is acknowledged. A slot is closed and
  // not drained only while it is allocated.
  assign shadow_done_next = slot_closed[head_slot] & ~slot_drained[head_slot]
                            & (shadow_sent_count == slot_count[head_slot])
                            & link_idle & ~marker_outstanding & ~marker_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_done        <= 1'b0;
      marker_outstanding <= 1'b0;
      active_version     <= 1'b0;
      stray_egress_event <= 1'b0;
    end else begin
      shadow_done        <= shadow_done_next;
      stray_egress_event <= egress_valid & ~report_matches;
      if (marker_valid) begin
        marker_outstanding <= 1'b1;
        active_version     <= marker_version;
      end else if (drain) begin
        marker_outstanding <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Read cursor lookup
  // ---------------------------------------------------------------

  slot_t write_slot;

  assign cursor_next_slot = slot_after(cursor_slot);
  assign write_slot       = record_open ? allocate_slot : open_slot;

  assign cursor_closed    = slot_closed[cursor_slot];
  assign cursor_written   = record_valid & record_write & (write_slot == cursor_slot);
  assign cursor_has_next  = cursor_next_slot != allocate_slot;
  assign next_count       = slot_count[cursor_next_slot];
  assign next_has_records = slot_has_records[cursor_next_slot];
  assign next_written     = record_valid & record_write & (write_slot == cursor_next_slot);

endmodule
