// Shared types and helpers of the wicklow_icb testbench
package icb_tb_pkg;

  localparam int STREAMS = 8;
  localparam int SLOTS = 1024;
  localparam int RECORDS = 256;
  localparam int MAX_SLOT_UNSPENT = 16;
  localparam int MAX_GROUP_UNSPENT = 1;
  localparam int TRACKER_DEPTH = 24;
  localparam int MAX_PACKET_CREDITS = 255;
  localparam int LOG_ENTRIES = 4;

  // Flits that the block may have freed ahead of the egress pins. The release
  // path holds fewer than this, so the credit checks at the pins stay sound.
  localparam int EGRESS_SLACK = 8;
  localparam int SKIP_MIN_IN_USE = 768;
  localparam int SKIP_WINDOW = 8;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_INSECURE = 12'h010;
  localparam logic [11:0] REG_REKEY = 12'h014;
  localparam logic [11:0] REG_LOG_STATUS = 12'h018;
  localparam logic [11:0] REG_LOG_FREE = 12'h01C;
  localparam logic [11:0] REG_ERR_CREDIT = 12'h020;
  localparam logic [11:0] REG_ERR_LENGTH = 12'h024;
  localparam logic [11:0] REG_ERR_SOP = 12'h028;
  localparam logic [11:0] REG_ERR_VERDICT = 12'h02C;
  localparam logic [11:0] REG_OCCUPANCY = 12'h030;
  localparam logic [11:0] REG_SLOT_LIMIT = 12'h040;
  localparam logic [11:0] REG_LOG_INFO = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4943_4201;

  // IRQ_STATUS bits
  localparam int IRQ_CONTAIN = 0;
  localparam int IRQ_PROTOCOL = 1;
  localparam int IRQ_VERDICT = 2;
  localparam int IRQ_LOG_FULL = 3;

  // Error counters, in register order
  localparam int ERR_CREDIT = 0;
  localparam int ERR_LENGTH = 1;
  localparam int ERR_SOP = 2;
  localparam int ERR_VERDICT = 3;

  typedef enum int {
    KIND_POSTED,
    KIND_NON_POSTED,
    KIND_COMPLETION
  } kind_e;

  // Header templates (DW0 bits 31:24, Fmt and Type)
  typedef enum logic [7:0] {
    TLP_MRD = 8'h00,
    TLP_MRD4 = 8'h20,
    TLP_IORD = 8'h02,
    TLP_CFGWR = 8'h44,
    TLP_MWR = 8'h40,
    TLP_MWR4 = 8'h60,
    TLP_MSG = 8'h30,
    TLP_MSGD = 8'h73,
    TLP_CPL = 8'h0A,
    TLP_CPLD = 8'h4A,
    TLP_CPLDLK = 8'h4B,
    TLP_FETCHADD = 8'h4C
  } tlp_type_e;

  // Index of the clk edge being processed, and whether csr_clk rises with it
  longint unsigned cycle;
  bit csr_edge;

  // Processes that wait on a clock drive the block this long after the edge,
  // because the simulator commits their non-blocking writes ahead of the flops.
  real drive_skew_ns = 0.25;
  int unsigned errors;
  int unsigned max_errors = 20;

  function automatic void fail(string msg);
    errors++;
    if (errors <= max_errors) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, msg);
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cycle, msg);
  endfunction

  function automatic kind_e kind_of(logic [127:0] hdr);
    logic [2:0] fmt;
    logic [4:0] kind_type;
    fmt = hdr[31:29];
    kind_type = hdr[28:24];
    if (kind_type == 5'b01010 || kind_type == 5'b01011) begin
      return KIND_COMPLETION;
    end
    if ((kind_type == 5'b00000 && fmt[1]) || kind_type[4:3] == 2'b10) begin
      return KIND_POSTED;
    end
    return KIND_NON_POSTED;
  endfunction

  // Unique header: the sequence number sits in DW2 and DW3, EP is left clear
  function automatic logic [127:0] make_header(tlp_type_e tlp_type, int stream, int serial, int flits);
    logic [127:0] hdr;
    hdr = {$urandom(), $urandom(), $urandom(), $urandom()};
    hdr[31:24] = tlp_type;
    hdr[14] = 1'b0;
    hdr[9:0] = 10'(flits * 8);
    hdr[95:64] = 32'(serial);
    hdr[127:120] = 8'(stream);
    hdr[119:96] = 24'(serial);
    return hdr;
  endfunction

  function automatic logic [255:0] random_flit();
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[word*32 +: 32] = $urandom();
    end
    return data;
  endfunction

  function automatic tlp_type_e random_type(int completion_pct);
    int pick;
    if (int'($urandom_range(99)) < completion_pct) begin
      return ($urandom_range(1) == 1) ? TLP_CPLD : TLP_CPL;
    end
    pick = $urandom_range(7);
    case (pick)
      0: return TLP_MRD;
      1: return TLP_MRD4;
      2: return TLP_CFGWR;
      3: return TLP_MWR4;
      4: return TLP_MSG;
      5: return TLP_MSGD;
      6: return TLP_FETCHADD;
      default: return TLP_MWR;
    endcase
  endfunction

  // One TLP as the engine sends it
  class engine_tlp;
    int stream;
    logic [127:0] hdr;
    int flits = 1;
    bit group_end;
    bit skip_sop;
    int credited = 99;
    bit skip_group_credit;
    int gap;
    longint unsigned start_at;
    bit verdict_pass = 1;
    int verdict_delay;
    bit done;
    longint unsigned first_cycle;
    longint unsigned last_cycle;
  endclass

  // Verdict waiting in the engine
  class engine_verdict;
    int stream;
    bit pass;
    longint unsigned due;
    engine_tlp last_tlp;
  endclass

  typedef class ref_group;

  // One TLP as the scoreboard sees it
  class ref_tlp;
    int id;
    int stream;
    logic [127:0] hdr;
    kind_e kind;
    logic [255:0] data[$];
    bit complete;
    bit damaged;
    longint unsigned first_cycle;
    longint unsigned eop_cycle;
    bit counted_gone;
    bit eligible;
    bit out;
    longint unsigned out_cycle;
    ref_group group;
  endclass

  // One MAC group as the scoreboard sees it
  class ref_group;
    int id;
    int stream;
    bit closed;
    bit has_verdict;
    bit pass;
    bit marked;
    bit lost;
    longint unsigned open_cycle;
    longint unsigned close_cycle;
    longint unsigned verdict_cycle;
    logic [127:0] first_hdr;
    ref_tlp tlps[$];
  endclass

endpackage
