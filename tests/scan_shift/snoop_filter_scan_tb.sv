`timescale 1ns/1ps

module snoop_filter_scan_tb;

  logic       clk = 1'b0;
  logic       scan_en;
  logic [5:0] scan_in;
  wire  [5:0] scan_out;

  initial forever #5 clk = ~clk;

  // Both clocks shift together: no chain mixes them.
  snoop_filter dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .req0_valid     (1'b0),
    .req0_ready     (),
    .req0_flit      (64'd0),
    .req1_valid     (1'b0),
    .req1_ready     (),
    .req1_flit      (64'd0),
    .req2_valid     (1'b0),
    .req2_ready     (),
    .req2_flit      (64'd0),
    .req3_valid     (1'b0),
    .req3_ready     (),
    .req3_flit      (64'd0),
    .rsp0_valid     (),
    .rsp0_ready     (1'b0),
    .rsp0_flit      (),
    .rsp1_valid     (),
    .rsp1_ready     (1'b0),
    .rsp1_flit      (),
    .rsp2_valid     (),
    .rsp2_ready     (1'b0),
    .rsp2_flit      (),
    .rsp3_valid     (),
    .rsp3_ready     (1'b0),
    .rsp3_flit      (),
    .binv_valid     (),
    .binv_ready     (1'b0),
    .binv_flit      (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ring_clk       (clk),
    .ring_rst_n     (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );

  scan_flush #(
    .CHAINS (6)
  ) u_flush (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
