// First step of a formal trace

module initial_step (
  output wire value
);

  assign value = $initstate;

endmodule
