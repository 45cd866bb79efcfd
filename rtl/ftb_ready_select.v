// One bit chosen by a read port's ready between two candidates held in registers.
module ftb_ready_select (
  input  ready,
  input  waiting,
  input  when_ready,
  input  when_waiting,
  output selected
);

  // waiting is the complement of ready, brought in on its own net so that
  // the select is one AND-OR gate with no inverter behind the late input.
  assign selected = (ready & when_ready) | (waiting & when_waiting);

endmodule
