// Kit cells that Liberty leaves without a function, for the shift simulation

// The enable is latched while CLK is low, as in the kit's cell.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(*)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// the larger gate that the tree stage places beside its flops
module ICGx3_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(*)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// the SRAM clock gates
module ICGx5_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(*)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

// physical only
module TAPCELL_ASAP7_75t_L ();
endmodule

module TAPCELL_ASAP7_75t_SL ();
endmodule

module FILLER_ASAP7_75t_L ();
endmodule

module FILLER_ASAP7_75t_SL ();
endmodule

module FILLERxp5_ASAP7_75t_L ();
endmodule

module FILLERxp5_ASAP7_75t_SL ();
endmodule

module DECAPx1_ASAP7_75t_L ();
endmodule

module DECAPx2_ASAP7_75t_L ();
endmodule

module DECAPx4_ASAP7_75t_L ();
endmodule

module DECAPx6_ASAP7_75t_L ();
endmodule

module DECAPx10_ASAP7_75t_L ();
endmodule
