// Event counters of one bank pair behind a ring node.
module sf_event_counters
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,             // core reset, stage 3
  input  logic                          scan_en,

  // BANK EVENTS
  input  logic [1:0][BANK_EVENTS-1:0]   bank_events,

  // COUNTER CONTROL FROM THE FOOT
  input  logic                          counters_enabled,
  input  logic                          counters_clear,

  // REGISTER ACCESS FROM THE RING NODE
  input  logic                          access,
  input  logic [7:0]                    access_address,
  output logic [31:0]                   read_data,
  output logic                          address_valid
);

  localparam int COUNTERS = 2 * BANK_EVENTS;
  localparam int INDEX_W  = $clog2(COUNTERS);

  logic                          enabled_q;
  logic                          clear_q;
  logic [1:0][BANK_EVENTS-1:0]   event_q;
  logic                          bank_select;
  logic [2:0]                    event_select;
  logic [INDEX_W-1:0]            counter_index;
  logic [31:0]                   count;

  // CONTROL AND EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_q <= 1'b1;
      clear_q   <= 1'b0;
      event_q   <= '0;
    end else begin
      enabled_q <= counters_enabled;
      clear_q   <= counters_clear;
      event_q   <= bank_events & {2 * BANK_EVENTS{enabled_q}};
    end
  end

  // ADDRESS DECODE
  // Bank b, event e sits at 0x20*b + 4*e.
  assign bank_select   = access_address[5];
  assign event_select  = access_address[4:2];
  assign address_valid = (access_address[7:6] == 2'b00) & (access_address[1:0] == 2'b00) & (event_select < 3'(BANK_EVENTS));
  assign counter_index = bank_select ? INDEX_W'(event_select) + INDEX_W'(BANK_EVENTS) : INDEX_W'(event_select);

  // COUNTERS
  sf_counter_array #(
    .COUNT (COUNTERS)
  ) u_counters (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .increment  (event_q),
    .clear      (clear_q),
    .read       (access & address_valid),
    .read_index (counter_index),
    .read_count (count)
  );

  assign read_data = address_valid ? count : '0;

endmodule
