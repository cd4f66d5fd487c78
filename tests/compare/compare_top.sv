// Runs the current and the original RTL side by side on the bench's stimulus
module wicklow_icb #(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           in_valid,
  input  logic [2:0]     in_stream,
  input  logic           in_sop,
  input  logic           in_eop,
  input  logic           in_group_end,
  input  logic [127:0]   in_hdr,
  input  logic [255:0]   in_data,
  input  logic           vd_valid,
  input  logic [2:0]     vd_stream,
  input  logic           vd_pass,
  output logic [7:0]     cr_slot,
  output logic [7:0]     cr_group,
  output logic           eg_valid,
  input  logic           eg_ready,
  output logic           eg_sop,
  output logic           eg_eop,
  output logic [2:0]     eg_stream,
  output logic           eg_poison,
  output logic [127:0]   eg_hdr,
  output logic [255:0]   eg_data,
  input  logic [7:0]     eg_credit,
  input  logic           csr_clk,
  input  logic           csr_rst_n,
  input  logic           axil_awvalid,
  output logic           axil_awready,
  input  logic [11:0]    axil_awaddr,
  input  logic           axil_wvalid,
  output logic           axil_wready,
  input  logic [31:0]    axil_wdata,
  input  logic [3:0]     axil_wstrb,
  output logic           axil_bvalid,
  input  logic           axil_bready,
  output logic [1:0]     axil_bresp,
  input  logic           axil_arvalid,
  output logic           axil_arready,
  input  logic [11:0]    axil_araddr,
  output logic           axil_rvalid,
  input  logic           axil_rready,
  output logic [31:0]    axil_rdata,
  output logic [1:0]     axil_rresp,
  output logic           irq,
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  logic [7:0]     original_cr_slot;
  logic [7:0]     original_cr_group;
  logic           original_eg_valid;
  logic           original_eg_sop;
  logic           original_eg_eop;
  logic [2:0]     original_eg_stream;
  logic           original_eg_poison;
  logic [127:0]   original_eg_hdr;
  logic [255:0]   original_eg_data;
  logic           original_axil_awready;
  logic           original_axil_wready;
  logic           original_axil_bvalid;
  logic [1:0]     original_axil_bresp;
  logic           original_axil_arready;
  logic           original_axil_rvalid;
  logic [31:0]    original_axil_rdata;
  logic [1:0]     original_axil_rresp;
  logic           original_irq;
  logic [15:0]    original_scan_out;

  current_wicklow_icb #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_current (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_stream     (in_stream),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_group_end  (in_group_end),
    .in_hdr        (in_hdr),
    .in_data       (in_data),
    .vd_valid      (vd_valid),
    .vd_stream     (vd_stream),
    .vd_pass       (vd_pass),
    .cr_slot       (cr_slot),
    .cr_group      (cr_group),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_sop        (eg_sop),
    .eg_eop        (eg_eop),
    .eg_stream     (eg_stream),
    .eg_poison     (eg_poison),
    .eg_hdr        (eg_hdr),
    .eg_data       (eg_data),
    .eg_credit     (eg_credit),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  original_wicklow_icb #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_stream     (in_stream),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_group_end  (in_group_end),
    .in_hdr        (in_hdr),
    .in_data       (in_data),
    .vd_valid      (vd_valid),
    .vd_stream     (vd_stream),
    .vd_pass       (vd_pass),
    .cr_slot       (original_cr_slot),
    .cr_group      (original_cr_group),
    .eg_valid      (original_eg_valid),
    .eg_ready      (eg_ready),
    .eg_sop        (original_eg_sop),
    .eg_eop        (original_eg_eop),
    .eg_stream     (original_eg_stream),
    .eg_poison     (original_eg_poison),
    .eg_hdr        (original_eg_hdr),
    .eg_data       (original_eg_data),
    .eg_credit     (eg_credit),
    .csr_clk       (csr_clk),
    .csr_rst_n     (csr_rst_n),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (original_axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (original_axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (original_axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (original_axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (original_axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (original_axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (original_axil_rdata),
    .axil_rresp    (original_axil_rresp),
    .irq           (original_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (original_scan_out)
  );

  // core outputs
  always @(negedge clk) begin
    if (cr_slot !== original_cr_slot) $error("COMPARE cr_slot differs from the original RTL at %0t", $time);
    if (cr_group !== original_cr_group) $error("COMPARE cr_group differs from the original RTL at %0t", $time);
    if (eg_valid !== original_eg_valid) $error("COMPARE eg_valid differs from the original RTL at %0t", $time);
    if (eg_sop !== original_eg_sop) $error("COMPARE eg_sop differs from the original RTL at %0t", $time);
    if (eg_eop !== original_eg_eop) $error("COMPARE eg_eop differs from the original RTL at %0t", $time);
    if (eg_stream !== original_eg_stream) $error("COMPARE eg_stream differs from the original RTL at %0t", $time);
    if (eg_poison !== original_eg_poison) $error("COMPARE eg_poison differs from the original RTL at %0t", $time);
    // eg_hdr is compared on valid flits. With eg_valid low the queue may hold
    // a dropped TLP's header, read on a cycle without a header read, which
    // the SRAM model leaves unknown on an edge without ce and a gated macro
    // holds.
    if (eg_valid && eg_hdr !== original_eg_hdr) $error("COMPARE eg_hdr differs from the original RTL at %0t", $time);
    if (eg_data !== original_eg_data) $error("COMPARE eg_data differs from the original RTL at %0t", $time);
    if (scan_out !== original_scan_out) $error("COMPARE scan_out differs from the original RTL at %0t", $time);
  end

  // CSR outputs
  always @(negedge csr_clk) begin
    if (axil_awready !== original_axil_awready) $error("COMPARE axil_awready differs from the original RTL at %0t", $time);
    if (axil_wready !== original_axil_wready) $error("COMPARE axil_wready differs from the original RTL at %0t", $time);
    if (axil_bvalid !== original_axil_bvalid) $error("COMPARE axil_bvalid differs from the original RTL at %0t", $time);
    if (axil_bresp !== original_axil_bresp) $error("COMPARE axil_bresp differs from the original RTL at %0t", $time);
    if (axil_arready !== original_axil_arready) $error("COMPARE axil_arready differs from the original RTL at %0t", $time);
    if (axil_rvalid !== original_axil_rvalid) $error("COMPARE axil_rvalid differs from the original RTL at %0t", $time);
    if (axil_rdata !== original_axil_rdata) $error("COMPARE axil_rdata differs from the original RTL at %0t", $time);
    if (axil_rresp !== original_axil_rresp) $error("COMPARE axil_rresp differs from the original RTL at %0t", $time);
    if (irq !== original_irq) $error("COMPARE irq differs from the original RTL at %0t", $time);
  end

endmodule
