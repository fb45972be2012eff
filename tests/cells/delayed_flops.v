`timescale 1ns/1ps

// The kit's flip-flops with a clock-to-output delay. With zero-delay cells a register behind a
// deeper branch of the clock tree takes its neighbour's new value, so every flip-flop of a
// netlist is mapped here before it is simulated.

module DFFHQNx1_delayed (output QN, input D, input CLK);
  wire qn;
  DFFHQNx1_ASAP7_75t_R flop (.QN(qn), .D(D), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module DFFHQNx2_delayed (output QN, input D, input CLK);
  wire qn;
  DFFHQNx2_ASAP7_75t_R flop (.QN(qn), .D(D), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module DFFHQNx3_delayed (output QN, input D, input CLK);
  wire qn;
  DFFHQNx3_ASAP7_75t_R flop (.QN(qn), .D(D), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx1_ASAP7_75t_R flop (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx2_ASAP7_75t_R flop (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx3_ASAP7_75t_R flop (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
  wire qn;
  SDFHx4_ASAP7_75t_R flop (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = qn;
endmodule
