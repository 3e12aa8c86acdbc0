// Two-flop synchronizer for a single-bit level.
module sf_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // No reset here, so a level that is already high is not seen to rise when the receiving domain leaves reset
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out    <= first_stage;
  end

endmodule
