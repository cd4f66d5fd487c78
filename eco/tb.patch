diff -ruN a/tb/icb_reserve_check.svh b/tb/icb_reserve_check.svh
--- a/tb/icb_reserve_check.svh
+++ b/tb/icb_reserve_check.svh
@@ -0,0 +1,105 @@
+// Slot reserve of the second revision, checked at the pins (included in icb_scoreboard)
+
+  localparam int RESERVE_FREE = 64;
+  localparam int RESERVE_HELD = 256;
+
+  // CTRL.SLOT_RESERVE as software wrote it, and as this cycle's credit decisions use it
+  bit slot_reserve;
+  bit reserve_decide;
+  bit reserve_pending;
+  bit reserve_pending_value;
+  longint unsigned reserve_pending_cycle;
+  bit reserve_clear_next;
+  longint unsigned reserve_applied_cycle;
+
+  // In-use lower bounds of this cycle and the two before it
+  int used_history [3];
+  int history_length;
+
+  // Decision of the previous cycle, judged by its pulse in this one
+  bit stop_due [STREAMS];
+  bit short_due [STREAMS];
+  int decided_held [STREAMS];
+  int decided_free;
+  bit decision_valid;
+
+  // Figures
+  longint unsigned short_credits_on;
+  longint unsigned short_credits_off;
+  longint unsigned stop_cycles;
+  longint unsigned first_pulse [STREAMS];
+  longint unsigned last_pulse [STREAMS];
+
+  function automatic void reserve_write(logic [31:0] data, logic [3:0] strobe);
+    if (!strobe[0]) return;
+    slot_reserve = data[0];
+    reserve_pending = 1;
+    reserve_pending_value = data[0];
+    reserve_pending_cycle = cycle;
+  endfunction
+
+  // The bit clears at the edge where the CSR logic enters reset, and the
+  // decisions after that edge are made without it.
+  function automatic void reserve_csr_reset();
+    slot_reserve = 0;
+    reserve_pending = 0;
+    reserve_clear_next = 1;
+  endfunction
+
+  function automatic void watch_pulses();
+    for (int stream = 0; stream < STREAMS; stream++) begin
+      first_pulse[stream] = 0;
+      last_pulse[stream] = 0;
+    end
+  endfunction
+
+  function automatic int held_low(int stream);
+    return low_bound(stream) + slot_unspent[stream];
+  endfunction
+
+  // Called once per cycle, after the pulses of the cycle have been counted
+  function automatic void check_reserve();
+    if (reserve_clear_next) begin
+      reserve_decide = 0;
+      reserve_clear_next = 0;
+    end
+    if (reserve_pending && axil_bvalid && cycle > reserve_pending_cycle) begin
+      reserve_decide = reserve_pending_value;
+      reserve_pending = 0;
+      reserve_applied_cycle = cycle;
+    end
+    if (!core_accept) begin
+      history_length = 0;
+      decision_valid = 0;
+      return;
+    end
+
+    for (int stream = 0; stream < STREAMS; stream++) begin
+      if (!cr_slot[stream]) continue;
+      if (first_pulse[stream] == 0) first_pulse[stream] = cycle;
+      last_pulse[stream] = cycle;
+      if (!decision_valid) continue;
+      if (stop_due[stream]) begin
+        short_credits_on++;
+        fail($sformatf("reserve: slot credit to stream %0d, which held at least %0d slots with at most %0d free",
+                       stream, decided_held[stream], decided_free));
+      end else if (short_due[stream]) begin
+        short_credits_off++;
+      end
+    end
+
+    // A flit taken in cycle n is in use from n + 2, so the free count of this
+    // cycle's decision rests on the flits taken up to two cycles ago.
+    used_history[2] = used_history[1];
+    used_history[1] = used_history[0];
+    used_history[0] = occupancy_low();
+    if (history_length < 3) history_length++;
+    decided_free = SLOTS - used_history[2];
+    for (int stream = 0; stream < STREAMS; stream++) begin
+      decided_held[stream] = held_low(stream);
+      short_due[stream] = history_length == 3 && decided_free < RESERVE_FREE && decided_held[stream] > RESERVE_HELD;
+      stop_due[stream] = short_due[stream] && reserve_decide;
+      if (stop_due[stream] && slot_unspent[stream] < MAX_SLOT_UNSPENT) stop_cycles++;
+    end
+    decision_valid = 1;
+  endfunction
diff -ruN a/tb/icb_reserve_runs.svh b/tb/icb_reserve_runs.svh
--- a/tb/icb_reserve_runs.svh
+++ b/tb/icb_reserve_runs.svh
@@ -0,0 +1,306 @@
+// Slot reserve runs of the second revision (included in wicklow_icb_tb)
+
+  // Exactly total flits on one stream, in groups of up to eight 8-flit TLPs
+  function automatic engine_tlp send_flits(int stream, int total, int delay = 5);
+    engine_tlp group [$];
+    engine_tlp item;
+    int left;
+    left = total;
+    while (left > 0) begin
+      item = make_tlp(stream, TLP_MWR, (left < 8) ? left : 8);
+      left -= item.flits;
+      group.push_back(item);
+      if (group.size() == 8 || left == 0) begin
+        send_group(group, 1'b1, delay);
+        group = {};
+      end
+    end
+    return item;
+  endfunction
+
+  task automatic wait_streams_sent(logic [7:0] mask, int limit = 20000);
+    int waited;
+    bit busy;
+    waited = 0;
+    do begin
+      busy = 0;
+      for (int stream = 0; stream < STREAMS; stream++) begin
+        if (mask[stream] && u_engine.pending_tlps(stream) != 0) busy = 1;
+      end
+      if (busy) @(posedge clk);
+      if (++waited > limit) begin
+        fail($sformatf("streams %08b still sending after %0d cycles", mask, limit));
+        return;
+      end
+    end while (busy);
+  endtask
+
+  task automatic set_limits(int limits [STREAMS]);
+    for (int stream = 0; stream < STREAMS; stream++) reg_write(REG_SLOT_LIMIT + 12'(4 * stream), 32'(limits[stream]));
+  endtask
+
+  task automatic default_limits();
+    int limits [STREAMS] = '{default: 128};
+    set_limits(limits);
+  endtask
+
+  // Fill the buffer to exact counts, with every verdict held so that nothing
+  // leaves. Streams 1 to 7 fill to their limits first, then stream 0 to its
+  // own, which leaves no unspent credit anywhere. Raising SLOT_LIMIT[0]
+  // afterwards leaves the reserve as the only rule that can hold stream 0 back
+  // (rule 3 allows up to 47 unspent credits at 63 free).
+  task automatic fill_exact(int free, int held);
+    int limits [STREAMS];
+    limits = '{held, 128, 128, 128, 128, 64, 64, SLOTS - free - held - 640};
+    hold_verdicts(1);
+    set_limits(limits);
+    for (int stream = 1; stream < STREAMS; stream++) void'(send_flits(stream, limits[stream]));
+    wait_streams_sent(8'hFE);
+    void'(send_flits(0, held));
+    wait_streams_sent(8'h01);
+    wait_cycles(50);
+    for (int stream = 0; stream < STREAMS; stream++) begin
+      if (u_sb.stored[stream] - u_sb.gone[stream] != limits[stream] || u_sb.slot_unspent[stream] != 0
+          || u_sb.eligible[stream] != 0)
+        fail($sformatf("fill: stream %0d holds %0d slots and %0d unspent credits, expected %0d and 0", stream,
+                       u_sb.stored[stream] - u_sb.gone[stream], u_sb.slot_unspent[stream], limits[stream]));
+    end
+    check_reg_value(REG_OCCUPANCY, 32'(SLOTS - free), "OCCUPANCY after the fill");
+  endtask
+
+  // Slot credits to stream 0 once SLOT_LIMIT[0] no longer stops it
+  task automatic open_limit(output int given);
+    longint unsigned pulses;
+    pulses = u_sb.slot_pulses[0];
+    reg_write(REG_SLOT_LIMIT, 32'd1024);
+    wait_cycles(300);
+    given = int'(u_sb.slot_pulses[0] - pulses);
+  endtask
+
+  task automatic release_fill(string where);
+    default_limits();
+    hold_verdicts(0);
+    drain(where);
+    check_quiet(where);
+  endtask
+
+  task automatic boundary_case(int free, int held, int expected);
+    int given;
+    note($sformatf("%0d slots free, stream 0 at %0d held", free, held));
+    fill_exact(free, held);
+    open_limit(given);
+    note($sformatf("stream 0 got %0d slot credits", given));
+    if (given != expected)
+      fail($sformatf("reserve: %0d free and %0d held gave stream 0 %0d slot credits, expected %0d", free, held,
+                     given, expected));
+    release_fill($sformatf("%0d free, %0d held", free, held));
+  endtask
+
+  // Load that runs the buffer short: streams 0 and 1 may hold 600 slots and
+  // the others 64, verdicts come 800 to 1,600 cycles after each 64-flit group
+  // and the fabric takes a flit in 60% of cycles.
+  task automatic short_load(int cycles);
+    int limits [STREAMS] = '{600, 600, 64, 64, 64, 64, 64, 64};
+    set_limits(limits);
+    u_fabric.ready_pct = 60;
+    load_on = 1;
+    fork
+      begin
+        while (load_on) begin
+          for (int stream = 0; stream < STREAMS; stream++) begin
+            if (u_engine.pending_tlps(stream) < 16) void'(send_flits(stream, 64, $urandom_range(1600, 800)));
+          end
+          @(posedge clk);
+        end
+      end
+      begin
+        wait_cycles(cycles);
+        load_on = 0;
+      end
+    join
+    u_fabric.ready_pct = 100;
+    default_limits();
+  endtask
+
+  task automatic clear_short_counts();
+    u_sb.stop_cycles = 0;
+    u_sb.short_credits_off = 0;
+  endtask
+
+  task automatic report_short(string where);
+    note($sformatf("%s: %0d stream-cycles stopped by the reserve, %0d credits in its region with the bit clear",
+                   where, u_sb.stop_cycles, u_sb.short_credits_off));
+  endtask
+
+  // ---------------------------------------------------------------------
+
+  task automatic test_reserve_off();
+    power_up();
+    check_reg_value(REG_CTRL, 32'h0, "CTRL at reset");
+    boundary_case(63, 257, 16);
+    clear_short_counts();
+    short_load(8000);
+    drain("short load");
+    check_quiet("short load");
+    report_short("short load with the bit clear");
+    if (u_sb.short_credits_off == 0) fail("short load never gave a credit to a stream over 256 held with under 64 free");
+    if (u_sb.stop_cycles != 0) fail("reserve stopped credits with the bit clear");
+  endtask
+
+  task automatic test_reserve_on();
+    power_up();
+    reg_write(REG_CTRL, 32'hFFFF_FFFF);
+    check_reg_value(REG_CTRL, 32'h1, "CTRL with SLOT_RESERVE set");
+    reg_write(REG_CTRL, 32'h0, 4'hE);
+    check_reg_value(REG_CTRL, 32'h1, "CTRL after a write without byte 0");
+    short_load(8000);
+    drain("short load");
+    check_quiet("short load");
+    report_short("short load with the bit set");
+    if (u_sb.stop_cycles == 0) fail("short load never reached the reserve");
+  endtask
+
+  task automatic test_reserve_free();
+    power_up();
+    reg_write(REG_CTRL, 32'h1);
+    boundary_case(64, 257, 16);
+    boundary_case(63, 257, 0);
+  endtask
+
+  task automatic test_reserve_held();
+    power_up();
+    reg_write(REG_CTRL, 32'h1);
+    boundary_case(63, 256, 1);
+    boundary_case(63, 257, 0);
+  endtask
+
+  task automatic test_reserve_toggle();
+    int given;
+    longint unsigned clear_at;
+    longint unsigned set_at;
+    longint unsigned stopped;
+    longint unsigned given_off;
+    power_up();
+    reg_write(REG_CTRL, 32'h1);
+
+    // Stream 0 stopped at 257 held and 63 free: clear the bit and set it again
+    // at once. Pulses follow the new value from the second cycle of each
+    // write's response, so they run from the cycle after the clear's first
+    // response cycle up to the set's first one.
+    note("bit cleared and set with stream 0 stopped");
+    fill_exact(63, 257);
+    open_limit(given);
+    if (given != 0) fail($sformatf("reserve: stream 0 got %0d slot credits at 63 free and 257 held", given));
+    u_sb.watch_pulses();
+    reg_write(REG_CTRL, 32'h0);
+    clear_at = u_sb.reserve_applied_cycle;
+    reg_write(REG_CTRL, 32'h1);
+    set_at = u_sb.reserve_applied_cycle;
+    wait_cycles(200);
+    note($sformatf("clear applied at %0d, set at %0d, pulses from %0d to %0d, %0d unspent", clear_at, set_at,
+                   u_sb.first_pulse[0], u_sb.last_pulse[0], u_sb.slot_unspent[0]));
+    if (set_at - clear_at >= longint'(MAX_SLOT_UNSPENT)) fail("toggle: the set came after stream 0 had its 16 credits");
+    if (u_sb.first_pulse[0] != clear_at + 1)
+      fail($sformatf("reserve: first credit after the clear in cycle %0d, expected %0d", u_sb.first_pulse[0], clear_at + 1));
+    if (u_sb.last_pulse[0] != set_at)
+      fail($sformatf("reserve: last credit before the set in cycle %0d, expected %0d", u_sb.last_pulse[0], set_at));
+    if (u_sb.slot_unspent[0] != int'(set_at - clear_at))
+      fail($sformatf("reserve: stream 0 holds %0d unspent credits, expected one for each of %0d cycles",
+                     u_sb.slot_unspent[0], set_at - clear_at));
+    reg_write(REG_CTRL, 32'h0);
+    wait_cycles(100);
+    if (u_sb.slot_unspent[0] != MAX_SLOT_UNSPENT) fail("reserve: stream 0 short of its credits with the bit clear");
+    release_fill("toggle with stream 0 stopped");
+
+    // Under load, the bit set and cleared every 600 to 1,500 cycles
+    note("bit set and cleared under load");
+    clear_short_counts();
+    fork
+      short_load(16000);
+      begin
+        for (int round = 0; load_on || round == 0; round++) begin
+          wait_cycles($urandom_range(1500, 600));
+          reg_write(REG_CTRL, 32'(round % 2 == 0));
+        end
+      end
+    join
+    reg_write(REG_CTRL, 32'h1);
+    drain("toggle under load");
+    check_quiet("toggle under load");
+    check_reg_value(REG_CTRL, 32'h1, "CTRL after the toggles");
+    report_short("toggles under load");
+    if (u_sb.stop_cycles == 0) fail("load never reached the reserve with the bit set");
+    if (u_sb.short_credits_off == 0) fail("load never gave a credit in the reserve's region with the bit clear");
+  endtask
+
+  // The core reset keeps the bit, so the reserve acts after it
+  task automatic test_reserve_reset_core();
+    power_up();
+    reg_write(REG_CTRL, 32'h1);
+    short_load(3000);
+    report_short("short load before the core reset");
+    if (u_sb.stop_cycles == 0) fail("short load never reached the reserve before the core reset");
+    core_reset(4);
+    wait_cycles(40);
+    check_reg_value(REG_CTRL, 32'h1, "CTRL after a core reset");
+    drain("after core reset");
+    check_quiet("after core reset");
+    boundary_case(63, 257, 0);
+  endtask
+
+  // The CSR reset clears the bit under traffic, so the reserve no longer acts
+  task automatic test_reserve_reset_csr();
+    power_up();
+    reg_write(REG_CTRL, 32'h1);
+    fork
+      short_load(6000);
+      begin
+        wait_cycles(3000);
+        report_short("short load before the CSR reset");
+        if (u_sb.stop_cycles == 0) fail("short load never reached the reserve before the CSR reset");
+        csr_reset(4);
+      end
+    join
+    check_reg_value(REG_CTRL, 32'h0, "CTRL after a CSR reset");
+    drain("after CSR reset");
+    check_quiet("after CSR reset");
+    boundary_case(63, 257, 16);
+  endtask
+
+  // The sustained workload with the bit set before the traffic starts
+  task automatic test_reserve_workload();
+    fork
+      test_workload();
+      begin
+        wait (csr_rst_n === 1'b1);
+        reg_write(REG_CTRL, 32'h1);
+        check_reg_value(REG_CTRL, 32'h1, "CTRL before the workload");
+      end
+    join
+    check_reg_value(REG_CTRL, 32'h1, "CTRL after the workload");
+  endtask
+
+  // CTRL meeting a CSR reset. Stream 0 is stopped by the reserve alone, and a
+  // write clears the bit around the reset edge. The reset puts SLOT_LIMIT[0]
+  // back to 128, below the 257 slots that stream 0 holds, so stream 0 gets a
+  // credit only from a clear that took effect.
+  task automatic reset_write_ctrl();
+    longint unsigned pulses;
+    string phases;
+    int given;
+    phases = "";
+    for (int phase = FIRST_PHASE; phase <= LAST_PHASE; phase++) begin
+      reg_write(REG_CTRL, 32'h1);
+      fill_exact(63, 257);
+      open_limit(given);
+      if (given != 0) fail($sformatf("reset_write setup: stream 0 got %0d slot credits with the reserve acting", given));
+
+      pulses = u_sb.slot_pulses[0];
+      write_meets_reset(REG_CTRL, 32'h0, phase);
+      wait_cycles(40);
+      judge_write("CTRL", phase, u_sb.slot_pulses[0] != pulses, phases);
+      check_reg_value(REG_CTRL, 32'h0, "CTRL after a CSR reset");
+      release_fill("CTRL meeting a CSR reset");
+    end
+    report_phases("CTRL", phases);
+  endtask
diff -ruN a/tb/icb_scoreboard.sv b/tb/icb_scoreboard.sv
--- a/tb/icb_scoreboard.sv
+++ b/tb/icb_scoreboard.sv
@@ -187,6 +187,7 @@
     write_data_seen = 0;
     writes_open = 0;
     reads_open = 0;
+    reserve_csr_reset();
   endfunction
 
   function automatic void clear_secure();
@@ -567,6 +568,7 @@
     logic [11:0] word;
     int stream;
     word = {addr[11:2], 2'b00};
+    if (word == REG_CTRL) reserve_write(data, strobe);
     if (word == REG_IRQ_STATUS && strobe[0]) irq_status &= ~data[3:0];
     if (word == REG_IRQ_ENABLE && strobe[0]) irq_enable = data[3:0];
     if (word == REG_REKEY && strobe[0]) begin
@@ -673,6 +675,7 @@
       end
       check_credits();
     end
+    check_reserve();
 
     // Egress, while both the core and the fabric are out of reset
     egress_now = {eg_sop, eg_eop, eg_stream, eg_poison, eg_hdr, eg_data};
@@ -706,6 +709,8 @@
     end
   end
 
+  `include "icb_reserve_check.svh"
+
   // Queries for the tests
   function automatic bit drained();
     if (current != null || egress_in_tlp) return 0;
@@ -761,6 +766,7 @@
     value = 32'h0;
     mask = 32'hFFFF_FFFF;
     if (word == REG_ID) value = ID_VALUE;
+    else if (word == REG_CTRL) value = {31'h0, slot_reserve};
     else if (word == REG_IRQ_STATUS) value = {28'h0, irq_status};
     else if (word == REG_IRQ_ENABLE) value = {28'h0, irq_enable};
     else if (word == REG_INSECURE) begin
diff -ruN a/tb/wicklow_icb_tb.sv b/tb/wicklow_icb_tb.sv
--- a/tb/wicklow_icb_tb.sv
+++ b/tb/wicklow_icb_tb.sv
@@ -2405,6 +2405,7 @@
     clear_status();
     drain("after the counter clears");
     check_quiet("after the counter clears");
+    reset_write_ctrl();
     note($sformatf("%0d writes met a CSR reset: %0d took effect, %0d were withdrawn before their handshake",
                    race_cases, race_effects, race_withdrawn));
   endtask
@@ -2630,6 +2631,8 @@
 
   // ---------------------------------------------------------------------
 
+  `include "icb_reserve_runs.svh"
+
   // Design assertions off until the reset pins have passed both pipelines,
   // because the internal resets that disable them start from any value.
   initial begin
@@ -2662,6 +2665,14 @@
       "regs": test_regs();
       "random": test_random();
       "one_bank": test_one_bank();
+      "reserve_off": test_reserve_off();
+      "reserve_on": test_reserve_on();
+      "reserve_free": test_reserve_free();
+      "reserve_held": test_reserve_held();
+      "reserve_toggle": test_reserve_toggle();
+      "reserve_reset_core": test_reserve_reset_core();
+      "reserve_reset_csr": test_reserve_reset_csr();
+      "reserve_workload": test_reserve_workload();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
