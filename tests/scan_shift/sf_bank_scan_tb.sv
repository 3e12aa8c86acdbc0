`timescale 1ns/1ps

module sf_bank_scan_tb;

  logic       clk = 1'b0;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  initial forever #5 clk = ~clk;

  sf_bank dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .req_valid   (1'b0),
    .req_data    ('0),
    .req_credit  (),
    .rsp_valid   (),
    .rsp_data    (),
    .rsp_credit  (1'b0),
    .binv_valid  (),
    .binv_data   (),
    .binv_credit (1'b0),
    .clear_done  (),
    .events      (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(
    .CHAINS (4)
  ) u_flush (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
