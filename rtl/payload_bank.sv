// One payload bank: four 64-bit payload macros and the next-pointer macro.
// Each macro is clocked through a gate of its own at its clock pin, enabled
// by the macro's chip enable for that edge, so an idle macro sees no clock
// edge (Wicklow-ICB specification, Clocking). A deselected macro does nothing
// on an edge but set its read data unknown, which no reader uses: the read
// data is taken only in the cycle after a read.
module payload_bank (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         payload_ce,
  input  logic         next_ce,

  input  logic         read_enable,
  input  logic [7:0]   read_index,
  output logic [255:0] read_data,
  output logic [9:0]   next_slot,

  input  logic         write_enable,
  input  logic [7:0]   write_index,
  input  logic [255:0] write_data,

  input  logic         link_enable,
  input  logic [7:0]   link_index,
  input  logic [9:0]   link_slot
);

  // payload quarters
  logic [7:0] payload_addr;

  assign payload_addr = read_enable ? read_index : write_index;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic macro_clk;

    clock_gate u_macro_gate (
      .clk         (clk),
      .enable      (payload_ce),
      .test_enable (scan_en),
      .gated_clk   (macro_clk)
    );

    sram_256x64 u_payload (
      .clk   (macro_clk),
      .ce    (payload_ce),
      .we    (write_enable),
      .addr  (payload_addr),
      .wdata (write_data[64*q +: 64]),
      .rdata (read_data[64*q +: 64])
    );
  end

  // next pointer
  logic [7:0]  next_addr;
  logic [31:0] next_rdata;

  assign next_addr = read_enable ? read_index : link_index;

  logic next_clk;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_ce),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  sram_256x32 u_next (
    .clk   (next_clk),
    .ce    (next_ce),
    .we    (link_enable),
    .addr  (next_addr),
    .wdata ({22'd0, link_slot}),
    .rdata (next_rdata)
  );

  assign next_slot = next_rdata[9:0];

  no_read_write: assert property (@(posedge clk) !(read_enable && (write_enable || link_enable)));

endmodule
