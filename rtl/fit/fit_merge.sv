// Shift stage that ORs two sources and shifts in a fill bit, in one LUT4
// (the LUT4 blackbox is declared with fit_mux)
module fit_merge (
  input  logic first,
  input  logic second,
  input  logic select,
  input  logic fill,
  output logic out
);
`ifdef SYNTHESIS
  LUT4 #(.INIT(16'hFE0E)) lut (.A(first), .B(second), .C(select), .D(fill), .Z(out));
`else
  assign out = select ? fill : first | second;
`endif
endmodule
