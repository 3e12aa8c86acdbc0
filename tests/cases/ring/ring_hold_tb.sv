`timescale 1ns/1ps

module ring_hold_tb;

  localparam int NODES           = 5;
  localparam int FRAME_BYTES     = 6;
  localparam int PASS_LATENCY    = 5;    // one register per node
  localparam int REPLY_BOUND     = 32;
  localparam int REPLY_WAIT      = 64;
  localparam int RESET_OFFSETS   = 6;
  localparam int TRAILING_FRAMES = 3;
  localparam int QUIET_CYCLES    = 20;
  localparam int RESET_QUIET     = 16;
  localparam int DRAIN_LIMIT     = 120;
  localparam int SETTLE_CYCLES   = 30;
  localparam logic [7:0] SCRATCH = 8'h08;
  localparam logic [7:0] EVENT_0_0 = 8'h00;

  typedef logic [8*FRAME_BYTES-1:0] frame_t;    // byte 0 in bits 7:0

  typedef struct {
    frame_t frame;
    int     entry_edge;
    bit     ahead;                              // entered before the command
  } sent_t;

  // CLOCKS AND RESETS
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  initial forever #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // PORTS
  wire [3:0]   req_ready;
  wire [3:0]   rsp_valid;
  wire [31:0]  rsp_flit [4];
  wire         binv_valid;
  wire [63:0]  binv_flit;
  wire [5:0]   scan_out;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 'x;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  snoop_filter dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .req0_valid     (1'b0),
    .req0_ready     (req_ready[0]),
    .req0_flit      (64'd0),
    .req1_valid     (1'b0),
    .req1_ready     (req_ready[1]),
    .req1_flit      (64'd0),
    .req2_valid     (1'b0),
    .req2_ready     (req_ready[2]),
    .req2_flit      (64'd0),
    .req3_valid     (1'b0),
    .req3_ready     (req_ready[3]),
    .req3_flit      (64'd0),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_ready     (1'b1),
    .rsp0_flit      (rsp_flit[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_ready     (1'b1),
    .rsp1_flit      (rsp_flit[1]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_ready     (1'b1),
    .rsp2_flit      (rsp_flit[2]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_ready     (1'b1),
    .rsp3_flit      (rsp_flit[3]),
    .binv_valid     (binv_valid),
    .binv_ready     (1'b1),
    .binv_flit      (binv_flit),
    .scan_en        (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ERRORS
  int    errors = 0;
  int    trial_errors = 0;
  string first_mismatch;

  function automatic void mismatch(string message);
    errors++;
    trial_errors++;
    if (trial_errors == 1)
      first_mismatch = message;
    $error("%s", message);
  endfunction

  // FRAMES
  function automatic string frame_text(frame_t frame, int length = FRAME_BYTES);
    string text = "";
    for (int k = 0; k < length; k++)
      text = {text, k > 0 ? " " : "", $sformatf("%02h", frame[8*k +: 8])};
    return text;
  endfunction

  // Every byte changes from one frame to the next, so a frame spliced from two neighbours never matches either
  function automatic frame_t passing_frame(int number);
    frame_t frame;
    frame[7:0]   = {number[0], 3'd7, 4'd0};
    frame[15:8]  = number[7:0];
    frame[23:16] = 8'(number[15:8] + 3 * number[7:0]);
    frame[31:24] = 8'(5 * number + 8'h3c);
    frame[39:32] = 8'(7 * number + 8'ha5);
    frame[47:40] = 8'(11 * number + 8'h5a);
    return frame;
  endfunction

  function automatic frame_t command_frame(int node, logic [7:0] address, logic [31:0] data);
    return {data, address, 1'b1, 3'(node), 4'd0};
  endfunction

  function automatic frame_t reply_frame(int node, logic [7:0] address, logic [31:0] data);
    return {data, address, 1'b1, 3'(node), 1'b1, 3'd0};
  endfunction

  // TRIAL STATE
  int     trial = 0;
  sent_t  expected [$];
  frame_t command;
  frame_t expected_reply;
  int     frames_before_command;
  int     passing_started;
  bit     command_started;
  int     command_entry;
  int     replies_seen;
  int     reply_header_edge;
  int     reply_latency;
  int     frames_after_reply;
  int     frames_held;                          // left ring_out later than a free pass
  string  cut_note;
  int     frames_checked = 0;

  // RING MONITOR
  int         ring_edge = 0;                    // rising edge that the current cycle ends with
  int         first_reset_edge = -1;
  int         reset_edge = -1;                  // latest edge that sampled ring_rst_n low
  logic       out_valid;
  logic [7:0] out_data;
  logic [7:0] run_bytes [$];

  function automatic frame_t packed_run();
    frame_t frame = 'x;
    foreach (run_bytes[k])
      frame[8*k +: 8] = run_bytes[k];
    return frame;
  endfunction

  function automatic bit prefix_matches(frame_t seen, frame_t reference, int length);
    for (int k = 0; k < length; k++)
      if (seen[8*k +: 8] !== reference[8*k +: 8])
        return 0;
    return 1;
  endfunction

  function automatic void take_reply(frame_t frame);
    replies_seen++;
    reply_latency = ring_edge - command_entry;
    if (replies_seen > 1)
      mismatch($sformatf("frame %s at ring_out is a second reply, next passing frame due %s", frame_text(frame),
                         expected.size() > 0 ? frame_text(expected[0].frame) : "none"));
    else if (frame !== expected_reply)
      mismatch($sformatf("reply %s, expected %s", frame_text(frame), frame_text(expected_reply)));
    if (command_entry < 0)
      mismatch($sformatf("reply %s before the command was sent", frame_text(frame)));
    else if (reply_latency > REPLY_BOUND)
      mismatch($sformatf("reply left ring_out %0d cycles after the command entered, bound %0d", reply_latency,
                         REPLY_BOUND));
  endfunction

  function automatic void take_passing(frame_t frame);
    int position = -1;
    int latency;

    for (int i = 0; i < expected.size(); i++)
      if (expected[i].frame === frame) begin
        position = i;
        break;
      end

    if (position < 0) begin
      mismatch($sformatf("frame %s at ring_out was never sent or came twice, expected %s", frame_text(frame),
                         expected.size() > 0 ? frame_text(expected[0].frame) : "nothing"));
      return;
    end
    if (position > 0)
      mismatch($sformatf("frame %s at ring_out overtook %0d frames, first %s", frame_text(frame), position,
                         frame_text(expected[0].frame)));

    latency = ring_edge - expected[position].entry_edge;
    if (expected[position].ahead ? latency != PASS_LATENCY : latency < PASS_LATENCY)
      mismatch($sformatf("frame %s left ring_out %0d cycles after it entered", frame_text(frame), latency));
    if (latency > PASS_LATENCY)
      frames_held++;

    frames_checked++;
    repeat (position + 1)
      void'(expected.pop_front());
  endfunction

  // A run cut by a ring reset must still be the start of the frame that was due
  function automatic void take_cut_run();
    frame_t seen = packed_run();
    int     length = run_bytes.size();

    cut_note = $sformatf("%s cut after %0d bytes", seen[3] === 1'b1 ? "reply" : "frame", length);
    if (seen[3] === 1'b1) begin
      if (replies_seen > 0 || !prefix_matches(seen, expected_reply, length))
        mismatch($sformatf("reply cut by the ring reset is %s, expected %s", frame_text(seen, length),
                           frame_text(expected_reply, length)));
    end else if (expected.size() == 0 || !prefix_matches(seen, expected[0].frame, length)) begin
      mismatch($sformatf("frame cut by the ring reset is %s, expected %s", frame_text(seen, length),
                         expected.size() > 0 ? frame_text(expected[0].frame, length) : "nothing"));
    end
  endfunction

  function automatic void watch_ring_out();
    if (first_reset_edge >= 0 && ring_edge > first_reset_edge && $isunknown(out_valid))
      mismatch($sformatf("ring_out_valid unknown at ring_clk edge %0d", ring_edge));

    if (out_valid === 1'b1) begin
      if (run_bytes.size() == 0 && out_data[3] === 1'b1 && reply_header_edge < 0)
        reply_header_edge = ring_edge;
      run_bytes.push_back(out_data);
      if (run_bytes.size() == FRAME_BYTES) begin
        if (run_bytes[0][3] === 1'b1)
          take_reply(packed_run());
        else
          take_passing(packed_run());
        run_bytes.delete();
      end
    end else if (run_bytes.size() > 0) begin
      if (reset_edge >= 0 && ring_edge == reset_edge + 1)
        take_cut_run();
      else
        mismatch($sformatf("partial frame %s at ring_out", frame_text(packed_run(), run_bytes.size())));
      run_bytes.delete();
    end
  endfunction

  // RING DRIVER
  // Outputs are read and inputs driven at the falling edge before the rising edge that they belong to. A clock
  // derived inside the block may trail ring_clk by a delta, so nothing is touched at the rising edge itself.
  frame_t sending;
  int     sending_index = FRAME_BYTES;          // FRAME_BYTES between frames
  bit     sending_command;
  int     next_number = 0;

  task automatic ring_cycle(input logic valid, input logic [7:0] data, input bit reset);
    @(negedge ring_clk);
    out_valid = ring_out_valid;
    out_data  = ring_out_data;
    ring_in_valid <= valid;
    ring_in_data  <= valid ? data : 8'bx;
    ring_rst_n    <= !reset;
    ring_edge++;
    if (reset) begin
      reset_edge = ring_edge;
      if (first_reset_edge < 0)
        first_reset_edge = ring_edge;
    end
    watch_ring_out();
  endtask

  task automatic stream_cycle();
    sent_t entry;

    if (sending_index == FRAME_BYTES) begin
      sending_index = 0;
      sending_command = !command_started && passing_started == frames_before_command;
      if (sending_command) begin
        sending = command;
        command_started = 1;
      end else begin
        sending = passing_frame(next_number);
        next_number++;
        passing_started++;
      end
    end

    ring_cycle(1'b1, sending[8*sending_index +: 8], 1'b0);
    sending_index++;

    if (sending_index == FRAME_BYTES) begin
      if (sending_command) begin
        command_entry = ring_edge;
      end else begin
        entry.frame      = sending;
        entry.entry_edge = ring_edge;
        entry.ahead      = !command_started;
        expected.push_back(entry);
        if (replies_seen > 0)
          frames_after_reply++;
      end
    end
  endtask

  // TRIALS
  task automatic begin_trial(int node);
    logic [7:0]  address = node == 0 ? SCRATCH : EVENT_0_0;
    logic [31:0] data    = 32'h9e37_79b9 * (trial + 1);

    trial++;
    trial_errors          = 0;
    first_mismatch        = "";
    expected.delete();
    command               = command_frame(node, address, data);
    expected_reply        = reply_frame(node, address, data);
    frames_before_command = 2 + trial % 3;
    passing_started       = 0;
    command_started       = 0;
    command_entry         = -1;
    replies_seen          = 0;
    reply_header_edge     = -1;
    reply_latency         = -1;
    frames_after_reply    = 0;
    frames_held           = 0;
    cut_note              = "nothing cut";
  endtask

  task automatic end_trial(string name, string note);
    if (trial_errors == 0)
      $display("RING %s: pass, %s", name, note);
    else
      $display("RING %s: %0d errors, first: %s", name, trial_errors, first_mismatch);
  endtask

  task automatic hold_trial(int node, string when);
    bit given_up = 0;
    int quiet = 0;

    begin_trial(node);

    while (!(sending_index == FRAME_BYTES && (given_up || frames_after_reply >= TRAILING_FRAMES))) begin
      stream_cycle();
      if (replies_seen == 0 && !given_up && command_entry >= 0 && ring_edge - command_entry >= REPLY_WAIT) begin
        mismatch($sformatf("no reply within %0d cycles of the command", REPLY_WAIT));
        given_up = 1;
      end
    end

    for (int waited = 0; quiet < QUIET_CYCLES && waited < DRAIN_LIMIT; waited++) begin
      ring_cycle(1'b0, 8'bx, 1'b0);
      quiet = out_valid === 1'b0 ? quiet + 1 : 0;
    end

    if (quiet < QUIET_CYCLES)
      mismatch($sformatf("ring_out still busy %0d cycles after the stream stopped", DRAIN_LIMIT));
    if (expected.size() > 0)
      mismatch($sformatf("%0d frames never left ring_out, first %s", expected.size(),
                         frame_text(expected[0].frame)));
    if (replies_seen == 0 && !given_up)
      mismatch("no reply");

    // A reply that met no passing frame leaves the hold buffer untested
    if (replies_seen > 0 && frames_held == 0)
      mismatch("no passing frame was held behind the reply");

    end_trial($sformatf("node %0d hold%s", node, when),
              $sformatf("reply after %0d cycles, %0d frames held", reply_latency, frames_held));
  endtask

  // The reset is sampled low at offset cycles after the edge that sampled the reply header at ring_out
  task automatic reset_trial(int node, int offset);
    int target;

    begin_trial(node);

    while (reply_header_edge < 0 && !(command_entry >= 0 && ring_edge - command_entry >= REPLY_WAIT))
      stream_cycle();
    if (reply_header_edge < 0) begin
      mismatch($sformatf("no reply header within %0d cycles of the command", REPLY_WAIT));
      target = ring_edge + offset;
    end else begin
      target = reply_header_edge + offset;
    end

    while (ring_edge + 1 < target)
      stream_cycle();

    // The frame on ring_in is abandoned where the reset meets it
    ring_cycle(1'b0, 8'bx, 1'b1);
    sending_index = FRAME_BYTES;

    for (int cycle = 1; cycle <= RESET_QUIET; cycle++) begin
      ring_cycle(1'b0, 8'bx, 1'b0);
      if (out_valid !== 1'b0)
        mismatch($sformatf("ring_out_valid %b at %0d cycles after the edge that sampled the ring reset",
                           out_valid, cycle));
    end

    expected.delete();
    end_trial($sformatf("node %0d reset at +%0d", node, offset),
              $sformatf("reply header after %0d cycles, %s", reply_header_edge - command_entry, cut_note));
  endtask

  // RESETS AND SEQUENCE
  initial begin
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
  end

  // The ring reset is held past the release of rst_n, so that it acts within 56 clk cycles of it as a four-state
  // run needs
  initial begin
    repeat (3)
      ring_cycle(1'b0, 8'bx, 1'b1);
    repeat (SETTLE_CYCLES)
      ring_cycle(1'b0, 8'bx, 1'b0);

    for (int node = 0; node < NODES; node++) begin
      hold_trial(node, node == 0 ? " after power-up" : "");
      for (int offset = 1; offset <= RESET_OFFSETS; offset++) begin
        reset_trial(node, offset);
        hold_trial(node, $sformatf(" after reset at +%0d", offset));
      end
    end

    $display("RING %0d trials, %0d passing frames checked, %0d errors", trial, frames_checked, errors);
    if (errors == 0) begin
      $display("RING PASS");
      $finish;
    end else begin
      $display("RING FAIL");
      $fatal(1, "%0d ring errors", errors);
    end
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("RING FAIL");
    $fatal(1, "watchdog at %0t, trial %0d", $time, trial);
  end

endmodule
