// ------------------------------------------------------------------
// tbe_lane.sv    staging lane with its SRAM and write link
// ------------------------------------------------------------------

module tbe_lane #(
  parameter int OUTSTANDING_EPOCHS = 8,
  parameter int LINK_CREDITS       = 8,
  parameter int READ_AHEAD         = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // broadcast from the ingress
  input  logic         record_valid,
  input  logic         record_open,
  input  logic         record_eoe,
  input  logic         record_write,
  input  logic [127:0] record_word,
  output logic         lane_full,
  output logic         epoch_slot_free,
  output logic         open_epoch_full,

  // commit
  output logic         shadow_done,
  input  logic         marker_valid,
  input  logic         marker_version,

  // pipe port
  output logic         pipe_wr_valid,
  output logic         pipe_wr_retire,
  output logic [15:0]  pipe_wr_addr,
  output logic [95:0]  pipe_wr_entry,
  output logic [6:0]   pipe_wr_opcode,
  input  logic         pipe_credit,
  input  logic         pipe_egress_valid,
  input  logic         pipe_egress_version,

  // error injection
  input  logic         inject_arm,
  input  logic         inject_disarm,
  input  logic         inject_double,
  input  logic         inject_on_retire,
  input  logic [6:0]   inject_bit_a,
  input  logic [6:0]   inject_bit_b,
  output logic         inject_armed,

  // status
  output logic         uncorrectable,
  output logic         corrected_event,
  output logic         stray_credit_event,
  output logic         stray_egress_event,
  output logic [8:0]   occupancy,
  output logic [3:0]   outstanding_writes,
  output logic         active_version,
  output logic         marker_outstanding,
  output logic [4:0]   epochs_in_use
);

  localparam int SlotBits    = $clog2(OUTSTANDING_EPOCHS);
  localparam int Capacity    = READ_AHEAD + 1;
  localparam int ReserveBits = $clog2(Capacity + 1);

  typedef logic [SlotBits-1:0] slot_t;

  typedef struct packed {
    logic        bad;
    slot_t       slot;
    logic        retire;
    logic [6:0]  opcode;
    logic [15:0] addr;
    logic [95:0] entry;
  } buffer_entry_t;

  // ---------------------------------------------------------------
  // Pipe input registers
  // ---------------------------------------------------------------

  logic credit_q;
  logic egress_valid_q;
  logic egress_version_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q         <= 1'b0;
      egress_valid_q   <= 1'b0;
      egress_version_q <= 1'b0;
    end else begin
      credit_q         <= pipe_credit;
      egress_valid_q   <= pipe_egress_valid;
      egress_version_q <= pipe_egress_version;
    end
  end

  // ---------------------------------------------------------------
  // Error injection
  // ---------------------------------------------------------------

  logic         inject_double_q;
  logic         inject_on_retire_q;
  logic [6:0]   inject_bit_a_q;
  logic [6:0]   inject_bit_b_q;
  logic         inject_clk;
  logic [127:0] inject_mask;
  logic [127:0] write_flip;
  logic [127:0] retire_flip;
  logic         inject_write_made;
  logic         inject_retire_made;
  logic         issue_valid;
  logic         issue_retire;

  tbe_clock_gate u_inject_gate (
    .clk         (clk),
    .enable      (inject_arm | reset),
    .test_enable (scan_en),
    .gated_clk   (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_double_q    <= inject_double;
    inject_on_retire_q <= inject_on_retire;
    inject_bit_a_q     <= inject_bit_a;
    inject_bit_b_q     <= inject_bit_b;
  end

  assign inject_mask = (128'd1 << inject_bit_a_q) | (128'(inject_double_q) << inject_bit_b_q);

  // Both flip masks depend on registers alone, so the broadcast and SRAM
  // read paths see one XOR each.
  assign write_flip  = {128{inject_armed & ~inject_on_retire_q}} & inject_mask;
  assign retire_flip = {128{inject_armed & inject_on_retire_q & issue_valid & issue_retire}} & inject_mask;

  assign inject_write_made  = inject_armed & ~inject_on_retire_q & record_valid & record_write;
  assign inject_retire_made = inject_armed & inject_on_retire_q & issue_valid & issue_retire;

  // An injection made in the cycle of a new arm uses the old bits, and the
  // new arm stays armed.
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
    end else if (inject_disarm | inject_write_made | inject_retire_made) begin
      inject_armed <= 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Broadcast register
  // ---------------------------------------------------------------

  logic         write_valid;
  logic         write_open;
  logic         write_eoe;
  logic         write_record;
  logic [127:0] write_word;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid  <= 1'b0;
      write_open   <= 1'b0;
      write_eoe    <= 1'b0;
      write_record <= 1'b0;
    end else begin
      write_valid  <= record_valid;
      write_open   <= record_valid & record_open;
      write_eoe    <= record_valid & record_eoe;
      write_record <= record_valid & record_write;
    end
  end

  tbe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (record_valid & record_write | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= record_word ^ write_flip;
  end

  // ---------------------------------------------------------------
  // Epoch tracker
  // ---------------------------------------------------------------

  slot_t               cursor_slot;
  logic                cursor_closed;
  logic                cursor_written;
  logic                cursor_has_next;
  slot_t               cursor_next_slot;
  logic [8:0]          next_count;
  logic                next_has_records;
  logic                next_written;
  slot_t               undrained_slot;
  logic                send;
  logic                shadow_sent;
  logic                link_idle;
  logic                acknowledged_retire;

  tbe_epoch_tracker #(
    .OUTSTANDING_EPOCHS (OUTSTANDING_EPOCHS)
  ) u_tracker (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .record_valid        (write_valid),
    .record_open         (write_open),
    .record_eoe          (write_eoe),
    .record_write        (write_record),
    .shadow_sent         (shadow_sent),
    .retire_acknowledged (acknowledged_retire),
    .link_idle           (link_idle),
    .marker_valid        (marker_valid),
    .marker_version      (marker_version),
    .egress_valid        (egress_valid_q),
    .egress_version      (egress_version_q),
    .cursor_slot         (cursor_slot),
    .cursor_closed       (cursor_closed),
    .cursor_written      (cursor_written),
    .cursor_has_next     (cursor_has_next),
    .cursor_next_slot    (cursor_next_slot),
    .next_count          (next_count),
    .next_has_records    (next_has_records),
    .next_written        (next_written),
    .undrained_slot      (undrained_slot),
    .shadow_done         (shadow_done),
    .lane_full           (lane_full),
    .epoch_slot_free     (epoch_slot_free),
    .open_epoch_full     (open_epoch_full),
    .occupancy           (occupancy),
    .epochs_in_use       (epochs_in_use),
    .marker_outstanding  (marker_outstanding),
    .active_version      (active_version),
    .stray_egress_event  (stray_egress_event)
  );

  // ---------------------------------------------------------------
  // Read cursor
  // ---------------------------------------------------------------

  // Reads follow the link order S(N), R(N), S(N+1). Shadow and retired
  // reads each walk the SRAM in order, so two pointers suffice, and their
  // ninth bit tells 256 staged records from none. The records of the
  // cursor epoch still waiting for a shadow read are counted here, which
  // keeps the tracker's slot multiplexer off the SRAM address path.
  logic                   cursor_retire;
  logic [8:0]             shadow_pointer;
  logic [8:0]             retire_pointer;
  logic [8:0]             shadow_pending;
  logic [ReserveBits-1:0] reserved;

  logic                   shadow_more;
  logic                   retire_more;
  logic                   shadow_complete;
  logic                   epoch_complete;
  logic                   advance;
  logic                   read_allowed;
  logic                   read_shadow;
  logic                   read_retire;
  logic                   read_issue;
  slot_t                  read_slot;
  logic [7:0]             read_address;

  assign shadow_more     = shadow_pending != 9'd0;
  assign retire_more     = retire_pointer != shadow_pointer;
  assign shadow_complete = cursor_closed & ~shadow_more;
  assign epoch_complete  = ~retire_more & (cursor_retire | shadow_complete);
  assign advance         = epoch_complete & cursor_has_next;

  // Reads are reserved against the buffer plus the read register, which
  // holds its record while the buffer is full. An entry leaving in this
  // cycle frees its place only for the next read slot, to keep the link
  // gate off the SRAM address path.
  assign read_allowed = ~write_record & ~uncorrectable
                        & (reserved != ReserveBits'(Capacity));

  assign read_shadow  = read_allowed & (~cursor_retire & shadow_more | advance & next_has_records);
  assign read_retire  = read_allowed & retire_more & (cursor_retire | shadow_complete);
  assign read_issue   = read_shadow | read_retire;
  assign read_slot    = advance ? cursor_next_slot : cursor_slot;
  assign read_address = read_retire ? retire_pointer[7:0] : shadow_pointer[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_slot    <= '0;
      cursor_retire  <= 1'b0;
      shadow_pointer <= '0;
      retire_pointer <= '0;
      shadow_pending <= '0;
      reserved       <= '0;
    end else begin
      if (advance) begin
        cursor_slot    <= read_slot;
        cursor_retire  <= 1'b0;
        shadow_pending <= next_count + 9'(next_written) - 9'(read_shadow);
      end else begin
        if (shadow_complete & retire_more) begin
          cursor_retire <= 1'b1;
        end
        shadow_pending <= shadow_pending + 9'(cursor_written) - 9'(read_shadow);
      end
      shadow_pointer <= shadow_pointer + 9'(read_shadow);
      retire_pointer <= retire_pointer + 9'(read_retire);
      reserved       <= reserved + ReserveBits'(read_issue) - ReserveBits'(send);
    end
  end

  // ---------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------

  // The broadcast register owns the port in its write slot. Every other
  // cycle is free for one read.
  logic [8:0]   write_pointer;
  logic [127:0] sram_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'(write_record);
    end
  end

  tbe_sram u_sram (
    .clk          (clk),
    .chip_select  (write_record | read_issue),
    .write_enable (write_record),
    .address      (write_record ? write_pointer[7:0] : read_address),
    .write_data   (write_word),
    .read_data    (sram_read_data)
  );

  // ---------------------------------------------------------------
  // Read register and decoder
  // ---------------------------------------------------------------

  logic          read_valid;
  logic          read_retire_q;
  slot_t         read_slot_q;
  logic [127:0]  read_word;
  logic          read_clk;
  logic          buffer_full;
  logic          push;
  logic [119:0]  decoded;
  logic          decode_corrected;
  logic          decode_uncorrectable;
  buffer_entry_t decoded_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid   <= 1'b0;
      issue_retire  <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      issue_valid   <= read_issue;
      issue_retire  <= read_retire;
      read_valid    <= issue_valid | read_valid & ~push;
    end
  end

  tbe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // The reservation never issues a read while the register holds. The
  // cursor has already moved to the slot of the read issued last cycle.
  always_ff @(posedge read_clk) begin
    read_word     <= sram_read_data ^ retire_flip;
    read_retire_q <= issue_retire;
    read_slot_q   <= cursor_slot;
  end

  tbe_secded_decode u_decode (
    .word          (read_word),
    .data          (decoded),
    .corrected     (decode_corrected),
    .uncorrectable (decode_uncorrectable)
  );

  // The end-of-epoch bit is checked by the code but not sent on the link.
  logic unused_eoe;

  assign unused_eoe           = decoded[119];
  assign decoded_entry.bad    = decode_uncorrectable;
  assign decoded_entry.slot   = read_slot_q;
  assign decoded_entry.retire = read_retire_q;
  assign decoded_entry.opcode = decoded[118:112];
  assign decoded_entry.addr   = decoded[111:96];
  assign decoded_entry.entry  = decoded[95:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_event <= 1'b0;
      uncorrectable   <= 1'b0;
    end else begin
      corrected_event <= push & decode_corrected;
      uncorrectable   <= uncorrectable | push & decode_uncorrectable;
    end
  end

  // ---------------------------------------------------------------
  // Read-ahead buffer
  // ---------------------------------------------------------------

  logic          head_valid;
  buffer_entry_t head;

  assign push = read_valid & (~buffer_full | send);

  tbe_read_buffer #(
    .DEPTH (READ_AHEAD),
    .WIDTH ($bits(buffer_entry_t))
  ) u_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (decoded_entry),
    .pop        (send),
    .full       (buffer_full),
    .head_valid (head_valid),
    .head_data  (head)
  );

  // ---------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------

  // A shadow write leaves in the oldest undrained epoch, a retired write
  // once the egress report has moved past its epoch. Empty epochs can put
  // a shadow write several epochs ahead, so the whole slot number is
  // compared.
  logic credit_available;
  logic epoch_ready;

  assign epoch_ready = (head.slot == undrained_slot) != head.retire;
  assign send        = head_valid & ~head.bad & epoch_ready & credit_available;
  assign shadow_sent = send & ~head.retire;

  tbe_link_tx #(
    .LINK_CREDITS (LINK_CREDITS)
  ) u_link (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .credit              (credit_q),
    .send                (send),
    .send_retire         (head.retire),
    .send_addr           (head.addr),
    .send_entry          (head.entry),
    .send_opcode         (head.opcode),
    .credit_available    (credit_available),
    .idle                (link_idle),
    .acknowledged_retire (acknowledged_retire),
    .stray_credit_event  (stray_credit_event),
    .outstanding_writes  (outstanding_writes),
    .pipe_wr_valid       (pipe_wr_valid),
    .pipe_wr_retire      (pipe_wr_retire),
    .pipe_wr_addr        (pipe_wr_addr),
    .pipe_wr_entry       (pipe_wr_entry),
    .pipe_wr_opcode      (pipe_wr_opcode)
  );

endmodule
