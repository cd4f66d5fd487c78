// Shift test of the stitched netlist: every chain flushed and read back
`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  localparam int STREAM = 2 * LONGEST;

  logic        clk = 1'b0;
  logic        csr_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int          errors = 0;

  // shift clock at 100 MHz, and csr_clk running free at an unrelated rate
  always #5 clk = !clk;
  always #1.3 csr_clk = !csr_clk;

  wicklow_icb dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .in_valid     (1'b0),
    .in_stream    (3'd0),
    .in_sop       (1'b0),
    .in_eop       (1'b0),
    .in_group_end (1'b0),
    .in_hdr       (128'd0),
    .in_data      (256'd0),
    .vd_valid     (1'b0),
    .vd_stream    (3'd0),
    .vd_pass      (1'b0),
    .cr_slot      (),
    .cr_group     (),
    .eg_valid     (),
    .eg_ready     (1'b1),
    .eg_sop       (),
    .eg_eop       (),
    .eg_stream    (),
    .eg_poison    (),
    .eg_hdr       (),
    .eg_data      (),
    .eg_credit    (8'd0),
    .csr_clk      (csr_clk),
    .csr_rst_n    (1'b1),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_awaddr  (12'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (),
    .axil_bready  (1'b1),
    .axil_bresp   (),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_araddr  (12'd0),
    .axil_rvalid  (),
    .axil_rready  (1'b1),
    .axil_rdata   (),
    .axil_rresp   (),
    .irq          (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The stream is 0011 repeated, with one bit flipped at a place of its own
  // in each chain. The 0011 pattern alone cannot tell an inversion from a
  // shift by two, and chains swapped in part would still pass it.
  function automatic logic stream_bit(int chain, int position);
    return ((position % 4) >= 2) ^ (position == marker(chain));
  endfunction

  function automatic int marker(int chain);
    return STREAM / 8 + chain * (STREAM / (2 * CHAINS)) + 1;
  endfunction

  int marker_seen [CHAINS];
  int position;
  logic expected;

  initial begin
    foreach (marker_seen[chain]) marker_seen[chain] = -1;

    // Bit t is driven before edge t and leaves chain i after LISTED_LENGTH[i] edges.
    for (int cycle = 0; cycle < STREAM + LONGEST; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - LISTED_LENGTH[chain];
        if (position >= 0 && position < STREAM) begin
          expected = stream_bit(chain, position) ^ LISTED_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("SCAN-SHIFT FAIL: chain %0d bit %0d: scan_out %b, expected %b", chain, position, scan_out[chain], expected);
          end
        end
        if (cycle >= LISTED_LENGTH[chain] && marker_seen[chain] < 0 &&
            scan_out[chain] !== ((((cycle - LISTED_LENGTH[chain]) % 4) >= 2) ^ LISTED_INVERTED[chain]))
          marker_seen[chain] = cycle;
        scan_in[chain] = cycle < STREAM ? stream_bit(chain, cycle) : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (marker_seen[chain] < 0) begin
        errors++;
        $display("SCAN-SHIFT FAIL: chain %0d: the marker never came out", chain);
      end else if (marker_seen[chain] - marker(chain) != LISTED_LENGTH[chain]) begin
        errors++;
        $display("SCAN-SHIFT FAIL: chain %0d: first change from the 0011 pattern after %0d shifts, the chain has %0d flops",
                 chain, marker_seen[chain] - marker(chain), LISTED_LENGTH[chain]);
      end
    end
    if (errors == 0)
      $display("SCAN-SHIFT PASS: %0d chains of %0d to %0d flops shift %0d bits each, lengths and polarities as listed",
               CHAINS, LISTED_LENGTH.min()[0], LISTED_LENGTH.max()[0], STREAM);
    else
      $display("SCAN-SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
