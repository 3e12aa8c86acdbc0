// Revision field of the identification register, set by a metal-only change.
module sf_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell, kept although one of them drives nothing, and its net is
  // joined to the one that VALUE names. A later revision moves that join in metal. The bench's cell models
  // hold no tie cells, so simulation takes the constants instead.
  for (genvar index = 0; index < 8; index++) begin : gen_bit
    logic high;
    logic low;

`ifdef SYNTHESIS
    (* keep *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* keep *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );
`else
    assign high = 1'b1;
    assign low  = 1'b0;
`endif

    assign revision[index] = VALUE[index] ? high : low;
  end

endmodule
