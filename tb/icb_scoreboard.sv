// Reference model and checks, driven only by what is seen at the pins
module icb_scoreboard
  import icb_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_rst_n,
  input  logic         in_valid,
  input  logic [2:0]   in_stream,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_group_end,
  input  logic [127:0] in_hdr,
  input  logic [255:0] in_data,
  input  logic         vd_valid,
  input  logic [2:0]   vd_stream,
  input  logic         vd_pass,
  input  logic [7:0]   cr_slot,
  input  logic [7:0]   cr_group,
  input  logic         eg_valid,
  input  logic         eg_ready,
  input  logic         eg_sop,
  input  logic         eg_eop,
  input  logic [2:0]   eg_stream,
  input  logic         eg_poison,
  input  logic [127:0] eg_hdr,
  input  logic [255:0] eg_data,
  input  logic [7:0]   eg_credit,
  input  logic         axil_awvalid,
  input  logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  input  logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic         axil_arvalid,
  input  logic         axil_arready,
  input  logic         axil_rvalid,
  input  logic         axil_rready,
  input  logic         irq
);

  // Reset pipelines as seen from the pins
  logic [3:0] core_history;
  logic [3:0] csr_history;

  // Edges sampled since time 0. Flops start from any value, so the reset-state
  // checks wait until the pin's level has passed the two-stage pipeline.
  logic [3:0] core_sampled;
  logic [3:0] csr_sampled;
  bit core_accept;
  bit core_accept_previous;
  bit csr_accept;
  bit csr_accept_previous;
  int both_low;

  // Stream state
  bit insecure [STREAMS];
  bit lost [STREAMS];
  bit lost_unknown [STREAMS];
  bit lose_next_group [STREAMS];
  ref_group open_group [STREAMS];
  ref_group awaiting_verdict [STREAMS][$];
  ref_group live_groups [STREAMS][$];
  ref_tlp expected [STREAMS][$];
  int group_count;
  int tlp_count;

  // Ingress in progress
  ref_tlp current;
  int current_flits;
  bit current_length_counted;

  // Credits seen at the pins
  int slot_unspent [STREAMS];
  int group_unspent [STREAMS];
  int packet_credits [STREAMS];
  longint unsigned slot_pulses [STREAMS];
  longint unsigned group_pulses [STREAMS];

  // Slot and record accounting
  int stored [STREAMS];
  int gone [STREAMS];
  int eligible [STREAMS];
  int stored_tlps [STREAMS];
  int gone_tlps [STREAMS];
  int eligible_tlps [STREAMS];
  int released [STREAMS];
  int dropped_seen [STREAMS];

  // Pauses inside a TLP, allowed only where the release skips a read
  longint unsigned last_flit_cycle;
  int tlp_pauses;

  // Slot limits, with a lower limit held back until the stream is below it
  int slot_limit [STREAMS];
  int check_limit [STREAMS];

  // Registers
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  int error_count [4];
  bit log_valid [LOG_ENTRIES];
  bit log_cleared [LOG_ENTRIES];
  int log_stream [LOG_ENTRIES];
  logic [127:0] log_hdr [LOG_ENTRIES];
  longint unsigned last_event_cycle;

  // AXI transfers in progress
  bit write_address_seen;
  bit write_data_seen;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int writes_open;
  int reads_open;
  longint unsigned rekey_cycle [STREAMS];
  longint unsigned log_free_cycle;

  // Egress in progress
  ref_tlp egress_tlp;
  int egress_flit;
  bit egress_in_tlp;
  int egress_stream;
  bit egress_poison;
  bit hold_previous;
  logic [391:0] egress_previous;
  longint unsigned present_start;
  bit egress_valid_previous;
  bit egress_transfer_previous;
  bit egress_data_reported;

  // Figures
  longint unsigned flits_in;
  longint unsigned flits_out;
  longint unsigned tlps_out;
  longint unsigned flits_in_stream [STREAMS];
  longint unsigned tlps_out_stream [STREAMS];
  int latency_samples [$];
  int latency_worst;

  // A failing verdict on this stream is marked but not yet contained, because
  // the test settles the outcome from the registers
  int meet_stream = -1;
  ref_group meet_group;

  // Cover points seen at the pins
  longint unsigned cover_verdict_at_close;
  longint unsigned cover_verdict_own_cycle;

  function automatic void clear_core();
    for (int stream = 0; stream < STREAMS; stream++) begin
      open_group[stream] = null;
      awaiting_verdict[stream].delete();
      live_groups[stream].delete();
      expected[stream].delete();
      slot_unspent[stream] = 0;
      group_unspent[stream] = 0;
      packet_credits[stream] = 0;
      stored[stream] = 0;
      gone[stream] = 0;
      eligible[stream] = 0;
      stored_tlps[stream] = 0;
      gone_tlps[stream] = 0;
      eligible_tlps[stream] = 0;
      released[stream] = 0;
      dropped_seen[stream] = 0;
      check_limit[stream] = slot_limit[stream];
      if (lost[stream]) lost_unknown[stream] = 1;
      lost[stream] = 0;
      lose_next_group[stream] = 0;
    end
    current = null;
    egress_tlp = null;
    egress_in_tlp = 0;
    hold_previous = 0;
    for (int index = 0; index < 4; index++) error_count[index] = 0;
  endfunction

  function automatic void clear_csr();
    irq_status = 4'h0;
    irq_enable = 4'hF;
    for (int stream = 0; stream < STREAMS; stream++) set_limit(stream, 128);
    write_address_seen = 0;
    write_data_seen = 0;
    writes_open = 0;
    reads_open = 0;
  endfunction

  function automatic void clear_secure();
    for (int stream = 0; stream < STREAMS; stream++) begin
      insecure[stream] = 0;
      lost[stream] = 0;
      lost_unknown[stream] = 0;
    end
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      log_valid[entry] = 0;
      log_cleared[entry] = 1;
      log_stream[entry] = 0;
      log_hdr[entry] = '0;
    end
  endfunction

  initial begin
    core_history = 4'h0;
    csr_history = 4'h0;
    core_sampled = 4'h0;
    csr_sampled = 4'h0;
    for (int stream = 0; stream < STREAMS; stream++) slot_limit[stream] = 128;
    clear_core();
    clear_csr();
    clear_secure();
    latency_worst = 0;
  end

  function automatic void set_limit(int stream, int limit);
    slot_limit[stream] = limit;
    if (limit >= check_limit[stream]) check_limit[stream] = limit;
  endfunction

  function automatic void raise(int bit_index);
    last_event_cycle = cycle;
    if (csr_accept) irq_status[bit_index] = 1'b1;
  endfunction

  function automatic void count_error(int counter);
    if (error_count[counter] < 16'hFFFF) error_count[counter]++;
    raise(counter == ERR_VERDICT ? IRQ_VERDICT : IRQ_PROTOCOL);
  endfunction

  // Slot accounting
  function automatic void make_gone(ref_tlp tlp);
    if (tlp.counted_gone || tlp.eligible) return;
    tlp.counted_gone = 1;
    gone[tlp.stream] += tlp.data.size();
    if (tlp.data.size() != 0) gone_tlps[tlp.stream]++;
  endfunction

  function automatic void make_eligible(ref_tlp tlp);
    if (tlp.counted_gone || tlp.eligible) return;
    tlp.eligible = 1;
    eligible[tlp.stream] += tlp.data.size();
    if (tlp.data.size() != 0) eligible_tlps[tlp.stream]++;
  endfunction

  function automatic void purge(ref_tlp tlp);
    if (tlp.kind == KIND_COMPLETION) make_eligible(tlp);
    else make_gone(tlp);
  endfunction

  function automatic void damage(ref_tlp tlp);
    if (tlp.damaged) return;
    tlp.damaged = 1;
    purge(tlp);
  endfunction

  function automatic void mark(ref_group group);
    if (group.marked) return;
    group.marked = 1;
    foreach (group.tlps[index]) purge(group.tlps[index]);
  endfunction

  function automatic void store(ref_tlp tlp, logic [255:0] data);
    int stream;
    stream = tlp.stream;
    tlp.data.push_back(data);
    stored[stream]++;
    if (tlp.data.size() == 1) stored_tlps[stream]++;
    if (tlp.counted_gone) begin
      gone[stream]++;
      if (tlp.data.size() == 1) gone_tlps[stream]++;
    end else if (tlp.eligible) begin
      eligible[stream]++;
      if (tlp.data.size() == 1) eligible_tlps[stream]++;
    end
  endfunction

  function automatic bit dropped(ref_tlp tlp);
    if (tlp.data.size() == 0 && tlp.complete) return 1;
    return (tlp.damaged || tlp.group.marked) && tlp.kind != KIND_COMPLETION;
  endfunction

  // Log and containment
  function automatic void contain(ref_group group);
    int stream;
    int entry;
    bit placed;
    stream = group.stream;
    if (!insecure[stream]) begin
      placed = 0;
      for (entry = 0; entry < LOG_ENTRIES && !placed; entry++) begin
        if (!log_valid[entry]) begin
          log_valid[entry] = 1;
          log_cleared[entry] = 0;
          log_stream[entry] = stream;
          log_hdr[entry] = group.first_hdr;
          placed = 1;
        end
      end
      raise(placed ? IRQ_CONTAIN : IRQ_LOG_FULL);
    end
    insecure[stream] = 1;
    for (int index = 0; index < live_groups[stream].size(); index++) begin
      if (live_groups[stream][index].id >= group.id) mark(live_groups[stream][index]);
    end
  endfunction

  function automatic void open_new_group(int stream, logic [127:0] hdr);
    ref_group group;
    group = new;
    group.id = group_count++;
    group.stream = stream;
    group.open_cycle = cycle;
    group.first_hdr = hdr;
    if (group_unspent[stream] > 0) begin
      group_unspent[stream]--;
    end else begin
      count_error(ERR_CREDIT);
      if (lose_next_group[stream]) begin
        lose_next_group[stream] = 0;
        group.lost = 1;
        lost[stream] = 1;
        insecure[stream] = 1;
      end
    end
    if (insecure[stream] && !group.lost) group.marked = 1;
    open_group[stream] = group;
    if (!group.lost) begin
      live_groups[stream].push_back(group);
      while (live_groups[stream].size() > 64) void'(live_groups[stream].pop_front());
    end
  endfunction

  // Ingress flit, then verdict, of one cycle
  function automatic void take_flit();
    ref_tlp tlp;
    ref_group group;
    int stream;
    bit credited;
    bit drop;
    if (current == null) begin
      stream = in_stream;
      if (open_group[stream] == null) open_new_group(stream, in_hdr);
      group = open_group[stream];
      tlp = new;
      tlp.id = tlp_count++;
      tlp.stream = stream;
      tlp.hdr = in_hdr;
      tlp.kind = kind_of(in_hdr);
      tlp.group = group;
      tlp.first_cycle = cycle;
      group.tlps.push_back(tlp);
      if (!group.lost) expected[stream].push_back(tlp);
      if (group.marked) purge(tlp);
      current = tlp;
      current_flits = 0;
      current_length_counted = 0;
      if (!in_sop) begin
        count_error(ERR_SOP);
        damage(tlp);
      end
    end else begin
      if (in_sop) fail("bench: in_sop inside a TLP");
      tlp = current;
      stream = tlp.stream;
      group = tlp.group;
    end
    flits_in++;
    flits_in_stream[stream]++;
    current_flits++;
    credited = slot_unspent[stream] > 0;
    if (credited) slot_unspent[stream]--;
    drop = group.lost;
    if (!group.lost && !credited) begin
      count_error(ERR_CREDIT);
      damage(tlp);
      drop = 1;
    end
    if (!group.lost && current_flits > 8) begin
      if (!current_length_counted) count_error(ERR_LENGTH);
      current_length_counted = 1;
      damage(tlp);
      drop = 1;
    end
    if (!drop) store(tlp, in_data);
    if (in_eop) begin
      tlp.complete = 1;
      tlp.eop_cycle = cycle;
      current = null;
      if (in_group_end) begin
        group.closed = 1;
        group.close_cycle = cycle;
        open_group[stream] = null;
        if (!group.lost) awaiting_verdict[stream].push_back(group);
      end
    end else if (in_group_end) begin
      fail("bench: in_group_end without in_eop");
    end
  endfunction

  function automatic void take_verdict();
    ref_group group;
    int stream;
    stream = vd_stream;
    if (awaiting_verdict[stream].size() == 0) begin
      count_error(ERR_VERDICT);
      return;
    end
    group = awaiting_verdict[stream].pop_front();
    if (group.close_cycle == cycle) begin
      cover_verdict_at_close++;
      if (group.open_cycle == cycle) cover_verdict_own_cycle++;
    end
    group.has_verdict = 1;
    group.pass = vd_pass;
    group.verdict_cycle = cycle;
    if (group.marked) return;
    if (vd_pass) begin
      foreach (group.tlps[index]) begin
        if (!group.tlps[index].damaged) make_eligible(group.tlps[index]);
      end
    end else if (stream == meet_stream) begin
      mark(group);
      meet_group = group;
    end else begin
      contain(group);
    end
  endfunction

  // Credit checks
  function automatic int low_bound(int stream);
    int slack;
    slack = (eligible[stream] < EGRESS_SLACK) ? eligible[stream] : EGRESS_SLACK;
    return stored[stream] - gone[stream] - slack;
  endfunction

  function automatic void check_credits();
    int total_unspent;
    int total_stored;
    int total_gone;
    int total_eligible;
    int total_tlps;
    int upper;
    total_unspent = 0;
    total_stored = 0;
    total_gone = 0;
    total_eligible = 0;
    total_tlps = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (slot_unspent[stream] > MAX_SLOT_UNSPENT)
        fail($sformatf("stream %0d holds %0d unspent slot credits", stream, slot_unspent[stream]));
      if (group_unspent[stream] > MAX_GROUP_UNSPENT)
        fail($sformatf("stream %0d holds %0d unspent group credits", stream, group_unspent[stream]));
      if (check_limit[stream] != slot_limit[stream]) begin
        upper = stored[stream] - released[stream] - dropped_seen[stream];
        if (upper + slot_unspent[stream] + 4 <= slot_limit[stream]) check_limit[stream] = slot_limit[stream];
      end
      if (low_bound(stream) + slot_unspent[stream] > check_limit[stream])
        fail($sformatf("stream %0d has at least %0d slots in use and %0d unspent credits, over its limit %0d",
                       stream, low_bound(stream), slot_unspent[stream], check_limit[stream]));
      total_unspent += slot_unspent[stream];
      total_stored += stored[stream] - gone[stream];
      total_eligible += eligible[stream];
      total_tlps += stored_tlps[stream] - gone_tlps[stream];
    end
    if (total_stored - ((total_eligible < EGRESS_SLACK) ? total_eligible : EGRESS_SLACK) + total_unspent > SLOTS)
      fail($sformatf("%0d slots in use and %0d unspent credits exceed the buffer", total_stored, total_unspent));
    total_eligible = 0;
    for (int stream = 0; stream < STREAMS; stream++) total_eligible += eligible_tlps[stream];
    if (total_tlps - ((total_eligible < EGRESS_SLACK) ? total_eligible : EGRESS_SLACK) + total_unspent > RECORDS)
      fail($sformatf("%0d TLPs held and %0d unspent slot credits exceed the TLP records", total_tlps, total_unspent));
  endfunction

  // Egress
  function automatic void start_egress();
    ref_tlp tlp;
    int stream;
    bit poisoned;
    logic [127:0] hdr;
    stream = eg_stream;
    if (packet_credits[stream] <= 0) fail($sformatf("TLP of stream %0d left without a packet credit", stream));
    else packet_credits[stream]--;
    while (expected[stream].size() != 0 && dropped(expected[stream][0])) begin
      tlp = expected[stream].pop_front();
      dropped_seen[stream] += tlp.data.size();
    end
    egress_tlp = null;
    egress_in_tlp = 1;
    egress_flit = 0;
    egress_stream = stream;
    egress_poison = eg_poison;
    egress_data_reported = 0;
    if (expected[stream].size() == 0) begin
      fail($sformatf("TLP on stream %0d (header %032h) with nothing queued", stream, eg_hdr));
      return;
    end
    tlp = expected[stream].pop_front();
    egress_tlp = tlp;
    poisoned = tlp.damaged || tlp.group.marked;
    if (!poisoned && !(tlp.group.has_verdict && tlp.group.pass))
      fail($sformatf("stream %0d TLP %0d released without a passing verdict", stream, tlp.id));
    if (!tlp.complete || tlp.eop_cycle >= cycle)
      fail($sformatf("stream %0d TLP %0d started out before its last flit was in", stream, tlp.id));
    hdr = tlp.hdr;
    if (poisoned) hdr[14] = 1'b1;
    if (eg_hdr !== hdr) begin
      fail($sformatf("stream %0d TLP %0d header %032h, expected %032h%s", stream, tlp.id, eg_hdr, hdr,
                     poisoned ? " (poisoned)" : ""));
    end
    if (eg_poison !== poisoned)
      fail($sformatf("stream %0d TLP %0d eg_poison %0d, expected %0d", stream, tlp.id, eg_poison, poisoned));
    tlp.out_cycle = cycle;
    if (!poisoned && tlp.group.tlps[0] == tlp) begin
      latency_samples.push_back(int'(present_start - tlp.group.verdict_cycle));
    end
  endfunction

  function automatic void take_egress();
    if (!egress_in_tlp) begin
      if (!eg_sop) begin
        fail("egress flit without eg_sop outside a TLP");
        return;
      end
      start_egress();
    end else begin
      if (eg_sop) fail("eg_sop inside a TLP");
      if (eg_stream != 3'(egress_stream) || eg_poison != egress_poison)
        fail("eg_stream or eg_poison changed inside a TLP");
    end
    flits_out++;
    if (egress_tlp != null) begin
      if (egress_flit >= egress_tlp.data.size()) begin
        if (!egress_data_reported) fail($sformatf("stream %0d TLP %0d longer than the %0d flits stored",
                                                 egress_stream, egress_tlp.id, egress_tlp.data.size()));
        egress_data_reported = 1;
      end else begin
        if (eg_data !== egress_tlp.data[egress_flit] && !egress_data_reported) begin
          fail($sformatf("stream %0d TLP %0d flit %0d data differs", egress_stream, egress_tlp.id, egress_flit));
          egress_data_reported = 1;
        end
        gone[egress_stream]++;
        eligible[egress_stream]--;
        released[egress_stream]++;
      end
    end
    egress_flit++;
    if (eg_eop) begin
      if (egress_tlp != null) begin
        if (egress_flit != egress_tlp.data.size())
          fail($sformatf("stream %0d TLP %0d ended after %0d of %0d flits", egress_stream, egress_tlp.id,
                         egress_flit, egress_tlp.data.size()));
        egress_tlp.out = 1;
        gone_tlps[egress_stream]++;
        eligible_tlps[egress_stream]--;
      end
      tlps_out++;
      tlps_out_stream[egress_stream]++;
      egress_in_tlp = 0;
      egress_tlp = null;
    end
  endfunction

  // AXI writes as the register block takes them
  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    logic [11:0] word;
    int stream;
    word = {addr[11:2], 2'b00};
    if (word == REG_IRQ_STATUS && strobe[0]) irq_status &= ~data[3:0];
    if (word == REG_IRQ_ENABLE && strobe[0]) irq_enable = data[3:0];
    if (word == REG_REKEY && strobe[0]) begin
      for (stream = 0; stream < STREAMS; stream++) begin
        if (data[stream]) begin
          rekey_cycle[stream] = cycle;
          if (!lost[stream]) insecure[stream] = 0;
        end
      end
    end
    if (word == REG_LOG_FREE && strobe[0]) begin
      log_free_cycle = cycle;
      for (int entry = 0; entry < LOG_ENTRIES; entry++) if (data[entry]) log_valid[entry] = 0;
    end
    if (word >= REG_ERR_CREDIT && word <= REG_ERR_VERDICT && strobe != 4'h0) begin
      error_count[(word - REG_ERR_CREDIT) >> 2] = 0;
    end
    if (word >= REG_SLOT_LIMIT && word < REG_SLOT_LIMIT + 12'h020) begin
      logic [10:0] limit;
      stream = (word - REG_SLOT_LIMIT) >> 2;
      limit = 11'(slot_limit[stream]);
      if (strobe[0]) limit[7:0] = data[7:0];
      if (strobe[1]) limit[10:8] = data[10:8];
      set_limit(stream, int'(limit));
    end
  endfunction

  function automatic void take_csr_edge();
    csr_history = {csr_history[2:0], csr_rst_n};
    csr_sampled = {csr_sampled[2:0], 1'b1};
    csr_accept_previous = csr_accept;
    csr_accept = csr_history[2];
    if (csr_sampled[3] && !csr_history[3]) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail("AXI ready or response high while the CSR logic is in reset");
    end
    if (csr_accept_previous && !csr_accept) clear_csr();
    if (!csr_accept) return;
    if (axil_bvalid && axil_bready) begin
      if (writes_open == 0) fail("axil_bvalid without a write");
      else writes_open--;
    end
    if (axil_rvalid && axil_rready) begin
      if (reads_open == 0) fail("axil_rvalid without a read");
      else reads_open--;
    end
    if (axil_arvalid && axil_arready) reads_open++;
    if (axil_awvalid && axil_awready) begin
      write_address_seen = 1;
      write_address = axil_awaddr;
    end
    if (axil_wvalid && axil_wready) begin
      write_data_seen = 1;
      write_data = axil_wdata;
      write_strobe = axil_wstrb;
    end
    if (write_address_seen && write_data_seen) begin
      write_address_seen = 0;
      write_data_seen = 0;
      writes_open++;
      apply_write(write_address, write_data, write_strobe);
    end
  endfunction

  always @(posedge clk) begin
    logic [391:0] egress_now;
    core_history = {core_history[2:0], rst_n};
    core_sampled = {core_sampled[2:0], 1'b1};
    core_accept_previous = core_accept;
    core_accept = core_history[2];

    if (csr_edge) take_csr_edge();

    // Both resets low together clear the secure state
    if (!rst_n && !csr_rst_n) begin
      both_low++;
      if (both_low == 4) clear_secure();
    end else begin
      both_low = 0;
    end

    if (core_accept_previous && !core_accept) clear_core();

    // Outputs low while the core is in reset
    if (core_sampled[3] && !core_history[3] && (cr_slot != 8'h00 || cr_group != 8'h00 || eg_valid))
      fail("cr_slot, cr_group or eg_valid high while the core is in reset");

    if (core_accept) begin
      if (in_valid) begin
        take_flit();
        last_flit_cycle = cycle;
      end
      if (vd_valid) take_verdict();
      if (!$onehot0(cr_group)) fail($sformatf("cr_group %08b pulses more than one stream", cr_group));
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (cr_slot[stream]) begin
          slot_unspent[stream]++;
          slot_pulses[stream]++;
        end
        if (cr_group[stream]) begin
          group_unspent[stream]++;
          group_pulses[stream]++;
        end
      end
      check_credits();
    end

    // Egress, while both the core and the fabric are out of reset
    egress_now = {eg_sop, eg_eop, eg_stream, eg_poison, eg_hdr, eg_data};
    if (core_accept && rst_n) begin
      if (hold_previous && (!eg_valid || egress_now !== egress_previous))
        fail("egress outputs changed while eg_valid was high and eg_ready low");
      // The release skips a read of the TLP in flight when every free slot is
      // in the bank it reads and a flit arrives, so eg_valid may fall inside a
      // TLP then. That needs at least 768 slots in use (no free slot in the
      // other three banks) and a flit taken within the last SKIP_WINDOW cycles.
      if (egress_in_tlp && !eg_valid) begin
        tlp_pauses++;
        if (occupancy_high() < SKIP_MIN_IN_USE || cycle - last_flit_cycle > SKIP_WINDOW)
          fail($sformatf("eg_valid fell inside a TLP with %0d slots in use at most and the last flit %0d cycles ago",
                         occupancy_high(), cycle - last_flit_cycle));
      end
      if (eg_valid && (!egress_valid_previous || egress_transfer_previous)) present_start = cycle;
      if (eg_valid && eg_ready) take_egress();
      hold_previous = eg_valid && !eg_ready;
      egress_previous = egress_now;
      egress_valid_previous = eg_valid;
      egress_transfer_previous = eg_valid && eg_ready;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (eg_credit[stream] && packet_credits[stream] < MAX_PACKET_CREDITS) packet_credits[stream]++;
      end
    end else begin
      hold_previous = 0;
      egress_valid_previous = 0;
      egress_in_tlp = 0;
      egress_tlp = null;
    end
  end

  // Queries for the tests
  function automatic bit drained();
    if (current != null || egress_in_tlp) return 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      foreach (expected[stream][index]) if (!dropped(expected[stream][index])) return 0;
    end
    return 1;
  endfunction

  function automatic int queued(int stream);
    int count;
    count = 0;
    foreach (expected[stream][index]) if (!dropped(expected[stream][index])) count++;
    return count;
  endfunction

  function automatic int occupancy_low();
    int total;
    int total_eligible;
    total = 0;
    total_eligible = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      total += stored[stream] - gone[stream];
      total_eligible += eligible[stream];
    end
    return total - ((total_eligible < EGRESS_SLACK) ? total_eligible : EGRESS_SLACK);
  endfunction

  function automatic int occupancy_high();
    int total;
    total = 0;
    for (int stream = 0; stream < STREAMS; stream++) total += stored[stream] - released[stream] - dropped_seen[stream];
    return total;
  endfunction

  function automatic void report_queues();
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (queued(stream) != 0 || awaiting_verdict[stream].size() != 0 || open_group[stream] != null) begin
        note($sformatf("stream %0d: %0d TLPs queued, %0d groups without verdict%s, packet credits %0d, slot credits %0d",
                       stream, queued(stream), awaiting_verdict[stream].size(),
                       open_group[stream] != null ? ", one group open" : "", packet_credits[stream],
                       slot_unspent[stream]));
      end
    end
  endfunction

  // Expected register value, with the bits that can be judged
  function automatic void expected_register(input logic [11:0] addr, output logic [31:0] value, output logic [31:0] mask);
    logic [11:0] word;
    int entry;
    int field;
    word = {addr[11:2], 2'b00};
    value = 32'h0;
    mask = 32'hFFFF_FFFF;
    if (word == REG_ID) value = ID_VALUE;
    else if (word == REG_IRQ_STATUS) value = {28'h0, irq_status};
    else if (word == REG_IRQ_ENABLE) value = {28'h0, irq_enable};
    else if (word == REG_INSECURE) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        value[stream] = insecure[stream];
        value[8 + stream] = lost[stream];
        if (lost_unknown[stream]) mask[8 + stream] = 1'b0;
      end
    end else if (word == REG_LOG_STATUS) begin
      for (entry = 0; entry < LOG_ENTRIES; entry++) value[entry] = log_valid[entry];
    end else if (word >= REG_ERR_CREDIT && word <= REG_ERR_VERDICT) begin
      value = 32'(error_count[(word - REG_ERR_CREDIT) >> 2]);
    end else if (word == REG_OCCUPANCY) begin
      mask = 32'h0;
    end else if (word >= REG_SLOT_LIMIT && word < REG_SLOT_LIMIT + 12'h020) begin
      value = 32'(slot_limit[(word - REG_SLOT_LIMIT) >> 2]);
    end else if (word >= REG_LOG_INFO && word < REG_LOG_INFO + 12'h080) begin
      entry = (word - REG_LOG_INFO) >> 5;
      field = ((word - REG_LOG_INFO) & 12'h01F) >> 2;
      if (field == 0) begin
        if (log_valid[entry]) value = {1'b1, 28'h0, 3'(log_stream[entry])};
        else if (!log_cleared[entry]) mask = 32'h8000_0000;
      end else if (field <= 4) begin
        if (log_valid[entry]) value = log_hdr[entry][32*(field-1) +: 32];
        else if (!log_cleared[entry]) mask = 32'h0;
      end
    end
  endfunction

endmodule
