// Two-input slice multiplexer, placed by hand where the mapper does poorly.
module kd_ghash_pfumx (
  input  a,                                              // chosen when s is high
  input  b,
  input  s,
  output z
);

`ifdef SYNTHESIS
  PFUMX mux (.ALUT(a), .BLUT(b), .C0(s), .Z(z));
`else
  assign z = s ? a : b;
`endif

endmodule
