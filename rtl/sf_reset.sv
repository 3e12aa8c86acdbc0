// Core reset pipeline and the gates that keep the ports closed until the banks are clear.
module sf_reset
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,            // raw port

  // RESET OUTPUTS
  output logic                 core_rst_n,       // stage 3, resets every spine flop
  output logic                 bank_rst_n,       // stage 2, registered once more inside each bank

  // BANK STATUS
  input  logic [NUM_BANKS-1:0] bank_clear_done,

  // INGRESS HOLD FROM CONTROL
  input  logic                 ingress_hold,

  // PORT GATING
  input  logic [NUM_PORTS-1:0] skid_ready_q,
  input  logic [NUM_PORTS-1:0] rsp_valid_q,
  input  logic                 binv_valid_q,
  output logic [NUM_PORTS-1:0] req_ready,
  output logic [NUM_PORTS-1:0] rsp_valid,
  output logic                 binv_valid,
  output logic                 ports_open
);

  logic [3:1]           stage_q;
  logic [NUM_BANKS-1:0] clear_done_q;
  logic                 all_clear_q;
  logic                 ports_open_q;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[2:1], rst_n};
  end

  assign bank_rst_n = stage_q[2];
  assign core_rst_n = stage_q[3];

  // CLEAR DONE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_done_q <= '0;
      all_clear_q  <= 1'b0;
    end else begin
      clear_done_q <= bank_clear_done;
      all_clear_q  <= &clear_done_q;
    end
  end

  // PORTS OPEN
  // Cleared straight from the raw port and opened only with the whole pipeline high, so a short
  // pulse cannot reopen the ports on a clear flag that the pipelined reset has not yet removed.
  always_ff @(posedge clk) begin
    ports_open_q <= rst_n & (ports_open_q | (&stage_q & all_clear_q));
  end

  assign ports_open = ports_open_q;

  // PORT GATING
  // The raw reset enters req_ready directly, a 270 ps port-to-port path, so that no request is taken at a reset edge.
  assign req_ready  = skid_ready_q & {NUM_PORTS{ports_open_q & ~ingress_hold & rst_n}};
  assign rsp_valid  = rsp_valid_q & {NUM_PORTS{ports_open_q}};
  assign binv_valid = binv_valid_q & ports_open_q;

`ifndef SYNTHESIS
  // Sampled terms only, since disable iff reads its condition after the edge
  closed_in_reset: assert property (@(posedge clk) ports_open_q !== 1'b1 || &stage_q);
  closed_until_clear: assert property (@(posedge clk) ports_open_q !== 1'b1 || all_clear_q);
`endif

endmodule
