// Chip enables of the payload and next-pointer macros, for their clock gates.
// They equal bank_read | bank_write and bank_read | link_enable, but the read
// bank comes from the next-pointer macro late in the cycle, so every enable is
// worked out for each of the four banks that the read can take and the read
// bank only selects among them at the end.
module bank_enables (
  input  logic            clk,
  input  logic            rst_n,

  // release read: bank of the read slot and the banks a read may take
  input  logic [1:0]      read_bank,
  input  logic [3:0]      read_grant,

  // payload write, steered off the read bank
  input  logic            write_valid,
  input  logic [3:0]      write_first,
  input  logic [3:0]      write_second,

  // next-pointer links, the parked one and a new one
  input  logic            link_parked,
  input  logic [1:0]      link_parked_bank,
  input  logic            link_direct,
  input  logic [1:0]      link_direct_bank,

  output logic [3:0]      payload_ce,
  output logic [3:0]      next_ce,

  // the enables that the units compute, for the checks below
  input  logic [3:0]      bank_read,
  input  logic [3:0]      bank_write,
  input  logic [3:0]      link_enable
);

  logic [3:0][3:0] payload_if_read;
  logic [3:0][3:0] next_if_read;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [3:0] reads;
      logic [3:0] writes;
      logic [3:0] links;
      logic       drain;
      logic       blocked;

      reads = read_grant[r] ? 4'(1 << r) : 4'd0;
      writes = !write_valid ? 4'd0 : (|(reads & write_first)) ? write_second : write_first;
      drain = link_parked && !reads[link_parked_bank];
      blocked = reads[link_direct_bank];
      for (int b = 0; b < 4; b++) begin
        links[b] = (drain && (link_parked_bank == 2'(b))) ||
                   (!(drain && (link_parked_bank == 2'(b))) && link_direct && !blocked && (link_direct_bank == 2'(b)));
      end
      payload_if_read[r] = reads | writes;
      next_if_read[r] = reads | links;
    end
  end

  assign payload_ce = payload_if_read[read_bank];
  assign next_ce = next_if_read[read_bank];

  same_payload_ce: assert property (@(posedge clk) disable iff (!rst_n) payload_ce == (bank_read | bank_write));
  same_next_ce: assert property (@(posedge clk) disable iff (!rst_n) next_ce == (bank_read | link_enable));

endmodule
