module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);
  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA || SE;

  assign GCLK = CLK && enable_latched;
endmodule

module AO22x2_ASAP7_75t_L (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule

module INVx2_ASAP7_75t_L (
  output logic Y,
  input  logic A
);
  assign Y = !A;
endmodule
