// Register ring node: takes its own command frames off the ring and performs them in the core clock domain.
module sf_ring_node
  import sf_pkg::*;
#(
  parameter logic [2:0] NODE = 3'd0
) (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,               // core reset, stage 3
  input  logic        scan_en,
  output logic        access,              // one-cycle strobe
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] read_data,
  input  logic        address_valid
);

  localparam int FRAME_BYTES  = 6;
  localparam int HOLD_BYTES   = 6;
  localparam int SETTLE_W     = 6;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_ABORTED = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_RECEIVE,
    RING_ACCESS,
    RING_REPLY
  } ring_state_e;

  // RING CLOCK DOMAIN

  logic [2:0]       in_position_q;
  logic             in_taking_q;
  logic             header_for_node;
  logic             take_byte;
  logic             pass_byte;
  ring_state_e      state_q;
  logic             capture;
  logic             capture_clk;
  logic             command_write_q;
  logic [39:0]      command_q;           // address in [7:0], write data in [39:8]
  logic             request_q;
  logic             acknowledge_sync;
  logic             sample_reply;
  logic             reply_clk;
  logic [1:0]       reply_status_q;
  logic [31:0]      reply_data_q;
  logic             reply_active_q;
  logic [2:0]       reply_position_q;
  logic             reply_start;
  logic             send_reply;
  logic [7:0]       reply_byte;
  logic [7:0]       reply_header;
  logic [7:0]       hold_q [HOLD_BYTES];
  logic [2:0]       hold_read_q;
  logic [2:0]       hold_write_q;
  logic [2:0]       hold_count_q;
  logic             hold_empty;
  logic             hold_push;
  logic             hold_pop;
  logic [2:0]       out_position_q;
  logic             out_valid_q;
  logic [7:0]       out_data_q;
  logic             acknowledge_q;
  logic [1:0]       result_status_q;
  logic [31:0]      result_data_q;

  // INPUT FRAMING
  assign header_for_node = ~in_data[3] & (in_data[6:4] == NODE);
  assign take_byte       = in_valid & ((in_position_q == 3'd0) ? header_for_node : in_taking_q);
  assign pass_byte       = in_valid & ~take_byte;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !in_valid) begin
      in_position_q <= 3'd0;
      in_taking_q   <= 1'b0;
    end else begin
      in_position_q <= (in_position_q == 3'(FRAME_BYTES - 1)) ? 3'd0 : in_position_q + 3'd1;
      if (in_position_q == 3'd0) begin
        in_taking_q <= header_for_node;
      end
    end
  end

  // COMMAND CAPTURE
  // A command for this node that arrives while the node is busy is taken off the ring and dropped.
  assign capture = take_byte & ((in_position_q == 3'd0) ? (state_q == RING_IDLE) : (state_q == RING_RECEIVE));

  // The command register is not reset and changes only while the request is low, so the core side
  // never sees it change under a request that is still passing its synchronizer after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (capture && in_position_q == 3'd0) begin
      command_write_q <= in_data[7];
    end
  end

  sf_clock_gate u_command_gate (
    .clk         (ring_clk),
    .enable      (capture & (in_position_q != 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    command_q <= {in_data, command_q[39:8]};
  end

  // REQUEST HANDSHAKE
  sf_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  assign sample_reply = (state_q == RING_ACCESS) & request_q & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q   <= RING_IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        RING_IDLE: begin
          if (capture) begin
            state_q <= RING_RECEIVE;
          end
        end
        RING_RECEIVE: begin
          if (!in_valid) begin
            state_q <= RING_IDLE;
          end else if (in_position_q == 3'(FRAME_BYTES - 1)) begin
            state_q <= RING_ACCESS;
          end
        end
        RING_ACCESS: begin
          // A new request starts only once the previous acknowledge has been seen low
          if (!request_q && !acknowledge_sync) begin
            request_q <= 1'b1;
          end
          if (sample_reply) begin
            request_q <= 1'b0;
            state_q   <= RING_REPLY;
          end
        end
        default: begin
          if (reply_active_q && reply_position_q == 3'(FRAME_BYTES - 1)) begin
            state_q <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // REPLY REGISTER
  // The result is sampled only while the synchronized acknowledge is high, when the core side holds it stable.
  sf_clock_gate u_reply_gate (
    .clk         (ring_clk),
    .enable      (sample_reply | ~ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!ring_rst_n) begin
      reply_status_q <= '0;
      reply_data_q   <= '0;
    end else begin
      reply_status_q <= result_status_q;
      reply_data_q   <= result_data_q;
    end
  end

  // REPLY FRAME
  // The reply starts between two frames at the output and with the holding buffer empty,
  // so the holding buffer never needs more than one frame.
  assign hold_empty   = hold_count_q == 3'd0;
  assign reply_start  = (state_q == RING_REPLY) & ~reply_active_q & hold_empty & (out_position_q == 3'd0);
  assign send_reply   = reply_start | reply_active_q;
  assign reply_header = {command_write_q, NODE, 1'b1, 1'b0, reply_status_q};

  always_comb begin
    case (reply_position_q)
      3'd0:    reply_byte = reply_header;
      3'd1:    reply_byte = command_q[7:0];
      3'd2:    reply_byte = reply_data_q[7:0];
      3'd3:    reply_byte = reply_data_q[15:8];
      3'd4:    reply_byte = reply_data_q[23:16];
      default: reply_byte = reply_data_q[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reply_active_q   <= 1'b0;
      reply_position_q <= 3'd0;
    end else if (send_reply) begin
      reply_active_q   <= reply_position_q != 3'(FRAME_BYTES - 1);
      reply_position_q <= (reply_position_q == 3'(FRAME_BYTES - 1)) ? 3'd0 : reply_position_q + 3'd1;
    end
  end

  // HOLDING BUFFER
  assign hold_push = pass_byte & (send_reply | ~hold_empty);
  assign hold_pop  = ~send_reply & ~hold_empty;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hold_read_q  <= 3'd0;
      hold_write_q <= 3'd0;
      hold_count_q <= 3'd0;
    end else begin
      if (hold_push) begin
        hold_write_q <= (hold_write_q == 3'(HOLD_BYTES - 1)) ? 3'd0 : hold_write_q + 3'd1;
      end
      if (hold_pop) begin
        hold_read_q <= (hold_read_q == 3'(HOLD_BYTES - 1)) ? 3'd0 : hold_read_q + 3'd1;
      end
      hold_count_q <= hold_count_q + 3'(hold_push) - 3'(hold_pop);
    end
  end

  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < HOLD_BYTES; i++) begin
      if (!ring_rst_n) begin
        hold_q[i] <= '0;
      end else if (hold_push && hold_write_q == 3'(i)) begin
        hold_q[i] <= in_data;
      end
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q    <= 1'b0;
      out_data_q     <= '0;
      out_position_q <= 3'd0;
    end else begin
      if (send_reply) begin
        out_valid_q <= 1'b1;
        out_data_q  <= reply_byte;
      end else if (!hold_empty) begin
        out_valid_q <= 1'b1;
        out_data_q  <= hold_q[hold_read_q];
      end else begin
        out_valid_q <= pass_byte;
        out_data_q  <= pass_byte ? in_data : 8'h00;
      end

      if (send_reply || !hold_empty || pass_byte) begin
        out_position_q <= (out_position_q == 3'(FRAME_BYTES - 1)) ? 3'd0 : out_position_q + 3'd1;
      end else begin
        out_position_q <= 3'd0;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

  // CORE CLOCK DOMAIN

  logic                request_sync;
  logic                request_seen_q;     // the request has been taken, or was already high in reset
  logic                access_q;
  logic                collect_q;
  logic [SETTLE_W-1:0] settle_q;
  logic                settled;
  logic                new_request;
  logic                abort_request;
  logic                complete;
  logic                result_clk;

  sf_sync u_request_sync (
    .clk      (clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  assign settled       = &settle_q;
  assign new_request   = request_sync & ~request_seen_q & settled;
  assign abort_request = request_sync & request_seen_q & ~acknowledge_q & ~access_q & ~collect_q & settled;
  assign complete      = rst_n & (collect_q | abort_request);

  // HANDSHAKE
  // The access strobe is registered and the result collected one cycle later, which gives the
  // counters a cycle to add up their snapshot. A request that was already high during the core
  // reset is answered as aborted. That answer waits 64 cycles after the reset, longer than the ring
  // side takes to see an acknowledge that the reset cut short, so the result register never changes
  // while the ring side may be sampling it. A new request waits as well, because at power-up the
  // core can leave reset before the ring reset has reached the request and crossed the synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q  <= 1'b0;
      request_seen_q <= request_sync;
      access_q       <= 1'b0;
      collect_q      <= 1'b0;
      settle_q       <= '0;
    end else begin
      if (!settled) begin
        settle_q <= settle_q + 1'b1;
      end

      access_q  <= new_request;
      collect_q <= access_q;

      if (new_request) begin
        request_seen_q <= 1'b1;
      end else if (!request_sync && !access_q && !collect_q) begin
        request_seen_q <= 1'b0;
      end

      if (collect_q || abort_request) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // RESULT REGISTER
  // Not reset, so a result already acknowledged stays stable through a core reset.
  sf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!collect_q) begin
      result_status_q <= STATUS_ABORTED;
      result_data_q   <= '0;
    end else if (!address_valid) begin
      result_status_q <= STATUS_UNKNOWN;
      result_data_q   <= '0;
    end else if (command_write_q) begin
      result_status_q <= STATUS_DONE;
      result_data_q   <= command_q[39:8];
    end else begin
      result_status_q <= STATUS_DONE;
      result_data_q   <= read_data;
    end
  end

  // REGISTER ACCESS
  // Registers are written at the end of the strobe cycle and return read data in the cycle after.
  assign access            = access_q;
  assign access_write      = command_write_q;
  assign access_address    = command_q[7:0];
  assign access_write_data = command_q[39:8];

`ifndef SYNTHESIS
  // The reset is sampled like every other term, since disable iff reads it after the edge
  hold_no_overflow: assert property (@(posedge ring_clk) ring_rst_n !== 1'b1 ||
    !(hold_push && !hold_pop && hold_count_q == 3'(HOLD_BYTES)));
  request_only_in_access: assert property (@(posedge ring_clk) ring_rst_n !== 1'b1 ||
    !(request_q && state_q != RING_ACCESS));
  one_result_per_request: assert property (@(posedge clk) rst_n !== 1'b1 ||
    !(complete && acknowledge_q));
`endif

endmodule
