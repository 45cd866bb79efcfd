// One bit chosen by a read port's ready between two candidates held in registers.
module ftb_ready_select (
  input  ready,
  input  when_ready,
  input  when_waiting,
  output selected
);

  assign selected = ready ? when_ready : when_waiting;

endmodule
