`timescale 1ns/1ps

// Self-checking top-level testbench of wicklow_icb
module wicklow_icb_tb;
  import icb_tb_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [2:0]   in_stream;
  logic         in_sop;
  logic         in_eop;
  logic         in_group_end;
  logic [127:0] in_hdr;
  logic [255:0] in_data;
  logic         vd_valid;
  logic [2:0]   vd_stream;
  logic         vd_pass;
  logic [7:0]   cr_slot;
  logic [7:0]   cr_group;
  logic         eg_valid;
  logic         eg_ready;
  logic         eg_sop;
  logic         eg_eop;
  logic [2:0]   eg_stream;
  logic         eg_poison;
  logic [127:0] eg_hdr;
  logic [255:0] eg_data;
  logic [7:0]   eg_credit;
  logic         csr_clk;
  logic         csr_rst_n;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         irq;
  logic [15:0]  scan_out;

  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  longint unsigned watchdog_cycles = 300000;
  int sequence_number;

  // Clocks: csr_clk rises with every other clk edge
  initial begin
    clk = 1'b0;
    csr_clk = 1'b0;
    cycle = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_skew_ns = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      csr_edge = !csr_clk;
      clk = 1'b1;
      csr_clk = !csr_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  wicklow_icb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_stream    (in_stream),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_group_end (in_group_end),
    .in_hdr       (in_hdr),
    .in_data      (in_data),
    .vd_valid     (vd_valid),
    .vd_stream    (vd_stream),
    .vd_pass      (vd_pass),
    .cr_slot      (cr_slot),
    .cr_group     (cr_group),
    .eg_valid     (eg_valid),
    .eg_ready     (eg_ready),
    .eg_sop       (eg_sop),
    .eg_eop       (eg_eop),
    .eg_stream    (eg_stream),
    .eg_poison    (eg_poison),
    .eg_hdr       (eg_hdr),
    .eg_data      (eg_data),
    .eg_credit    (eg_credit),
    .csr_clk      (csr_clk),
    .csr_rst_n    (csr_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  icb_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .cr_slot      (cr_slot),
    .cr_group     (cr_group),
    .in_valid     (in_valid),
    .in_stream    (in_stream),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_group_end (in_group_end),
    .in_hdr       (in_hdr),
    .in_data      (in_data),
    .vd_valid     (vd_valid),
    .vd_stream    (vd_stream),
    .vd_pass      (vd_pass)
  );

  icb_fabric u_fabric (
    .clk       (clk),
    .rst_n     (rst_n),
    .eg_valid  (eg_valid),
    .eg_sop    (eg_sop),
    .eg_eop    (eg_eop),
    .eg_stream (eg_stream),
    .eg_ready  (eg_ready),
    .eg_credit (eg_credit)
  );

  icb_axil_master u_axil (
    .csr_clk      (csr_clk),
    .csr_rst_n    (csr_rst_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  icb_scoreboard u_sb (
    .clk          (clk),
    .rst_n        (rst_n),
    .csr_rst_n    (csr_rst_n),
    .in_valid     (in_valid),
    .in_stream    (in_stream),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_group_end (in_group_end),
    .in_hdr       (in_hdr),
    .in_data      (in_data),
    .vd_valid     (vd_valid),
    .vd_stream    (vd_stream),
    .vd_pass      (vd_pass),
    .cr_slot      (cr_slot),
    .cr_group     (cr_group),
    .eg_valid     (eg_valid),
    .eg_ready     (eg_ready),
    .eg_sop       (eg_sop),
    .eg_eop       (eg_eop),
    .eg_stream    (eg_stream),
    .eg_poison    (eg_poison),
    .eg_hdr       (eg_hdr),
    .eg_data      (eg_data),
    .eg_credit    (eg_credit),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq)
  );

  // Internal cover points
  // Only tb/bench.mk defines ICB_PROBES and compiles the probes. Sign-off builds
  // this bench for the netlists as well, which have none of the RTL's names.
`ifdef ICB_PROBES
  icb_probes u_probes ();
`endif

  task automatic report_cover();
    $display("COVER verdict_at_group_end %0d", u_sb.cover_verdict_at_close);
    $display("COVER verdict_group_own_cycle %0d", u_sb.cover_verdict_own_cycle);
`ifdef ICB_PROBES
    $display("COVER read_bank_only_free %0d", u_probes.read_bank_only_free);
    $display("COVER link_parked %0d", u_probes.link_parked);
    $display("COVER link_forwarded %0d", u_probes.link_forwarded);
    $display("COVER header_queue_full %0d", u_probes.header_queue_full);
    $display("COVER descriptor_queue_full %0d", u_probes.descriptor_queue_full);
    $display("COVER start_held_by_queue %0d", u_probes.start_held_by_queue);
    $display("COVER copy_of_open_tail %0d", u_probes.copy_of_open_tail);
`else
    $display("COVER internal points not counted in this build");
`endif
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test_name));
      finish_run();
    end
  end

  task automatic finish_run();
    $display("test %s: %0d cycles, %0d flits in, %0d flits out, %0d TLPs out", test_name, cycle,
             u_sb.flits_in, u_sb.flits_out, u_sb.tlps_out);
    report_cover();
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Basic steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drive_rst(logic value);
    #(drive_skew_ns);
    rst_n = value;
  endtask

  task automatic drive_csr_rst(logic value);
    #(drive_skew_ns);
    csr_rst_n = value;
  endtask

  // rst_n low for exactly length cycles of clk
  task automatic core_reset(int length);
    @(posedge clk);
    drive_rst(1'b0);
    repeat (length) @(posedge clk);
    drive_rst(1'b1);
  endtask

  // csr_rst_n low for exactly length cycles of csr_clk
  task automatic csr_reset(int length);
    @(posedge csr_clk);
    drive_csr_rst(1'b0);
    repeat (length) @(posedge csr_clk);
    drive_csr_rst(1'b1);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    repeat (12) @(posedge csr_clk);
    drive_csr_rst(1'b1);
    @(posedge clk);
    drive_rst(1'b1);
    wait_cycles(80);
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, output bit done);
    u_axil.write_request_addr = addr;
    u_axil.write_request_data = data;
    u_axil.write_request_strobe = strobe;
    u_axil.write_request = 1;
    wait (!u_axil.write_request);
    done = u_axil.write_request_done;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output bit done);
    u_axil.read_request_addr = addr;
    u_axil.read_request = 1;
    wait (!u_axil.read_request);
    data = u_axil.read_request_data;
    done = u_axil.read_request_done;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit done;
    axil_write(addr, data, strobe, done);
    if (!done) fail($sformatf("write to 0x%03h abandoned", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    axil_read(addr, data, done);
    if (!done) fail($sformatf("read of 0x%03h abandoned", addr));
  endtask

  task automatic check_reg_body(logic [11:0] addr, string what);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    reg_read(addr, value);
    u_sb.expected_register(addr, expected, mask);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%03h%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", addr,
                     what == "" ? "" : {" ", what}, value, expected, mask));
    end
  endtask

  task automatic check_reg_value_body(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic check_log_body();
    logic [31:0] status;
    reg_read(REG_LOG_STATUS, status);
    check_reg(REG_LOG_STATUS, "LOG_STATUS");
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      check_reg(REG_LOG_INFO + 12'(32 * entry), $sformatf("LOG_INFO[%0d]", entry));
      for (int word = 0; word < 4; word++) begin
        check_reg(REG_LOG_INFO + 12'(32 * entry + 4 + 4 * word), $sformatf("LOG_HDR[%0d][%0d]", entry, word));
      end
    end
  endtask

  // Compare the event registers with the model once the core is quiet
  task automatic check_quiet_body(string where);
    logic [31:0] status;
    wait_cycles(24);
    check_reg(REG_IRQ_STATUS, {"IRQ_STATUS ", where});
    check_reg(REG_INSECURE, {"INSECURE ", where});
    for (int counter = 0; counter < 4; counter++) check_reg(REG_ERR_CREDIT + 12'(4 * counter), where);
    check_log();
    reg_read(REG_IRQ_STATUS, status);
    @(posedge csr_clk);
    if (irq !== |(status[3:0] & u_sb.irq_enable)) begin
      fail($sformatf("irq is %0d with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h %s", irq, status, u_sb.irq_enable, where));
    end
  endtask

  task automatic clear_status();
    reg_write(REG_IRQ_STATUS, 32'hF);
  endtask

  // ---------------------------------------------------------------------
  // Traffic

  function automatic engine_tlp make_tlp(int stream, tlp_type_e tlp_type, int flits);
    engine_tlp item;
    item = new;
    item.stream = stream;
    item.flits = flits;
    item.hdr = make_header(tlp_type, stream, sequence_number++, flits);
    return item;
  endfunction

  function automatic void send_group(engine_tlp group [$], bit pass, int delay);
    foreach (group[index]) begin
      group[index].group_end = (index == group.size() - 1);
      group[index].verdict_pass = pass;
      group[index].verdict_delay = delay;
      u_engine.push(group[index]);
    end
  endfunction

  function automatic engine_tlp send_simple(int stream, int count, int flits, tlp_type_e tlp_type, bit pass, int delay);
    engine_tlp group [$];
    for (int index = 0; index < count; index++) group.push_back(make_tlp(stream, tlp_type, flits));
    send_group(group, pass, delay);
    return group[group.size() - 1];
  endfunction

  // Random group for the mixed runs
  int fail_pct = 3;
  int max_delay = 200;
  int completion_pct = 35;
  int gap_pct = 5;

  function automatic void send_random_group(int stream);
    engine_tlp group [$];
    engine_tlp item;
    int count;
    count = ($urandom_range(3) == 0) ? $urandom_range(8, 1) : $urandom_range(3, 1);
    for (int index = 0; index < count; index++) begin
      item = make_tlp(stream, random_type(completion_pct), ($urandom_range(1) == 0) ? $urandom_range(8, 1) : 1);
      if (int'($urandom_range(99)) < gap_pct) item.gap = $urandom_range(3, 1);
      group.push_back(item);
    end
    send_group(group, int'($urandom_range(99)) >= fail_pct, $urandom_range(max_delay));
  endfunction

  // Background traffic on the streams of traffic_mask
  bit traffic_on;
  bit load_on;
  logic [7:0] traffic_mask = 8'hFF;
  int traffic_depth = 3;

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on) begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (traffic_mask[stream] && u_engine.pending_tlps(stream) < traffic_depth) send_random_group(stream);
        end
      end
    end
  end

  task automatic wait_sent(engine_tlp item, int limit = 20000);
    int waited;
    waited = 0;
    while (!item.done) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("stream %0d TLP not sent after %0d cycles", item.stream, limit));
        return;
      end
    end
  endtask

  task automatic wait_verdicts_sent(int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (u_engine.pending_verdicts(stream) != 0 || u_engine.pending_tlps(stream) != 0) busy = 1;
      end
      if (busy) @(posedge clk);
      if (++waited > limit) begin
        fail("engine did not finish sending");
        return;
      end
    end while (busy);
  endtask

  // Wait until everything sent has left, then check the idle state
  task automatic drain_body(string where, int limit);
    int waited;
    logic [31:0] occupancy;
    int wanted;
    bit settled;
    traffic_on = 0;
    waited = 0;
    while (!(u_engine.idle() && u_sb.drained())) begin
      @(posedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles", where, limit));
        u_sb.report_queues();
        return;
      end
    end
    wait_cycles(40);
    if (eg_valid) fail($sformatf("%s: eg_valid high with nothing queued", where));
    check_reg_value(REG_OCCUPANCY, 32'h0, {"OCCUPANCY after drain ", where});

    // Credits of every stream come back in full
    waited = 0;
    // At idle every stream holds at least one group credit, since each keeps an
    // entry of its own, and together they hold the tracker or the per-stream
    // cap on every stream, whichever is less.
    do begin
      int groups_total;
      settled = 1;
      groups_total = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        wanted = (u_sb.slot_limit[stream] < MAX_SLOT_UNSPENT) ? u_sb.slot_limit[stream] : MAX_SLOT_UNSPENT;
        if (u_sb.slot_unspent[stream] != wanted || u_sb.group_unspent[stream] < 1) settled = 0;
        groups_total += u_sb.group_unspent[stream];
      end
      if (groups_total != ((TRACKER_DEPTH < STREAMS * MAX_GROUP_UNSPENT) ? TRACKER_DEPTH : STREAMS * MAX_GROUP_UNSPENT)) settled = 0;
      if (!settled) @(posedge clk);
      waited++;
    end while (!settled && waited < 400);
    if (!settled) begin
      string slot_list;
      string group_list;
      slot_list = "";
      group_list = "";
      for (int stream = 0; stream < STREAMS; stream++) begin
        slot_list = {slot_list, $sformatf(" %0d", u_sb.slot_unspent[stream])};
        group_list = {group_list, $sformatf(" %0d", u_sb.group_unspent[stream])};
      end
      fail($sformatf("%s: credits at idle differ, slot credits%s, group credits%s", where, slot_list, group_list));
    end
  endtask

  function automatic void hold_verdicts(bit hold);
    for (int stream = 0; stream < STREAMS; stream++) u_engine.verdict_hold[stream] = hold;
  endfunction

  task automatic inject_verdict_at(longint unsigned at, int stream, bit pass);
    u_engine.inject_verdict_cycle = at;
    u_engine.inject_verdict_stream = 3'(stream);
    u_engine.inject_verdict_pass = pass;
    u_engine.inject_verdict = 1;
  endtask

  // Verdict in the next cycle on a stream with no closed group
  task automatic stray_verdict(int stream);
    @(posedge clk);
    inject_verdict_at(cycle + 1, stream, 1'b1);
    @(posedge clk);
  endtask

  task automatic rekey(int stream);
    hold_verdicts(1);
    wait_cycles(2);
    reg_write(REG_REKEY, 32'(1 << stream));
    wait_cycles(16);
    hold_verdicts(0);
  endtask

  task automatic log_free(int entry);
    hold_verdicts(1);
    wait_cycles(2);
    reg_write(REG_LOG_FREE, 32'(1 << entry));
    wait_cycles(16);
    hold_verdicts(0);
  endtask

  // Checks that many steps call run as services, so that each call stays small
  bit check_reg_request;
  logic [11:0] check_reg_addr;
  string check_reg_what;

  initial begin
    forever begin
      wait (check_reg_request);
      check_reg_body(check_reg_addr, check_reg_what);
      check_reg_request = 0;
    end
  end

  task automatic check_reg(logic [11:0] addr, string what = "");
    check_reg_addr = addr;
    check_reg_what = what;
    check_reg_request = 1;
    wait (!check_reg_request);
  endtask

  bit check_reg_value_request;
  logic [11:0] check_reg_value_addr;
  logic [31:0] check_reg_value_expected;
  string check_reg_value_what;

  initial begin
    forever begin
      wait (check_reg_value_request);
      check_reg_value_body(check_reg_value_addr, check_reg_value_expected, check_reg_value_what);
      check_reg_value_request = 0;
    end
  end

  task automatic check_reg_value(logic [11:0] addr, logic [31:0] expected, string what);
    check_reg_value_addr = addr;
    check_reg_value_expected = expected;
    check_reg_value_what = what;
    check_reg_value_request = 1;
    wait (!check_reg_value_request);
  endtask

  bit check_log_request;

  initial begin
    forever begin
      wait (check_log_request);
      check_log_body();
      check_log_request = 0;
    end
  end

  task automatic check_log();
    check_log_request = 1;
    wait (!check_log_request);
  endtask

  bit check_quiet_request;
  string check_quiet_where;

  initial begin
    forever begin
      wait (check_quiet_request);
      check_quiet_body(check_quiet_where);
      check_quiet_request = 0;
    end
  end

  task automatic check_quiet(string where);
    check_quiet_where = where;
    check_quiet_request = 1;
    wait (!check_quiet_request);
  endtask

  bit drain_request;
  string drain_where;
  int drain_limit;

  initial begin
    forever begin
      wait (drain_request);
      drain_body(drain_where, drain_limit);
      drain_request = 0;
    end
  end

  task automatic drain(string where, int limit = 30000);
    drain_where = where;
    drain_limit = limit;
    drain_request = 1;
    wait (!drain_request);
  endtask

  // ---------------------------------------------------------------------
  // Sustained workload: all streams, 8-flit TLPs, four per group, verdicts after 600 cycles

  task automatic test_workload();
    longint unsigned first_release;
    longint unsigned window_start;
    longint unsigned in_start;
    longint unsigned out_start;
    longint unsigned in_count;
    longint unsigned out_count;
    real throughput;
    int window = 8000;
    power_up();
    load_on = 1;
    fork
      begin
        while (load_on) begin
          for (int stream = 0; stream < STREAMS; stream++) begin
            if (u_engine.pending_tlps(stream) < 8) begin
              engine_tlp group [$];
              for (int index = 0; index < 4; index++) begin
                group.push_back(make_tlp(stream, ($urandom_range(2) == 0) ? TLP_CPLD : TLP_MWR, 8));
              end
              send_group(group, 1'b1, 600);
            end
          end
          @(posedge clk);
        end
      end
      begin
        while (u_sb.tlps_out == 0) @(posedge clk);
        first_release = cycle;
        wait_cycles(1000);
        window_start = cycle;
        in_start = u_sb.flits_in;
        out_start = u_sb.flits_out;
        wait_cycles(window);
        in_count = u_sb.flits_in - in_start;
        out_count = u_sb.flits_out - out_start;
        load_on = 0;
        throughput = 100.0 * real'((in_count < out_count) ? in_count : out_count) / real'(window);
        note($sformatf("first release at %0d, window %0d to %0d: %0d flits in, %0d flits out", first_release,
                       window_start, window_start + window, in_count, out_count));
        $display("FIGURE throughput_pct %0.2f", throughput);
        if (throughput < 100.0) fail($sformatf("throughput %0.2f%% is below one flit per cycle", throughput));
      end
    join
    drain("workload");
    check_quiet("after workload");
  endtask

  // ---------------------------------------------------------------------
  // Verdict to first egress flit without contention

  task automatic test_latency();
    engine_tlp item;
    int worst;
    int sample;
    int cases;
    int flits [4] = '{1, 8, 3, 8};
    tlp_type_e types [4] = '{TLP_MWR, TLP_CPLD, TLP_MRD, TLP_MWR};
    int counts [4] = '{1, 1, 4, 2};
    int delays [6] = '{0, 1, 2, 5, 20, 120};
    power_up();
    worst = 0;
    cases = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int shape = 0; shape < 4; shape++) begin
        u_sb.latency_samples.delete();
        item = send_simple(stream, counts[shape], flits[shape], types[shape], 1'b1, delays[(stream + shape) % 6]);
        wait_sent(item);
        drain("latency case", 2000);
        if (u_sb.latency_samples.size() != 1) begin
          fail($sformatf("latency case on stream %0d gave %0d samples", stream, u_sb.latency_samples.size()));
        end else begin
          sample = u_sb.latency_samples[0];
          cases++;
          if (sample > worst) worst = sample;
          if (sample > 7) fail($sformatf("stream %0d: verdict to first flit took %0d cycles", stream, sample));
        end
      end
    end
    note($sformatf("%0d latency cases, worst %0d cycles", cases, worst));
    $display("FIGURE release_latency_cycles %0d", worst);
    check_quiet("after latency");
  endtask

  // ---------------------------------------------------------------------
  // Containment, log and re-key

  task automatic test_contain();
    engine_tlp group [$];
    engine_tlp item;
    engine_tlp last;

    // Stream 7 starts without packet credits, stream 3 with two
    u_fabric.initial_credits[7] = 0;
    u_fabric.initial_credits[3] = 2;
    power_up();

    // Stream 0 alone fills the tracker as far as the group credits allow (17
    // entries with the other streams holding theirs), every group closed and
    // waiting. The failure of the first one then marks the 16 behind it in a
    // cycle where nothing else happens to them, and their passing verdicts
    // must not undo the purge.
    note("failure behind a full tracker on stream 0");
    u_engine.verdict_hold[0] = 1;
    item = send_simple(0, 1, 1, TLP_MWR, 1'b0, 0);
    for (int index = 1; index <= 16; index++) begin
      last = send_simple(0, 1, 1, (index % 2 == 0) ? TLP_MWR : TLP_CPLD, 1'b1, 0);
    end
    wait_sent(last);
    wait_cycles(20);
    u_engine.verdict_hold[0] = 0;
    drain("stream 0 failure behind a full tracker");
    check_quiet("after stream 0 failure");
    if (u_sb.tlps_out_stream[0] != 8) fail("stream 0 sent other than its 8 poisoned completions");
    log_free(0);
    rekey(0);
    clear_status();
    check_quiet("stream 0 log entry freed");

    // A failure with a passed group ahead, closed and open groups behind and one opening later
    note("containment on stream 1");
    group = {};
    group.push_back(make_tlp(1, TLP_MWR, 4));
    group.push_back(make_tlp(1, TLP_CPLD, 2));
    send_group(group, 1'b1, 30);
    group = {};
    group.push_back(make_tlp(1, TLP_MWR, 8));
    group.push_back(make_tlp(1, TLP_MRD, 1));
    group.push_back(make_tlp(1, TLP_CPLD, 8));
    group.push_back(make_tlp(1, TLP_CPL, 1));
    send_group(group, 1'b0, 200);
    group = {};
    group.push_back(make_tlp(1, TLP_CPLD, 3));
    group.push_back(make_tlp(1, TLP_MWR, 2));
    send_group(group, 1'b1, 10);
    group = {};
    item = make_tlp(1, TLP_CPLD, 8);
    item.gap = 20;
    group.push_back(item);
    item = make_tlp(1, TLP_MWR, 2);
    item.gap = 20;
    group.push_back(item);
    item = make_tlp(1, TLP_CPLD, 2);
    item.gap = 20;
    group.push_back(item);
    send_group(group, 1'b1, 5);
    group = {};
    item = make_tlp(1, TLP_CPLD, 8);
    item.gap = 3;
    group.push_back(item);
    group.push_back(make_tlp(1, TLP_MWR, 1));
    send_group(group, 1'b1, 5);
    drain("stream 1 containment");
    check_quiet("after stream 1 containment");
    if (!u_sb.insecure[1]) fail("model: stream 1 not Insecure");

    // A poisoned completion waits for a packet credit while the stream is re-keyed
    note("re-key of stream 7 while its poisoned completion waits");
    group = {};
    group.push_back(make_tlp(7, TLP_CPLD, 2));
    group.push_back(make_tlp(7, TLP_MWR, 1));
    group.push_back(make_tlp(7, TLP_CPL, 1));
    send_group(group, 1'b0, 20);
    group = {};
    group.push_back(make_tlp(7, TLP_MWR, 2));
    group.push_back(make_tlp(7, TLP_CPLD, 1));
    last = group[1];
    send_group(group, 1'b1, 5);
    wait_sent(last);
    wait_verdicts_sent();
    wait_cycles(60);
    if (u_sb.tlps_out_stream[7] != 0) fail("stream 7 sent a TLP without packet credits");
    rekey(7);
    check_reg(REG_INSECURE, "after re-key of stream 7");
    group = {};
    group.push_back(make_tlp(7, TLP_CPLD, 1));
    group.push_back(make_tlp(7, TLP_MWR, 2));
    send_group(group, 1'b1, 5);
    wait_verdicts_sent();
    wait_cycles(40);
    u_fabric.give(7, 16);
    drain("stream 7 re-key");
    check_quiet("after stream 7 re-key");

    // Log fills: streams 2 and 3 take the last entries, stream 4 finds it full
    note("log full");
    clear_status();
    item = send_simple(2, 1, 1, TLP_MWR, 1'b0, 10);
    drain("stream 2 failure");
    item = send_simple(3, 1, 2, TLP_CPLD, 1'b0, 10);
    u_fabric.give(3, 1);
    drain("stream 3 failure");
    check_quiet("log full before");
    clear_status();
    item = send_simple(4, 2, 1, TLP_MRD, 1'b0, 10);
    drain("stream 4 failure");
    check_quiet("log full");
    if (!u_sb.irq_status[IRQ_LOG_FULL]) fail("model: LOG_FULL not set");

    // Freed entry is taken by the next failure
    log_free(1);
    check_log();
    clear_status();
    check_quiet("after LOG_FREE");
    item = send_simple(5, 1, 1, TLP_CFGWR, 1'b0, 10);
    drain("stream 5 failure");
    check_quiet("stream 5 logged in entry 1");
    if (!u_sb.log_valid[1] || u_sb.log_stream[1] != 5) fail("model: stream 5 not logged in entry 1");

    // Verdicts before and after a re-key on stream 2, with late failures of marked groups
    note("verdicts around a re-key on stream 2");
    clear_status();
    group = {};
    group.push_back(make_tlp(2, TLP_MWR, 2));
    group.push_back(make_tlp(2, TLP_CPLD, 1));
    send_group(group, 1'b1, 5);
    item = send_simple(2, 1, 1, TLP_CPLD, 1'b0, 5);
    wait_verdicts_sent();
    u_engine.verdict_hold[2] = 1;
    item = send_simple(2, 2, 2, TLP_CPLD, 1'b0, 0);
    last = send_simple(2, 1, 1, TLP_MWR, 1'b0, 0);
    wait_sent(last);
    wait_cycles(20);
    reg_write(REG_REKEY, 32'h04);
    wait_cycles(20);
    u_engine.verdict_hold[2] = 0;
    wait_verdicts_sent();
    wait_cycles(20);
    check_quiet("late failures after re-key of stream 2");
    if (u_sb.insecure[2]) fail("model: stream 2 Insecure after late failures");
    group = {};
    group.push_back(make_tlp(2, TLP_MWR, 1));
    group.push_back(make_tlp(2, TLP_CPLD, 2));
    send_group(group, 1'b1, 5);
    item = send_simple(2, 1, 1, TLP_CPLD, 1'b0, 5);
    item = send_simple(2, 1, 3, TLP_CPLD, 1'b1, 5);
    drain("stream 2 after re-key");
    check_quiet("stream 2 failure after re-key");

    // Purged writes with two packet credits, then completions and later traffic
    note("purged writes on stream 3 with few packet credits");
    rekey(3);
    item = send_simple(3, 8, 1, TLP_MWR, 1'b0, 10);
    item = send_simple(3, 3, 1, TLP_CPL, 1'b1, 10);
    wait_verdicts_sent();
    rekey(3);
    item = send_simple(3, 4, 2, TLP_MWR, 1'b1, 10);
    item = send_simple(3, 2, 1, TLP_CPLD, 1'b1, 10);
    drain("stream 3 purged writes");

    // Interrupt enable masks the pin
    note("interrupt enable");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    check_quiet("IRQ_ENABLE 0");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    check_quiet("IRQ_ENABLE 1");
    clear_status();
    check_quiet("status cleared");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    check_quiet("end of containment");
    contain_rekey_meets_marked();
  endtask

  // A one-flit group opens marked on an Insecure stream, its failing verdict
  // comes in the cycle of its in_group_end, and a re-key is written around it.
  // The sweep moves the group over the cycle in which the re-key reaches the
  // core. Where the re-key comes first the group is not marked, fails and
  // contains again. Otherwise the verdict falls on a marked group and changes
  // nothing, and the re-key leaves the stream Secure with no new log entry.
  task automatic contain_rekey_meets_marked();
    int stream = 6;
    int offsets = 12;
    int first_contained;
    bit contained [$];
    longint unsigned start;
    logic [31:0] insecure_now;
    string outcome;
    engine_tlp item;
    engine_tlp group [$];
    note("re-key meeting the failing verdict of a marked one-flit group");
    measure_write_offset();
    first_contained = -1;
    for (int offset = 0; offset < offsets; offset++) begin
      if (!u_sb.insecure[stream]) begin
        item = send_simple(stream, 1, 1, TLP_MWR, 1'b0, 5);
        drain("stream 6 failure before the meeting");
      end
      while (valid_entry() >= 0) log_free(valid_entry());
      clear_status();
      check_quiet("before the meeting");

      u_sb.meet_stream = stream;
      u_sb.meet_group = null;
      @(posedge csr_clk);
      start = cycle;
      item = make_tlp(stream, TLP_CPLD, 1);
      item.start_at = start + write_offset + longint'(offset) - 2;
      group = {item};
      send_group(group, 1'b0, 0);
      reg_write(REG_REKEY, 32'(1 << stream));
      wait_sent(item);
      wait_cycles(40);
      reg_read(REG_INSECURE, insecure_now);
      contained.push_back(insecure_now[stream]);
      if (insecure_now[stream]) begin
        if (u_sb.meet_group == null) fail($sformatf("stream %0d Insecure after a re-key and a marked group's verdict", stream));
        else u_sb.contain(u_sb.meet_group);
        if (first_contained < 0) first_contained = offset;
      end else if (first_contained >= 0) begin
        fail($sformatf("stream %0d contained at offset %0d but not at %0d", stream, first_contained, offset));
      end
      u_sb.meet_stream = -1;
      outcome = insecure_now[stream] ? "contained again" : "Secure";
      note($sformatf("offset %0d: flit in cycle %0d, stream %0d %s", offset, item.first_cycle, stream, outcome));
      drain("re-key meeting");
      check_quiet("after the re-key meeting");
    end
    if (first_contained <= 0) fail("the sweep did not start before the re-key reached the core");
    if (!contained[offsets - 1]) fail("the sweep did not reach the cycles after the re-key");
    while (valid_entry() >= 0) log_free(valid_entry());
    clear_status();
    check_quiet("end of the re-key meeting");
  endtask

  // ---------------------------------------------------------------------
  // Ingress errors

  task automatic test_errors();
    engine_tlp group [$];
    engine_tlp item;
    engine_tlp last;
    power_up();

    // Over-long TLPs in the middle of a passing group
    note("over-long TLPs");
    group = {};
    group.push_back(make_tlp(0, TLP_MWR, 2));
    group.push_back(make_tlp(0, TLP_CPLD, 10));
    group.push_back(make_tlp(0, TLP_MWR, 10));
    group.push_back(make_tlp(0, TLP_CPL, 1));
    send_group(group, 1'b1, 20);
    item = send_simple(0, 2, 3, TLP_CPLD, 1'b1, 20);
    item = send_simple(0, 1, 9, TLP_MSGD, 1'b1, 0);
    item = send_simple(0, 1, 1, TLP_CPLD, 1'b0, 5);
    drain("over-long TLPs");
    check_quiet("over-long TLPs");

    // Missing in_sop at the start of a group and inside one
    note("missing in_sop");
    clear_status();
    group = {};
    item = make_tlp(2, TLP_CPLD, 3);
    item.skip_sop = 1;
    group.push_back(item);
    item = make_tlp(2, TLP_MWR, 1);
    item.skip_sop = 1;
    group.push_back(item);
    group.push_back(make_tlp(2, TLP_CPLD, 1));
    send_group(group, 1'b1, 10);
    item = send_simple(2, 1, 2, TLP_MWR, 1'b1, 10);
    drain("missing in_sop");
    check_quiet("missing in_sop");

    // A last flit without slot credit, carrying in_eop and in_group_end
    note("flit without slot credit");
    clear_status();
    reg_write(REG_SLOT_LIMIT + 12'd20, 32'd4);
    wait_cycles(20);
    u_engine.verdict_hold[5] = 1;
    group = {};
    group.push_back(make_tlp(5, TLP_MWR, 8));
    group.push_back(make_tlp(5, TLP_CPLD, 7));
    item = make_tlp(5, TLP_MWR, 2);
    item.credited = 1;
    group.push_back(item);
    send_group(group, 1'b1, 10);
    wait_sent(item);
    wait_cycles(30);
    if (u_sb.slot_unspent[5] != 0) fail($sformatf("stream 5 got %0d slot credits over its limit", u_sb.slot_unspent[5]));
    u_engine.verdict_hold[5] = 0;
    item = send_simple(5, 1, 2, TLP_CPLD, 1'b1, 10);
    wait_sent(item, 4000);
    wait_cycles(50);
    reg_write(REG_SLOT_LIMIT + 12'd20, 32'd128);
    drain("flit without credit");
    check_quiet("flit without credit");

    // Verdict with no closed group, then a group whose verdict must still match
    note("verdict without a group");
    clear_status();
    stray_verdict(6);
    item = send_simple(6, 2, 2, TLP_CPLD, 1'b1, 10);
    item = send_simple(6, 1, 1, TLP_CPL, 1'b0, 10);
    drain("verdict without a group");
    check_quiet("verdict without a group");

    // Group without group credit while every free tracker entry is promised
    note("group without group credit");
    clear_status();
    // Stream 4 takes every entry that the idle streams leave
    u_engine.verdict_hold[4] = 1;
    for (int index = 0; index < TRACKER_DEPTH - (STREAMS - 1) * MAX_GROUP_UNSPENT; index++)
      last = send_simple(4, 1, 1, TLP_MWR, 1'b1, 5);
    wait_sent(last);
    wait_cycles(30);
    if (u_sb.group_unspent[4] != 0) fail($sformatf("stream 4 holds %0d group credits", u_sb.group_unspent[4]));
    group = {};
    u_sb.lose_next_group[4] = 1;
    item = make_tlp(4, TLP_CPLD, 2);
    item.skip_group_credit = 1;
    group.push_back(item);
    send_group(group, 1'b1, 5);
    wait_sent(item);
    u_engine.verdict_hold[4] = 0;
    drain("group without credit");
    check_quiet("group without credit");

    // Every tracker entry taken, then a group without credit loses its stream
    note("lost stream");
    clear_status();
    hold_verdicts(1);
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int index = 0; index < TRACKER_DEPTH / STREAMS; index++) last = send_simple(stream, 1, 1, TLP_CPLD, 1'b1, 5);
    end
    wait_sent(last);
    wait_cycles(40);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (u_sb.group_unspent[stream] != 0) fail($sformatf("stream %0d still holds a group credit", stream));
    end
    u_sb.lose_next_group[3] = 1;
    group = {};
    item = make_tlp(3, TLP_CPLD, 2);
    item.skip_group_credit = 1;
    group.push_back(item);
    send_group(group, 1'b1, 5);
    wait_sent(item);
    wait_cycles(20);
    reg_write(REG_REKEY, 32'h08);
    wait_cycles(20);
    check_quiet("lost stream");
    u_engine.verdict_queue[3].delete();
    for (int stream = 0; stream < STREAMS; stream++) if (stream != 3) u_engine.verdict_hold[stream] = 0;
    wait_cycles(400);
    core_reset(4);
    wait_cycles(40);
    hold_verdicts(0);
    check_quiet("lost stream after core reset");
    reg_write(REG_REKEY, 32'h08);
    wait_cycles(20);
    check_reg(REG_INSECURE, "re-key of a lost stream after a core reset");
    drive_csr_rst(1'b0);
    core_reset(8);
    drive_csr_rst(1'b1);
    wait_cycles(60);
    check_reg_value(REG_INSECURE, 32'h0, "INSECURE after both resets");
    item = send_simple(3, 2, 2, TLP_CPLD, 1'b1, 10);
    drain("stream 3 after both resets");
    check_quiet("end of errors");

    errors_last_spare_entry(6);
  endtask

  // Group credits after the group without one
  bit spare_watch;
  longint unsigned spare_watch_from;
  int spare_credit_stream [$];
  longint unsigned spare_credit_cycle [$];

  always @(posedge clk) begin
    if (spare_watch && cycle >= spare_watch_from) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (cr_group[stream]) begin
          spare_credit_stream.push_back(stream);
          spare_credit_cycle.push_back(cycle);
        end
      end
    end
  end

  // Group without group credit on the one entry that is neither in use nor
  // promised. We send it in the cycle after a credited group of the same
  // stream, which is when that stream starts to qualify for a new credit, so
  // the credit rule must count the entry as taken in that same cycle.
  task automatic errors_last_spare_entry(int stream);
    int credited_groups;
    int waited;
    int expected;
    bit spare_lost;
    longint unsigned first_pulses;
    longint unsigned out_before [STREAMS];
    logic [31:0] insecure_before;
    logic [31:0] credit_errors;
    logic [31:0] value;
    engine_tlp item;
    engine_tlp with_credit;
    engine_tlp without_credit;
    engine_tlp others [STREAMS];
    engine_tlp group [$];
    note($sformatf("group without group credit on the last spare entry, stream %0d", stream));
    clear_status();
    hold_verdicts(1);
    credited_groups = TRACKER_DEPTH - (STREAMS - 1) * MAX_GROUP_UNSPENT - 1;
    for (int other = 0; other < STREAMS; other++) begin
      if (u_sb.group_unspent[other] != 1)
        fail($sformatf("stream %0d holds %0d group credits at the start", other, u_sb.group_unspent[other]));
      out_before[other] = u_sb.tlps_out_stream[other];
    end
    reg_read(REG_INSECURE, insecure_before);
    reg_read(REG_ERR_CREDIT, credit_errors);

    // credited groups but the last, each on a new credit
    first_pulses = u_sb.group_pulses[stream];
    for (int index = 0; index < credited_groups - 1; index++) begin
      for (waited = 0; waited < 400 && u_sb.group_pulses[stream] < first_pulses + longint'(index); waited++)
        @(posedge clk);
      item = send_simple(stream, 1, 1, TLP_CPLD, 1'b1, 5);
      wait_sent(item);
    end
    for (waited = 0; waited < 400 && u_sb.group_pulses[stream] < first_pulses + longint'(credited_groups) - 1; waited++)
      @(posedge clk);
    for (int other = 0; other < STREAMS; other++) begin
      if (u_sb.group_unspent[other] != 1) begin
        fail($sformatf("stream %0d holds %0d group credits with %0d groups of stream %0d in use", other,
                       u_sb.group_unspent[other], credited_groups - 1, stream));
        return;
      end
    end

    // last credited group, then one without a credit in the next cycle
    with_credit = make_tlp(stream, TLP_CPLD, 1);
    without_credit = make_tlp(stream, TLP_CPLD, 1);
    without_credit.skip_group_credit = 1;
    group = {with_credit};
    send_group(group, 1'b1, 5);
    group = {without_credit};
    send_group(group, 1'b1, 5);
    spare_credit_stream.delete();
    spare_credit_cycle.delete();
    wait_sent(with_credit);
    spare_watch_from = with_credit.first_cycle + 1;
    spare_watch = 1;
    wait_sent(without_credit);
    if (without_credit.first_cycle != with_credit.first_cycle + 1)
      fail($sformatf("groups %0d and %0d of stream %0d reached the ingress in cycles %0d and %0d, not back to back",
                     credited_groups, credited_groups + 1, stream, with_credit.first_cycle, without_credit.first_cycle));
    wait_cycles(20);
    reg_read(REG_INSECURE, value);
    spare_lost = value !== insecure_before;
    if (spare_lost)
      fail($sformatf("stream %0d lost group %0d without group credit while one entry was free and unpromised (INSECURE 0x%04h)",
                     stream, credited_groups + 1, value));
    check_reg_value(REG_ERR_CREDIT, credit_errors + 32'd1, "ERR_CREDIT after the group without group credit");

    // no entry left to promise
    while (cycle < spare_watch_from + 300) @(posedge clk);

    // the seven other streams open on the credits they hold
    for (int other = 0; other < STREAMS; other++) begin
      if (other != stream) others[other] = send_simple(other, 1, 1, TLP_CPLD, 1'b1, 5);
    end
    for (int other = 0; other < STREAMS; other++) if (other != stream) wait_sent(others[other]);
    wait_cycles(20);
    reg_read(REG_INSECURE, value);
    for (int other = 0; other < STREAMS; other++) begin
      if (other != stream && (value[other] || value[8 + other]))
        fail($sformatf("stream %0d lost its group on the credit it held (INSECURE 0x%04h)", other, value));
    end
    check_reg_value(REG_INSECURE, insecure_before, "INSECURE after the seven credited groups");
    check_reg_value(REG_ERR_CREDIT, credit_errors + 32'd1, "ERR_CREDIT after the seven credited groups");

    // A lost group leaves its entry free, so the credits that follow are
    // judged only when the group opened.
    spare_watch = 0;
    if (spare_lost) begin
      note($sformatf("%0d group credits after the lost group, not judged", spare_credit_stream.size()));
    end else begin
      foreach (spare_credit_stream[index])
        fail($sformatf("stream %0d got a group credit in cycle %0d with every tracker entry in use or promised",
                       spare_credit_stream[index], spare_credit_cycle[index]));
    end

    // release and drain
    hold_verdicts(0);
    drain("last spare entry");
    for (int other = 0; other < STREAMS; other++) begin
      expected = (other == stream) ? credited_groups + 1 : 1;
      if (u_sb.tlps_out_stream[other] - out_before[other] != longint'(expected))
        fail($sformatf("stream %0d sent %0d TLPs after the last spare entry, expected %0d", other,
                       u_sb.tlps_out_stream[other] - out_before[other], expected));
    end
    check_quiet("end of last spare entry");
  endtask

  // ---------------------------------------------------------------------
  // Group without group credit against the entries promised to other streams

  // Header of the lost group, which must never reach the egress
  bit lost_header_watch;
  logic [127:0] lost_header;

  always @(posedge clk) begin
    if (lost_header_watch && eg_valid && eg_ready && eg_sop
        && {eg_hdr[127:15], eg_hdr[13:0]} === {lost_header[127:15], lost_header[13:0]})
      fail($sformatf("stream %0d: TLP of the lost group (header %032h) left on the egress", eg_stream, eg_hdr));
  end

  task automatic test_group_promise();
    power_up();
    group_promise_case(2);

    // both resets between the cases
    drive_csr_rst(1'b0);
    core_reset(8);
    drive_csr_rst(1'b1);
    wait_cycles(60);
    group_promise_case(5);
  endtask

  // One stream takes the 17 entries that the group credit rule leaves it
  // while the seven others each hold a credit, then opens a group without a
  // credit. Every free entry is promised, so that stream is lost, and the
  // seven credited groups that follow must all open. Verdicts are held until
  // the checks are done.
  task automatic group_promise_case(int stream);
    int groups;
    int waited;
    bit settled;
    logic [31:0] lost_bits;
    logic [31:0] value;
    longint unsigned first_pulses;
    longint unsigned pulses [STREAMS];
    longint unsigned out_before [STREAMS];
    engine_tlp item;
    engine_tlp group [$];
    engine_tlp credited [STREAMS];
    engine_verdict lost_verdict;
    note($sformatf("group without group credit on stream %0d with every free entry promised", stream));
    groups = TRACKER_DEPTH - (STREAMS - 1) * MAX_GROUP_UNSPENT;
    lost_bits = 32'h101 << stream;
    hold_verdicts(1);

    // every stream holds its group credit
    waited = 0;
    do begin
      settled = 1;
      for (int other = 0; other < STREAMS; other++) if (u_sb.group_unspent[other] != 1) settled = 0;
      if (!settled) begin
        @(posedge clk);
        waited++;
      end
    end while (!settled && waited < 400);
    if (!settled) begin
      fail("not every stream holds a group credit after both resets");
      return;
    end
    check_reg_value(REG_INSECURE, 32'h0, "INSECURE after both resets");
    for (int other = 0; other < STREAMS; other++) out_before[other] = u_sb.tlps_out_stream[other];

    // one two-flit group for each group credit
    first_pulses = u_sb.group_pulses[stream];
    for (int index = 0; index < groups; index++) begin
      for (waited = 0; waited < 400 && u_sb.group_pulses[stream] < first_pulses + longint'(index); waited++)
        @(posedge clk);
      if (u_sb.group_unspent[stream] != 1) begin
        fail($sformatf("stream %0d got no group credit for its group %0d of %0d", stream, index + 1, groups));
        return;
      end
      item = send_simple(stream, 1, 2, TLP_CPLD, 1'b1, 5);
      wait_sent(item);
    end

    // no credit follows while 17 entries are in use and seven promised
    for (int other = 0; other < STREAMS; other++) pulses[other] = u_sb.group_pulses[other];
    wait_cycles(300);
    for (int other = 0; other < STREAMS; other++) begin
      if (u_sb.group_pulses[other] != pulses[other])
        fail($sformatf("stream %0d got a group credit with %0d entries in use and %0d promised", other, groups,
                       STREAMS - 1));
      if (u_sb.group_unspent[other] != ((other == stream) ? 0 : 1))
        fail($sformatf("stream %0d holds %0d group credits before the group without one", other,
                       u_sb.group_unspent[other]));
    end
    check_reg_value(REG_OCCUPANCY, 32'(2 * groups), "OCCUPANCY with every free entry promised");

    // group without group credit
    u_sb.lose_next_group[stream] = 1;
    item = make_tlp(stream, TLP_CPLD, 2);
    item.skip_group_credit = 1;
    group = {item};
    send_group(group, 1'b1, 5);
    lost_header = item.hdr;
    lost_header_watch = 1;
    wait_sent(item);
    wait_cycles(20);
    check_reg_value(REG_INSECURE, lost_bits, $sformatf("INSECURE after the group of stream %0d without group credit", stream));
    check_reg_value(REG_ERR_CREDIT, 32'd1, "ERR_CREDIT after the group without group credit");
    check_reg_value(REG_OCCUPANCY, 32'(2 * groups), "OCCUPANCY after the group without group credit");

    // the seven credited groups
    for (int other = 0; other < STREAMS; other++) begin
      if (other != stream) credited[other] = send_simple(other, 1, 1, TLP_CPLD, 1'b1, 5);
    end
    for (int other = 0; other < STREAMS; other++) if (other != stream) wait_sent(credited[other]);
    wait_cycles(20);
    reg_read(REG_INSECURE, value);
    for (int other = 0; other < STREAMS; other++) begin
      if (other != stream && (value[other] || value[8 + other]))
        fail($sformatf("stream %0d lost its group although it held a group credit (INSECURE 0x%04h)", other, value));
    end
    check_reg_value(REG_INSECURE, lost_bits, "INSECURE after the seven credited groups");
    check_reg_value(REG_ERR_CREDIT, 32'd1, "ERR_CREDIT after the seven credited groups");
    check_reg_value(REG_OCCUPANCY, 32'(2 * groups + STREAMS - 1), "OCCUPANCY after the seven credited groups");
    check_quiet($sformatf("stream %0d lost", stream));

    // verdicts of the seven credited groups
    for (int other = 0; other < STREAMS; other++) if (other != stream) u_engine.verdict_hold[other] = 0;
    waited = 0;
    do begin
      settled = 1;
      for (int other = 0; other < STREAMS; other++) begin
        if (other != stream && u_sb.tlps_out_stream[other] == out_before[other]) settled = 0;
      end
      if (!settled) begin
        @(posedge clk);
        waited++;
      end
    end while (!settled && waited < 2000);
    wait_cycles(20);
    for (int other = 0; other < STREAMS; other++) begin
      if (u_sb.tlps_out_stream[other] - out_before[other] != ((other == stream) ? 0 : 1))
        fail($sformatf("stream %0d sent %0d TLPs after the verdicts of the credited groups, expected %0d", other,
                       u_sb.tlps_out_stream[other] - out_before[other], (other == stream) ? 0 : 1));
    end
    check_reg_value(REG_ERR_VERDICT, 32'h0, "ERR_VERDICT after the verdicts of the credited groups");
    check_reg_value(REG_INSECURE, lost_bits, "INSECURE after the verdicts of the credited groups");

    // The engine closed the lost group with in_group_end, so it owes that
    // group a verdict like any other. The block holds no group for it and
    // counts a verdict without a group, so we hold that one verdict back
    // until the 17 queued groups have theirs.
    if (u_engine.verdict_queue[stream].size() != groups + 1) begin
      fail($sformatf("engine holds %0d verdicts of stream %0d, expected %0d", u_engine.verdict_queue[stream].size(),
                     stream, groups + 1));
      return;
    end
    lost_verdict = u_engine.verdict_queue[stream].pop_back();
    u_engine.verdict_hold[stream] = 0;
    for (waited = 0; waited < 2000 && u_sb.tlps_out_stream[stream] - out_before[stream] < longint'(groups); waited++)
      @(posedge clk);
    wait_cycles(20);
    if (u_sb.tlps_out_stream[stream] - out_before[stream] != longint'(groups))
      fail($sformatf("stream %0d sent %0d TLPs after the verdicts of its queued groups, expected %0d", stream,
                     u_sb.tlps_out_stream[stream] - out_before[stream], groups));
    check_reg_value(REG_ERR_VERDICT, 32'h0, "ERR_VERDICT after the verdicts of the queued groups");
    u_engine.verdict_queue[stream].push_back(lost_verdict);
    wait_verdicts_sent();
    wait_cycles(20);
    check_reg_value(REG_ERR_VERDICT, 32'd1, "ERR_VERDICT after the verdict of the lost group");

    drain($sformatf("stream %0d lost", stream));
    if (u_sb.tlps_out_stream[stream] - out_before[stream] != longint'(groups))
      fail($sformatf("stream %0d sent %0d TLPs in all, expected %0d", stream,
                     u_sb.tlps_out_stream[stream] - out_before[stream], groups));
    check_quiet($sformatf("end of stream %0d lost", stream));
    lost_header_watch = 0;
    hold_verdicts(0);
  endtask

  // ---------------------------------------------------------------------
  // Buffer, record and tracker limits

  task automatic test_limits();
    engine_tlp item;
    logic [31:0] occupancy;
    int low;
    int high;
    int held;
    int unspent;
    int groups_before;
    int groups_held;
    longint unsigned released [STREAMS];
    longint unsigned pulses;
    real alone_rate;

    // Stream 2 has no packet credits at first
    u_fabric.initial_credits[2] = 0;
    power_up();

    // One stream without packet credits must not take every tracker entry
    note("stream 2 without packet credits");
    for (int round = 0; round < 40; round++) item = send_simple(2, 1, 1, TLP_CPLD, 1'b1, 5);
    wait_cycles(300);
    for (int stream = 0; stream < STREAMS; stream++) released[stream] = u_sb.tlps_out_stream[stream];
    for (int round = 0; round < 40; round++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (stream != 2) item = send_simple(stream, 2, 1, TLP_MWR, 1'b1, 5);
      end
    end
    wait_cycles(1500);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream != 2 && u_sb.tlps_out_stream[stream] - released[stream] < 60)
        fail($sformatf("stream %0d released %0d TLPs while stream 2 was held", stream,
                       u_sb.tlps_out_stream[stream] - released[stream]));
    end
    if (u_sb.tlps_out_stream[2] != 0) fail("stream 2 sent without packet credits");
    note($sformatf("stream 2 holds %0d groups", u_sb.awaiting_verdict[2].size() + u_sb.queued(2)));
    u_fabric.give(2, 200);
    drain("stream 2 credits");

    // Full buffer with the egress held, then release while flits arrive
    note("full buffer");
    groups_before = u_sb.group_count;
    u_fabric.ready_pct = 0;
    for (int round = 0; round < 4; round++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        item = send_simple(stream, 8, 8, (round % 2) ? TLP_CPLD : TLP_MWR, 1'b1, 5);
      end
    end
    wait_cycles(2000);
    low = u_sb.occupancy_low();
    high = u_sb.occupancy_high();
    reg_read(REG_OCCUPANCY, occupancy);
    note($sformatf("buffer holds %0d to %0d flits, OCCUPANCY %0d", low, high, occupancy));
    if (int'(occupancy) < low || int'(occupancy) > high)
      fail($sformatf("OCCUPANCY %0d outside %0d to %0d", occupancy, low, high));
    unspent = 0;
    for (int stream = 0; stream < STREAMS; stream++) unspent += u_sb.slot_unspent[stream];
    // The buffer may stop short of full only where the tracker is spent, since
    // every further group then needs an entry that no stream can get. With the
    // egress held, every group opened since the drain still holds its entry.
    groups_held = u_sb.group_count - groups_before;
    for (int stream = 0; stream < STREAMS; stream++) groups_held += u_sb.group_unspent[stream];
    note($sformatf("tracker entries held or promised: %0d of %0d", groups_held, TRACKER_DEPTH));
    if (low + unspent < SLOTS - 16 && groups_held < TRACKER_DEPTH)
      fail($sformatf("buffer filled only to %0d slots with %0d unspent credits", low, unspent));
    u_fabric.ready_pct = 100;
    for (int round = 0; round < 6; round++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        item = send_simple(stream, 1, (round % 3) * 3 + 1, TLP_CPLD, 1'b1, 2);
      end
    end
    wait_cycles(300);
    u_fabric.ready_pct = 30;
    wait_cycles(600);
    u_fabric.ready_pct = 100;
    drain("full buffer");

    // One-flit TLPs with verdicts held: TLP records against slot credits
    note("TLP records");
    hold_verdicts(1);
    for (int round = 0; round < 8; round++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        item = send_simple(stream, 8, 1, (round % 2) ? TLP_MRD : TLP_CPL, 1'b1, 3);
      end
    end
    wait_cycles(1500);
    held = 0;
    unspent = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      held += u_sb.stored_tlps[stream] - u_sb.gone_tlps[stream];
      unspent += u_sb.slot_unspent[stream];
    end
    note($sformatf("%0d TLPs held with %0d unspent slot credits", held, unspent));
    if (held + unspent < RECORDS - 16) fail($sformatf("records reached only %0d", held + unspent));
    hold_verdicts(0);
    drain("TLP records");

    // Only stream 0 active: idle streams must not hold its slots
    note("stream 0 alone");
    reg_write(REG_SLOT_LIMIT, 32'd1024);
    wait_cycles(20);
    u_engine.verdict_hold[0] = 1;
    for (int round = 0; round < 6; round++) item = send_simple(0, 8, 8, TLP_MWR, 1'b1, 5);
    wait_cycles(800);
    note($sformatf("stream 0 holds %0d slots", u_sb.stored[0] - u_sb.gone[0]));
    if (u_sb.stored[0] - u_sb.gone[0] < 4 * 64)
      fail($sformatf("stream 0 stopped at %0d slots with idle streams holding credits", u_sb.stored[0] - u_sb.gone[0]));
    u_engine.verdict_hold[0] = 0;
    for (int round = 0; round < 60; round++) item = send_simple(0, 4, 8, TLP_CPLD, 1'b1, 20);
    pulses = u_sb.slot_pulses[0];
    wait_cycles(1500);
    note($sformatf("stream 0 got %0d slot credits in 1500 cycles", u_sb.slot_pulses[0] - pulses));
    if (u_sb.slot_pulses[0] - pulses < 256)
      fail($sformatf("stream 0 got only %0d slot credits in 1500 cycles", u_sb.slot_pulses[0] - pulses));
    drain("stream 0 alone");

    // Stream 0 alone at the workload shape with SLOT_LIMIT[0] still 1024, after every stream has collected its group credits
    note("stream 0 alone with idle streams holding group credits");
    for (int stream = 0; stream < STREAMS; stream++) item = send_simple(stream, 4, 8, TLP_MWR, 1'b1, 20);
    drain("group credit burst");
    load_on = 1;
    fork
      begin
        while (load_on) begin
          if (u_engine.pending_tlps(0) < 8) item = send_simple(0, 4, 8, TLP_MWR, 1'b1, 600);
          @(posedge clk);
        end
      end
      begin
        wait_cycles(1000);
        released[0] = u_sb.tlps_out_stream[0];
        wait_cycles(4000);
        alone_rate = 100.0 * real'(8 * (u_sb.tlps_out_stream[0] - released[0])) / 4000.0;
        load_on = 0;
      end
    join
    note($sformatf("stream 0 alone sent %0.1f%% of cycles", alone_rate));
    // Idle streams keep 7 of 24 entries, so stream 0 may hold 17 groups of 32 flits for 670 cycles each (81%), and we fail below half that
    if (alone_rate < 40.0) fail($sformatf("stream 0 alone reached only %0.1f%% with idle streams holding group credits", alone_rate));
    drain("stream 0 alone at workload shape");
    reg_write(REG_SLOT_LIMIT, 32'd128);

    // Whole buffer just after a core reset, while every stream holds an equal
    // share of the tracker, then release while flits arrive, so that banks run
    // out of free slots one by one
    note("whole buffer");
    u_fabric.initial_credits[2] = 64;
    core_reset(4);
    wait_cycles(300);
    u_fabric.ready_pct = 0;
    for (int round = 0; round < 2; round++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        item = send_simple(stream, 8, 8, (round % 2) ? TLP_CPLD : TLP_MWR, 1'b1, 5);
      end
    end
    wait_cycles(2500);
    low = u_sb.occupancy_low();
    unspent = 0;
    for (int stream = 0; stream < STREAMS; stream++) unspent += u_sb.slot_unspent[stream];
    note($sformatf("whole buffer holds %0d flits with %0d unspent credits", low, unspent));
    if (low + unspent < SLOTS - 24) fail($sformatf("whole buffer reached only %0d slots with %0d unspent credits", low, unspent));
    for (int round = 0; round < 6; round++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        item = send_simple(stream, 2, (round % 3) * 3 + 2, TLP_CPLD, 1'b1, 2);
      end
    end
    u_fabric.ready_pct = 30;
    wait_cycles(1500);
    u_fabric.ready_pct = 100;
    drain("whole buffer");

    // SLOT_LIMIT changes under traffic
    note("SLOT_LIMIT changes");
    for (int round = 0; round < 30; round++) item = send_simple(4, 2, 8, TLP_CPLD, 1'b1, 50);
    wait_cycles(200);
    reg_write(REG_SLOT_LIMIT + 12'd16, 32'd8);
    wait_cycles(600);
    reg_write(REG_SLOT_LIMIT + 12'd16, 32'd0);
    wait_cycles(400);
    pulses = u_sb.slot_pulses[4];
    wait_cycles(400);
    if (u_sb.slot_pulses[4] != pulses) fail("stream 4 got slot credits with SLOT_LIMIT 0");
    reg_write(REG_SLOT_LIMIT + 12'd16, 32'd300);
    for (int round = 0; round < 10; round++) item = send_simple(4, 4, 8, TLP_CPLD, 1'b1, 600);
    wait_cycles(1500);
    reg_write(REG_SLOT_LIMIT + 12'd16, 32'd128);
    drain("SLOT_LIMIT changes");
    check_reg(REG_SLOT_LIMIT + 12'd16, "SLOT_LIMIT[4]");
    check_quiet("end of limits");
    limits_rule_cases();
    limits_one_free_bank(4);
    limits_word_ten();
  endtask

  // The stalls that the protocol models show outside the rules, at full size
  task automatic limits_rule_cases();
    engine_tlp group [$];
    engine_tlp item;
    engine_tlp last;
    engine_tlp waiting [STREAMS];
    longint unsigned pulses;
    longint unsigned released;

    // Every stream waits with a group open: 8 one-flit TLPs in a closed group
    // and 7 in the open one, held, before the group's last TLP of 8 flits
    note("every stream waiting for credits with a group open");
    hold_verdicts(1);
    for (int stream = 0; stream < STREAMS; stream++) item = send_simple(stream, 8, 1, TLP_MWR, 1'b1, 5);
    for (int stream = 0; stream < STREAMS; stream++) begin
      group = {};
      for (int index = 0; index < 7; index++) group.push_back(make_tlp(stream, TLP_CPLD, 1));
      waiting[stream] = make_tlp(stream, TLP_MWR, 8);
      group.push_back(waiting[stream]);
      send_group(group, 1'b1, 5);
    end
    wait_cycles(1500);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (!waiting[stream].done) fail($sformatf("stream %0d did not finish its group with every stream waiting", stream));
    end
    hold_verdicts(0);
    drain("every stream waiting");

    // SLOT_LIMIT below the group: stream 4 stops with its group open
    note("SLOT_LIMIT[4] of 16 below a group of 24 flits");
    reg_write(REG_SLOT_LIMIT + 12'd16, 32'd16);
    wait_cycles(20);
    last = send_simple(4, 3, 8, TLP_MWR, 1'b1, 5);
    for (int round = 0; round < 20; round++) item = send_simple(5, 2, 4, TLP_CPLD, 1'b1, 5);
    released = u_sb.tlps_out_stream[5];
    wait_cycles(600);
    pulses = u_sb.slot_pulses[4];
    wait_cycles(400);
    if (last.done) fail("stream 4 finished a group larger than its SLOT_LIMIT");
    if (u_sb.slot_pulses[4] != pulses) fail("stream 4 got slot credits at its SLOT_LIMIT");
    if (u_sb.tlps_out_stream[5] - released != 40) fail("stream 5 stopped while stream 4 waited at its limit");
    reg_write(REG_SLOT_LIMIT + 12'd16, 32'd128);
    wait_sent(last);
    drain("SLOT_LIMIT below the group");

    // Limits adding up to more than the buffer: stream 2, without packet
    // credits, holds nearly every slot, and stream 5 cannot finish a group
    note("stream 2 without packet credits and SLOT_LIMIT[2] of 1024");
    reg_write(REG_SLOT_LIMIT + 12'd8, 32'd1024);
    u_fabric.initial_credits[2] = 0;
    core_reset(4);
    wait_cycles(300);
    for (int round = 0; round < 16; round++) item = send_simple(2, 8, 8, TLP_MWR, 1'b1, 5);
    wait_cycles(2000);
    last = send_simple(5, 8, 8, TLP_CPLD, 1'b1, 5);
    wait_cycles(1000);
    note($sformatf("stream 2 holds %0d slots", u_sb.stored[2] - u_sb.gone[2]));
    if (last.done) fail("stream 5 finished its group while stream 2 held the buffer");
    u_fabric.give(2, 255);
    wait_sent(last);
    reg_write(REG_SLOT_LIMIT + 12'd8, 32'd128);
    u_fabric.initial_credits[2] = 64;
    drain("limits over the buffer");
    check_quiet("end of the rule cases");
  endtask

  // Stream 1's flits all in one bank, with banks 1 to 3 full (R1). The write
  // bank is chosen a cycle ahead, so after a core reset and an idle cycle the
  // writes go to banks 0, 0, 1, 2, 3, 0, 1 and so on. Held 8-flit TLPs fill
  // every bank evenly, then the one-flit TLPs of stream 1 take every fourth
  // write between the 3-flit TLPs of stream 2, which puts them in bank 0
  // (slots 162 to 193). The SLOT_LIMIT values add up to 1,006, so that about 4
  // slots stay free in each bank. Stream 1 leaves and refills banks 1 to 3, and
  // stream 3, Insecure so that its TLPs leave as soon as they are in, runs
  // through bank 0 alone.
  // The allocator treats every word of a bank alike, and every bank alike, so
  // moving stream 1's slots from word 10 of bank 0 to word 12, or turning the
  // whole layout by one bank, must leave the egress unchanged in every cycle.
  // Each layout is built from a core reset aligned to csr_clk, with every
  // write scripted: back to back after one idle cycle, write n (n >= 1) goes
  // to bank (n - 1) mod 4, and the first write to bank 0. One TLP sent and
  // released after the reset turns every later write one bank up.
  task automatic limits_word_layout(int ahead, int offset, output longint unsigned events [$], input int turn = 0);
    int fillers [4] = '{0, 4, 5, 6};
    int totals [STREAMS];
    engine_tlp item;
    engine_tlp group [$];
    engine_tlp script [$];
    engine_tlp later [$];
    longint unsigned at;
    int tlp;
    int stream;
    events = {};
    reg_write(REG_SLOT_LIMIT + 12'd28, 32'd0);
    @(posedge csr_clk);
    core_reset(4);
    wait_cycles(300);

    // turn by one bank
    if (turn != 0) begin
      reg_write(REG_SLOT_LIMIT + 12'd28, 32'd1);
      item = send_simple(7, 1, 1, TLP_CPLD, 1'b1, 5);
      drain("turn by one bank");
      reg_write(REG_SLOT_LIMIT + 12'd28, 32'd0);
      wait_cycles(20);
      @(posedge csr_clk);
    end
    hold_verdicts(1);
    u_engine.verdict_hold[7] = 0;

    // one flit of stream 3, 8-flit fillers, the block, fillers
    at = cycle + 200;
    tlp = 0;
    for (int part = 0; part < 2; part++) begin
      int count;
      count = (part == 0) ? ahead : 111 - ahead;
      for (int index = 0; index < count; index++) begin
        item = make_tlp((tlp == 0) ? 3 : fillers[((tlp - 1) / 8) % 4], (index % 2) ? TLP_CPLD : TLP_MWR, (tlp == 0) ? 1 : 8);
        item.start_at = at;
        script.push_back(item);
        at += item.flits;
        tlp++;
      end

      // stream 1 on bank 0, stream 2 on banks 1 to 3
      if (part == 0) begin
        for (int period = 0; period < 16; period++) begin
          item = make_tlp(1, (period % 2) ? TLP_CPLD : TLP_MWR, 1);
          item.start_at = at;
          script.push_back(item);
          item = make_tlp(2, TLP_MWR, 3);
          item.start_at = at + 1;
          script.push_back(item);
          at += 4;
        end
      end
    end

    // Stream 3 then fills banks 1, 3 and 0 and leaves bank 2 alone: a 2-flit
    // TLP to bank 1, then 4-flit TLPs, each after an idle cycle, to banks 3,
    // 3, 0 and 1 while those have room.
    at += 60;
    for (int index = 0; index < 15; index++) begin
      item = make_tlp(3, TLP_MWR, (index == 0) ? 2 : 4);
      item.start_at = at;
      later.push_back(item);
      at += 6;
    end

    // SLOT_LIMIT of each stream exactly its flits, so that no credit stays unspent
    for (stream = 0; stream < STREAMS; stream++) totals[stream] = 0;
    foreach (script[index]) totals[script[index].stream] += script[index].flits;
    foreach (later[index]) totals[later[index].stream] += later[index].flits;
    for (stream = 0; stream < 7; stream++) reg_write(REG_SLOT_LIMIT + 12'(4 * stream), 32'(totals[stream]));
    foreach (later[index]) script.push_back(later[index]);

    // groups of 8 TLPs per stream, in script order
    for (stream = 0; stream < STREAMS; stream++) begin
      group = {};
      foreach (script[index]) begin
        if (script[index].stream != stream) continue;
        group.push_back(script[index]);
        if (group.size() == 8) begin
          send_group(group, 1'b1, 5);
          group = {};
        end
      end
      if (group.size() != 0) send_group(group, 1'b1, 5);
    end
    wait_all_sent();
    foreach (script[index]) begin
      if (script[index].first_cycle != script[index].start_at) begin
        fail($sformatf("word layout: TLP %0d of stream %0d sent in cycle %0d, not %0d", index, script[index].stream,
                       script[index].first_cycle, script[index].start_at));
        break;
      end
    end
    wait_cycles(40);

    // The Insecure stream 7 writes bank 2 in every cycle and leaves at once,
    // and stream 1's verdicts are let go so that bank 0 gets room meanwhile.
    reg_write(REG_SLOT_LIMIT + 12'd28, 32'd128);
    wait_cycles(40);
    at = cycle + 10;
    group = {};
    for (int index = 0; index < 8; index++) begin
      item = make_tlp(7, TLP_CPLD, 1);
      item.start_at = at + longint'(index);
      group.push_back(item);
    end
    send_group(group, 1'b1, 1);
    while (cycle + 20 < at + longint'(offset)) @(posedge clk);
    u_engine.verdict_hold[1] = 0;
    while (cycle < at + 200) begin
      @(posedge clk);
      if (eg_valid && eg_ready) events.push_back(((cycle - at) << 8) | (longint'(eg_stream) << 1) | longint'(eg_sop));
    end
    hold_verdicts(0);
    for (int index = 0; index < 8; index++) reg_write(REG_SLOT_LIMIT + 12'(4 * index), 32'd128);
    drain("word layout");
  endtask

  task automatic compare_layouts(longint unsigned first [$], longint unsigned second [$], string what);
    for (int flit = 0; flit < first.size() || flit < second.size(); flit++) begin
      if (flit >= first.size() || flit >= second.size() || first[flit] != second[flit]) begin
        fail($sformatf("word layout: egress flit %0d differs %s", flit, what));
        return;
      end
    end
  endtask

  task automatic limits_word_ten();
    int offsets [3] = '{11, 14, 16};
    longint unsigned word_ten [$];
    longint unsigned word_twelve [$];
    longint unsigned turned [$];
    engine_tlp item;
    note("stream 1 in word 10 or word 12 of bank 0, and turned by one bank");
    item = send_simple(7, 1, 1, TLP_CPL, 1'b0, 5);
    drain("stream 7 failure");
    foreach (offsets[index]) begin
      limits_word_layout(80, offsets[index], word_ten);
      limits_word_layout(96, offsets[index], word_twelve);
      limits_word_layout(80, offsets[index], turned, 1);
      if (word_ten.size() == 0) fail("word layout: nothing left in the window");
      compare_layouts(word_ten, word_twelve, $sformatf("between words 10 and 12 at offset %0d", offsets[index]));
      compare_layouts(word_ten, turned, $sformatf("between banks 0 and 1 at offset %0d", offsets[index]));
      note($sformatf("offset %0d: %0d egress flits in the window", offsets[index], word_ten.size()));
    end
    rekey(7);
    while (valid_entry() >= 0) log_free(valid_entry());
    clear_status();
    check_quiet("end of the word layouts");
  endtask

  task automatic wait_all_sent(int limit = 20000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      for (int stream = 0; stream < STREAMS; stream++) if (u_engine.pending_tlps(stream) != 0) busy = 1;
      if (busy) @(posedge clk);
      if (++waited > limit) begin
        fail("engine did not send every TLP");
        return;
      end
    end while (busy);
  endtask

  task automatic limits_one_free_bank(int longest = 1);
    int fillers [5] = '{0, 4, 5, 6, 7};
    int filler_limits [5] = '{192, 192, 192, 176, 128};
    longint unsigned block_start;
    engine_tlp group [$];
    engine_tlp item;
    engine_tlp last;
    int stream;
    int count;
    longint unsigned skipped;
    note("one bank with free slots");

    // stream 3 Insecure, so that its TLPs leave as soon as they are in
    item = send_simple(3, 1, 1, TLP_CPL, 1'b0, 5);
    drain("stream 3 failure");
    for (int index = 0; index < 5; index++) reg_write(REG_SLOT_LIMIT + 12'(4 * fillers[index]), 32'(filler_limits[index]));
    reg_write(REG_SLOT_LIMIT + 12'd4, 32'd0);
    reg_write(REG_SLOT_LIMIT + 12'd8, 32'd0);
    reg_write(REG_SLOT_LIMIT + 12'd12, 32'd0);
    core_reset(4);
    wait_cycles(300);
    hold_verdicts(1);

    // fillers: 80 TLPs, the block, then 30 more
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        wait_all_sent();
        reg_write(REG_SLOT_LIMIT + 12'd4, 32'd32);
        reg_write(REG_SLOT_LIMIT + 12'd8, 32'd94);
        wait_cycles(40);
        block_start = cycle + 10;
        for (int batch = 0; batch < 4; batch++) begin
          engine_tlp ones [$];
          engine_tlp threes [$];
          for (int index = 0; index < 8; index++) begin
            int period;
            period = 8 * batch + index;
            item = make_tlp(1, (index % 2) ? TLP_CPLD : TLP_MWR, 1);
            item.start_at = block_start + longint'(4 * period + 1);
            ones.push_back(item);
            item = make_tlp(2, TLP_MWR, (period == 0) ? 1 : 3);
            item.start_at = block_start + longint'((period == 0) ? 0 : 4 * period - 2);
            threes.push_back(item);
          end
          send_group(ones, 1'b1, 5);
          send_group(threes, 1'b1, 5);
        end
        wait_all_sent();
        note($sformatf("stream 1 block in cycles %0d to %0d", block_start, cycle));
      end
      for (int index = 0; index < 5; index++) begin
        stream = fillers[index];
        count = (round < 2) ? 8 : (stream == 6) ? 6 : (stream == 7) ? 0 : 8;
        if (count == 0) continue;
        group = {};
        for (int tlp = 0; tlp < count; tlp++) group.push_back(make_tlp(stream, (tlp % 2) ? TLP_CPLD : TLP_MWR, 8));
        send_group(group, 1'b1, 5);
      end
    end
    wait_all_sent();
    wait_cycles(100);
    note($sformatf("buffer holds %0d flits", u_sb.occupancy_low()));
    if (u_sb.occupancy_low() < 1000) fail($sformatf("one-bank fill reached only %0d flits", u_sb.occupancy_low()));

    // stream 1 leaves, then refills banks 1 to 3
    u_engine.verdict_hold[1] = 0;
    while (u_sb.queued(1) != 0) @(posedge clk);
    u_engine.verdict_hold[1] = 1;
    reg_write(REG_SLOT_LIMIT + 12'd4, 32'd16);
    last = send_simple(1, 2, 8, TLP_MWR, 1'b1, 5);
    wait_sent(last);

    // stream 3 runs through bank 0
`ifdef ICB_PROBES
    skipped = u_probes.read_bank_only_free;
`endif
    reg_write(REG_SLOT_LIMIT + 12'd12, 32'd128);
    u_engine.verdict_hold[3] = 0;
    for (int round = 0; round < 16; round++) begin
      group = {};
      for (int tlp = 0; tlp < 8; tlp++) group.push_back(make_tlp(3, (tlp % 3) ? TLP_CPLD : TLP_MWR, (tlp + round) % longest + 1));
      send_group(group, 1'b1, 1);
      last = group[7];
    end
    wait_sent(last, 4000);
    while (u_engine.pending_verdicts(3) != 0 || u_sb.queued(3) != 0) @(posedge clk);
`ifdef ICB_PROBES
    note($sformatf("bank 0 alone: %0d release reads skipped", u_probes.read_bank_only_free - skipped));
`endif
    hold_verdicts(0);
    for (int index = 0; index < 8; index++) reg_write(REG_SLOT_LIMIT + 12'(4 * index), 32'd128);
    drain("one bank with free slots");
    rekey(3);
    while (valid_entry() >= 0) log_free(valid_entry());
    clear_status();
    check_quiet("end of one bank with free slots");
  endtask

  // Stream 3 with TLPs of up to 4 flits through the one free bank. A flit
  // written in every cycle blocks the release's read of that bank, also in the
  // middle of a TLP, and eg_valid then falls inside it. The RTL is frozen, so
  // this run stays a listed miss of tb/bench.mk.
  task automatic test_one_bank();
    power_up();
    limits_one_free_bank(4);
  endtask

  // ---------------------------------------------------------------------
  // Back-to-back one-flit TLPs

  task automatic test_short();
    longint unsigned out_start;
    longint unsigned out_count;
    longint unsigned in_start;
    longint unsigned in_count;
    int window = 4000;
    int rate;
    power_up();
    load_on = 1;
    fork
      begin
        while (load_on) begin
          for (int stream = 0; stream < STREAMS; stream++) begin
            if (u_engine.pending_tlps(stream) < 16) begin
              engine_tlp group [$];
              for (int index = 0; index < 8; index++) group.push_back(make_tlp(stream, random_type(30), 1));
              send_group(group, 1'b1, 10);
            end
          end
          @(posedge clk);
        end
      end
      begin
        wait_cycles(600);
        out_start = u_sb.flits_out;
        in_start = u_sb.flits_in;
        wait_cycles(window);
        out_count = u_sb.flits_out - out_start;
        in_count = u_sb.flits_in - in_start;
        load_on = 0;
        rate = int'(100 * out_count / window);
        note($sformatf("one-flit TLPs: %0d in and %0d out in %0d cycles, %0d out per 100 cycles", in_count, out_count,
                       window, rate));
        if (2 * out_count < window) fail($sformatf("one-flit TLPs leave at %0d per 100 cycles, below one every two", rate));
      end
    join
    drain("short TLPs");
    check_quiet("after short TLPs");
  endtask

  // ---------------------------------------------------------------------
  // Order: next TLP during its predecessor's release, verdicts with the group's last flit

  task automatic test_order();
    engine_tlp group [$];
    engine_tlp first;
    engine_tlp next;
    int stream;
    power_up();

    // Stream 6 Insecure, for groups marked at open
    first = send_simple(6, 1, 1, TLP_MWR, 1'b0, 5);
    drain("stream 6 failure");

    note("next TLP in each cycle of the release");
    for (int variant = 0; variant < 4; variant++) begin
      for (int offset = 0; offset < 16; offset++) begin
        stream = (variant * 16 + offset) % 6;
        first = make_tlp(stream, TLP_CPLD, (variant % 2) ? 1 : 8);
        group = {first};
        send_group(group, 1'b1, 5);
        wait_sent(first);
        next = make_tlp(stream, (offset % 2) ? TLP_MWR : TLP_CPLD, (variant < 2) ? 1 : 8);
        next.start_at = first.last_cycle + 5 + longint'(offset);
        group = {next};
        send_group(group, 1'b1, 3);
        drain("next TLP", 3000);
      end
    end

    note("next TLP of a marked group during the purge of its predecessor");
    for (int offset = 0; offset < 16; offset++) begin
      first = make_tlp(6, TLP_CPLD, (offset % 2) ? 1 : 8);
      u_engine.push(first);
      wait_sent(first);
      next = make_tlp(6, TLP_CPLD, 4);
      next.start_at = first.last_cycle + longint'(offset);
      group = {next};
      send_group(group, 1'b1, 3);
      drain("marked group", 3000);
    end

    order_link_forwarding();

    note("verdicts with and after the last flit of the group");
    for (int round = 0; round < 12; round++) begin
      for (stream = 0; stream < STREAMS; stream++) begin
        if (stream == 6) continue;
        group = {};
        for (int index = 0; index <= int'($urandom_range(2)); index++) begin
          group.push_back(make_tlp(stream, random_type(40), $urandom_range(4, 1)));
        end
        send_group(group, !(round == 9 && (stream == 1 || stream == 5)), round % 2);
      end
    end
    drain("verdict timing");
    check_quiet("verdict timing");
    rekey(1);
    rekey(5);
    rekey(6);
    for (int round = 0; round < 4; round++) begin
      for (stream = 0; stream < STREAMS; stream++) begin
        first = send_simple(stream, 2, 2, TLP_CPLD, 1'b1, round % 2);
      end
    end
    drain("after re-key");
    check_quiet("end of order");
  endtask

  // A two-flit TLP of the Insecure stream 6 arrives while one-flit TLPs of
  // streams 0 to 3 start back to back from bank 0, so that its link waits in
  // the register, and it starts among them because its group is marked. After
  // a core reset, writes that each follow an idle cycle go to banks 0, 1, 2, 3
  // in turn, and the two flits of a TLP after an idle cycle share a bank.
  task automatic order_link_forwarding();
    engine_tlp group [$];
    engine_tlp item;
    engine_tlp next;
    longint unsigned start;
    int spacers [3] = '{4, 5, 7};
    note("link forwarded from the register");
    for (int offset = 0; offset < 10; offset++) begin
      core_reset(4);
      wait_cycles(300);
      hold_verdicts(1);
      start = cycle + 10;
      for (int index = 0; index < 16; index++) begin
        item = make_tlp((index % 4 == 0) ? index / 4 : spacers[index % 4 - 1], TLP_CPLD, 1);
        item.start_at = start + longint'(4 * index);
        group = {item};
        send_group(group, 1'b1, 0);
      end
      wait_all_sent();
      wait_cycles(10);
      next = make_tlp(6, TLP_CPLD, 2);
      next.start_at = cycle + longint'(offset);
      group = {next};
      send_group(group, 1'b1, 3);
      for (int stream = 0; stream < 4; stream++) u_engine.verdict_hold[stream] = 0;
      wait_sent(next);
      wait_cycles(20);
      hold_verdicts(0);
      drain("link forwarding", 3000);
    end
  endtask

  // ---------------------------------------------------------------------
  // Resets

  longint unsigned write_offset;

  // Cycles from the start of a write to its address and data being taken
  task automatic measure_write_offset();
    longint unsigned start;
    @(posedge csr_clk);
    start = cycle;
    reg_write(REG_CTRL, 32'h0);
    write_offset = u_axil.write_taken_cycle - start;
    note($sformatf("write taken %0d cycles after it starts", write_offset));
  endtask

  // Accesses in the first cycle that the core takes after rst_n rises
  task automatic first_core_access(longint unsigned rise);
    engine_tlp item;
    inject_verdict_at(rise + 1, 5, 1'b1);
    while (cycle < rise + 1) @(posedge clk);
    inject_verdict_at(rise + 2, 6, 1'b1);
    u_engine.inject_flit_cycle = rise + 2;
    u_engine.inject_flit_stream = 3'd4;
    u_engine.inject_flit_sop = 1'b1;
    u_engine.inject_flit_eop = 1'b1;
    u_engine.inject_flit_group_end = 1'b1;
    u_engine.inject_flit_hdr = make_header(TLP_MWR, 4, sequence_number++, 1);
    u_engine.inject_flit_data = random_flit();
    u_engine.inject_flit = 1;
    wait_cycles(30);
    inject_verdict_at(cycle + 1, 4, 1'b1);
    wait_cycles(30);
  endtask

  // Take the value read for the bits whose outcome is free, then compare the rest
  task automatic settle_register(logic [11:0] addr, logic [31:0] free_bits, string where);
    logic [31:0] value;
    reg_read(addr, value);
    if (addr == REG_INSECURE) begin
      for (int stream = 0; stream < STREAMS; stream++) if (free_bits[stream]) u_sb.insecure[stream] = value[stream];
    end
    if (addr == REG_LOG_STATUS) begin
      for (int entry = 0; entry < LOG_ENTRIES; entry++) if (free_bits[entry]) u_sb.log_valid[entry] = value[entry];
    end
    if (addr == REG_ERR_CREDIT) begin
      if (value == 1 || value == 2) u_sb.error_count[ERR_CREDIT] = int'(value);
    end
    check_reg(addr, where);
  endtask

  function automatic int insecure_stream();
    for (int stream = 0; stream < 7; stream++) if (u_sb.insecure[stream]) return stream;
    return -1;
  endfunction

  function automatic int valid_entry();
    for (int entry = 0; entry < LOG_ENTRIES; entry++) if (u_sb.log_valid[entry]) return entry;
    return -1;
  endfunction

  task automatic test_reset_core();
    longint unsigned start;
    longint unsigned fall;
    longint unsigned rise;
    int phase;
    int target;
    bit rekeyed;
    logic [31:0] free_insecure;
    logic [31:0] free_log;
    power_up();
    measure_write_offset();
    reg_write(REG_SLOT_LIMIT + 12'd24, 32'd64);
    reg_write(REG_IRQ_ENABLE, 32'hB);
    traffic_mask = 8'h7F;
    fail_pct = 12;
    max_delay = 120;
    for (int round = 0; round < 8; round++) begin
      phase = round - 2;
      traffic_on = 1;
      wait_cycles($urandom_range(900, 300));

      // Write in flight, reset edge at each phase of it, and a core event around the edge
      free_insecure = 0;
      free_log = 0;
      target = insecure_stream();
      rekeyed = (round % 2 == 0) && target >= 0;
      if (!rekeyed) target = valid_entry();
      @(posedge csr_clk);
      start = cycle;
      fall = start + write_offset + longint'(phase);
      inject_verdict_at(fall + longint'(round % 4) - 2, 7, 1'b1);
      fork
        begin
          if (rekeyed) begin
            reg_write(REG_REKEY, 32'(1 << target));
            free_insecure[target] = 1;
          end else if (target >= 0) begin
            reg_write(REG_LOG_FREE, 32'(1 << target));
            free_log[target] = 1;
          end
        end
        begin
          while (cycle + 1 < fall) @(posedge clk);
          traffic_on = 0;
          core_reset(4);
          rise = cycle + 1;
        end
      join
      if (rekeyed) note($sformatf("core reset %0d: phase %0d, re-key of stream %0d", round, phase, target));
      else note($sformatf("core reset %0d: phase %0d, log free of entry %0d", round, phase, target));
      first_core_access(rise);
      settle_register(REG_INSECURE, free_insecure, "after core reset");
      settle_register(REG_LOG_STATUS, free_log, "after core reset");
      settle_register(REG_ERR_CREDIT, 32'h0, "after core reset");
      check_reg(REG_ERR_VERDICT, "after core reset");
      check_reg(REG_OCCUPANCY, "after core reset");
      check_reg_value(REG_SLOT_LIMIT + 12'd24, 32'd64, "SLOT_LIMIT[6] kept through a core reset");
      check_reg_value(REG_IRQ_ENABLE, 32'hB, "IRQ_ENABLE kept through a core reset");
      check_log();
      drain("after core reset");
      check_quiet("after core reset");
    end
    traffic_on = 1;
    wait_cycles(500);
    drain("end of core resets");
    check_quiet("end of core resets");
  endtask

  task automatic test_reset_csr();
    longint unsigned start;
    longint unsigned fall_csr;
    longint unsigned moved;
    int phase;
    int target;
    logic [31:0] free_insecure;
    logic [31:0] value;
    bit done;
    power_up();
    measure_write_offset();
    traffic_mask = 8'h7F;
    fail_pct = 10;
    max_delay = 100;
    traffic_on = 1;
    for (int round = 0; round < 8; round++) begin
      phase = round - 3;
      reg_write(REG_SLOT_LIMIT + 12'd12, 32'd200);
      reg_write(REG_IRQ_ENABLE, 32'h5);
      reg_write(REG_CTRL, 32'hFFFF_FFFF);
      wait_cycles($urandom_range(600, 200));

      // Re-key in flight and a core event in flight at the reset edge
      free_insecure = 0;
      target = insecure_stream();
      if (target < 0) target = 0;
      free_insecure[target] = 1;
      for (int stream = 0; stream < STREAMS; stream++) u_engine.open_hold[stream] = (stream == target);
      wait_cycles(40);
      moved = u_sb.flits_out;
      @(posedge csr_clk);
      start = cycle;
      fall_csr = (start + write_offset) / 2 + longint'(phase);
      inject_verdict_at(2 * fall_csr + longint'(round % 4) - 3, 7, 1'b1);
      fork
        begin
          axil_write(REG_REKEY, 32'(1 << target), 4'hF, done);
        end
        begin
          while ((cycle + 2) / 2 < fall_csr) @(posedge csr_clk);
          csr_reset(4);
        end
      join
      wait_cycles(2);

      // Read in the first cycles after the reset, write right after
      fork
        check_reg_value(REG_ID, ID_VALUE, "ID after CSR reset");
        begin
          @(posedge csr_clk);
          reg_write(REG_IRQ_ENABLE, 32'h7);
        end
      join
      wait_cycles(30);
      for (int stream = 0; stream < STREAMS; stream++) u_engine.open_hold[stream] = 0;
      note($sformatf("CSR reset %0d: phase %0d, re-key of stream %0d", round, phase, target));
      settle_register(REG_INSECURE, free_insecure, "after CSR reset");
      check_reg_value(REG_CTRL, 32'h0, "CTRL after CSR reset");
      check_reg_value(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after CSR reset and write");
      check_reg_value(REG_SLOT_LIMIT + 12'd12, 32'd128, "SLOT_LIMIT[3] after CSR reset");
      check_reg(REG_ERR_VERDICT, "kept through a CSR reset");
      reg_read(REG_IRQ_STATUS, value);
      if (value[IRQ_VERDICT]) fail("IRQ_STATUS.VERDICT survived a CSR reset");
      check_log();
      if (u_sb.flits_out == moved) fail("egress stopped during a CSR reset");
      reg_write(REG_IRQ_STATUS, 32'hF);
    end
    drain("end of CSR resets");
    check_quiet("end of CSR resets");
  endtask

  task automatic test_reset_both();
    longint unsigned rise;
    int target;
    logic [31:0] value;
    power_up();
    measure_write_offset();
    traffic_mask = 8'h7F;
    fail_pct = 15;
    max_delay = 100;
    for (int round = 0; round < 6; round++) begin
      reg_write(REG_SLOT_LIMIT + 12'd8, 32'd50);
      reg_write(REG_IRQ_ENABLE, 32'h3);
      traffic_on = 1;
      wait_cycles($urandom_range(1200, 400));
      target = insecure_stream();
      if (target < 0) target = 1;

      // Both resets with a re-key in flight, overlapping by two csr_clk cycles
      fork
        begin
          bit done;
          axil_write(REG_REKEY, 32'(1 << target), 4'hF, done);
        end
        begin
          repeat (round % 3) @(posedge csr_clk);
          traffic_on = 0;
          case (round % 3)
            0: begin
              drive_csr_rst(1'b0);
              wait_cycles(3);
              core_reset(4);
              @(posedge csr_clk);
              drive_csr_rst(1'b1);
            end
            1: begin
              drive_csr_rst(1'b0);
              core_reset(4);
              repeat (2) @(posedge csr_clk);
              drive_csr_rst(1'b1);
            end
            default: begin
              drive_csr_rst(1'b0);
              wait_cycles(1);
              core_reset(4);
              repeat (1) @(posedge csr_clk);
              drive_csr_rst(1'b1);
            end
          endcase
          rise = cycle + 1;
        end
      join
      note($sformatf("both resets %0d, re-key of stream %0d in flight", round, target));
      wait_cycles(4);
      check_reg_value(REG_INSECURE, 32'h0, "INSECURE after both resets");
      check_reg_value(REG_LOG_STATUS, 32'h0, "LOG_STATUS after both resets");
      check_reg_value(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE after both resets");
      check_reg_value(REG_SLOT_LIMIT + 12'd8, 32'd128, "SLOT_LIMIT[2] after both resets");
      for (int counter = 0; counter < 4; counter++) check_reg(REG_ERR_CREDIT + 12'(4 * counter), "after both resets");
      check_log();
      reg_read(REG_IRQ_STATUS, value);
      if (value != 0) fail($sformatf("IRQ_STATUS 0x%0h after both resets", value));
      stray_verdict(7);
      drain("after both resets");
      check_quiet("after both resets");
    end
  endtask

  // ---------------------------------------------------------------------
  // Writes that meet a CSR reset

  localparam int FIRST_PHASE = -3;
  localparam int LAST_PHASE = 5;
  localparam int WRITE_LEAD = 3;

  // Reset edge and irq as seen at csr_clk edges
  longint unsigned reset_edge_cycle;
  longint unsigned irq_low_cycle;
  bit irq_watch;
  logic csr_rst_previous;

  always @(posedge csr_clk) begin
    if (csr_rst_previous === 1'b1 && csr_rst_n === 1'b0) reset_edge_cycle = cycle;
    csr_rst_previous = csr_rst_n;
    if (irq_watch && irq === 1'b0 && irq_low_cycle == 0) irq_low_cycle = cycle;
  end

  // The last write against a reset, and what the rule makes of it
  bit race_taken;
  bit race_effect;
  longint unsigned race_handshake;
  longint unsigned race_reset;
  int race_cases;
  int race_effects;
  int race_withdrawn;

  // Latencies of irq in clk cycles, from a write's effect edge and from a reset edge
  int irq_write_delay [2];
  int irq_reset_delay;

  // A write to addr, with the reset edge phase csr_clk cycles after the edge
  // where the write would be taken (before it when negative). The master
  // withdraws a write that is not yet taken once the pin is sampled low. A
  // write takes effect two cycles after its handshake, and only if that edge
  // is before the reset edge.
  task automatic write_meets_reset(logic [11:0] addr, logic [31:0] data, int phase);
    longint unsigned start;
    longint unsigned planned;
    bit done;
    u_axil.withdraw_in_reset = 1;
    reset_edge_cycle = 0;
    @(posedge csr_clk);
    start = cycle;
    planned = start + longint'(2 * WRITE_LEAD) + write_offset + longint'(2 * phase);
    fork
      begin
        repeat (WRITE_LEAD) @(posedge csr_clk);
        axil_write(addr, data, 4'hF, done);
      end
      begin
        while (cycle + 2 < planned) @(posedge csr_clk);
        drive_csr_rst(1'b0);
        repeat (4) @(posedge csr_clk);
        drive_csr_rst(1'b1);
      end
    join
    u_axil.withdraw_in_reset = 0;
    race_taken = u_axil.write_taken;
    race_handshake = u_axil.write_taken_cycle;
    race_reset = reset_edge_cycle;
    race_effect = race_taken && race_handshake + 4 < race_reset;
    race_cases++;
    if (race_effect) race_effects++;
    if (!race_taken) race_withdrawn++;
    if (race_reset != planned) fail($sformatf("reset_write setup: reset edge in cycle %0d, planned for %0d", race_reset, planned));
    if (race_taken && race_handshake != planned - longint'(2 * phase))
      fail($sformatf("reset_write setup: write taken in cycle %0d, planned for %0d", race_handshake, planned - longint'(2 * phase)));

    // out of reset, then two cycles of margin
    wait (csr_rst_n === 1'b1);
    repeat (4) @(posedge csr_clk);
  endtask

  // Compare what the core shows with the rule, and list the phases that took effect
  function automatic void judge_write(string name, int phase, bit took, inout string phases);
    if (took) phases = {phases, $sformatf(" %0d", phase)};
    if (took == race_effect) return;
    if (!race_taken)
      fail($sformatf("reset_write: %s write withdrawn before its handshake took effect (reset edge in cycle %0d)",
                     name, race_reset));
    else if (took)
      fail($sformatf("reset_write: %s write taken in cycle %0d took effect, but its effect edge in cycle %0d is not before the reset edge in cycle %0d",
                     name, race_handshake, race_handshake + 4, race_reset));
    else
      fail($sformatf("reset_write: %s write taken in cycle %0d did not take effect, although its effect edge in cycle %0d is before the reset edge in cycle %0d",
                     name, race_handshake, race_handshake + 4, race_reset));
  endfunction

  function automatic void report_phases(string name, string phases);
    note($sformatf("%s: took effect at phases%s of %0d to %0d", name, phases == "" ? " none" : phases, FIRST_PHASE, LAST_PHASE));
  endfunction

  // IRQ_STATUS.VERDICT set and enabled, so irq is high
  task automatic raise_irq();
    stray_verdict(7);
    wait_cycles(12);
    if (irq !== 1'b1) fail("reset_write setup: irq low with IRQ_STATUS.VERDICT set and enabled");
    irq_low_cycle = 0;
    irq_watch = 1;
  endtask

  task automatic calibrate_irq();
    logic [11:0] addresses [2] = '{REG_IRQ_STATUS, REG_IRQ_ENABLE};
    logic [31:0] values [2] = '{32'h4, 32'h0};
    foreach (addresses[index]) begin
      raise_irq();
      reg_write(addresses[index], values[index]);
      wait_cycles(20);
      irq_watch = 0;
      irq_write_delay[index] = int'(irq_low_cycle) - int'(u_axil.write_taken_cycle + 4);
      if (irq_low_cycle == 0) fail($sformatf("reset_write setup: irq stayed high after a write to 0x%03h", addresses[index]));
      reg_write(REG_IRQ_ENABLE, 32'hF);
    end
    raise_irq();
    reset_edge_cycle = 0;
    csr_reset(4);
    wait_cycles(20);
    irq_watch = 0;
    irq_reset_delay = int'(irq_low_cycle) - int'(reset_edge_cycle);
    if (irq_low_cycle == 0) fail("reset_write setup: irq stayed high through a CSR reset");
    note($sformatf("irq falls %0d cycles after the effect edge of a write to IRQ_STATUS, %0d for IRQ_ENABLE, %0d after a reset edge",
                   irq_write_delay[0], irq_write_delay[1], irq_reset_delay));

    // irq must fall sooner after a write's effect edge than after a reset
    // edge, or a write at the reset edge looks like the reset.
    foreach (irq_write_delay[index]) begin
      if (irq_write_delay[index] >= irq_reset_delay)
        fail("reset_write setup: irq cannot tell a write's effect from the CSR reset");
    end
  endtask

  // IRQ_STATUS cleared and IRQ_ENABLE turned off, seen on irq
  task automatic reset_write_irq();
    string names [2] = '{"IRQ_STATUS", "IRQ_ENABLE"};
    logic [11:0] addresses [2] = '{REG_IRQ_STATUS, REG_IRQ_ENABLE};
    logic [31:0] values [2] = '{32'h4, 32'h0};
    longint unsigned expected;
    bit took;
    string phases;
    calibrate_irq();
    foreach (addresses[index]) begin
      phases = "";
      for (int phase = FIRST_PHASE; phase <= LAST_PHASE; phase++) begin
        raise_irq();
        write_meets_reset(addresses[index], values[index], phase);
        irq_watch = 0;
        took = irq_low_cycle != 0 && irq_low_cycle < race_reset + longint'(irq_reset_delay);
        judge_write(names[index], phase, took, phases);
        expected = race_effect ? race_handshake + 4 + longint'(irq_write_delay[index]) : race_reset + longint'(irq_reset_delay);
        if (took == race_effect && irq_low_cycle != expected)
          fail($sformatf("reset_write: irq fell in cycle %0d with the %s write and the CSR reset, expected %0d",
                         irq_low_cycle, names[index], expected));
        check_reg(REG_IRQ_STATUS, "after a write meeting a CSR reset");
        check_reg(REG_IRQ_ENABLE, "after a write meeting a CSR reset");
      end
      report_phases(names[index], phases);
    end
  endtask

  // Stream s holds its limit of 128 slots with its verdicts held, so that it
  // gets a slot credit only from a higher limit. The CSR reset puts the limit
  // back to 128, so a credit shows that the write reached the allocator.
  task automatic reset_write_slot_limit(int stream);
    engine_tlp group [$];
    engine_tlp last;
    longint unsigned pulses;
    string name;
    string phases;
    name = $sformatf("SLOT_LIMIT[%0d]", stream);
    phases = "";
    for (int phase = FIRST_PHASE; phase <= LAST_PHASE; phase++) begin
      u_engine.verdict_hold[stream] = 1;
      for (int part = 0; part < 2; part++) begin
        group = {};
        for (int index = 0; index < 8; index++) group.push_back(make_tlp(stream, (index % 2) ? TLP_CPLD : TLP_MWR, 8));
        send_group(group, 1'b1, 5);
        last = group[7];
      end
      wait_sent(last);
      wait_cycles(40);
      if (u_sb.stored[stream] - u_sb.gone[stream] != 128 || u_sb.slot_unspent[stream] != 0)
        fail($sformatf("reset_write setup: stream %0d holds %0d slots and %0d unspent credits, expected 128 and 0", stream,
                       u_sb.stored[stream] - u_sb.gone[stream], u_sb.slot_unspent[stream]));

      pulses = u_sb.slot_pulses[stream];
      write_meets_reset(REG_SLOT_LIMIT + 12'(4 * stream), 32'd144, phase);
      wait_cycles(40);
      judge_write(name, phase, u_sb.slot_pulses[stream] != pulses, phases);
      check_reg_value(REG_SLOT_LIMIT + 12'(4 * stream), 32'd128, $sformatf("%s after a CSR reset", name));
      u_engine.verdict_hold[stream] = 0;
      drain("slot limit meeting a CSR reset");
    end
    report_phases(name, phases);
  endtask

  task automatic reset_write_rekey();
    logic [31:0] value;
    string phases;
    int stream;
    phases = "";
    for (int phase = FIRST_PHASE; phase <= LAST_PHASE; phase++) begin
      stream = (phase - FIRST_PHASE) % STREAMS;
      if (!u_sb.insecure[stream]) begin
        void'(send_simple(stream, 1, 1, TLP_MWR, 1'b0, 5));
        drain("failure before a re-key");
      end
      check_reg(REG_INSECURE, "before a re-key meeting a CSR reset");

      write_meets_reset(REG_REKEY, 32'(1 << stream), phase);
      reg_read(REG_INSECURE, value);
      judge_write($sformatf("REKEY of stream %0d", stream), phase, !value[stream], phases);
      u_sb.insecure[stream] = value[stream];
      check_reg(REG_INSECURE, "after a re-key meeting a CSR reset");
    end
    report_phases("REKEY", phases);
  endtask

  function automatic bit log_full();
    for (int entry = 0; entry < LOG_ENTRIES; entry++) if (!u_sb.log_valid[entry]) return 0;
    return 1;
  endfunction

  // Every log entry valid, from failures on secure streams
  task automatic fill_log();
    int stream;
    for (int round = 0; round < 2 * LOG_ENTRIES && !log_full(); round++) begin
      stream = -1;
      for (int candidate = STREAMS - 1; candidate >= 0; candidate--) if (!u_sb.insecure[candidate]) stream = candidate;
      if (stream < 0) begin
        rekey(0);
        stream = 0;
      end
      void'(send_simple(stream, 1, 1, TLP_CPLD, 1'b0, 5));
      drain("failure for the log");
    end
    if (!log_full()) fail("reset_write setup: the log did not fill");
  endtask

  task automatic reset_write_log_free();
    logic [31:0] value;
    string phases;
    int entry;
    phases = "";
    for (int phase = FIRST_PHASE; phase <= LAST_PHASE; phase++) begin
      entry = (phase - FIRST_PHASE) % LOG_ENTRIES;
      fill_log();
      check_log();

      write_meets_reset(REG_LOG_FREE, 32'(1 << entry), phase);
      reg_read(REG_LOG_STATUS, value);
      judge_write($sformatf("LOG_FREE of entry %0d", entry), phase, !value[entry], phases);
      u_sb.log_valid[entry] = value[entry];
      check_log();
    end
    report_phases("LOG_FREE", phases);
  endtask

  // One more count in an error counter
  task automatic add_error(int counter);
    engine_tlp group [$];
    engine_tlp item;
    case (counter)
      ERR_CREDIT: begin
        // Stream 5 spends its 16 credits under a limit of 0, then sends a flit without one
        reg_write(REG_SLOT_LIMIT + 12'd20, 32'd0);
        wait_cycles(10);
        group = {make_tlp(5, TLP_MWR, 8), make_tlp(5, TLP_CPLD, 8)};
        item = make_tlp(5, TLP_MWR, 1);
        item.credited = 0;
        group.push_back(item);
        send_group(group, 1'b1, 5);
        wait_sent(item);
        wait_cycles(20);
        reg_write(REG_SLOT_LIMIT + 12'd20, 32'd128);
      end
      ERR_LENGTH: void'(send_simple(0, 1, 9, TLP_MWR, 1'b1, 5));
      ERR_SOP: begin
        item = make_tlp(2, TLP_CPLD, 2);
        item.skip_sop = 1;
        group = {item};
        send_group(group, 1'b1, 5);
      end
      default: stray_verdict(6);
    endcase
    drain("error for a counter clear");
  endtask

  task automatic reset_write_error_clears();
    string names [4] = '{"ERR_CREDIT", "ERR_LENGTH", "ERR_SOP", "ERR_VERDICT"};
    logic [31:0] counted;
    logic [31:0] value;
    string phases;
    for (int counter = 0; counter < 4; counter++) begin
      phases = "";
      for (int phase = FIRST_PHASE; phase <= LAST_PHASE; phase++) begin
        if (u_sb.error_count[counter] == 0) add_error(counter);
        check_reg(REG_ERR_CREDIT + 12'(4 * counter), "before a clear meeting a CSR reset");
        reg_read(REG_ERR_CREDIT + 12'(4 * counter), counted);
        if (counted == 0) fail($sformatf("reset_write setup: %s is 0 before its clear", names[counter]));

        write_meets_reset(REG_ERR_CREDIT + 12'(4 * counter), 32'h0, phase);
        reg_read(REG_ERR_CREDIT + 12'(4 * counter), value);
        judge_write(names[counter], phase, value == 0, phases);
        if (value != 0 && value != counted)
          fail($sformatf("reset_write: %s reads %0d after a clear that did not take effect, expected %0d", names[counter], value, counted));
        u_sb.error_count[counter] = int'(value);
      end
      report_phases(names[counter], phases);
    end
  endtask

  // A write in each cycle around a CSR reset edge, to every writable register
  task automatic test_reset_write();
    power_up();
    measure_write_offset();
    reset_write_irq();
    for (int stream = 0; stream < STREAMS; stream++) reset_write_slot_limit(stream);
    reset_write_rekey();
    reset_write_log_free();
    reset_write_error_clears();
    while (valid_entry() >= 0) log_free(valid_entry());
    for (int stream = 0; stream < STREAMS; stream++) if (u_sb.insecure[stream]) rekey(stream);
    clear_status();
    drain("after the counter clears");
    check_quiet("after the counter clears");
    note($sformatf("%0d writes met a CSR reset: %0d took effect, %0d were withdrawn before their handshake",
                   race_cases, race_effects, race_withdrawn));
  endtask

  // ---------------------------------------------------------------------
  // Registers

  task automatic test_regs();
    logic [31:0] value;
    logic [11:0] unmapped [8] = '{12'h034, 12'h038, 12'h03C, 12'h060, 12'h0FC, 12'h114, 12'h180, 12'hFFC};
    int results [$];
    power_up();

    // Reset values
    note("reset values");
    check_reg_value(REG_ID, ID_VALUE, "ID");
    check_reg_value(REG_CTRL, 32'h0, "CTRL");
    check_reg_value(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    check_reg_value(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    check_reg_value(REG_INSECURE, 32'h0, "INSECURE");
    check_reg_value(REG_REKEY, 32'h0, "REKEY");
    check_reg_value(REG_LOG_STATUS, 32'h0, "LOG_STATUS");
    check_reg_value(REG_LOG_FREE, 32'h0, "LOG_FREE");
    for (int counter = 0; counter < 4; counter++) check_reg_value(REG_ERR_CREDIT + 12'(4 * counter), 32'h0, "error counter");
    check_reg_value(REG_OCCUPANCY, 32'h0, "OCCUPANCY");
    for (int stream = 0; stream < STREAMS; stream++) check_reg_value(REG_SLOT_LIMIT + 12'(4 * stream), 32'd128, "SLOT_LIMIT");
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      for (int word = 0; word < 5; word++) check_reg_value(REG_LOG_INFO + 12'(32 * entry + 4 * word), 32'h0, "log entry");
    end
    if (irq !== 1'b0) fail("irq high after reset");

    // Access
    note("access");
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_write(REG_INSECURE, 32'hFFFF);
    reg_write(REG_LOG_STATUS, 32'hF);
    reg_write(REG_OCCUPANCY, 32'h7FF);
    reg_write(REG_LOG_INFO, 32'hFFFF_FFFF);
    reg_write(REG_LOG_INFO + 12'h004, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF5);
    for (int stream = 0; stream < STREAMS; stream++) reg_write(REG_SLOT_LIMIT + 12'(4 * stream), 32'hFFFF_F800 | 32'(100 + stream));
    check_reg(REG_ID, "ID after write");
    check_reg(REG_CTRL, "CTRL after write");
    check_reg(REG_INSECURE, "INSECURE after write");
    check_reg(REG_LOG_STATUS, "LOG_STATUS after write");
    check_reg_value(REG_OCCUPANCY, 32'h0, "OCCUPANCY after write");
    check_reg_value(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE after write");
    check_log();
    for (int stream = 0; stream < STREAMS; stream++) check_reg(REG_SLOT_LIMIT + 12'(4 * stream), "SLOT_LIMIT after write");
    reg_write(REG_SLOT_LIMIT + 12'h01C, 32'd1024);
    check_reg_value(REG_SLOT_LIMIT + 12'h01C, 32'd1024, "SLOT_LIMIT[7] at 1024");

    // Byte strobes
    note("byte strobes");
    reg_write(REG_IRQ_ENABLE, 32'h0, 4'hE);
    check_reg_value(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE after a write without byte 0");
    reg_write(REG_SLOT_LIMIT, 32'h0000_03FF, 4'h1);
    check_reg(REG_SLOT_LIMIT, "SLOT_LIMIT[0] after a byte 0 write");
    reg_write(REG_SLOT_LIMIT, 32'h0000_0200, 4'h2);
    check_reg(REG_SLOT_LIMIT, "SLOT_LIMIT[0] after a byte 1 write");
    reg_write(REG_SLOT_LIMIT, 32'h0000_0000, 4'hC);
    check_reg(REG_SLOT_LIMIT, "SLOT_LIMIT[0] after a write of bytes 2 and 3");
    for (int stream = 0; stream < STREAMS; stream++) reg_write(REG_SLOT_LIMIT + 12'(4 * stream), 32'd128);
    reg_write(REG_IRQ_ENABLE, 32'hF);

    // Address bits 1:0 are ignored, unmapped addresses read 0
    note("addresses");
    check_reg_value(12'h001, ID_VALUE, "ID at offset 1");
    check_reg_value(12'h003, ID_VALUE, "ID at offset 3");
    check_reg_value(12'h00E, 32'hF, "IRQ_ENABLE at offset 0x00E");
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      check_reg_value(unmapped[index], 32'h0, "unmapped address");
    end
    reg_write(REG_SLOT_LIMIT + 12'h002, 32'd77);
    check_reg_value(REG_SLOT_LIMIT, 32'd77, "SLOT_LIMIT[0] written at offset 0x042");
    reg_write(REG_SLOT_LIMIT, 32'd128);
    for (int stream = 0; stream < STREAMS; stream++) check_reg_value(REG_SLOT_LIMIT + 12'(4 * stream), 32'd128, "SLOT_LIMIT after unmapped writes");
    check_reg_value(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE after unmapped writes");

    // Events and their status bits
    note("status bits");
    stray_verdict(3);
    wait_cycles(20);
    check_reg_value(REG_ERR_VERDICT, 32'd1, "ERR_VERDICT after one stray verdict");
    check_reg_value(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a stray verdict");
    reg_write(REG_IRQ_STATUS, 32'h4, 4'h0);
    check_reg_value(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a W1C without strobes");
    reg_write(REG_IRQ_ENABLE, 32'hB);
    wait_cycles(4);
    if (irq !== 1'b0) fail("irq high with its status bit disabled");
    reg_write(REG_IRQ_ENABLE, 32'hF);
    wait_cycles(4);
    if (irq !== 1'b1) fail("irq low with VERDICT set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h4);
    wait_cycles(4);
    check_reg_value(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
    if (irq !== 1'b0) fail("irq high after W1C");

    // W1C against a stream of new events: the event wins
    note("W1C against new events");
    fork
      begin
        for (int index = 0; index < 60; index++) begin
          inject_verdict_at(cycle + 1, 3, 1'b1);
          @(posedge clk);
        end
      end
      begin
        wait_cycles(20);
        reg_write(REG_IRQ_STATUS, 32'h4);
      end
    join
    wait_cycles(4);
    check_reg_value(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS.VERDICT cleared while events arrived");
    reg_write(REG_IRQ_STATUS, 32'hF);

    // Counter clear against an error in each nearby cycle
    note("counter clear against errors");
    for (int offset = -8; offset <= 12; offset++) begin
      longint unsigned start;
      stray_verdict(3);
      stray_verdict(3);
      wait_cycles(4);
      @(posedge csr_clk);
      start = cycle;
      inject_verdict_at(start + longint'(write_offset + 8) + longint'(offset), 3, 1'b1);
      reg_write(REG_ERR_VERDICT, 32'h0);
      wait_cycles(20);
      reg_read(REG_ERR_VERDICT, value);
      results.push_back(int'(value));
      if (value > 1) fail($sformatf("ERR_VERDICT reads %0d after a clear with one error near it", value));
    end
    for (int index = 1; index < results.size(); index++) begin
      if (results[index] < results[index - 1]) fail("ERR_VERDICT clear and error do not fall in cycle order");
    end
    if (results[0] != 0 || results[results.size() - 1] != 1) fail("counter clear sweep did not cover the clear");
    note($sformatf("counter clear sweep: %p", results));
    reg_write(REG_ERR_VERDICT, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hF);

    // Read and write of one register in the same cycle
    note("read and write together");
    fork
      begin
        bit done;
        axil_write(REG_IRQ_ENABLE, 32'h6, 4'hF, done);
      end
      begin
        bit done;
        axil_read(REG_IRQ_ENABLE, value, done);
      end
    join
    if (u_axil.read_taken_cycle == u_axil.write_taken_cycle && value != 32'hF)
      fail($sformatf("read in the cycle of a write returned 0x%0h, expected the old 0xF", value));
    if (u_axil.read_taken_cycle < u_axil.write_taken_cycle && value != 32'hF)
      fail($sformatf("read ahead of a write returned 0x%0h", value));
    if (u_axil.read_taken_cycle > u_axil.write_taken_cycle && value != 32'h6)
      fail($sformatf("read after a write returned 0x%0h", value));
    note($sformatf("read taken at %0d, write at %0d, read 0x%0h", u_axil.read_taken_cycle, u_axil.write_taken_cycle, value));
    reg_write(REG_IRQ_ENABLE, 32'hF);

    // Counter saturation
    note("counter saturation");
    for (int index = 0; index < 65540; index++) begin
      inject_verdict_at(cycle + 1, 2, 1'b1);
      @(posedge clk);
    end
    wait_cycles(10);
    check_reg_value(REG_ERR_VERDICT, 32'hFFFF, "ERR_VERDICT saturated");
    reg_write(REG_ERR_VERDICT, 32'h0);
    check_reg_value(REG_ERR_VERDICT, 32'h0, "ERR_VERDICT cleared");
    reg_write(REG_IRQ_STATUS, 32'hF);
    check_quiet("end of registers");
  endtask

  // ---------------------------------------------------------------------
  // Random mixed traffic

  task automatic test_random();
    int entry;
    logic [31:0] status;
    power_up();
    u_fabric.ready_pct = 80;
    u_fabric.return_delay = 4;
    u_fabric.return_jitter = 40;
    u_engine.idle_pct = 10;
    fail_pct = 4;
    max_delay = 300;
    gap_pct = 8;
    traffic_on = 1;
    for (int round = 0; round < 10; round++) begin
      wait_cycles($urandom_range(2000, 800));
      u_fabric.ready_pct = $urandom_range(100, 40);
      for (int stream = 0; stream < STREAMS; stream++) u_fabric.credit_hold[stream] = ($urandom_range(5) == 0);

      // Re-key Insecure streams with their groups held back
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (u_sb.insecure[stream] && $urandom_range(1) == 0) begin
          u_engine.open_hold[stream] = 1;
          while (u_engine.group_open[stream]) @(posedge clk);
          wait_cycles(2);
          rekey(stream);
          u_engine.open_hold[stream] = 0;
        end
      end

      // Read and free the log
      reg_read(REG_LOG_STATUS, status);
      entry = valid_entry();
      if (entry >= 0) begin
        check_reg(REG_LOG_INFO + 12'(32 * entry), "LOG_INFO");
        for (int word = 0; word < 4; word++) check_reg(REG_LOG_INFO + 12'(32 * entry + 4 + 4 * word), "LOG_HDR");
        log_free(entry);
      end
    end
    for (int stream = 0; stream < STREAMS; stream++) u_fabric.credit_hold[stream] = 0;
    u_fabric.ready_pct = 100;
    drain("random", 60000);
    check_quiet("end of random");
  endtask

  // ---------------------------------------------------------------------

  // Design assertions off until the reset pins have passed both pipelines,
  // because the internal resets that disable them start from any value.
  initial begin
    $assertoff;
    repeat (2) @(posedge csr_clk);
    $asserton;
  end

  initial begin
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "contain": test_contain();
      "errors": test_errors();
      "group_promise": test_group_promise();
      "limits": test_limits();
      "short": test_short();
      "order": test_order();
      "reset_core": test_reset_core();
      "reset_csr": test_reset_csr();
      "reset_both": test_reset_both();
      "reset_write": test_reset_write();
      "regs": test_regs();
      "random": test_random();
      "one_bank": test_one_bank();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
