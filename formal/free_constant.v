// Free constant of a formal trace

module free_constant (
  output wire [7:0] value
);

  assign value = $anyconst;

endmodule
