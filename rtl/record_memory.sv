// Header or descriptor memory behind a four-entry write queue.
// Reads own the macro. A queued write goes in a cycle without a read, and a
// full queue takes the macro whatever the read port wants, so the caller must
// hold its read off while full is high. A read of a record that still waits in
// the queue returns the youngest queued word for it. The macro is clocked
// through a gate at its clock pin, enabled by its chip enable for that edge.
module record_memory #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  logic [7:0]       push_record,
  input  logic [WIDTH-1:0] push_data,

  input  logic             read_valid,
  input  logic [7:0]       read_record,
  output logic [WIDTH-1:0] read_data,

  output logic             full
);

  logic [3:0]            entry_valid_q;
  logic [3:0][7:0]       entry_record_q;
  logic [3:0][WIDTH-1:0] entry_data_q;
  logic [1:0]            head_q;
  logic [1:0]            tail_q;
  logic [2:0]            count_q;

  assign full = count_q[2];

  // queue drain
  logic drain;

  assign drain = full || (!read_valid && (count_q != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (drain) begin
        entry_valid_q[head_q] <= 1'b0;
        head_q <= head_q + 2'd1;
      end
      if (push_valid) begin
        entry_valid_q[tail_q] <= 1'b1;
        tail_q <= tail_q + 2'd1;
      end
      count_q <= count_q + {2'b00, push_valid} - {2'b00, drain};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_valid && (tail_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]       record;
    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      record <= push_record;
      data <= push_data;
    end

    assign entry_record_q[i] = record;
    assign entry_data_q[i] = data;
  end

  // macro port
  logic             macro_ce;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_rdata;

  assign macro_ce = read_valid || drain;
  assign macro_addr = drain ? entry_record_q[head_q] : read_record;

  logic macro_clk;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  if (WIDTH == 128) begin : g_header
    sram_256x128 u_sram (
      .clk   (macro_clk),
      .ce    (macro_ce),
      .we    (drain),
      .addr  (macro_addr),
      .wdata (entry_data_q[head_q]),
      .rdata (macro_rdata)
    );
  end else begin : g_descriptor
    logic [31:0] sram_rdata;

    sram_256x32 u_sram (
      .clk   (macro_clk),
      .ce    (macro_ce),
      .we    (drain),
      .addr  (macro_addr),
      .wdata (32'(entry_data_q[head_q])),
      .rdata (sram_rdata)
    );

    assign macro_rdata = sram_rdata[WIDTH-1:0];
  end

  // forwarding from the queue, youngest entry first
  logic       hit;
  logic [1:0] hit_entry;
  logic       hit_q;
  logic [1:0] hit_entry_q;

  always_comb begin
    hit = 1'b0;
    hit_entry = head_q;
    for (int age = 0; age < 4; age++) begin
      logic [1:0] slot;
      slot = head_q + 2'(age);
      if (entry_valid_q[slot] && (entry_record_q[slot] == read_record)) begin
        hit = 1'b1;
        hit_entry = slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= 1'b0;
    end else begin
      hit_q <= read_valid && hit;
    end
    hit_entry_q <= hit_entry;
  end

  assign read_data = hit_q ? entry_data_q[hit_entry_q] : macro_rdata;

  no_read_when_full: assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && full));
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push_valid && full && !drain));

endmodule
