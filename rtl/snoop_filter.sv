// Snoop filter of one home node: four ports, a spine crossbar and eight banks.
module snoop_filter
  import sf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST PORTS
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [63:0] req0_flit,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [63:0] req1_flit,
  input  logic        req2_valid,
  output logic        req2_ready,
  input  logic [63:0] req2_flit,
  input  logic        req3_valid,
  output logic        req3_ready,
  input  logic [63:0] req3_flit,

  // RESPONSE PORTS
  output logic        rsp0_valid,
  input  logic        rsp0_ready,
  output logic [31:0] rsp0_flit,
  output logic        rsp1_valid,
  input  logic        rsp1_ready,
  output logic [31:0] rsp1_flit,
  output logic        rsp2_valid,
  input  logic        rsp2_ready,
  output logic [31:0] rsp2_flit,
  output logic        rsp3_valid,
  input  logic        rsp3_ready,
  output logic [31:0] rsp3_flit,

  // BACK-INVALIDATION PORT
  output logic        binv_valid,
  input  logic        binv_ready,
  output logic [63:0] binv_flit,

  // SCAN
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,

  // RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  logic                                      core_rst_n;
  logic                                      bank_rst_n;
  logic                                      ports_open;

  // PORT ARRAYS
  logic       [NUM_PORTS-1:0]                req_valid;
  logic       [NUM_PORTS-1:0]                req_ready;
  req_flit_t  [NUM_PORTS-1:0]                req_flit;
  logic       [NUM_PORTS-1:0]                rsp_valid;
  logic       [NUM_PORTS-1:0]                rsp_ready;
  rsp_flit_t  [NUM_PORTS-1:0]                rsp_flit;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_flit  = {req3_flit, req2_flit, req1_flit, req0_flit};
  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};

  assign req0_ready = req_ready[0];
  assign req1_ready = req_ready[1];
  assign req2_ready = req_ready[2];
  assign req3_ready = req_ready[3];

  assign rsp0_valid = rsp_valid[0];
  assign rsp1_valid = rsp_valid[1];
  assign rsp2_valid = rsp_valid[2];
  assign rsp3_valid = rsp_valid[3];

  assign rsp0_flit = rsp_flit[0];
  assign rsp1_flit = rsp_flit[1];
  assign rsp2_flit = rsp_flit[2];
  assign rsp3_flit = rsp_flit[3];

  // SPINE SIGNALS
  logic       [NUM_PORTS-1:0]                skid_ready_q;
  logic       [NUM_PORTS-1:0]                head_valid;
  req_flit_t  [NUM_PORTS-1:0]                head_flit;
  logic       [NUM_PORTS-1:0]                head_pop;
  logic       [NUM_PORTS-1:0]                rsp_valid_q;
  logic       [NUM_PORTS-1:0]                rsp_accept;
  logic                                      binv_valid_q;
  logic                                      binv_accept;
  binv_flit_t                                binv_data;
  logic       [NUM_BANKS-1:0][$clog2(FOOT_RSP_DEPTH+1)-1:0] bank_rsp_held;
  logic       [NUM_BANKS-1:0]                bank_rsp_pop;
  logic       [NUM_BANKS-1:0]                bank_rsp_older;
  logic       [NUM_BANKS-1:0]                binv_behind;
  logic       [NUM_BANKS-1:0]                buffer_full;
  logic                                      counters_enabled;
  logic                                      ingress_hold;
  logic                                      counters_clear;

  // BANK BOUNDARY
  logic       [NUM_BANKS-1:0]                bank_req_valid;
  bank_req_t  [NUM_BANKS-1:0]                bank_req_data;
  logic       [NUM_BANKS-1:0]                bank_req_credit;
  logic       [NUM_BANKS-1:0]                bank_rsp_valid;
  bank_rsp_t  [NUM_BANKS-1:0]                bank_rsp_data;
  logic       [NUM_BANKS-1:0]                bank_rsp_credit;
  logic       [NUM_BANKS-1:0]                bank_binv_valid;
  bank_binv_t [NUM_BANKS-1:0]                bank_binv_data;
  logic       [NUM_BANKS-1:0]                bank_binv_credit;
  logic       [NUM_BANKS-1:0]                bank_clear_done;
  logic       [NUM_BANKS-1:0][BANK_EVENTS-1:0] bank_events;
  logic       [NUM_BANKS:0][SCAN_CHAINS_BANK-1:0] bank_scan;

  // RESET AND PORT GATING
  sf_reset u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .core_rst_n      (core_rst_n),
    .bank_rst_n      (bank_rst_n),
    .bank_clear_done (bank_clear_done),
    .ingress_hold    (ingress_hold),
    .skid_ready_q    (skid_ready_q),
    .rsp_valid_q     (rsp_valid_q),
    .binv_valid_q    (binv_valid_q),
    .req_ready       (req_ready),
    .rsp_valid       (rsp_valid),
    .binv_valid      (binv_valid),
    .ports_open      (ports_open)
  );

  // INGRESS
  for (genvar p = 0; p < NUM_PORTS; p++) begin : gen_port
    sf_ingress u_ingress (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .in_valid     (req_valid[p]),
      .in_ready     (req_ready[p]),
      .in_flit      (req_flit[p]),
      .skid_ready_q (skid_ready_q[p]),
      .head_valid   (head_valid[p]),
      .head_flit    (head_flit[p]),
      .head_pop     (head_pop[p])
    );
  end

  // REQUEST CROSSBAR
  sf_req_xbar u_req_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_flit       (head_flit),
    .head_pop        (head_pop),
    .bank_req_valid  (bank_req_valid),
    .bank_req_data   (bank_req_data),
    .bank_req_credit (bank_req_credit)
  );

  // BANKS
  // Bank k serves line-address bits [2:0] = k. The bank scan chains run through the banks in series.
  assign bank_scan[0] = scan_in[SCAN_CHAINS_BANK-1:0];

  sf_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .req_valid   (bank_req_valid[0]),
    .req_data    (bank_req_data[0]),
    .req_credit  (bank_req_credit[0]),
    .rsp_valid   (bank_rsp_valid[0]),
    .rsp_data    (bank_rsp_data[0]),
    .rsp_credit  (bank_rsp_credit[0]),
    .binv_valid  (bank_binv_valid[0]),
    .binv_data   (bank_binv_data[0]),
    .binv_credit (bank_binv_credit[0]),
    .clear_done  (bank_clear_done[0]),
    .events      (bank_events[0]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan[0]),
    .scan_out    (bank_scan[1])
  );

  sf_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .req_valid   (bank_req_valid[1]),
    .req_data    (bank_req_data[1]),
    .req_credit  (bank_req_credit[1]),
    .rsp_valid   (bank_rsp_valid[1]),
    .rsp_data    (bank_rsp_data[1]),
    .rsp_credit  (bank_rsp_credit[1]),
    .binv_valid  (bank_binv_valid[1]),
    .binv_data   (bank_binv_data[1]),
    .binv_credit (bank_binv_credit[1]),
    .clear_done  (bank_clear_done[1]),
    .events      (bank_events[1]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan[1]),
    .scan_out    (bank_scan[2])
  );

  sf_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .req_valid   (bank_req_valid[2]),
    .req_data    (bank_req_data[2]),
    .req_credit  (bank_req_credit[2]),
    .rsp_valid   (bank_rsp_valid[2]),
    .rsp_data    (bank_rsp_data[2]),
    .rsp_credit  (bank_rsp_credit[2]),
    .binv_valid  (bank_binv_valid[2]),
    .binv_data   (bank_binv_data[2]),
    .binv_credit (bank_binv_credit[2]),
    .clear_done  (bank_clear_done[2]),
    .events      (bank_events[2]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan[2]),
    .scan_out    (bank_scan[3])
  );

  sf_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .req_valid   (bank_req_valid[3]),
    .req_data    (bank_req_data[3]),
    .req_credit  (bank_req_credit[3]),
    .rsp_valid   (bank_rsp_valid[3]),
    .rsp_data    (bank_rsp_data[3]),
    .rsp_credit  (bank_rsp_credit[3]),
    .binv_valid  (bank_binv_valid[3]),
    .binv_data   (bank_binv_data[3]),
    .binv_credit (bank_binv_credit[3]),
    .clear_done  (bank_clear_done[3]),
    .events      (bank_events[3]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan[3]),
    .scan_out    (bank_scan[4])
  );

  sf_bank u_bank4 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .req_valid   (bank_req_valid[4]),
    .req_data    (bank_req_data[4]),
    .req_credit  (bank_req_credit[4]),
    .rsp_valid   (bank_rsp_valid[4]),
    .rsp_data    (bank_rsp_data[4]),
    .rsp_credit  (bank_rsp_credit[4]),
    .binv_valid  (bank_binv_valid[4]),
    .binv_data   (bank_binv_data[4]),
    .binv_credit (bank_binv_credit[4]),
    .clear_done  (bank_clear_done[4]),
    .events      (bank_events[4]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan[4]),
    .scan_out    (bank_scan[5])
  );

  sf_bank u_bank5 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .req_valid   (bank_req_valid[5]),
    .req_data    (bank_req_data[5]),
    .req_credit  (bank_req_credit[5]),
    .rsp_valid   (bank_rsp_valid[5]),
    .rsp_data    (bank_rsp_data[5]),
    .rsp_credit  (bank_rsp_credit[5]),
    .binv_valid  (bank_binv_valid[5]),
    .binv_data   (bank_binv_data[5]),
    .binv_credit (bank_binv_credit[5]),
    .clear_done  (bank_clear_done[5]),
    .events      (bank_events[5]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan[5]),
    .scan_out    (bank_scan[6])
  );

  sf_bank u_bank6 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .req_valid   (bank_req_valid[6]),
    .req_data    (bank_req_data[6]),
    .req_credit  (bank_req_credit[6]),
    .rsp_valid   (bank_rsp_valid[6]),
    .rsp_data    (bank_rsp_data[6]),
    .rsp_credit  (bank_rsp_credit[6]),
    .binv_valid  (bank_binv_valid[6]),
    .binv_data   (bank_binv_data[6]),
    .binv_credit (bank_binv_credit[6]),
    .clear_done  (bank_clear_done[6]),
    .events      (bank_events[6]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan[6]),
    .scan_out    (bank_scan[7])
  );

  sf_bank u_bank7 (
    .clk         (clk),
    .rst_n       (bank_rst_n),
    .req_valid   (bank_req_valid[7]),
    .req_data    (bank_req_data[7]),
    .req_credit  (bank_req_credit[7]),
    .rsp_valid   (bank_rsp_valid[7]),
    .rsp_data    (bank_rsp_data[7]),
    .rsp_credit  (bank_rsp_credit[7]),
    .binv_valid  (bank_binv_valid[7]),
    .binv_data   (bank_binv_data[7]),
    .binv_credit (bank_binv_credit[7]),
    .clear_done  (bank_clear_done[7]),
    .events      (bank_events[7]),
    .scan_en     (scan_en),
    .scan_in     (bank_scan[7]),
    .scan_out    (bank_scan[8])
  );

  // RESPONSE CROSSBAR
  assign rsp_accept = rsp_valid & rsp_ready;

  sf_rsp_xbar u_rsp_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bank_rsp_valid   (bank_rsp_valid),
    .bank_rsp_data    (bank_rsp_data),
    .bank_rsp_credit  (bank_rsp_credit),
    .rsp_valid_q      (rsp_valid_q),
    .rsp_flit         (rsp_flit),
    .rsp_accept       (rsp_accept),
    .bank_rsp_held    (bank_rsp_held),
    .bank_rsp_pop     (bank_rsp_pop),
    .bank_rsp_older   (bank_rsp_older),
    .bank_binv_arrive (bank_binv_valid),
    .binv_behind      (binv_behind),
    .buffer_full      (buffer_full)
  );

  // BACK-INVALIDATIONS
  assign binv_accept = binv_valid & binv_ready;

  sf_binv_arb u_binv_arb (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .bank_binv_valid  (bank_binv_valid),
    .bank_binv_data   (bank_binv_data),
    .bank_binv_credit (bank_binv_credit),
    .bank_rsp_held    (bank_rsp_held),
    .bank_rsp_pop     (bank_rsp_pop),
    .bank_rsp_older   (bank_rsp_older),
    .binv_behind      (binv_behind),
    .binv_valid_q     (binv_valid_q),
    .binv_flit        (binv_data),
    .binv_accept      (binv_accept)
  );

  assign binv_flit = binv_data;

  // REGISTER RING
  // ring_in runs to node 0 at the foot, then up the spine through nodes 1 to 4 to ring_out.
  logic [5:0]      ring_valid;
  logic [5:0][7:0] ring_data;

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0]  = ring_in_data;

  logic        foot_access;
  logic        foot_access_write;
  logic [7:0]  foot_access_address;
  logic [31:0] foot_access_write_data;
  logic [31:0] foot_read_data;
  logic        foot_address_valid;

  sf_ring_node #(
    .NODE (3'd0)
  ) u_node0 (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .in_valid          (ring_valid[0]),
    .in_data           (ring_data[0]),
    .out_valid         (ring_valid[1]),
    .out_data          (ring_data[1]),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access            (foot_access),
    .access_write      (foot_access_write),
    .access_address    (foot_access_address),
    .access_write_data (foot_access_write_data),
    .read_data         (foot_read_data),
    .address_valid     (foot_address_valid)
  );

  sf_cfg_regs u_cfg_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access            (foot_access),
    .access_write      (foot_access_write),
    .access_address    (foot_access_address),
    .access_write_data (foot_access_write_data),
    .read_data         (foot_read_data),
    .address_valid     (foot_address_valid),
    .buffer_full       (buffer_full),
    .request_accepted  (req_valid & req_ready),
    .binv_sent         (binv_accept),
    .counters_enabled  (counters_enabled),
    .counters_clear    (counters_clear),
    .ingress_hold      (ingress_hold)
  );

  // Node n serves banks 2n-2 and 2n-1
  for (genvar n = 1; n <= NUM_BANKS / 2; n++) begin : gen_pair
    logic        access;
    logic [7:0]  access_address;
    logic [31:0] read_data;
    logic        address_valid;

    sf_ring_node #(
      .NODE (3'(n))
    ) u_node (
      .ring_clk          (ring_clk),
      .ring_rst_n        (ring_rst_n),
      .in_valid          (ring_valid[n]),
      .in_data           (ring_data[n]),
      .out_valid         (ring_valid[n+1]),
      .out_data          (ring_data[n+1]),
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .access            (access),
      .access_write      (),
      .access_address    (access_address),
      .access_write_data (),
      .read_data         (read_data),
      .address_valid     (address_valid)
    );

    sf_event_counters u_counters (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .bank_events      (bank_events[2*n-1 -: 2]),
      .counters_enabled (counters_enabled),
      .counters_clear   (counters_clear),
      .access           (access),
      .access_address   (access_address),
      .read_data        (read_data),
      .address_valid    (address_valid)
    );
  end

  assign ring_out_valid = ring_valid[5];
  assign ring_out_data  = ring_data[5];

  // SCAN
  // Chains 4 (clk) and 5 (ring_clk) are stitched after placement.
  assign scan_out = {2'b00, bank_scan[NUM_BANKS]};

`ifndef SYNTHESIS
  // Sampled terms only, since disable iff reads its condition after the edge
  no_request_in_reset: assert property (@(posedge clk) rst_n !== 1'b0 ||
    (req_valid & req_ready) == '0);
  no_request_while_closed: assert property (@(posedge clk) ports_open !== 1'b0 ||
    req_ready == '0);
  no_response_while_closed: assert property (@(posedge clk) ports_open !== 1'b0 ||
    (rsp_valid == '0 && !binv_valid));
  no_request_while_held: assert property (@(posedge clk) ingress_hold !== 1'b1 ||
    req_ready == '0);
`endif

endmodule
