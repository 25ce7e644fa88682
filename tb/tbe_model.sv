// ------------------------------------------------------------------
// tbe_model.sv    reference model of the broadcast engine
// ------------------------------------------------------------------

package tbe_model_pkg;

  // ================================================================
  // Sizes and register map
  // ================================================================

  localparam int PIPES              = 8;
  localparam int OUTSTANDING_EPOCHS = 16;
  localparam int LINK_CREDITS       = 8;
  localparam int READ_AHEAD         = 8;
  localparam int LANE_DEPTH         = 256;
  localparam int RING_NODE_ID       = 'h10;

  localparam int REG_ID          = 'h00;
  localparam int REG_SCRATCH     = 'h01;
  localparam int REG_RING_STATUS = 'h02;
  localparam int REG_ERROR       = 'h03;
  localparam int REG_INJECT      = 'h04;
  localparam int REG_VERSION     = 'h05;
  localparam int REG_RECORDS     = 'h06;
  localparam int REG_COMMITS     = 'h07;
  localparam int REG_CORRECTED   = 'h08;
  localparam int REG_STRAY       = 'h10;
  localparam int REG_LANE        = 'h18;

  localparam logic [31:0] ID_VALUE = 32'h7BE0_0100;

  // Freed records and retired epochs reach the ingress decision a few
  // cycles after the credit that frees them, so stall reasons are judged
  // against a model view this many cycles old.
  localparam int STALL_LAG = 10;

  typedef logic [102:0] table_word_t;

  typedef struct {
    logic [95:0] entry;
    logic [15:0] addr;
    logic [7:0]  mask;
    logic [6:0]  opcode;
    logic        eoe;
  } record_t;

  typedef struct {
    int          seq;
    int          epoch;
    logic [15:0] addr;
    logic [95:0] entry;
    logic [6:0]  opcode;
  } staged_t;

  typedef struct {
    bit retire;
    int epoch;
    int seq;
  } sent_t;

  // ================================================================
  // Error reporting
  // ================================================================

  longint pipe_edge;
  int     error_count;
  int     error_limit = 20;
  bit     stop_request;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR edge %0d: %s", pipe_edge, message);
    if (error_count >= error_limit) begin
      stop_request = 1;
    end
  endfunction

  function automatic table_word_t table_word(logic [6:0] opcode, logic [95:0] entry);
    return {opcode, entry};
  endfunction

  function automatic int key_of(int epoch, int pipe);
    return epoch * PIPES + pipe;
  endfunction

  // ================================================================
  // Engine model
  // ================================================================

  class tbe_model;

    // Epochs
    int     open_epoch;
    int     last_epoch;
    int     committed;
    longint close_edge      [int];
    longint commit_edge     [int];
    int     lane_count      [int];
    int     lane_first      [int];
    int     shadow_acked    [int];
    int     retire_acked    [int];
    longint shadow_ack_edge [int];
    longint retire_ack_edge [int];
    longint egress_edge     [int];
    longint retired_edge    [int];

    // Lanes and links
    staged_t lane       [PIPES][$];
    int      next_seq   [PIPES];
    int      written    [PIPES];
    longint  freed_edge [PIPES][$];
    int      freed      [PIPES];
    bit      in_retire  [PIPES];
    int      phase_epoch[PIPES];
    int      shadow_pos [PIPES];
    int      retire_pos [PIPES];
    sent_t   unacked    [PIPES][$];
    int      halt_seq   [PIPES];
    bit      halt_retire[PIPES];
    bit      halted     [PIPES];

    // Ingress record between transfer and write slot
    bit      pending_valid;
    bit      pending_opens;
    record_t pending;
    int      pending_epoch;
    longint  pending_transfer_edge;
    longint  last_write_edge;

    // Commit blocking after an uncorrectable word
    int      block_from_epoch;
    bit      optional_epoch_valid;
    int      optional_epoch;

    // Commit latency
    int      worst_latency;
    int      latency_count;
    int      late_reported;

    // Register state
    int unsigned records_accepted;
    int unsigned commits_count;
    int unsigned corrected     [PIPES];
    int unsigned stray_credits [PIPES];
    int unsigned stray_reports [PIPES];
    logic [7:0]  lane_full_error;
    logic [7:0]  uncorrectable;
    logic [31:0] scratch;
    int unsigned ring_dropped;
    int unsigned ring_lost;

    function new();
      reset_pipe_domain();
      reset_ring_domain();
      worst_latency = 0;
      latency_count = 0;
    endfunction

    // ==============================================================
    // Resets
    // ==============================================================

    function void reset_pipe_domain();
      open_epoch = 0;
      last_epoch = 0;
      committed  = 0;
      close_edge.delete();
      commit_edge.delete();
      lane_count.delete();
      lane_first.delete();
      shadow_acked.delete();
      retire_acked.delete();
      shadow_ack_edge.delete();
      retire_ack_edge.delete();
      egress_edge.delete();
      retired_edge.delete();
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        lane[pipe].delete();
        unacked[pipe].delete();
        freed_edge[pipe].delete();
        next_seq[pipe]      = 0;
        written[pipe]       = 0;
        freed[pipe]         = 0;
        in_retire[pipe]     = 0;
        phase_epoch[pipe]   = 1;
        shadow_pos[pipe]    = 0;
        retire_pos[pipe]    = 0;
        halt_seq[pipe]      = -1;
        halt_retire[pipe]   = 0;
        halted[pipe]        = 0;
        corrected[pipe]     = 0;
        stray_credits[pipe] = 0;
        stray_reports[pipe] = 0;
      end
      pending_valid        = 0;
      pending_opens        = 0;
      last_write_edge      = 0;
      block_from_epoch     = 0;
      optional_epoch_valid = 0;
      late_reported        = 0;
      records_accepted     = 0;
      commits_count        = 0;
      lane_full_error      = '0;
      uncorrectable        = '0;
    endfunction

    function void reset_ring_domain();
      scratch      = '0;
      ring_dropped = 0;
      ring_lost    = 0;
    endfunction

    // ==============================================================
    // Small accessors
    // ==============================================================

    // Associative arrays are read only behind an exists() test in an if.
    // The simulator may evaluate both arms of ?:, and a read of a missing key
    // adds it with a random value when variables start random.

    function int count_of(int epoch, int pipe);
      int key = key_of(epoch, pipe);
      if (!lane_count.exists(key)) begin
        return 0;
      end
      return lane_count[key];
    endfunction

    function int first_of(int epoch, int pipe);
      int key = key_of(epoch, pipe);
      if (!lane_first.exists(key)) begin
        return -1;
      end
      return lane_first[key];
    endfunction

    function int get_count(ref int table_[int], input int key);
      if (!table_.exists(key)) begin
        return 0;
      end
      return table_[key];
    endfunction

    function longint get_edge(ref longint table_[int], input int key);
      if (!table_.exists(key)) begin
        return 0;
      end
      return table_[key];
    endfunction

    function bit closed(int epoch);
      return close_edge.exists(epoch);
    endfunction

    function int occupancy(int pipe);
      return written[pipe] - freed[pipe];
    endfunction

    // Records staged as the engine may still see them: frees of the last
    // STALL_LAG cycles are not yet counted.
    function int occupancy_lagged(int pipe);
      int recent = 0;
      for (int index = 0; index < freed_edge[pipe].size(); index++) begin
        if (freed_edge[pipe][index] > pipe_edge - STALL_LAG) begin
          recent++;
        end
      end
      return occupancy(pipe) + recent;
    endfunction

    // Epochs opened and not yet retired in every pipe, with the same lag
    function int epochs_in_use_lagged();
      int in_use = 0;
      for (int epoch = 1; epoch <= last_epoch; epoch++) begin
        if (!retired_edge.exists(epoch) || retired_edge[epoch] > pipe_edge - STALL_LAG) begin
          in_use++;
        end
      end
      return in_use;
    endfunction

    function int epochs_in_use();
      int in_use = 0;
      for (int epoch = 1; epoch <= last_epoch; epoch++) begin
        if (!retired_edge.exists(epoch)) begin
          in_use++;
        end
      end
      return in_use;
    endfunction

    function int staged_in_open_epoch(int pipe);
      return (open_epoch != 0) ? count_of(open_epoch, pipe) : 0;
    endfunction

    // ==============================================================
    // Ingress
    // ==============================================================

    // A transfer at edge `edge_`; returns the epoch the record joins, or 0
    function int accept(record_t record, longint edge_);
      int epoch = 0;
      records_accepted++;
      pending_opens = 0;
      if (record.mask != 0 || record.eoe) begin
        if (open_epoch == 0) begin
          last_epoch++;
          open_epoch    = last_epoch;
          pending_opens = 1;
        end
        epoch = open_epoch;
        for (int pipe = 0; pipe < PIPES; pipe++) begin
          if (record.mask[pipe]) begin
            int key = key_of(epoch, pipe);
            staged_t item;
            item.seq    = next_seq[pipe];
            item.epoch  = epoch;
            item.addr   = record.addr;
            item.entry  = record.entry;
            item.opcode = record.opcode;
            lane[pipe].push_back(item);
            if (!lane_count.exists(key)) begin
              lane_count[key] = 0;
              lane_first[key] = next_seq[pipe];
            end
            lane_count[key]++;
            next_seq[pipe]++;
          end
        end
        if (record.eoe) begin
          open_epoch = 0;
        end
      end
      pending_valid         = 1;
      pending               = record;
      pending_epoch         = epoch;
      pending_transfer_edge = edge_;
      return epoch;
    endfunction

    // The pending record takes its write slot at edge `edge_`
    function void write_slot(longint edge_);
      if (!pending_valid) begin
        return;
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (pending.mask[pipe]) begin
          written[pipe]++;
          if (written[pipe] - freed[pipe] > LANE_DEPTH) begin
            report_error($sformatf("lane %0d written beyond %0d records", pipe, LANE_DEPTH));
          end
        end
      end
      if (pending.eoe && pending_epoch != 0) begin
        close_edge[pending_epoch] = edge_;
      end
      last_write_edge = edge_;
      pending_valid   = 0;
    endfunction

    // ==============================================================
    // Links
    // ==============================================================

    // Checks one write against the lane's expected sequence S(N), R(N), S(N+1)
    function bit check_write(int pipe, logic retire, logic [15:0] addr, logic [95:0] entry,
                             logic [6:0] opcode, output sent_t info);
      staged_t expected;
      bit      found = 0;
      int      guard = 0;
      int      guard_limit = 2 * (last_epoch - phase_epoch[pipe]) + 8;
      info.retire = 0;
      info.epoch  = 0;
      info.seq    = -1;
      if (halted[pipe]) begin
        report_error($sformatf("pipe %0d write after the lane stopped at an uncorrectable word", pipe));
        return 0;
      end
      while (!found && guard < guard_limit) begin
        int epoch = phase_epoch[pipe];
        guard++;
        if (epoch > last_epoch) begin
          break;
        end
        if (!in_retire[pipe]) begin
          int first = first_of(epoch, pipe);
          int count = count_of(epoch, pipe);
          if (shadow_pos[pipe] < count) begin
            expected    = lane[pipe][first + shadow_pos[pipe] - freed[pipe]];
            info.retire = 0;
            info.epoch  = epoch;
            info.seq    = first + shadow_pos[pipe];
            found       = 1;
          end else if (closed(epoch)) begin
            in_retire[pipe]  = 1;
            retire_pos[pipe] = 0;
          end else begin
            break;
          end
        end else begin
          int first = first_of(epoch, pipe);
          int count = count_of(epoch, pipe);
          if (retire_pos[pipe] < count) begin
            expected    = lane[pipe][first + retire_pos[pipe] - freed[pipe]];
            info.retire = 1;
            info.epoch  = epoch;
            info.seq    = first + retire_pos[pipe];
            found       = 1;
          end else begin
            in_retire[pipe]   = 0;
            shadow_pos[pipe]  = 0;
            phase_epoch[pipe] = epoch + 1;
          end
        end
      end
      if (!found) begin
        report_error($sformatf("pipe %0d write with no record due (addr %h retire %0d)", pipe, addr, retire));
        return 0;
      end
      if (halt_seq[pipe] >= 0 && info.seq == halt_seq[pipe] && info.retire == halt_retire[pipe]) begin
        halted[pipe] = 1;
        report_error($sformatf("pipe %0d sent the word that held an uncorrectable error (seq %0d)", pipe, info.seq));
        return 0;
      end
      if (retire !== logic'(info.retire) || addr !== expected.addr || entry !== expected.entry || opcode !== expected.opcode) begin
        report_error($sformatf("pipe %0d write mismatch: seen retire %0d addr %h opcode %h entry %h, expected %s(%0d) seq %0d addr %h opcode %h entry %h",
                               pipe, retire, addr, opcode, entry, info.retire ? "R" : "S", info.epoch, info.seq,
                               expected.addr, expected.opcode, expected.entry));
        return 0;
      end
      if (info.retire) begin
        retire_pos[pipe]++;
      end else begin
        shadow_pos[pipe]++;
      end
      unacked[pipe].push_back(info);
      return 1;
    endfunction

    // A credit sampled at edge `edge_`; returns the write it acknowledges
    function sent_t acknowledge(int pipe, longint edge_);
      sent_t info;
      int    key;
      info.retire = 0;
      info.epoch  = 0;
      info.seq    = -1;
      if (unacked[pipe].size() == 0) begin
        report_error($sformatf("pipe %0d credit with no write in the model", pipe));
        return info;
      end
      info = unacked[pipe].pop_front();
      key  = key_of(info.epoch, pipe);
      if (info.retire) begin
        retire_acked[key]    = get_count(retire_acked, key) + 1;
        retire_ack_edge[key] = edge_;
        if (lane[pipe].size() == 0 || lane[pipe][0].seq != info.seq) begin
          report_error($sformatf("pipe %0d retired record %0d freed out of order", pipe, info.seq));
        end else begin
          void'(lane[pipe].pop_front());
        end
        freed[pipe]++;
        freed_edge[pipe].push_back(edge_);
        while (freed_edge[pipe].size() > 0 && freed_edge[pipe][0] <= edge_ - STALL_LAG) begin
          void'(freed_edge[pipe].pop_front());
        end
        update_retired(info.epoch, edge_);
      end else begin
        shadow_acked[key]    = get_count(shadow_acked, key) + 1;
        shadow_ack_edge[key] = edge_;
      end
      return info;
    endfunction

    function void egress(int pipe, int epoch, longint edge_);
      egress_edge[key_of(epoch, pipe)] = edge_;
      update_retired(epoch, edge_);
    endfunction

    // An epoch is retired once every pipe has reported its marker and
    // acknowledged all its retired writes.
    function void update_retired(int epoch, longint edge_);
      if (retired_edge.exists(epoch) || epoch > committed) begin
        return;
      end
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int key = key_of(epoch, pipe);
        if (!egress_edge.exists(key) || get_count(retire_acked, key) != count_of(epoch, pipe)) begin
          return;
        end
      end
      retired_edge[epoch] = edge_;
    endfunction

    function bit all_retired();
      return !pending_valid && open_epoch == 0 && retired_edge.size() == last_epoch;
    endfunction

    // ==============================================================
    // Commit
    // ==============================================================

    // Whether epoch N may commit, with the edges of its last events:
    // credits and egress reports, and the write slot of its end record.
    function bit commit_ready(int epoch, output longint last_event, output longint write_edge);
      last_event = 0;
      write_edge = 0;
      if (epoch > last_epoch || !closed(epoch)) begin
        return 0;
      end
      write_edge = close_edge[epoch];
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        int key = key_of(epoch, pipe);
        if (get_count(shadow_acked, key) != count_of(epoch, pipe)) begin
          return 0;
        end
        if (get_edge(shadow_ack_edge, key) > last_event) begin
          last_event = get_edge(shadow_ack_edge, key);
        end
        if (epoch > 1) begin
          int previous = key_of(epoch - 1, pipe);
          if (get_count(retire_acked, previous) != count_of(epoch - 1, pipe)) begin
            return 0;
          end
          if (!egress_edge.exists(previous)) begin
            return 0;
          end
          if (get_edge(retire_ack_edge, previous) > last_event) begin
            last_event = get_edge(retire_ack_edge, previous);
          end
          if (egress_edge[previous] > last_event) begin
            last_event = egress_edge[previous];
          end
        end
      end
      return 1;
    endfunction

    function bit commit_allowed(int epoch);
      if (block_from_epoch != 0 && epoch >= block_from_epoch) begin
        return optional_epoch_valid && epoch == optional_epoch;
      end
      return 1;
    endfunction

    // Markers seen at every pipe at edge `edge_`
    function void marker(longint edge_, bit version);
      int     epoch = committed + 1;
      longint last_event;
      longint write_edge;
      int     latency;
      if (!commit_allowed(epoch)) begin
        report_error($sformatf("marker %0d after an uncorrectable error", epoch));
      end
      if (!commit_ready(epoch, last_event, write_edge)) begin
        report_error($sformatf("marker %0d before the epoch may commit", epoch));
      end else begin
        latency = int'(edge_ - ((last_event > write_edge) ? last_event : write_edge));
        if (edge_ < last_event + 4) begin
          report_error($sformatf("marker %0d at latency %0d from the last credit or egress report, expected 4",
                                 epoch, edge_ - last_event));
        end
        if (edge_ <= write_edge) begin
          report_error($sformatf("marker %0d not after the write slot of its end record", epoch));
        end
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        latency_count++;
      end
      if (version !== epoch[0]) begin
        report_error($sformatf("marker %0d carries version %0d", epoch, version));
      end
      committed++;
      commits_count++;
      commit_edge[epoch] = edge_;
    endfunction

    // Called at every edge without markers: the next commit must not be late
    function void check_late(longint edge_);
      int     epoch = committed + 1;
      longint last_event;
      longint write_edge;
      longint due;
      if (late_reported == epoch || !commit_allowed(epoch)) begin
        return;
      end
      if (optional_epoch_valid && epoch == optional_epoch) begin
        return;
      end
      if (!commit_ready(epoch, last_event, write_edge)) begin
        return;
      end
      due = last_event + 4;
      if (write_edge + 4 > due) begin
        due = write_edge + 4;
      end
      if (edge_ >= due) begin
        report_error($sformatf("marker %0d missing at edge %0d (last credit or report %0d, end record %0d)",
                               epoch, due, last_event, write_edge));
        late_reported = epoch;
      end
    endfunction

    // The lane stops before this word; commits stop from `epoch` on
    function void expect_uncorrectable(int pipe, int seq, bit retire, int epoch, bit marker_optional);
      halt_seq[pipe]       = seq;
      halt_retire[pipe]    = retire;
      uncorrectable[pipe]  = 1;
      block_from_epoch     = epoch;
      optional_epoch_valid = marker_optional;
      optional_epoch       = epoch;
    endfunction

    // ==============================================================
    // Registers
    // ==============================================================

    function logic [31:0] version_value(bit [7:0] active, bit [7:0] outstanding);
      return {11'd0, 5'(epochs_in_use()), outstanding, active};
    endfunction

    function logic [31:0] error_value();
      return {15'd0, |uncorrectable, uncorrectable, lane_full_error};
    endfunction

    function logic [31:0] corrected_value(int pipe);
      return (corrected[pipe] > 16'hFFFF) ? 32'h0000_FFFF : corrected[pipe];
    endfunction

    function logic [31:0] stray_value(int pipe);
      int unsigned credits = (stray_credits[pipe] > 16'hFFFF) ? 16'hFFFF : stray_credits[pipe];
      int unsigned reports = (stray_reports[pipe] > 16'hFFFF) ? 16'hFFFF : stray_reports[pipe];
      return {16'(reports), 16'(credits)};
    endfunction

    function logic [31:0] ring_status_value();
      int unsigned dropped = (ring_dropped > 16'hFFFF) ? 16'hFFFF : ring_dropped;
      int unsigned lost    = (ring_lost > 8'hFF) ? 8'hFF : ring_lost;
      return {8'd0, 8'(lost), 16'(dropped)};
    endfunction

    // ==============================================================
    // Rate
    // ==============================================================

    // Long-run cycles per record for epochs of n records in every pipe,
    // write-to-credit latency a and marker-to-egress latency d
    static function real cycles_per_record(int n, int a, int d);
      real gap        = 6.0 + a + d;
      real lost_reads = 2.0 * (gap + 1.0) / 3.0 - READ_AHEAD;
      real sram       = 3.0 * n + 1.5 * ((lost_reads > 0.0) ? lost_reads : 0.0);
      real link       = 2.0 * n + gap - 1.0;
      return ((sram > link) ? sram : link) / n;
    endfunction

    // The same without lost read slots, the fastest a lane can go when it
    // also reads in write slots that carry no record for it
    static function real cycles_per_record_bound(int n, int a, int d);
      real gap  = 6.0 + a + d;
      real sram = 3.0 * n;
      real link = 2.0 * n + gap - 1.0;
      return ((sram > link) ? sram : link) / n;
    endfunction

  endclass

endpackage
