// One bit of the revision field, kept by synthesis as a tie cell of its own.
module sf_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // Synthesis keeps this module with its port, so the bit leaves through its own tie cell and the reader's
  // logic does not fold the value in. The layout puts a tie cell of the other value beside it.
  assign value = VALUE;

endmodule
