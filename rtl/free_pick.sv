// Free map with a registered candidate entry and a spare behind it.
// The map is searched in two registered steps: each 16-bit word first finds its
// lowest and second-lowest free bit, then the lowest word with a free bit gives
// the next pick. A pick leaves the map at once and waits as the spare or the
// candidate, so a taker can consume one entry every cycle.
module free_pick #(
  parameter int ENTRIES    = 256,
  parameter int FREE_PORTS = 1,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  take,
  output logic [INDEX_BITS-1:0]                 candidate,
  output logic                                  candidate_valid,
  output logic                                  valid_next,

  input  logic [FREE_PORTS-1:0]                 free_valid,
  input  logic [FREE_PORTS-1:0][INDEX_BITS-1:0] free_index
);

  localparam int WORDS     = (ENTRIES + 15) / 16;
  localparam int WORD_BITS = (WORDS > 1) ? $clog2(WORDS) : 1;
  localparam int FULL_BITS = WORD_BITS + 4;

  function automatic logic [4:0] lowest_set(input logic [15:0] bits);
    logic [4:0] found;
    found = '0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        found = {1'b1, 4'(i)};
      end
    end
    return found;
  endfunction

  // Entry 0 leaves reset as the candidate, so the map starts without it.
  function automatic logic [15:0] reset_word(input int word);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[i] = ((word * 16 + i) < ENTRIES) && ((word * 16 + i) != 0);
    end
    return bits;
  endfunction

  function automatic logic [4:0] reset_first(input int word);
    return lowest_set(reset_word(word));
  endfunction

  function automatic logic [4:0] reset_second(input int word);
    logic [15:0] bits;
    logic [4:0]  first;
    bits = reset_word(word);
    first = lowest_set(bits);
    return lowest_set(bits & ~(16'd1 << first[3:0]));
  endfunction

  logic [WORDS-1:0][15:0] map_q;
  logic [WORDS-1:0]       first_any_q;
  logic [WORDS-1:0][3:0]  first_bit_q;
  logic [WORDS-1:0]       second_any_q;
  logic [WORDS-1:0][3:0]  second_bit_q;
  logic [WORDS-1:0]       hit_q;
  logic [FULL_BITS-1:0]   cand_q;
  logic                   cand_valid_q;
  logic [FULL_BITS-1:0]   spare_q;
  logic                   spare_valid_q;

  // word search
  logic [WORDS-1:0][4:0] first_found;
  logic [WORDS-1:0][4:0] second_found;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      first_found[w] = lowest_set(map_q[w]);
      second_found[w] = lowest_set(map_q[w] & ~(16'd1 << first_found[w][3:0]));
    end
  end

  // The search registers leave reset holding the search of the reset map, so
  // a pick is ready in the first cycle after reset.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (!rst_n) begin
        first_any_q[w] <= reset_first(w) >> 4;
        first_bit_q[w] <= reset_first(w) & 5'hF;
        second_any_q[w] <= reset_second(w) >> 4;
        second_bit_q[w] <= reset_second(w) & 5'hF;
      end else begin
        first_any_q[w] <= first_found[w][4];
        first_bit_q[w] <= first_found[w][3:0];
        second_any_q[w] <= second_found[w][4];
        second_bit_q[w] <= second_found[w][3:0];
      end
    end
  end

  // word pick, skipping the bit that left the map last cycle
  // hit_q[w] says that last cycle's pick was word w's registered first bit,
  // so that the search, made before the pick left the map, offers its second.
  // The lowest word with a free bit is selected one-hot, so that each word's
  // clear and clock-gate enable follow from its own select without decoding
  // the pick's index.
  logic [WORDS-1:0]      use_any;
  logic [WORDS-1:0][3:0] use_bit;
  logic [WORDS-1:0]      lower_any;
  logic [WORDS-1:0]      word_sel;
  logic                  pick_valid;
  logic [FULL_BITS-1:0]  pick;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      use_any[w] = hit_q[w] ? second_any_q[w] : first_any_q[w];
      use_bit[w] = hit_q[w] ? second_bit_q[w] : first_bit_q[w];
    end
    for (int w = 0; w < WORDS; w++) begin
      lower_any[w] = 1'b0;
      for (int v = 0; v < w; v++) begin
        lower_any[w] = lower_any[w] | use_any[v];
      end
      word_sel[w] = use_any[w] && !lower_any[w];
    end
    pick_valid = |use_any;
    pick = '0;
    for (int w = 0; w < WORDS; w++) begin
      pick = pick | ({FULL_BITS{word_sel[w]}} & {WORD_BITS'(w), use_bit[w]});
    end
  end

  // candidate and spare
  logic refill;

  assign refill = take || !cand_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b1;
      spare_valid_q <= 1'b0;
    end else begin
      if (refill) begin
        cand_valid_q <= spare_valid_q || pick_valid;
        spare_valid_q <= 1'b0;
      end else if (!spare_valid_q) begin
        spare_valid_q <= pick_valid;
      end
    end
  end

  // A word's hit is its pick leaving the map while the search that will be
  // offered next cycle, made from the map before it left, still names it.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (!rst_n) begin
        hit_q[w] <= 1'b0;
      end else begin
        hit_q[w] <= !spare_valid_q && word_sel[w] && (first_found[w][3:0] == use_bit[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_q <= '0;
    end else if (refill) begin
      cand_q <= spare_valid_q ? spare_q : pick;
    end
    if (!spare_valid_q) begin
      spare_q <= pick;
    end
  end

  assign candidate = cand_q[INDEX_BITS-1:0];
  assign candidate_valid = cand_valid_q;
  assign valid_next = spare_valid_q || pick_valid;

  // map words
  logic [FREE_PORTS-1:0][FULL_BITS-1:0] free_full;

  always_comb begin
    for (int p = 0; p < FREE_PORTS; p++) begin
      free_full[p] = FULL_BITS'(free_index[p]);
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic [15:0] set_bits;
    logic [15:0] clear_bits;
    logic        word_load;
    logic        word_clk;

    always_comb begin
      set_bits = '0;
      for (int p = 0; p < FREE_PORTS; p++) begin
        if (free_valid[p] && (free_full[p][FULL_BITS-1:4] == WORD_BITS'(w))) begin
          set_bits[free_full[p][3:0]] = 1'b1;
        end
      end
      clear_bits = '0;
      if (!spare_valid_q && word_sel[w]) begin
        clear_bits[use_bit[w]] = 1'b1;
      end
    end

    assign word_load = (|set_bits) || (!spare_valid_q && word_sel[w]) || !rst_n;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [15:0] word_q;

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_q <= reset_word(w);
      end else begin
        word_q <= (word_q & ~clear_bits) | set_bits;
      end
    end

    assign map_q[w] = word_q;

    // a freed entry must be in use
    no_double_free: assert property (@(posedge clk) disable iff (!rst_n) (word_q & set_bits) == 16'd0);
  end

  no_take_empty: assert property (@(posedge clk) disable iff (!rst_n) !(take && !cand_valid_q));

endmodule
