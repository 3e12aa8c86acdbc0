// Configuration registers and foot counters behind ring node 0.
module sf_cfg_regs
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,              // core reset, stage 3
  input  logic                 scan_en,

  // REGISTER ACCESS FROM THE RING NODE
  input  logic                 access,
  input  logic                 access_write,
  input  logic [7:0]           access_address,
  input  logic [31:0]          access_write_data,
  output logic [31:0]          read_data,
  output logic                 address_valid,

  // FOOT EVENTS
  input  logic [NUM_BANKS-1:0] buffer_full,
  input  logic [NUM_PORTS-1:0] request_accepted,
  input  logic                 binv_sent,

  // COUNTER CONTROL TO THE SPINE
  output logic                 counters_enabled,
  output logic                 counters_clear,
  output logic                 ingress_hold
);

  localparam logic [31:0] ID_VALUE = 32'h5346_0101;     // revision in [7:0]

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_SCRATCH = 8'h08;
  localparam logic [7:0] ADDR_COUNT   = 8'h10;     // first foot counter
  localparam logic [7:0] ADDR_LAST    = 8'h40;     // last foot counter

  localparam int FOOT_COUNTERS = NUM_BANKS + NUM_PORTS + 1;
  localparam int INDEX_W       = $clog2(FOOT_COUNTERS);

  logic                     enabled_q;
  logic                     clear_q;
  logic                     hold_q;
  logic [31:0]              scratch_q;
  logic                     scratch_clk;
  logic                     write_control;
  logic                     write_scratch;
  logic                     counter_address;
  logic [7:0]               counter_offset;
  logic [FOOT_COUNTERS-1:0] event_q;
  logic [31:0]              count;
  logic [7:0]               revision;

  assign write_control = access & access_write & (access_address == ADDR_CONTROL);
  assign write_scratch = access & access_write & (access_address == ADDR_SCRATCH);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_q <= 1'b1;
      clear_q   <= 1'b0;
      hold_q    <= 1'b0;
    end else begin
      if (write_control) begin
        enabled_q <= access_write_data[0];
        hold_q    <= access_write_data[2];
      end
      clear_q <= write_control & access_write_data[1];
    end
  end

  assign counters_enabled = enabled_q;
  assign counters_clear   = clear_q;
  assign ingress_hold     = hold_q;

  // SCRATCH
  sf_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (write_scratch | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else begin
      scratch_q <= access_write_data;
    end
  end

  // FOOT COUNTERS
  // In address order: buffer full of banks 0 to 7, requests accepted at ports 0 to 3, back-invalidations sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q <= {binv_sent, request_accepted, buffer_full} & {FOOT_COUNTERS{enabled_q}};
    end
  end

  assign counter_offset  = access_address - ADDR_COUNT;
  assign counter_address = (access_address[1:0] == 2'b00) & (access_address >= ADDR_COUNT) & (access_address <= ADDR_LAST);

  sf_counter_array #(
    .COUNT (FOOT_COUNTERS)
  ) u_counters (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .increment  (event_q),
    .clear      (clear_q),
    .read       (access & counter_address),
    .read_index (counter_offset[INDEX_W+1:2]),
    .read_count (count)
  );

  // REVISION
  sf_revision #(
    .VALUE (ID_VALUE[7:0])
  ) u_revision (
    .revision (revision)
  );

  // READ DATA
  always_comb begin
    read_data     = '0;
    address_valid = 1'b0;
    if (access_address == ADDR_ID) begin
      read_data     = {ID_VALUE[31:8], revision};
      address_valid = 1'b1;
    end else if (access_address == ADDR_CONTROL) begin
      read_data     = {29'd0, hold_q, 1'b0, enabled_q};
      address_valid = 1'b1;
    end else if (access_address == ADDR_SCRATCH) begin
      read_data     = scratch_q;
      address_valid = 1'b1;
    end else if (counter_address) begin
      read_data     = count;
      address_valid = 1'b1;
    end
  end

endmodule
