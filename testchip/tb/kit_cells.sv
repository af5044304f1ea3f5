// Behavioural models of the ASAP7 cells that the test chip instantiates by name.
// The kit's own models use UDP tables, which Verilator does not read.

module INVx1_ASAP7_75t_R (input logic A, output logic Y);
  assign Y = !A;
endmodule

module AND2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A & B;
endmodule

module OR2x2_ASAP7_75t_R (input logic A, input logic B, output logic Y);
  assign Y = A | B;
endmodule

module AO22x2_ASAP7_75t_R (input logic A1, input logic A2, input logic B1, input logic B2, output logic Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module DFFHQNx1_ASAP7_75t_R (input logic CLK, input logic D, output logic QN);
  always_ff @(posedge CLK)
    QN <= !D;
endmodule

module DFFLQNx1_ASAP7_75t_R (input logic CLK, input logic D, output logic QN);
  always_ff @(negedge CLK)
    QN <= !D;
endmodule

module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
