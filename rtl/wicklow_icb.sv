// PCIe IDE receive containment buffer, one x8 root port
module wicklow_icb #(
  parameter int TRACKER_DEPTH = 24
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // ingress flits
  input  logic         in_valid,
  input  logic [2:0]   in_stream,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic         in_group_end,
  input  logic [127:0] in_hdr,
  input  logic [255:0] in_data,

  // verdicts
  input  logic         vd_valid,
  input  logic [2:0]   vd_stream,
  input  logic         vd_pass,

  // ingress credits
  output logic [7:0]   cr_slot,
  output logic [7:0]   cr_group,

  // egress
  output logic         eg_valid,
  input  logic         eg_ready,
  output logic         eg_sop,
  output logic         eg_eop,
  output logic [2:0]   eg_stream,
  output logic         eg_poison,
  output logic [127:0] eg_hdr,
  output logic [255:0] eg_data,
  input  logic [7:0]   eg_credit,

  // CSR clock and reset
  input  logic         csr_clk,
  input  logic         csr_rst_n,

  // AXI4-Lite
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // interrupt
  output logic         irq,

  // scan, outputs tied low until chain insertion
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets and the CSR clock
  logic core_rst_n;
  logic csr_clock;

  reset_pipe #(
    .STAGES (2)
  ) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  clock_mux u_csr_clock (
    .csr_clk   (csr_clk),
    .clk       (clk),
    .test_mode (test_mode),
    .clk_out   (csr_clock)
  );

  assign scan_out = '0;

  // register block
  logic [7:0][10:0]  slot_limit;
  logic [7:0]        rekey;
  logic [3:0]        log_free;
  logic [3:0]        err_clear;
  logic              csr_in_reset;
  logic [3:0]        core_event;
  logic [7:0]        insecure;
  logic [7:0]        lost;
  logic [3:0]        log_valid;
  logic [3:0][2:0]   log_stream;
  logic [3:0][127:0] log_hdr;
  logic [15:0]       err_credit;
  logic [15:0]       err_length;
  logic [15:0]       err_sop;
  logic [15:0]       err_verdict;
  logic [10:0]       occupancy;

  csr_block u_csr (
    .csr_clk      (csr_clock),
    .csr_rst_n    (csr_rst_n),
    .scan_en      (scan_en),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq),
    .slot_limit   (slot_limit),
    .rekey        (rekey),
    .log_free     (log_free),
    .err_clear    (err_clear),
    .csr_in_reset (csr_in_reset),
    .core_event   (core_event),
    .insecure     (insecure),
    .lost         (lost),
    .log_valid    (log_valid),
    .log_stream   (log_stream),
    .log_hdr      (log_hdr),
    .err_credit   (err_credit),
    .err_length   (err_length),
    .err_sop      (err_sop),
    .err_verdict  (err_verdict),
    .occupancy    (occupancy)
  );

  // ingress writer
  logic [7:0]        group_open;
  logic [7:0]        group_lost;
  logic [7:0][5:0]   open_entry;
  logic [7:0]        entry_available;
  logic [5:0]        entry_candidate;
  logic [7:0]        group_credit;
  logic [2:0]        flit_stream;
  logic              group_start;
  logic              group_close;
  logic              tlp_add;
  logic [5:0]        tlp_entry;
  logic              first_valid;
  logic [5:0]        first_entry;
  logic [7:0]        first_record;
  logic [1:0]        credit_errors;
  logic              length_error;
  logic              sop_error;
  logic [7:0]        credit_available;
  logic              flit_spend;
  logic              flit_store;
  logic              flit_new_record;
  logic              write_valid;
  logic [255:0]      write_data;
  logic [9:0]        write_slot;
  logic [3:0]        bank_read;
  logic              record_take;
  logic [7:0]        record_candidate;
  logic [3:0]        link_enable;
  logic              link_direct;
  logic [1:0]        link_direct_bank;
  logic [3:0][7:0]   link_index;
  logic [3:0][9:0]   link_data;
  logic              link_valid;
  logic [9:0]        link_slot;
  logic [9:0]        link_next;
  logic              header_push;
  logic [7:0]        header_push_record;
  logic [127:0]      header_push_data;
  logic              descriptor_push;
  logic [7:0]        descriptor_push_record;
  logic [29:0]       descriptor_push_data;
  logic              append_valid;
  logic [2:0]        append_stream;
  logic [7:0]        append_record;
  logic [7:0][7:0]   tail_record;
  logic [7:0][21:0]  tail_descriptor;
  logic [7:0]        tail_complete;
  logic [7:0]        tail_alive;

  ingress_writer u_writer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_stream         (in_stream),
    .in_sop            (in_sop),
    .in_eop            (in_eop),
    .in_group_end      (in_group_end),
    .in_hdr            (in_hdr),
    .in_data           (in_data),
    .group_open        (group_open),
    .group_lost        (group_lost),
    .open_entry        (open_entry),
    .entry_available   (entry_available),
    .entry_candidate   (entry_candidate),
    .group_credit      (group_credit),
    .flit_stream       (flit_stream),
    .group_start       (group_start),
    .group_close       (group_close),
    .tlp_add           (tlp_add),
    .tlp_entry         (tlp_entry),
    .first_valid       (first_valid),
    .first_entry       (first_entry),
    .first_record      (first_record),
    .credit_errors     (credit_errors),
    .length_error      (length_error),
    .sop_error         (sop_error),
    .credit_available  (credit_available),
    .flit_spend        (flit_spend),
    .flit_store        (flit_store),
    .flit_new_record   (flit_new_record),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_slot        (write_slot),
    .bank_read         (bank_read),
    .record_take       (record_take),
    .record_candidate  (record_candidate),
    .link_enable       (link_enable),
    .link_direct       (link_direct),
    .link_direct_bank  (link_direct_bank),
    .link_index        (link_index),
    .link_data         (link_data),
    .link_valid        (link_valid),
    .link_slot         (link_slot),
    .link_next         (link_next),
    .header_push       (header_push),
    .header_record     (header_push_record),
    .header_data       (header_push_data),
    .descriptor_push   (descriptor_push),
    .descriptor_record (descriptor_push_record),
    .descriptor_data   (descriptor_push_data),
    .append_valid      (append_valid),
    .append_stream     (append_stream),
    .append_record     (append_record),
    .tail_record       (tail_record),
    .tail_descriptor   (tail_descriptor),
    .tail_complete     (tail_complete),
    .tail_alive        (tail_alive)
  );

  // slot allocator
  logic [3:0]      bank_write;
  logic [3:0][7:0] bank_write_index;
  logic [3:0]      bank_block;
  logic [3:0]      write_first;
  logic [3:0]      write_second;
  logic            free_valid;
  logic [9:0]      free_slot;
  logic [2:0]      free_stream;
  logic            start_valid;
  logic [5:0]      start_group;
  logic [7:0]      start_record;
  logic            start_first;
  logic            tracker_record_free;
  logic [7:0]      tracker_record_index;

  slot_allocator u_allocator (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slot_limit        (slot_limit),
    .cr_slot           (cr_slot),
    .credit_available  (credit_available),
    .occupancy         (occupancy),
    .flit_spend        (flit_spend),
    .flit_store        (flit_store),
    .flit_new_record   (flit_new_record),
    .flit_stream       (flit_stream),
    .write_valid       (write_valid),
    .bank_write        (bank_write),
    .bank_write_index  (bank_write_index),
    .write_slot        (write_slot),
    .bank_block        (bank_block),
    .write_first       (write_first),
    .write_second      (write_second),
    .record_take       (record_take),
    .record_candidate  (record_candidate),
    .bank_read         (bank_read),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_stream       (free_stream),
    .record_free_valid ({tracker_record_free, start_valid && !start_first}),
    .record_free_index ({tracker_record_index, start_record})
  );

  // verdict tracker
  logic [TRACKER_DEPTH-1:0] group_pass;
  logic [TRACKER_DEPTH-1:0] group_marked;
  logic                     contain_valid;
  logic [2:0]               contain_stream;
  logic [5:0]               contain_entry;
  logic                     lost_valid;
  logic [2:0]               lost_stream;
  logic                     verdict_error;
  logic [5:0]               lookup_entry;
  logic                     lookup_valid;
  logic [7:0]               lookup_record;
  logic                     log_hold;

  verdict_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .vd_valid          (vd_valid),
    .vd_stream         (vd_stream),
    .vd_pass           (vd_pass),
    .flit_stream       (flit_stream),
    .group_start       (group_start),
    .group_close       (group_close),
    .tlp_add           (tlp_add),
    .tlp_entry         (tlp_entry),
    .first_valid       (first_valid),
    .first_entry       (first_entry),
    .first_record      (first_record),
    .group_open        (group_open),
    .group_lost        (group_lost),
    .open_entry        (open_entry),
    .entry_available   (entry_available),
    .entry_candidate   (entry_candidate),
    .group_credit      (group_credit),
    .start_valid       (start_valid),
    .start_group       (start_group),
    .group_pass        (group_pass),
    .group_marked      (group_marked),
    .record_free_valid (tracker_record_free),
    .record_free_index (tracker_record_index),
    .insecure          (insecure),
    .free_hold         (log_hold),
    .contain_valid     (contain_valid),
    .contain_stream    (contain_stream),
    .contain_entry     (contain_entry),
    .lost_valid        (lost_valid),
    .lost_stream       (lost_stream),
    .verdict_error     (verdict_error),
    .lookup_entry      (lookup_entry),
    .lookup_valid      (lookup_valid),
    .lookup_record     (lookup_record),
    .cr_group          (cr_group)
  );

  // header and descriptor memories
  logic         header_read;
  logic [7:0]   header_read_record;
  logic [127:0] header_data;
  logic         header_full;
  logic         descriptor_read;
  logic [7:0]   descriptor_read_record;
  logic [29:0]  descriptor_data;
  logic         descriptor_full;

  record_memory #(
    .WIDTH (128)
  ) u_header (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_valid  (header_push),
    .push_record (header_push_record),
    .push_data   (header_push_data),
    .read_valid  (header_read),
    .read_record (header_read_record),
    .read_data   (header_data),
    .full        (header_full)
  );

  record_memory #(
    .WIDTH (30)
  ) u_descriptor (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .push_valid  (descriptor_push),
    .push_record (descriptor_push_record),
    .push_data   (descriptor_push_data),
    .read_valid  (descriptor_read),
    .read_record (descriptor_read_record),
    .read_data   (descriptor_data),
    .full        (descriptor_full)
  );

  // macro enables for the clock gates
  logic [1:0] read_bank;
  logic [3:0] read_grant;
  logic [3:0] payload_ce;
  logic [3:0] next_ce;

  bank_enables u_enables (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .read_bank        (read_bank),
    .read_grant       (read_grant),
    .write_valid      (write_valid),
    .write_first      (write_first),
    .write_second     (write_second),
    .link_parked      (link_valid),
    .link_parked_bank (link_slot[9:8]),
    .link_direct      (link_direct),
    .link_direct_bank (link_direct_bank),
    .payload_ce       (payload_ce),
    .next_ce          (next_ce),
    .bank_read        (bank_read),
    .bank_write       (bank_write),
    .link_enable      (link_enable)
  );

  // payload banks
  logic [7:0]        read_index;
  logic [3:0][255:0] bank_data;
  logic [3:0][9:0]   bank_next;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    payload_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .payload_ce   (payload_ce[b]),
      .next_ce      (next_ce[b]),
      .read_enable  (bank_read[b]),
      .read_index   (read_index),
      .read_data    (bank_data[b]),
      .next_slot    (bank_next[b]),
      .write_enable (bank_write[b]),
      .write_index  (bank_write_index[b]),
      .write_data   (write_data),
      .link_enable  (link_enable[b]),
      .link_index   (link_index[b]),
      .link_slot    (link_data[b])
    );
  end

  // release scheduler
  logic       log_request;
  logic [7:0] log_record;
  logic       log_accept;
  logic       log_capture;

  release_scheduler #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .eg_valid          (eg_valid),
    .eg_ready          (eg_ready),
    .eg_sop            (eg_sop),
    .eg_eop            (eg_eop),
    .eg_stream         (eg_stream),
    .eg_poison         (eg_poison),
    .eg_hdr            (eg_hdr),
    .eg_data           (eg_data),
    .eg_credit         (eg_credit),
    .append_valid      (append_valid),
    .append_stream     (append_stream),
    .append_record     (append_record),
    .tail_record       (tail_record),
    .tail_descriptor   (tail_descriptor),
    .tail_complete     (tail_complete),
    .tail_alive        (tail_alive),
    .link_valid        (link_valid),
    .link_slot         (link_slot),
    .link_next         (link_next),
    .group_pass        (group_pass),
    .group_marked      (group_marked),
    .start_valid       (start_valid),
    .start_group       (start_group),
    .start_record      (start_record),
    .start_first       (start_first),
    .bank_block        (bank_block),
    .bank_read         (bank_read),
    .read_bank         (read_bank),
    .read_grant        (read_grant),
    .read_index        (read_index),
    .bank_data         (bank_data),
    .bank_next         (bank_next),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_stream       (free_stream),
    .header_read       (header_read),
    .header_record     (header_read_record),
    .header_data       (header_data),
    .header_full       (header_full),
    .descriptor_read   (descriptor_read),
    .descriptor_record (descriptor_read_record),
    .descriptor_data   (descriptor_data),
    .descriptor_full   (descriptor_full),
    .log_hold          (log_hold),
    .log_request       (log_request),
    .log_record        (log_record),
    .log_accept        (log_accept),
    .log_capture       (log_capture)
  );

  // containment
  containment_unit u_containment (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .csr_in_reset   (csr_in_reset),
    .contain_valid  (contain_valid),
    .contain_stream (contain_stream),
    .contain_entry  (contain_entry),
    .lost_valid     (lost_valid),
    .lost_stream    (lost_stream),
    .verdict_error  (verdict_error),
    .lookup_entry   (lookup_entry),
    .lookup_valid   (lookup_valid),
    .lookup_record  (lookup_record),
    .credit_errors  (credit_errors),
    .length_error   (length_error),
    .sop_error      (sop_error),
    .log_hold       (log_hold),
    .log_request    (log_request),
    .log_record     (log_record),
    .log_accept     (log_accept),
    .log_capture    (log_capture),
    .header_data    (header_data),
    .rekey          (rekey),
    .log_free       (log_free),
    .err_clear      (err_clear),
    .insecure       (insecure),
    .lost           (lost),
    .log_valid      (log_valid),
    .log_stream     (log_stream),
    .log_hdr        (log_hdr),
    .err_credit     (err_credit),
    .err_length     (err_length),
    .err_sop        (err_sop),
    .err_verdict    (err_verdict),
    .core_event     (core_event)
  );

endmodule
