// ------------------------------------------------------------------
// tbe_pipe.sv    packet pipe model: table port, versions, packets
// ------------------------------------------------------------------

package tbe_pipe_pkg;

  import tbe_model_pkg::*;

  typedef struct {
    bit          retire;
    logic [15:0] addr;
    table_word_t word;
    int          epoch;
    int          seq;
  } buffered_t;

  typedef struct {
    int          epoch;
    table_word_t word;
  } golden_t;

  typedef struct {
    bit     version;
    int     epoch;
    longint exit_edge;
  } packet_t;

  class tbe_pipe;

    int          index;
    tbe_model    model;
    logic [15:0] addresses[$];

    // Settings
    int credit_latency = 1;
    int drain_latency  = 1;
    int grant_percent  = 100;
    bit hold_egress;

    // Table port
    buffered_t buffer[$];
    int        outstanding;
    longint    credit_due[$];
    table_word_t copy0[int];
    table_word_t copy1[int];
    int        retired_applied[int];

    // Expected table contents by epoch
    golden_t   history[int][$];

    // Version logic and packets
    bit        ingress_version;
    int        ingress_epoch;
    bit        marker_outstanding;
    longint    egress_due;
    int        egress_reported;
    packet_t   packets[$];

    // Stray injection
    int        stray_credits_wanted;
    int        stray_reports_wanted;
    bit        stray_report_wrong_version;

    // Outputs for the coming cycle
    bit        credit_out;
    bit        credit_is_stray;
    bit        egress_valid_out;
    bit        egress_version_out;
    bit        egress_is_stray;

    function new(int index_, tbe_model model_);
      index = index_;
      model = model_;
      reset();
    endfunction

    function void reset();
      buffer.delete();
      credit_due.delete();
      copy0.delete();
      copy1.delete();
      retired_applied.delete();
      history.delete();
      packets.delete();
      outstanding                = 0;
      ingress_version            = 0;
      ingress_epoch              = 0;
      marker_outstanding         = 0;
      egress_due                 = 0;
      egress_reported            = 0;
      stray_credits_wanted       = 0;
      stray_reports_wanted       = 0;
      stray_report_wrong_version = 0;
      credit_out                 = 0;
      credit_is_stray            = 0;
      egress_valid_out           = 0;
      egress_version_out         = 0;
      egress_is_stray            = 0;
    endfunction

    // Packets already inside keep their order, so none leaves later than
    // the new latency allows.
    function void set_drain_latency(int latency, longint edge_);
      drain_latency = latency;
      foreach (packets[index]) begin
        if (packets[index].exit_edge > edge_ + latency) begin
          packets[index].exit_edge = edge_ + latency;
        end
      end
    endfunction

    function bit idle();
      return buffer.size() == 0 && outstanding == 0 && !marker_outstanding && credit_due.size() == 0;
    endfunction

    // ==============================================================
    // Tables
    // ==============================================================

    function table_word_t read_copy(bit copy, int addr);
      if (copy && copy1.exists(addr)) begin
        return copy1[addr];
      end
      if (!copy && copy0.exists(addr)) begin
        return copy0[addr];
      end
      return '0;
    endfunction

    function void write_copy(bit copy, int addr, table_word_t word);
      if (copy) begin
        copy1[addr] = word;
      end else begin
        copy0[addr] = word;
      end
    endfunction

    // A record with this pipe's mask bit was accepted into `epoch`
    function void expect_record(int epoch, logic [15:0] addr, table_word_t word);
      golden_t item;
      item.epoch = epoch;
      item.word  = word;
      history[int'(addr)].push_back(item);
    endfunction

    // Table contents that epoch `epoch` makes active. History no packet can
    // use any more is dropped on the way.
    function table_word_t golden(int epoch, int addr);
      if (!history.exists(addr)) begin
        return '0;
      end
      while (history[addr].size() > 1 && history[addr][1].epoch <= egress_reported
             && history[addr][1].epoch <= epoch) begin
        void'(history[addr].pop_front());
      end
      for (int position = history[addr].size() - 1; position >= 0; position--) begin
        if (history[addr][position].epoch <= epoch) begin
          return history[addr][position].word;
        end
      end
      return '0;
    endfunction

    function void compare_copy(bit copy, int epoch, string when);
      int mismatches = 0;
      foreach (history[addr]) begin
        table_word_t expected = golden(epoch, addr);
        table_word_t seen     = read_copy(copy, addr);
        if (seen !== expected) begin
          if (mismatches < 3) begin
            report_error($sformatf("pipe %0d %s: copy %0d addr %h holds %h, epoch %0d has %h",
                                   index, when, copy, addr, seen, epoch, expected));
          end
          mismatches++;
        end
      end
    endfunction

    function int random_address();
      if (addresses.size() == 0) begin
        return 0;
      end
      return int'(addresses[$urandom_range(addresses.size() - 1)]);
    endfunction

    function void packet_read(packet_t packet, string where);
      int          addr     = random_address();
      table_word_t seen     = read_copy(packet.version, addr);
      table_word_t expected = golden(packet.epoch, addr);
      if (seen !== expected) begin
        report_error($sformatf("pipe %0d packet of epoch %0d read %h at %s from copy %0d, epoch holds %h",
                               index, packet.epoch, addr, where, packet.version, expected));
      end
    endfunction

    // ==============================================================
    // One clock edge
    // ==============================================================

    function void step(longint edge_, bit in_reset, logic wr_valid, logic wr_retire, logic [15:0] wr_addr,
                       logic [95:0] wr_entry, logic [6:0] wr_opcode, logic marker_valid, logic marker_version);
      if (in_reset) begin
        reset();
        return;
      end

      // Write arrival
      if (wr_valid === 1'b1) begin
        sent_t info;
        if (outstanding >= LINK_CREDITS) begin
          report_error($sformatf("pipe %0d write with %0d writes unacknowledged", index, outstanding));
        end
        if (model.check_write(index, wr_retire, wr_addr, wr_entry, wr_opcode, info)) begin
          int needed = info.retire ? info.epoch : info.epoch - 1;
          if (egress_reported < needed) begin
            report_error($sformatf("pipe %0d %s(%0d) write before marker %0d was reported at egress",
                                   index, info.retire ? "R" : "S", info.epoch, needed));
          end
        end
        begin
          buffered_t item;
          item.retire = wr_retire;
          item.addr   = wr_addr;
          item.word   = table_word(wr_opcode, wr_entry);
          item.epoch  = info.epoch;
          item.seq    = info.seq;
          buffer.push_back(item);
        end
        outstanding++;
      end else if (wr_valid !== 1'b0) begin
        report_error($sformatf("pipe %0d write valid unknown", index));
      end

      // Marker at ingress
      if (marker_valid === 1'b1) begin
        if (marker_outstanding) begin
          report_error($sformatf("pipe %0d marker while marker %0d is outstanding", index, ingress_epoch));
        end
        if (outstanding != 0) begin
          report_error($sformatf("pipe %0d marker with %0d writes unacknowledged", index, outstanding));
        end
        if (marker_version !== !ingress_version) begin
          report_error($sformatf("pipe %0d marker version %0d does not alternate", index, marker_version));
        end
        ingress_version    = marker_version;
        ingress_epoch++;
        marker_outstanding = 1;
        egress_due         = edge_ + drain_latency;
        compare_copy(ingress_version, ingress_epoch, "marker");
        compare_copy(!ingress_version, ingress_epoch - 1, "marker, old copy");
      end

      // Credit sampled by the engine
      if (credit_out) begin
        if (credit_is_stray) begin
          model.stray_credits[index]++;
        end else begin
          outstanding--;
          void'(model.acknowledge(index, edge_));
        end
      end

      // Egress report sampled by the engine
      if (egress_valid_out) begin
        if (egress_is_stray) begin
          model.stray_reports[index]++;
        end else begin
          marker_outstanding = 0;
          egress_reported++;
          model.egress(index, ingress_epoch, edge_);
          if (model.count_of(ingress_epoch, index) == 0) begin
            check_retired(ingress_epoch);
          end
        end
      end

      // Packets
      while (packets.size() > 0 && packets[0].exit_edge <= edge_) begin
        packet_read(packets[0], "egress");
        void'(packets.pop_front());
      end
      begin
        packet_t packet;
        packet.version   = ingress_version;
        packet.epoch     = ingress_epoch;
        packet.exit_edge = edge_ + drain_latency;
        packet_read(packet, "ingress");
        packets.push_back(packet);
      end

      // Apply one write
      if (buffer.size() > 0 && $urandom_range(99) < grant_percent) begin
        buffered_t item   = buffer.pop_front();
        bit        target = !ingress_version;
        if (packets[0].version == target || packets[packets.size() - 1].version == target) begin
          report_error($sformatf("pipe %0d %s(%0d) write into copy %0d while packets use it",
                                 index, item.retire ? "R" : "S", item.epoch, target));
        end
        write_copy(target, int'(item.addr), item.word);
        credit_due.push_back(edge_ + credit_latency);
        if (item.retire) begin
          if (!retired_applied.exists(item.epoch)) begin
            retired_applied[item.epoch] = 0;
          end
          retired_applied[item.epoch]++;
          if (retired_applied[item.epoch] == model.count_of(item.epoch, index)) begin
            check_retired(item.epoch);
          end
        end
      end

      // Outputs for the next cycle
      credit_out      = 0;
      credit_is_stray = 0;
      if (credit_due.size() > 0 && credit_due[0] <= edge_ + 1) begin
        void'(credit_due.pop_front());
        credit_out = 1;
      end else if (stray_credits_wanted > 0 && buffer.size() == 0 && outstanding == 0 && credit_due.size() == 0) begin
        stray_credits_wanted--;
        credit_out      = 1;
        credit_is_stray = 1;
      end
      egress_valid_out   = 0;
      egress_version_out = 0;
      egress_is_stray    = 0;
      if (marker_outstanding && !hold_egress && egress_due <= edge_ + 1) begin
        egress_valid_out   = 1;
        egress_version_out = ingress_version;
      end else if (stray_reports_wanted > 0 && stray_report_wrong_version == marker_outstanding) begin
        stray_reports_wanted--;
        egress_valid_out   = 1;
        egress_version_out = marker_outstanding ? !ingress_version : $urandom_range(1);
        egress_is_stray    = 1;
      end
    endfunction

    // After R(N) both copies hold epoch N
    function void check_retired(int epoch);
      compare_copy(0, epoch, "retired");
      compare_copy(1, epoch, "retired");
    endfunction

  endclass

endpackage
