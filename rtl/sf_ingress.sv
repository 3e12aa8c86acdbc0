// Two-entry skid buffer behind one request port.
module sf_ingress
  import sf_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,            // core reset, stage 3
  input  logic      scan_en,

  // REQUEST PORT
  input  logic      in_valid,
  input  logic      in_ready,         // ready as the port drives it
  input  req_flit_t in_flit,
  output logic      skid_ready_q,     // the skid entry is empty

  // HEAD TO THE CROSSBAR
  output logic      head_valid,
  output req_flit_t head_flit,
  input  logic      head_pop
);

  logic      head_valid_q;
  req_flit_t head_q;
  req_flit_t skid_q;
  logic      push;
  logic      head_free;
  logic      load_head;
  logic      load_skid;
  logic      head_clk;
  logic      skid_clk;

  assign push      = in_valid & in_ready;
  assign head_free = ~head_valid_q | head_pop;
  assign load_head = head_free & (~skid_ready_q | push);
  assign load_skid = push & ~head_free;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_ready_q <= 1'b1;
    end else begin
      head_valid_q <= ~skid_ready_q | push | ~head_free;
      skid_ready_q <= (skid_ready_q | head_pop) & ~load_skid;
    end
  end

  // HEAD ENTRY
  sf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else if (!skid_ready_q) begin
      head_q <= skid_q;
    end else begin
      head_q <= in_flit;
    end
  end

  // SKID ENTRY
  sf_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_q <= '0;
    end else begin
      skid_q <= in_flit;
    end
  end

  assign head_valid = head_valid_q;
  assign head_flit  = head_q;

`ifndef SYNTHESIS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  push_has_room: assert property (@(posedge clk) rst_n !== 1'b1 || !(push && !skid_ready_q));
  pop_has_head: assert property (@(posedge clk) rst_n !== 1'b1 || !(head_pop && !head_valid_q));
  skid_behind_head: assert property (@(posedge clk) rst_n !== 1'b1 || skid_ready_q || head_valid_q);
`endif

endmodule
