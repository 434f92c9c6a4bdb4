// SCAN FLOPS
// The flops update through nonblocking assignments, so the clock has passed every zero-delay clock gate
// and buffer before any QN changes. The kit's UDP flops change QN in the same region as the clock tree
// and could race behind a deep clock branch. The consensus term (D & SI) keeps an unknown D from making
// the next state unknown while SI and D agree, as in the kit's model.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~((SE & SI) | (~SE & D) | (D & SI));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~((SE & SI) | (~SE & D) | (D & SI));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~((SE & SI) | (~SE & D) | (D & SI));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~((SE & SI) | (~SE & D) | (D & SI));
endmodule

// CLOCK GATE
// The enable latch is open while CLK is low.

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
