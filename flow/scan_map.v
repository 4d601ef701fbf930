// Scan twins of the library's flip-flops, shift input parked on the flop's own output.
module sg13g2_dfrbpq_1 (input D, input CLK, input RESET_B, output Q);
  wire state;
  assign Q = state;
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.D(D), .SCD(state), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(state));
endmodule

module sg13g2_dfrbpq_2 (input D, input CLK, input RESET_B, output Q);
  wire state;
  assign Q = state;
  sg13g2_sdfrbpq_2 _TECHMAP_REPLACE_ (.D(D), .SCD(state), .SCE(1'b0), .CLK(CLK), .RESET_B(RESET_B), .Q(state));
endmodule
