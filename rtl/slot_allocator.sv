// Slot and TLP-record allocation, per-stream slot accounting and slot credits.
// Each bank offers one registered free slot. The ingress write takes the
// preferred bank unless the release reads it in the same cycle, in which case
// it takes the second choice. Both choices are settled a cycle ahead, and when
// only one bank has space and a flit is due, that bank is blocked for the
// release instead, so the late read-bank signal only steers a two-way select.
module slot_allocator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0][10:0]  slot_limit,
  output logic [7:0]        cr_slot,
  output logic [7:0]        credit_available,
  output logic [10:0]       occupancy,

  // flit decision, first ingress stage
  input  logic              flit_spend,
  input  logic              flit_store,
  input  logic              flit_new_record,
  input  logic [2:0]        flit_stream,

  // payload write, second ingress stage
  input  logic              write_valid,
  output logic [3:0]        bank_write,
  output logic [3:0][7:0]   bank_write_index,
  output logic [9:0]        write_slot,
  output logic [3:0]        bank_block,
  output logic [3:0]        write_first,
  output logic [3:0]        write_second,

  input  logic              record_take,
  output logic [7:0]        record_candidate,

  // release
  input  logic [3:0]        bank_read,
  input  logic              free_valid,
  input  logic [9:0]        free_slot,
  input  logic [2:0]        free_stream,
  input  logic [1:0]        record_free_valid,
  input  logic [1:0][7:0]   record_free_index
);

  // freed slot, applied one cycle later
  logic       free_valid_q;
  logic [9:0] free_slot_q;
  logic [2:0] free_stream_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= free_valid;
    end
    free_slot_q <= free_slot;
    free_stream_q <= free_stream;
  end

  // bank free maps
  logic [3:0][7:0] bank_candidate;
  logic [3:0]      bank_candidate_valid;
  logic [3:0]      bank_valid_next;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    free_pick #(
      .ENTRIES    (256),
      .FREE_PORTS (1)
    ) u_bank_map (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .take            (bank_write[b]),
      .candidate       (bank_candidate[b]),
      .candidate_valid (bank_candidate_valid[b]),
      .valid_next      (bank_valid_next[b]),
      .free_valid      (free_valid_q && (free_slot_q[9:8] == 2'(b))),
      .free_index      (free_slot_q[7:0])
    );
  end

  assign bank_write_index = bank_candidate;

  // write bank choices for the next cycle
  logic [1:0] rotate_q;
  logic [3:0] first_choice;
  logic [3:0] second_choice;
  logic [3:0] first_choice_q;
  logic [3:0] second_choice_q;
  logic [3:0] block_q;

  always_comb begin
    first_choice = '0;
    second_choice = '0;
    for (int k = 3; k >= 0; k--) begin
      logic [1:0] bank;
      bank = rotate_q + 2'(k);
      if (bank_valid_next[bank]) begin
        second_choice = first_choice;
        first_choice = 4'b0001 << bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_q <= '0;
      first_choice_q <= '0;
      second_choice_q <= '0;
      block_q <= '0;
    end else begin
      rotate_q <= rotate_q + {1'b0, write_valid};
      first_choice_q <= first_choice;
      second_choice_q <= second_choice;
      block_q <= (flit_store && (second_choice == 4'd0)) ? first_choice : 4'd0;
    end
  end

  assign bank_block = block_q;

  // steering by the release's read bank
  logic [9:0] first_slot;
  logic [9:0] second_slot;
  logic       first_taken;

  always_comb begin
    first_slot = '0;
    second_slot = '0;
    for (int b = 0; b < 4; b++) begin
      if (first_choice_q[b]) begin
        first_slot = {2'(b), bank_candidate[b]};
      end
      if (second_choice_q[b]) begin
        second_slot = {2'(b), bank_candidate[b]};
      end
    end
  end

  assign write_first = first_choice_q;
  assign write_second = second_choice_q;
  assign first_taken = |(bank_read & first_choice_q);
  assign bank_write = write_valid ? (first_taken ? second_choice_q : first_choice_q) : 4'd0;
  assign write_slot = first_taken ? second_slot : first_slot;

  no_lost_flit: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && (bank_write == 4'd0)));
  no_write_on_read: assert property (@(posedge clk) disable iff (!rst_n) (bank_write & bank_read) == 4'd0);
  write_has_slot: assert property (@(posedge clk) disable iff (!rst_n) (bank_write & ~bank_candidate_valid) == 4'd0);

  // TLP records
  logic record_candidate_valid;

  free_pick #(
    .ENTRIES    (256),
    .FREE_PORTS (2)
  ) u_record_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .take            (record_take),
    .candidate       (record_candidate),
    .candidate_valid (record_candidate_valid),
    .valid_next      (),
    .free_valid      (record_free_valid),
    .free_index      (record_free_index)
  );

  record_available: assert property (@(posedge clk) disable iff (!rst_n) !(record_take && !record_candidate_valid));

  // credit margins over the whole buffer
  // The grant popcount enters a cycle late to keep it off the decision path,
  // so the margins are tested against 16 rather than 8.
  logic [7:0]        cr_slot_q;
  logic [7:0]        cr_slot_seen_q;
  logic [3:0]        granted;
  logic signed [11:0] slot_margin_q;
  logic signed [9:0]  record_margin_q;
  logic              slot_margin_ok;
  logic              record_margin_ok;

  always_comb begin
    granted = '0;
    for (int s = 0; s < 8; s++) begin
      granted = granted + {3'd0, cr_slot_q[s]};
    end
  end

  assign slot_margin_ok = !slot_margin_q[11] && (slot_margin_q[10:4] != 7'd0);
  assign record_margin_ok = !record_margin_q[9] && (record_margin_q[8:4] != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_margin_q <= 12'sd1024;
      record_margin_q <= 10'sd256;
    end else begin
      slot_margin_q <= slot_margin_q + 12'(free_valid_q) + 12'(flit_spend && !flit_store) - 12'(granted);
      record_margin_q <= record_margin_q + 10'(record_free_valid[0]) + 10'(record_free_valid[1]) + 10'(flit_spend) - 10'(flit_new_record) - 10'(granted);
    end
  end

  // per-stream counts
  logic [7:0][4:0]  unspent_q;
  logic [7:0][10:0] held_q;
  logic [7:0]       grant;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic spend;
    logic store;
    logic release_free;
    logic count_load;
    logic count_clk;

    assign spend = flit_spend && (flit_stream == 3'(s));
    assign store = flit_store && (flit_stream == 3'(s));
    assign release_free = free_valid_q && (free_stream_q == 3'(s));
    assign grant[s] = !unspent_q[s][4] && (held_q[s] < slot_limit[s]) && slot_margin_ok && record_margin_ok;
    assign count_load = grant[s] || spend || release_free || !rst_n;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_load),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [4:0]  unspent;
    logic [10:0] held;

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        unspent <= '0;
        held <= '0;
      end else begin
        unspent <= unspent + 5'(grant[s]) - 5'(spend);
        held <= held + 11'(grant[s]) - 11'(spend && !store) - 11'(release_free);
      end
    end

    assign unspent_q[s] = unspent;
    assign held_q[s] = held;

    // A flit judged now left the engine two cycles ago, before it could see
    // the pulses of the last two cycles, so those credits are not yet its own.
    assign credit_available[s] = unspent_q[s] > 5'(cr_slot_q[s]) + 5'(cr_slot_seen_q[s]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_slot_q <= '0;
      cr_slot_seen_q <= '0;
    end else begin
      cr_slot_q <= grant;
      cr_slot_seen_q <= cr_slot_q;
    end
  end

  assign cr_slot = cr_slot_q;

  // occupancy
  logic [10:0] occupancy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_q + 11'(flit_store) - 11'(free_valid_q);
    end
  end

  assign occupancy = occupancy_q;

endmodule
