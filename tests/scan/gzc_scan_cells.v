// Scan flops with a clock-to-output delay

`timescale 1ns/1ps

// Icarus runs the kit's zero-delay models in one time step, so a flop that
// sits behind more clock buffers than its chain neighbour takes the
// neighbour's new Q on the same edge and a bit is lost. These wrappers give
// every scan flop 0.1 ns from clock to Q, and scan_shift.py puts them in
// place of the kit's cells in its copy of the netlist.

module gzc_scan_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;
  sg13g2_sdfrbpq_1 flop (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module gzc_scan_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;
  sg13g2_sdfrbpq_2 flop (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module gzc_scan_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;
  sg13g2_sdfrbp_1 flop (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gzc_scan_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;
  sg13g2_sdfrbp_2 flop (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module gzc_scan_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;
  wire   q_cell, q_n_cell;
  sg13g2_sdfbbp_1 flop (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule
