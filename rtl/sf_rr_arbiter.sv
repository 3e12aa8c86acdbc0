// Round-robin arbiter with a registered priority mask.
module sf_rr_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,     // the grant is used this cycle
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask_q;             // requesters after the last one granted
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;

  assign masked_request = request & mask_q;

  // LOWEST REQUESTER
  always_comb begin
    logic masked_below;
    logic plain_below;
    masked_below = 1'b0;
    plain_below  = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_grant[i] = masked_request[i] & ~masked_below;
      plain_grant[i]  = request[i] & ~plain_below;
      masked_below    = masked_below | masked_request[i];
      plain_below     = plain_below | request[i];
    end
  end

  assign grant        = (|masked_request) ? masked_grant : plain_grant;

  // PRIORITY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= '0;
    end else if (advance && |request) begin
      mask_q <= ~(grant | (grant - 1'b1));
    end
  end

`ifndef SYNTHESIS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  grant_onehot: assert property (@(posedge clk) rst_n !== 1'b1 || $onehot0(grant));
  grant_requested: assert property (@(posedge clk) rst_n !== 1'b1 || (grant & ~request) == '0);
  grant_when_requested: assert property (@(posedge clk) rst_n !== 1'b1 || (|request) == (|grant));
`endif

endmodule
