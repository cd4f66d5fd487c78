// MAC-group tracker: one entry per open or pending group, verdict matching
// and group credits. Each group takes the next sequence number of its stream
// when it opens, and a verdict goes to the entry whose number equals the
// stream's verdict count, provided it is closed or closes in the same cycle.
// A failing verdict on an unmarked group marks every entry of its stream that
// has no verdict yet, which are exactly the groups from the failing one on.
module verdict_tracker #(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // verdict pins
  input  logic                     vd_valid,
  input  logic [2:0]               vd_stream,
  input  logic                     vd_pass,

  // group events from the writer
  input  logic [2:0]               flit_stream,
  input  logic                     group_start,
  input  logic                     group_close,
  input  logic                     tlp_add,
  input  logic [5:0]               tlp_entry,
  input  logic                     first_valid,
  input  logic [5:0]               first_entry,
  input  logic [7:0]               first_record,

  output logic [7:0]               group_open,
  output logic [7:0]               group_lost,
  output logic [7:0][5:0]          open_entry,
  output logic [7:0]               entry_available,
  output logic [5:0]               entry_candidate,
  output logic [7:0]               group_credit,

  // release
  input  logic                     start_valid,
  input  logic [5:0]               start_group,
  output logic [TRACKER_DEPTH-1:0] group_pass,
  output logic [TRACKER_DEPTH-1:0] group_marked,
  output logic                     record_free_valid,
  output logic [7:0]               record_free_index,

  // containment
  input  logic [7:0]               insecure,
  input  logic                     free_hold,
  output logic                     contain_valid,
  output logic [2:0]               contain_stream,
  output logic [5:0]               contain_entry,
  output logic                     lost_valid,
  output logic [2:0]               lost_stream,
  output logic                     verdict_error,
  input  logic [5:0]               lookup_entry,
  output logic                     lookup_valid,
  output logic [7:0]               lookup_record,

  output logic [7:0]               cr_group
);

  localparam int INDEX_BITS = $clog2(TRACKER_DEPTH);

  // west-edge verdict flops
  logic       vd_valid_q;
  logic [2:0] vd_stream_q;
  logic       vd_pass_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vd_valid_q <= 1'b0;
    end else begin
      vd_valid_q <= vd_valid;
    end
    vd_stream_q <= vd_stream;
    vd_pass_q <= vd_pass;
  end

  // entries
  logic [TRACKER_DEPTH-1:0]      valid_q;
  logic [TRACKER_DEPTH-1:0][2:0] stream_q;
  logic [TRACKER_DEPTH-1:0][5:0] sequence_q;
  logic [TRACKER_DEPTH-1:0]      open_q;
  logic [TRACKER_DEPTH-1:0]      arrived_q;
  logic [TRACKER_DEPTH-1:0]      pass_q;
  logic [TRACKER_DEPTH-1:0]      marked_q;
  logic [TRACKER_DEPTH-1:0][3:0] count_q;
  logic [TRACKER_DEPTH-1:0]      first_valid_q;
  logic [TRACKER_DEPTH-1:0][7:0] first_record_q;

  // per-stream state
  logic [7:0]      open_valid_q;
  logic [7:0]      open_lost_q;
  logic [7:0][5:0] open_entry_q;
  logic [7:0][5:0] next_sequence_q;
  logic [7:0][5:0] verdict_sequence_q;
  logic [7:0][2:0] unspent_q;

  // entry allocation
  logic [INDEX_BITS-1:0] candidate;
  logic                  candidate_valid;
  logic                  spare;
  logic [7:0]            admit_stream;
  logic                  credited;
  logic                  admit;
  logic                  allocate;
  logic                  free_now;
  logic [5:0]            free_entry;

  // A group without a group credit of its stream takes an entry only if one
  // is left over after every unspent credit, including the one granted now.
  // The test is made for every stream from registers alone, because the
  // writer's store enable waits on it.
  for (genvar s = 0; s < 8; s++) begin : g_admit
    assign admit_stream[s] = candidate_valid && ((unspent_q[s] != 3'd0) || spare);
  end

  assign credited = unspent_q[flit_stream] != 3'd0;
  assign admit = admit_stream[flit_stream];
  assign allocate = group_start && admit;

  free_pick #(
    .ENTRIES    (TRACKER_DEPTH),
    .FREE_PORTS (1)
  ) u_entry_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .take            (allocate),
    .candidate       (candidate),
    .candidate_valid (candidate_valid),
    .valid_next      (),
    .free_valid      (free_now),
    .free_index      (free_entry[INDEX_BITS-1:0])
  );

  assign entry_available = admit_stream;
  assign entry_candidate = 6'(candidate);

  // verdict match
  logic [TRACKER_DEPTH-1:0] closing;
  logic [TRACKER_DEPTH-1:0] match;
  logic                     new_match;
  logic                     new_marked;
  logic                     matched;
  logic                     matched_marked;
  logic                     contain;
  logic                     passed;
  logic [5:0]               verdict_sequence;

  assign verdict_sequence = verdict_sequence_q[vd_stream_q];

  always_comb begin
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      closing[e] = group_close && valid_q[e] && open_q[e] && (stream_q[e] == flit_stream);
      match[e] = vd_valid_q && valid_q[e] && (stream_q[e] == vd_stream_q) && (sequence_q[e] == verdict_sequence) && !arrived_q[e] && (!open_q[e] || closing[e]);
    end
  end

  // A failure or a lost group registered last cycle has not reached the
  // Insecure flag yet, so a group opening now on that stream checks it here.
  assign new_marked = insecure[flit_stream] || (contain_valid && (contain_stream == flit_stream)) || (lost_valid && (lost_stream == flit_stream));
  assign new_match = vd_valid_q && allocate && group_close && (flit_stream == vd_stream_q) && (next_sequence_q[flit_stream] == verdict_sequence);
  assign matched = (|match) || new_match;
  assign matched_marked = (|(match & marked_q)) || (new_match && new_marked);
  assign contain = matched && !matched_marked && !vd_pass_q;
  assign passed = matched && !matched_marked && vd_pass_q;

  // matched entry for the log
  logic [5:0] match_entry;

  always_comb begin
    match_entry = 6'(candidate);
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      if (match[e]) begin
        match_entry = 6'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contain_valid <= 1'b0;
      lost_valid <= 1'b0;
      verdict_error <= 1'b0;
      contain_stream <= '0;
      lost_stream <= '0;
    end else begin
      contain_valid <= contain;
      lost_valid <= group_start && !admit;
      verdict_error <= vd_valid_q && !matched;
      contain_stream <= vd_stream_q;
      lost_stream <= flit_stream;
    end
    contain_entry <= match_entry;
  end

  logic [63:0]      first_valid_wide;
  logic [63:0][7:0] first_record_wide;

  assign first_valid_wide = 64'(first_valid_q);
  assign first_record_wide = (64 * 8)'(first_record_q);

  // entry free, one per cycle, for a group with its verdict and no TLP left
  logic [TRACKER_DEPTH-1:0] freeable;
  logic [TRACKER_DEPTH-1:0] freeable_q;
  logic [TRACKER_DEPTH-1:0] free_onehot;

  always_comb begin
    free_onehot = '0;
    free_entry = '0;
    for (int e = TRACKER_DEPTH - 1; e >= 0; e--) begin
      if (freeable_q[e] && !free_hold) begin
        free_onehot = '0;
        free_onehot[e] = 1'b1;
        free_entry = 6'(e);
      end
    end
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      freeable[e] = valid_q[e] && arrived_q[e] && !open_q[e] && (count_q[e] == 4'd0) && !free_onehot[e];
    end
  end

  // Entries stay while a log read is open, so its lookup finds the group.
  assign free_now = (|freeable_q) && !free_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeable_q <= '0;
      record_free_valid <= 1'b0;
    end else begin
      freeable_q <= freeable;
      record_free_valid <= free_now && first_valid_wide[free_entry];
    end
    record_free_index <= first_record_wide[free_entry];
  end

  // entry registers
  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_entry
    logic created;
    logic add;
    logic subtract;
    logic set_first;
    logic mark;
    logic entry_load;
    logic entry_clk;

    assign created = allocate && (candidate == INDEX_BITS'(e));
    assign add = tlp_add && (tlp_entry == 6'(e));
    assign subtract = start_valid && (start_group == 6'(e));
    assign set_first = first_valid && (first_entry == 6'(e));
    assign mark = contain && valid_q[e] && (stream_q[e] == vd_stream_q) && !arrived_q[e];
    assign entry_load = created || add || subtract || set_first || closing[e] || match[e] || mark || free_onehot[e] || !rst_n;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic       valid;
    logic [2:0] stream;
    logic [5:0] number;
    logic       open;
    logic       arrived;
    logic       passed_here;
    logic       marked;
    logic [3:0] count;
    logic       first_here;
    logic [7:0] record;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (created) begin
        valid <= 1'b1;
        stream <= flit_stream;
        number <= next_sequence_q[flit_stream];
        open <= !group_close;
        arrived <= new_match;
        passed_here <= new_match && passed;
        marked <= new_marked || (contain && (flit_stream == vd_stream_q));
        count <= 4'(add);
        first_here <= 1'b0;
      end else begin
        if (free_onehot[e]) begin
          valid <= 1'b0;
        end
        if (closing[e]) begin
          open <= 1'b0;
        end
        if (match[e]) begin
          arrived <= 1'b1;
          passed_here <= passed;
        end
        if (mark) begin
          marked <= 1'b1;
        end
        count <= count + 4'(add) - 4'(subtract);
        if (set_first) begin
          first_here <= 1'b1;
          record <= first_record;
        end
      end
    end

    assign valid_q[e] = valid;
    assign stream_q[e] = stream;
    assign sequence_q[e] = number;
    assign open_q[e] = open;
    assign arrived_q[e] = arrived;
    assign pass_q[e] = passed_here;
    assign marked_q[e] = marked;
    assign count_q[e] = count;
    assign first_valid_q[e] = first_here;
    assign first_record_q[e] = record;
  end

  assign group_pass = pass_q;
  assign group_marked = marked_q;

  // log lookup
  assign lookup_valid = first_valid_wide[lookup_entry];
  assign lookup_record = first_record_wide[lookup_entry];

  // per-stream group state
  logic [7:0] grant;
  logic [7:0] cr_group_q;

  for (genvar s = 0; s < 8; s++) begin : g_stream
    logic opens;
    logic closes;
    logic used;

    assign opens = group_start && (flit_stream == 3'(s));
    assign closes = group_close && (flit_stream == 3'(s));
    assign used = opens && (unspent_q[s] != 3'd0);

    logic       verdict_here;
    logic       stream_clk;
    logic       open_valid;
    logic       open_lost;
    logic [5:0] open_index;
    logic [5:0] next_number;
    logic [5:0] verdict_number;
    logic [2:0] unspent;

    assign verdict_here = matched && (vd_stream_q == 3'(s));

    clock_gate u_stream_gate (
      .clk         (clk),
      .enable      (opens || closes || verdict_here || grant[s] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stream_clk)
    );

    always_ff @(posedge stream_clk) begin
      if (!rst_n) begin
        open_valid <= 1'b0;
        open_lost <= 1'b0;
        next_number <= '0;
        verdict_number <= '0;
        unspent <= '0;
      end else begin
        if (opens) begin
          open_valid <= !group_close;
          open_lost <= !admit;
          open_index <= 6'(candidate);
        end else if (closes) begin
          open_valid <= 1'b0;
        end
        if (opens && admit) begin
          next_number <= next_number + 6'd1;
        end
        if (verdict_here) begin
          verdict_number <= verdict_number + 6'd1;
        end
        unspent <= unspent + 3'(grant[s]) - 3'(used);
      end
    end

    assign open_valid_q[s] = open_valid;
    assign open_lost_q[s] = open_lost;
    assign open_entry_q[s] = open_index;
    assign next_sequence_q[s] = next_number;
    assign verdict_sequence_q[s] = verdict_number;
    assign unspent_q[s] = unspent;

    assign group_open[s] = open_valid_q[s];
    assign group_lost[s] = open_lost_q[s];
    assign open_entry[s] = open_entry_q[s];
    assign group_credit[s] = unspent_q[s] != 3'd0;
  end

  // group credits
  // Qualification is registered and a credit goes out at most every other
  // cycle, so the counts it rests on always include the previous credit.
  logic [7:0]       has_entry_q;
  logic [7:0]       qualify_q;
  logic             free_event_q;
  logic [6:0]       free_count_q;
  logic [5:0]       unspent_total_q;
  logic [2:0]       credit_priority_q;
  logic [7:0]       empty;
  logic [3:0]       empty_count;
  logic [7:0]       qualify;
  logic [7:0]       qualify_kept;
  logic [7:0]       qualify_taken;
  logic [7:0]       holds;
  logic             granting;
  logic             spare_idle;
  logic             spare_granting;
  logic             taken_uncredited;

  // a grant goes out whenever a stream qualifies and none went last cycle
  assign granting = (cr_group_q == 8'd0) && (|qualify_q);
  assign spare_idle = {1'b0, free_count_q} > {2'b00, unspent_total_q};
  assign spare_granting = {1'b0, free_count_q} > ({2'b00, unspent_total_q} + 8'd1);
  assign spare = granting ? spare_granting : spare_idle;
  assign taken_uncredited = allocate && !credited;

  always_comb begin
    holds = '0;
    for (int e = 0; e < TRACKER_DEPTH; e++) begin
      holds = holds | ({7'd0, valid_q[e]} << stream_q[e]);
    end
  end

  always_comb begin
    empty_count = '0;
    for (int s = 0; s < 8; s++) begin
      empty[s] = !has_entry_q[s] && (unspent_q[s] == 3'd0);
      empty_count = empty_count + 4'(empty[s]);
    end
    for (int s = 0; s < 8; s++) begin
      qualify_kept[s] = (unspent_q[s] < 3'd1)
                     && ({1'b0, free_count_q} > ({2'b00, unspent_total_q} + {4'd0, empty_count - 4'(empty[s])}));
      qualify_taken[s] = (unspent_q[s] < 3'd1)
                      && ({1'b0, free_count_q} > ({2'b00, unspent_total_q} + {4'd0, empty_count - 4'(empty[s])} + 8'd1));
    end
  end

  // An entry taken without a credit this cycle reaches free_count_q only
  // next cycle, so it is taken off here, before it can be promised.
  assign qualify = taken_uncredited ? qualify_taken : qualify_kept;

  always_comb begin
    grant = '0;
    for (int k = 7; k >= 0; k--) begin
      logic [2:0] s;
      s = credit_priority_q + 3'(k);
      if (qualify_q[s]) begin
        grant = 8'd1 << s;
      end
    end
    if (cr_group_q != 8'd0) begin
      grant = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_entry_q <= '0;
      qualify_q <= '0;
      free_event_q <= 1'b0;
      free_count_q <= 7'(TRACKER_DEPTH);
      unspent_total_q <= '0;
      credit_priority_q <= '0;
      cr_group_q <= '0;
    end else begin
      has_entry_q <= holds;
      qualify_q <= qualify;
      free_event_q <= free_now;
      free_count_q <= free_count_q + 7'(free_event_q) - 7'(allocate);
      unspent_total_q <= unspent_total_q + 6'(|grant) - 6'(group_start && (unspent_q[flit_stream] != 3'd0));
      for (int s = 0; s < 8; s++) begin
        if (grant[s]) begin
          credit_priority_q <= 3'(s) + 3'd1;
        end
      end
      cr_group_q <= grant;
    end
  end

  assign cr_group = cr_group_q;

endmodule
