// AXI4-Lite master on csr_clk, one write and one read at a time
module icb_axil_master
  import icb_tb_pkg::*;
(
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  output logic        axil_awvalid,
  input  logic        axil_awready,
  output logic [11:0] axil_awaddr,
  output logic        axil_wvalid,
  input  logic        axil_wready,
  output logic [31:0] axil_wdata,
  output logic [3:0]  axil_wstrb,
  input  logic        axil_bvalid,
  output logic        axil_bready,
  input  logic [1:0]  axil_bresp,
  output logic        axil_arvalid,
  input  logic        axil_arready,
  output logic [11:0] axil_araddr,
  input  logic        axil_rvalid,
  output logic        axil_rready,
  input  logic [31:0] axil_rdata,
  input  logic [1:0]  axil_rresp
);

  localparam int TIMEOUT = 2000;

  longint unsigned write_taken_cycle;
  longint unsigned read_taken_cycle;
  bit write_taken;
  bit write_busy;
  bit read_busy;

  // Withdraw a write that is not yet taken once csr_rst_n is sampled low, as a
  // master held in the same reset would. By default the request waits.
  bit withdraw_in_reset;

  // Requests from the tests, served one at a time per direction
  bit write_request;
  logic [11:0] write_request_addr;
  logic [31:0] write_request_data;
  logic [3:0] write_request_strobe;
  bit write_request_done;
  bit read_request;
  logic [11:0] read_request_addr;
  logic [31:0] read_request_data;
  bit read_request_done;

  initial begin
    forever begin
      wait (write_request);
      write(write_request_addr, write_request_data, write_request_strobe, write_request_done);
      write_request = 0;
    end
  end

  initial begin
    forever begin
      wait (read_request);
      read(read_request_addr, read_request_data, read_request_done);
      read_request = 0;
    end
  end

  initial begin
    axil_awvalid = 1'b0;
    axil_awaddr = 12'h000;
    axil_wvalid = 1'b0;
    axil_wdata = 32'h0;
    axil_wstrb = 4'h0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 12'h000;
    axil_rready = 1'b0;
  end

  // Returns 0 when a CSR reset abandoned the transfer after it was taken
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output bit done);
    bit address_taken;
    bit data_taken;
    int waited;
    done = 0;
    write_taken = 0;
    if (write_busy) fail("AXI master: overlapping writes");
    write_busy = 1;
    @(posedge csr_clk);
    #(drive_skew_ns);
    axil_awvalid = 1'b1;
    axil_awaddr = addr;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strb;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge csr_clk);
      if (axil_awvalid && axil_awready) address_taken = 1;
      if (axil_wvalid && axil_wready) data_taken = 1;
      if (withdraw_in_reset && !csr_rst_n && !(address_taken && data_taken)) begin
        #(drive_skew_ns);
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        write_busy = 0;
        return;
      end
      #(drive_skew_ns);
      if (address_taken) axil_awvalid = 1'b0;
      if (data_taken) axil_wvalid = 1'b0;
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI write to 0x%03h not taken", addr));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        write_busy = 0;
        return;
      end
    end
    write_taken_cycle = cycle;
    write_taken = 1;
    axil_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (axil_bvalid && axil_bready) break;
      #(drive_skew_ns);
      if (!csr_rst_n) begin
        axil_bready = 1'b0;
        write_busy = 0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI write to 0x%03h got no response", addr));
        axil_bready = 1'b0;
        write_busy = 0;
        return;
      end
    end
    if (axil_bresp != 2'b00) fail($sformatf("AXI write to 0x%03h answered %0d", addr, axil_bresp));
    #(drive_skew_ns);
    axil_bready = 1'b0;
    write_busy = 0;
    done = 1;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit done);
    int waited;
    done = 0;
    data = 32'h0;
    if (read_busy) fail("AXI master: overlapping reads");
    read_busy = 1;
    @(posedge csr_clk);
    #(drive_skew_ns);
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (axil_arvalid && axil_arready) break;
      #(drive_skew_ns);
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI read of 0x%03h not taken", addr));
        axil_arvalid = 1'b0;
        read_busy = 0;
        return;
      end
    end
    read_taken_cycle = cycle;
    #(drive_skew_ns);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge csr_clk);
      if (axil_rvalid && axil_rready) break;
      #(drive_skew_ns);
      if (!csr_rst_n) begin
        axil_rready = 1'b0;
        read_busy = 0;
        return;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("AXI read of 0x%03h got no response", addr));
        axil_rready = 1'b0;
        read_busy = 0;
        return;
      end
    end
    if (axil_rresp != 2'b00) fail($sformatf("AXI read of 0x%03h answered %0d", addr, axil_rresp));
    data = axil_rdata;
    #(drive_skew_ns);
    axil_rready = 1'b0;
    read_busy = 0;
    done = 1;
  endtask

endmodule
