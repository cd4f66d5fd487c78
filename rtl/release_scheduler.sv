// Release loop, per-stream heads, packet credits and the egress stage.
// Every cycle the loop reads the next flit of the TLP in flight, addressed
// straight from the next-pointer macro read the cycle before, or starts the TLP
// picked the cycle before from registered eligible flags. Everything else it
// needs is settled a cycle ahead, so its path is the next-pointer output, a
// four-way and two two-way selects and the wire to the banks. Read data lands
// in a three-entry output queue whose free space the loop sees a cycle late.
module release_scheduler #(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // egress
  output logic                     eg_valid,
  input  logic                     eg_ready,
  output logic                     eg_sop,
  output logic                     eg_eop,
  output logic [2:0]               eg_stream,
  output logic                     eg_poison,
  output logic [127:0]             eg_hdr,
  output logic [255:0]             eg_data,
  input  logic [7:0]               eg_credit,

  // TLP arrivals and the stream tails
  input  logic                     append_valid,
  input  logic [2:0]               append_stream,
  input  logic [7:0]               append_record,
  input  logic [7:0][7:0]          tail_record,
  input  logic [7:0][21:0]         tail_descriptor,
  input  logic [7:0]               tail_complete,
  output logic [7:0]               tail_alive,

  // link register of the writer
  input  logic                     link_valid,
  input  logic [9:0]               link_slot,
  input  logic [9:0]               link_next,

  // group state
  input  logic [TRACKER_DEPTH-1:0] group_pass,
  input  logic [TRACKER_DEPTH-1:0] group_marked,
  output logic                     start_valid,
  output logic [5:0]               start_group,
  output logic [7:0]               start_record,
  output logic                     start_first,

  // payload banks and allocator
  input  logic [3:0]               bank_block,
  output logic [3:0]               bank_read,
  output logic [1:0]               read_bank,
  output logic [3:0]               read_grant,
  output logic [7:0]               read_index,
  input  logic [3:0][255:0]        bank_data,
  input  logic [3:0][9:0]          bank_next,
  output logic                     free_valid,
  output logic [9:0]               free_slot,
  output logic [2:0]               free_stream,

  // header and descriptor memories
  output logic                     header_read,
  output logic [7:0]               header_record,
  input  logic [127:0]             header_data,
  input  logic                     header_full,
  output logic                     descriptor_read,
  output logic [7:0]               descriptor_record,
  input  logic [29:0]              descriptor_data,
  input  logic                     descriptor_full,

  // failure log read
  input  logic                     log_hold,
  input  logic                     log_request,
  input  logic [7:0]               log_record,
  output logic                     log_accept,
  output logic                     log_capture
);

  // descriptor fields
  localparam int FIRST      = 29;
  localparam int DAMAGED    = 28;
  localparam int COMPLETION = 27;
  localparam int FLITS      = 24;
  localparam int GROUP      = 18;
  localparam int SLOT       = 8;

  // east-edge input flops
  logic       eg_ready_q;
  logic       eg_valid_d_q;
  logic [7:0] eg_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_ready_q <= 1'b0;
      eg_valid_d_q <= 1'b0;
      eg_credit_q <= '0;
    end else begin
      eg_ready_q <= eg_ready;
      eg_valid_d_q <= eg_valid;
      eg_credit_q <= eg_credit;
    end
  end

  // loop state
  logic       busy_q;
  logic [2:0] remaining_q;
  logic       hold_q;
  logic [9:0] hold_slot_q;
  logic [3:0] next_select_q;
  logic [2:0] current_stream_q;
  logic       current_drop_q;
  logic       current_poison_q;
  logic [1:0] room_q;

  // pick state
  logic       pick_valid_q;
  logic [7:0] pick_onehot_q;
  logic [2:0] pick_stream_q;
  logic [7:0] pick_record_q;
  logic [9:0] pick_slot_q;
  logic [2:0] pick_flits_q;
  logic [5:0] pick_group_q;
  logic       pick_first_q;
  logic       pick_drop_q;
  logic       pick_poison_q;
  logic       pick_credit_q;
  logic       pick_next_valid_q;
  logic [7:0] pick_next_q;
  logic [2:0] priority_q;

  // stream heads
  logic [7:0]       head_valid_q;
  logic [7:0][7:0]  head_record_q;
  logic [7:0]       head_tail_q;
  logic [7:0]       head_load_q;
  logic [7:0][29:0] head_descriptor_q;
  logic [7:0][7:0]  credit_q;
  logic [7:0]       eligible_q;

  // start of a TLP
  logic       room;
  logic       egress_return;
  logic       pick_blocked;
  logic       start;
  logic [7:0] pop;

  assign egress_return = eg_valid_d_q && eg_ready_q;
  assign room = (room_q != 2'd0) || egress_return;
  assign pick_blocked = |(bank_block & (4'b0001 << pick_slot_q[9:8]));
  assign start = !busy_q && pick_valid_q && !header_full && !descriptor_full && !log_hold && (room || pick_drop_q) && !pick_blocked;
  assign pop = start ? pick_onehot_q : 8'd0;

  // read address
  logic [9:0] next_from_bank;
  logic [9:0] read_slot;
  logic [3:0] read_decode;
  logic       continue_ok;
  logic       read;
  logic       forward;

  always_comb begin
    next_from_bank = '0;
    for (int b = 0; b < 4; b++) begin
      next_from_bank = next_from_bank | (next_select_q[b] ? bank_next[b] : 10'd0);
    end
  end

  assign read_slot = busy_q ? (hold_q ? hold_slot_q : next_from_bank) : pick_slot_q;
  assign read_decode = 4'b0001 << read_slot[9:8];
  assign continue_ok = busy_q && (room || current_drop_q);
  assign read_grant = ({4{continue_ok}} & ~bank_block) | {4{start}};
  assign bank_read = read_decode & read_grant;
  assign read_bank = read_slot[9:8];
  assign read = |bank_read;
  assign read_index = read_slot[7:0];
  assign forward = link_valid && (link_slot == read_slot);

  assign free_valid = read;
  assign free_slot = read_slot;
  assign free_stream = start ? pick_stream_q : current_stream_q;

  // loop registers
  logic read_drop;
  logic read_last;

  assign read_drop = start ? pick_drop_q : current_drop_q;
  assign read_last = start ? (pick_flits_q == 3'd0) : (remaining_q == 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      remaining_q <= '0;
      hold_q <= 1'b0;
      next_select_q <= '0;
      room_q <= 2'd3;
    end else begin
      if (start) begin
        busy_q <= pick_flits_q != 3'd0;
        remaining_q <= pick_flits_q;
      end else if (busy_q && read) begin
        busy_q <= remaining_q != 3'd1;
        remaining_q <= remaining_q - 3'd1;
      end
      if (read) begin
        hold_q <= forward;
      end else if (busy_q) begin
        hold_q <= 1'b1;
      end
      next_select_q <= bank_read;
      room_q <= room_q + {1'b0, egress_return} - {1'b0, read && !read_drop};
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      hold_slot_q <= link_next;
    end else if (busy_q) begin
      hold_slot_q <= read_slot;
    end
    if (start) begin
      current_stream_q <= pick_stream_q;
      current_drop_q <= pick_drop_q;
      current_poison_q <= pick_poison_q;
    end
  end

  // start events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= start;
    end
    start_group <= pick_group_q;
    start_record <= pick_record_q;
    start_first <= pick_first_q;
  end

  // record reads
  logic log_go;

  assign log_go = log_request && !header_full;
  assign log_accept = log_go;
  assign header_read = (start && !pick_drop_q) || log_go;
  assign header_record = log_go ? log_record : pick_record_q;
  assign descriptor_read = start && pick_next_valid_q;
  assign descriptor_record = pick_next_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_capture <= 1'b0;
    end else begin
      log_capture <= log_go;
    end
  end

  // eligibility of each stream's head
  logic [63:0]      pass_wide;
  logic [63:0]      marked_wide;
  logic [7:0][29:0] view;
  logic [7:0]       purge;
  logic [7:0]       completion;
  logic [7:0]       needs_credit;
  logic [7:0]       eligible;

  assign pass_wide = 64'(group_pass);
  assign marked_wide = 64'(group_marked);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic [5:0] group;
      logic       complete;
      if (head_load_q[s]) begin
        view[s] = descriptor_data;
      end else if (head_tail_q[s]) begin
        view[s] = {tail_descriptor[s], 8'd0};
      end else begin
        view[s] = head_descriptor_q[s];
      end
      group = view[s][GROUP +: 6];
      complete = !head_tail_q[s] || tail_complete[s];
      purge[s] = marked_wide[group] || view[s][DAMAGED];
      completion[s] = view[s][COMPLETION];
      needs_credit[s] = !purge[s] || completion[s];
      eligible[s] = head_valid_q[s] && complete && (pass_wide[group] || purge[s]) && (!needs_credit[s] || (credit_q[s] != 8'd0)) && !pop[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
    end else begin
      eligible_q <= eligible;
    end
  end

  // round-robin pick
  // The arbiter and the record select are built twice, for the candidates with
  // and without the stream that may start now, and start chooses between the
  // two results at the end. Start carries the egress ready, the bank blocks and
  // the log hold, which all arrive late, so it must stay out of the arbiter.
  logic [7:0] candidates_idle;
  logic [7:0] candidates_start;
  logic [7:0] pick_idle;
  logic [7:0] pick_start;
  logic [2:0] stream_idle;
  logic [2:0] stream_start;

  assign candidates_idle = eligible_q;
  assign candidates_start = eligible_q & ~pick_onehot_q;

  // first candidate at or after the priority stream, wrapping around
  function automatic logic [7:0] round_robin(input logic [7:0] candidates, input logic [2:0] first);
    logic [7:0] upper;
    logic [7:0] pool;
    logic [7:0] found;
    upper = candidates & (8'hff << first);
    pool = (upper != 8'd0) ? upper : candidates;
    for (int s = 0; s < 8; s++) begin
      found[s] = pool[s] && ((pool & ~(8'hff << s)) == 8'd0);
    end
    return found;
  endfunction

  // stream number of a one-hot pick
  function automatic logic [2:0] stream_of(input logic [7:0] onehot);
    logic [2:0] stream;
    stream = '0;
    for (int s = 0; s < 8; s++) begin
      stream = stream | (onehot[s] ? 3'(s) : 3'd0);
    end
    return stream;
  endfunction

  assign pick_idle = round_robin(candidates_idle, priority_q);
  assign pick_start = round_robin(candidates_start, priority_q);
  assign stream_idle = stream_of(pick_idle);
  assign stream_start = stream_of(pick_start);

  // head of each stream as the pick registers take it
  localparam int OFFER_BITS = 8 + 4 + 30;

  logic [7:0][OFFER_BITS-1:0] offer;
  logic [OFFER_BITS-1:0]      offer_idle;
  logic [OFFER_BITS-1:0]      offer_start;
  logic [OFFER_BITS-1:0]      chosen;

  always_comb begin
    offer_idle = '0;
    offer_start = '0;
    for (int s = 0; s < 8; s++) begin
      offer[s] = {head_record_q[s], purge[s] && !completion[s], purge[s] && completion[s], needs_credit[s], !head_tail_q[s], view[s]};
      offer_idle = offer_idle | (pick_idle[s] ? offer[s] : '0);
      offer_start = offer_start | (pick_start[s] ? offer[s] : '0);
    end
  end

  assign chosen = start ? offer_start : offer_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_onehot_q <= '0;
      priority_q <= '0;
    end else begin
      pick_valid_q <= start ? |candidates_start : |candidates_idle;
      pick_onehot_q <= start ? pick_start : pick_idle;
      if (start) begin
        priority_q <= pick_stream_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_stream_q <= start ? stream_start : stream_idle;
    {pick_record_q, pick_drop_q, pick_poison_q, pick_credit_q, pick_next_valid_q} <= chosen[OFFER_BITS-1:30];
    pick_first_q <= chosen[FIRST];
    pick_flits_q <= chosen[FLITS +: 3];
    pick_group_q <= chosen[GROUP +: 6];
    pick_slot_q <= chosen[SLOT +: 10];
    pick_next_q <= chosen[7:0];
  end

  // stream heads and packet credits
  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic       append;
    logic       head_load;
    logic       head_clk;
    logic [7:0] next_record;

    assign append = append_valid && (append_stream == 3'(s));
    assign head_load = pop[s] || append || head_load_q[s] || !rst_n;
    assign next_record = head_descriptor_q[s][7:0];
    assign tail_alive[s] = head_valid_q[s] && !(pop[s] && head_tail_q[s]);

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    // A popped head whose successor is the tail reads the writer's tail
    // flops, and when that tail gets its own successor in the same cycle the
    // copy is taken with the new next field.
    logic        valid;
    logic [7:0]  record;
    logic        tail;
    logic        load;
    logic [29:0] descriptor;

    always_ff @(posedge head_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        tail <= 1'b0;
        load <= 1'b0;
      end else if (pop[s]) begin
        if (tail) begin
          valid <= append;
          record <= append_record;
          load <= 1'b0;
        end else if (next_record == tail_record[s]) begin
          record <= next_record;
          tail <= !append;
          descriptor <= {tail_descriptor[s], append_record};
          load <= 1'b0;
        end else begin
          record <= next_record;
          load <= 1'b1;
        end
      end else if (load) begin
        descriptor <= descriptor_data;
        load <= 1'b0;
      end else if (append) begin
        if (!valid) begin
          valid <= 1'b1;
          record <= append_record;
          tail <= 1'b1;
        end else if (tail) begin
          descriptor <= {tail_descriptor[s], append_record};
          tail <= 1'b0;
        end
      end
    end

    assign head_valid_q[s] = valid;
    assign head_record_q[s] = record;
    assign head_tail_q[s] = tail;
    assign head_load_q[s] = load;
    assign head_descriptor_q[s] = descriptor;

    load_was_read: assert property (@(posedge clk) disable iff (!rst_n) !(pop[s] && !head_tail_q[s] && (next_record != tail_record[s]) && !pick_next_valid_q));

    // packet credits, saturating
    logic credit_up;
    logic credit_down;

    logic       credit_clk;
    logic [7:0] credit;

    assign credit_up = eg_credit_q[s] && (credit != 8'hff);
    assign credit_down = pop[s] && pick_credit_q;

    clock_gate u_credit_gate (
      .clk         (clk),
      .enable      (credit_up || credit_down || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk) begin
      if (!rst_n) begin
        credit <= '0;
      end else begin
        credit <= credit + 8'(credit_up) - 8'(credit_down);
      end
    end

    assign credit_q[s] = credit;

    credit_held: assert property (@(posedge clk) disable iff (!rst_n) !(credit_down && (credit_q[s] == 8'd0)));
  end

  // read data stage
  logic       data_valid_q;
  logic       data_sop_q;
  logic       data_eop_q;
  logic [2:0] data_stream_q;
  logic       data_poison_q;
  logic [3:0] data_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
    end else begin
      data_valid_q <= read && !read_drop;
    end
    data_sop_q <= start;
    data_eop_q <= read_last;
    data_stream_q <= free_stream;
    data_poison_q <= start ? pick_poison_q : current_poison_q;
    data_bank_q <= bank_read;
  end

  logic [255:0] flit_data;
  logic [127:0] flit_header;

  always_comb begin
    flit_data = '0;
    for (int b = 0; b < 4; b++) begin
      flit_data = flit_data | (data_bank_q[b] ? bank_data[b] : 256'd0);
    end
    flit_header = '0;
    if (data_sop_q) begin
      flit_header = header_data;
      flit_header[14] = header_data[14] || data_poison_q;
    end
  end

  // output queue, entry 0 drives the pins
  localparam int ENTRY_BITS = 256 + 128 + 6;

  logic [2:0]                 queue_valid_q;
  logic [2:0][ENTRY_BITS-1:0] queue_q;
  logic [ENTRY_BITS-1:0]      queue_in;
  logic                       queue_pop;
  logic [2:0]                 shifted_valid;
  logic [2:0]                 queue_place;

  assign queue_in = {flit_data, flit_header, data_sop_q, data_eop_q, data_stream_q, data_poison_q};
  assign queue_pop = queue_valid_q[0] && eg_ready;
  assign shifted_valid = queue_pop ? {1'b0, queue_valid_q[2:1]} : queue_valid_q;

  always_comb begin
    queue_place = '0;
    for (int i = 2; i >= 0; i--) begin
      if (!shifted_valid[i]) begin
        queue_place = 3'b001 << i;
      end
    end
    queue_place = data_valid_q ? queue_place : 3'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= shifted_valid | queue_place;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_queue
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_pop || queue_place[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_BITS-1:0] entry;

    if (i < 2) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry <= queue_place[i] ? queue_in : queue_q[i+1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry <= queue_in;
      end
    end

    assign queue_q[i] = entry;
  end

  no_queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(data_valid_q && (&shifted_valid)));

  assign eg_valid = queue_valid_q[0];
  assign {eg_data, eg_hdr, eg_sop, eg_eop, eg_stream, eg_poison} = queue_q[0];

endmodule
