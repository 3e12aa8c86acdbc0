// Revision field of the identification register, set by a metal-only change.
module sf_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : gen_bit
    sf_revision_bit #(
      .VALUE (VALUE[index])
    ) u_bit (
      .value (revision[index])
    );
  end

endmodule
