// Rare internal cases of the RTL, counted by name inside the design
module icb_probes;

  longint unsigned read_bank_only_free;
  longint unsigned link_parked;
  longint unsigned link_forwarded;
  longint unsigned header_queue_full;
  longint unsigned descriptor_queue_full;
  longint unsigned start_held_by_queue;
  longint unsigned copy_of_open_tail;

  // release loop
  logic core_running;
  logic busy;
  logic continue_ok;
  logic pick_ready;
  logic [3:0] bank_block;
  logic [3:0] read_decode;
  logic header_full;
  logic descriptor_full;

  assign core_running = wicklow_icb_tb.dut.u_scheduler.rst_n;
  assign busy = wicklow_icb_tb.dut.u_scheduler.busy_q;
  assign continue_ok = wicklow_icb_tb.dut.u_scheduler.continue_ok;
  assign bank_block = wicklow_icb_tb.dut.u_scheduler.bank_block;
  assign read_decode = wicklow_icb_tb.dut.u_scheduler.read_decode;
  assign header_full = wicklow_icb_tb.dut.u_scheduler.header_full;
  assign descriptor_full = wicklow_icb_tb.dut.u_scheduler.descriptor_full;
  assign pick_ready = !busy && wicklow_icb_tb.dut.u_scheduler.pick_valid_q && !wicklow_icb_tb.dut.u_scheduler.log_hold &&
                      (wicklow_icb_tb.dut.u_scheduler.room || wicklow_icb_tb.dut.u_scheduler.pick_drop_q);

  // link register of the writer
  logic link_park;
  logic link_forward;

  assign link_park = wicklow_icb_tb.dut.u_writer.direct && wicklow_icb_tb.dut.u_writer.direct_blocked;
  assign link_forward = wicklow_icb_tb.dut.u_scheduler.forward && wicklow_icb_tb.dut.u_scheduler.read;

  // The scheduler copies a tail descriptor whose TLP is still arriving (R3)
  logic [7:0] copy_open;

  for (genvar stream = 0; stream < 8; stream++) begin : g_copy
    assign copy_open[stream] = wicklow_icb_tb.dut.u_scheduler.pop[stream] &&
                               !wicklow_icb_tb.dut.u_scheduler.head_tail_q[stream] &&
                               (wicklow_icb_tb.dut.u_scheduler.g_stream[stream].next_record ==
                                wicklow_icb_tb.dut.u_scheduler.tail_record[stream]) &&
                               !wicklow_icb_tb.dut.u_scheduler.tail_complete[stream];
  end

  initial begin
    copy_of_open_tail = 0;
    read_bank_only_free = 0;
    link_parked = 0;
    link_forwarded = 0;
    header_queue_full = 0;
    descriptor_queue_full = 0;
    start_held_by_queue = 0;
  end

  always @(posedge wicklow_icb_tb.clk) begin
    if (core_running === 1'b1) begin
      // The allocator blocks the bank that the release wants, because a flit
      // is due and that bank alone has a free slot (R1).
      if ((busy && continue_ok && |(bank_block & read_decode)) ||
          (pick_ready && !header_full && !descriptor_full && |(bank_block & read_decode)))
        read_bank_only_free++;
      if (link_park) link_parked++;
      if (link_forward) link_forwarded++;
      if (header_full) header_queue_full++;
      if (descriptor_full) descriptor_queue_full++;
      if (pick_ready && (header_full || descriptor_full)) start_held_by_queue++;
      if (copy_open != 8'd0) copy_of_open_tail++;
    end
  end

endmodule
