// Ingress registers, TLP tracking and the writes into the buffer memories.
// The first stage follows the TLP in progress, checks slot credit, length and
// group state and decides whether the flit is stored. The second stage writes
// the payload to the slot that the allocator steers it to, links it behind
// the previous flit of its TLP, and for the first stored flit of a TLP takes a
// record, queues the header and closes the descriptor of the stream's tail.
module ingress_writer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ingress pins
  input  logic              in_valid,
  input  logic [2:0]        in_stream,
  input  logic              in_sop,
  input  logic              in_eop,
  input  logic              in_group_end,
  input  logic [127:0]      in_hdr,
  input  logic [255:0]      in_data,

  // group state from the tracker
  input  logic [7:0]        group_open,
  input  logic [7:0]        group_lost,
  input  logic [7:0][5:0]   open_entry,
  input  logic [7:0]        entry_available,
  input  logic [5:0]        entry_candidate,
  input  logic [7:0]        group_credit,

  // group events, first stage
  output logic [2:0]        flit_stream,
  output logic              group_start,
  output logic              group_close,
  output logic              tlp_add,
  output logic [5:0]        tlp_entry,
  output logic              first_valid,
  output logic [5:0]        first_entry,
  output logic [7:0]        first_record,

  // ingress errors
  output logic [1:0]        credit_errors,
  output logic              length_error,
  output logic              sop_error,

  // allocator
  input  logic [7:0]        credit_available,
  output logic              flit_spend,
  output logic              flit_store,
  output logic              flit_new_record,
  output logic              write_valid,
  output logic [255:0]      write_data,
  input  logic [9:0]        write_slot,
  input  logic [3:0]        bank_read,
  output logic              record_take,
  input  logic [7:0]        record_candidate,

  // next-pointer writes
  output logic [3:0]        link_enable,
  output logic              link_direct,
  output logic [1:0]        link_direct_bank,
  output logic [3:0][7:0]   link_index,
  output logic [3:0][9:0]   link_data,
  output logic              link_valid,
  output logic [9:0]        link_slot,
  output logic [9:0]        link_next,

  // header and descriptor writes
  output logic              header_push,
  output logic [7:0]        header_record,
  output logic [127:0]      header_data,
  output logic              descriptor_push,
  output logic [7:0]        descriptor_record,
  output logic [29:0]       descriptor_data,

  // stream tails for the scheduler
  output logic              append_valid,
  output logic [2:0]        append_stream,
  output logic [7:0]        append_record,
  output logic [7:0][7:0]   tail_record,
  output logic [7:0][21:0]  tail_descriptor,
  output logic [7:0]        tail_complete,
  input  logic [7:0]        tail_alive
);

  // west-edge input flops
  logic         in_valid_q;
  logic [2:0]   in_stream_q;
  logic         in_sop_q;
  logic         in_eop_q;
  logic         in_group_end_q;
  logic [127:0] in_hdr_q;
  logic [255:0] in_data_q;
  logic         input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_stream_q <= in_stream;
    in_sop_q <= in_sop;
    in_eop_q <= in_eop;
    in_group_end_q <= in_group_end;
    in_hdr_q <= in_hdr;
    in_data_q <= in_data;
  end

  // TLP in progress
  logic       tlp_active_q;
  logic [2:0] tlp_stream_q;
  logic [3:0] tlp_count_q;
  logic       tlp_record_q;
  logic       tlp_damaged_q;
  logic       tlp_long_q;
  logic       tlp_completion_q;
  logic [7:0] group_has_tlp_q;

  // flit decision
  logic       opening;
  logic [2:0] stream;
  logic [3:0] index;
  logic       over;
  logic       sop_missing;
  logic       open_now;
  logic       lost;
  logic [5:0] entry;
  logic       spend;
  logic       store;
  logic       no_credit;
  logic       damaged;
  logic       had_record;
  logic       new_record;
  logic       first_of_group;
  logic       completion;
  logic       end_of_tlp;

  assign opening = !tlp_active_q;
  assign stream = opening ? in_stream_q : tlp_stream_q;
  assign index = opening ? 4'd0 : tlp_count_q;
  assign over = index[3];
  assign sop_missing = in_valid_q && opening && !in_sop_q;
  assign open_now = in_valid_q && opening && !group_open[stream];
  assign lost = open_now ? !entry_available[stream] : group_lost[stream];
  assign entry = open_now ? entry_candidate : open_entry[stream];
  assign spend = in_valid_q && credit_available[stream];
  assign store = spend && !over && !lost;
  assign no_credit = in_valid_q && !credit_available[stream];
  assign damaged = (!opening && tlp_damaged_q) || sop_missing || (in_valid_q && over) || no_credit;
  assign had_record = !opening && tlp_record_q;
  assign new_record = store && !had_record;
  assign first_of_group = open_now || !group_has_tlp_q[stream];
  assign completion = opening ? (in_hdr_q[28:25] == 4'b0101) : tlp_completion_q;
  assign end_of_tlp = in_valid_q && in_eop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_active_q <= 1'b0;
      group_has_tlp_q <= '0;
    end else if (in_valid_q) begin
      tlp_active_q <= !in_eop_q;
      if (open_now) begin
        group_has_tlp_q[stream] <= new_record;
      end else if (new_record) begin
        group_has_tlp_q[stream] <= 1'b1;
      end
    end
  end

  logic tlp_clk;

  clock_gate u_tlp_gate (
    .clk         (clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (tlp_clk)
  );

  always_ff @(posedge tlp_clk) begin
    tlp_stream_q <= stream;
    tlp_count_q <= over ? index : index + 4'd1;
    tlp_record_q <= had_record || store;
    tlp_damaged_q <= damaged;
    tlp_long_q <= (!opening && tlp_long_q) || over;
    tlp_completion_q <= completion;
  end

  assign flit_stream = stream;
  assign group_start = open_now;
  assign group_close = end_of_tlp && in_group_end_q;
  assign tlp_add = new_record;
  assign tlp_entry = entry;

  assign flit_spend = spend;
  assign flit_store = store;
  assign flit_new_record = new_record;

  assign credit_errors = 2'(no_credit) + 2'(open_now && !group_credit[stream]);
  assign length_error = in_valid_q && over && !(!opening && tlp_long_q);
  assign sop_error = sop_missing;

  // write stage
  logic         w_flit_q;
  logic         w_store_q;
  logic         w_alloc_q;
  logic         w_record_q;
  logic         w_eop_q;
  logic         w_damaged_q;
  logic [2:0]   w_stream_q;
  logic [5:0]   w_entry_q;
  logic         w_first_q;
  logic         w_completion_q;
  logic [127:0] w_hdr_q;
  logic [255:0] w_data_q;
  logic         header_clk;
  logic         data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_flit_q <= 1'b0;
      w_store_q <= 1'b0;
      w_alloc_q <= 1'b0;
    end else begin
      w_flit_q <= in_valid_q;
      w_store_q <= store;
      w_alloc_q <= new_record;
    end
    w_record_q <= had_record || store;
    w_eop_q <= end_of_tlp;
    w_damaged_q <= damaged;
    w_stream_q <= stream;
    w_entry_q <= entry;
    w_first_q <= first_of_group;
    w_completion_q <= completion;
  end

  // The header register loads only on a TLP's first flit, so it still holds
  // the header when the first stored flit comes later.
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (in_valid_q && opening),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    w_hdr_q <= in_hdr_q;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    w_data_q <= in_data_q;
  end

  assign write_valid = w_store_q;
  assign write_data = w_data_q;
  assign record_take = w_alloc_q;

  assign first_valid = w_alloc_q && w_first_q;
  assign first_entry = w_entry_q;
  assign first_record = record_candidate;

  // stream tails
  logic [7:0][7:0] tail_record_q;
  logic [7:0][9:0] tail_slot_q;
  logic [7:0][2:0] tail_flits_q;
  logic [7:0]      tail_damaged_q;
  logic [7:0]      tail_completion_q;
  logic [7:0][5:0] tail_entry_q;
  logic [7:0]      tail_first_q;
  logic [7:0]      tail_complete_q;

  for (genvar s = 0; s < 8; s++) begin : g_tail
    logic here;
    logic tail_clk;

    assign here = w_stream_q == 3'(s);

    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (here && w_flit_q && (w_alloc_q || w_record_q)),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    logic [7:0] record;
    logic [9:0] slot;
    logic [2:0] flits;
    logic       damaged_here;
    logic       completion_here;
    logic [5:0] entry_here;
    logic       first;
    logic       complete;

    always_ff @(posedge tail_clk) begin
      if (w_alloc_q) begin
        record <= record_candidate;
        slot <= write_slot;
        flits <= '0;
        damaged_here <= w_damaged_q;
        completion_here <= w_completion_q;
        entry_here <= w_entry_q;
        first <= w_first_q;
        complete <= w_eop_q;
      end else begin
        flits <= flits + 3'(w_store_q);
        damaged_here <= damaged_here || w_damaged_q;
        complete <= complete || w_eop_q;
      end
    end

    assign tail_record_q[s] = record;
    assign tail_slot_q[s] = slot;
    assign tail_flits_q[s] = flits;
    assign tail_damaged_q[s] = damaged_here;
    assign tail_completion_q[s] = completion_here;
    assign tail_entry_q[s] = entry_here;
    assign tail_first_q[s] = first;
    assign tail_complete_q[s] = complete;

    assign tail_record[s] = tail_record_q[s];
    assign tail_descriptor[s] = {tail_first_q[s], tail_damaged_q[s], tail_completion_q[s], tail_flits_q[s], tail_entry_q[s], tail_slot_q[s]};
    assign tail_complete[s] = tail_complete_q[s];
  end

  // record writes
  assign header_push = w_alloc_q;
  assign header_record = record_candidate;
  assign header_data = w_hdr_q;

  assign descriptor_push = w_alloc_q && tail_alive[w_stream_q];
  assign descriptor_record = tail_record_q[w_stream_q];
  assign descriptor_data = {tail_descriptor[w_stream_q], record_candidate};

  assign append_valid = w_alloc_q;
  assign append_stream = w_stream_q;
  assign append_record = record_candidate;

  // next-pointer links
  // A link whose bank is being read waits in the link register. Its bank was
  // read in the cycle it was parked, and the next new link targets the bank
  // written in that cycle, so the two never need one bank together.
  logic [9:0] previous_slot_q;
  logic       link_valid_q;
  logic [9:0] link_slot_q;
  logic [9:0] link_next_q;
  logic       direct;
  logic       direct_blocked;
  logic       drain;

  always_ff @(posedge clk) begin
    if (w_store_q) begin
      previous_slot_q <= write_slot;
    end
  end

  assign direct = w_store_q && !w_alloc_q;
  assign direct_blocked = bank_read[previous_slot_q[9:8]];
  assign drain = link_valid_q && !bank_read[link_slot_q[9:8]];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (drain && (link_slot_q[9:8] == 2'(b))) begin
        link_enable[b] = 1'b1;
        link_index[b] = link_slot_q[7:0];
        link_data[b] = link_next_q;
      end else begin
        link_enable[b] = direct && !direct_blocked && (previous_slot_q[9:8] == 2'(b));
        link_index[b] = previous_slot_q[7:0];
        link_data[b] = write_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
    end else if (direct && direct_blocked) begin
      link_valid_q <= 1'b1;
    end else if (drain) begin
      link_valid_q <= 1'b0;
    end
    if (direct && direct_blocked) begin
      link_slot_q <= previous_slot_q;
      link_next_q <= write_slot;
    end
  end

  assign link_direct = direct;
  assign link_direct_bank = previous_slot_q[9:8];
  assign link_valid = link_valid_q;
  assign link_slot = link_slot_q;
  assign link_next = link_next_q;

  one_parked_link: assert property (@(posedge clk) disable iff (!rst_n) !(direct && direct_blocked && link_valid_q && !drain));
  links_apart: assert property (@(posedge clk) disable iff (!rst_n) !(direct && !direct_blocked && drain && (previous_slot_q[9:8] == link_slot_q[9:8])));

endmodule
