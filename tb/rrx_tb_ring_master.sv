// Ring master for the configuration ring: sends packets, checks every reply and its latency.
`timescale 1ns/1ps

module rrx_tb_ring_master #(
  parameter real PERIOD_NS = 100.0,
  parameter real LAUNCH_NS = 12.0      // ring_din changes this long after the rising edge
) (
  output logic        ring_clk,
  output logic        ring_din,
  input  logic        ring_dout,
  input  logic        chip_rst_n,
  input  logic [47:0] frames_ok,       // 16 bits per lane, as delivered at the output port
  input  logic [47:0] frames_bad,
  input  logic [47:0] frames_abandoned
);

  // CHECK KINDS
  localparam int EQUAL = 0;
  localparam int RANGE = 1;
  localparam int SAVE = 2;
  localparam int SAME_AS_SAVED = 3;
  localparam int COMPARE_SAVED = 4;     // counts words that differ from the saved ones
  localparam int OK_COUNT = 5;
  localparam int BAD_COUNT = 6;
  localparam int PASS_THROUGH = 7;
  localparam int LOST = 8;

  localparam int LATENCY = 56;
  localparam int IDLE_BITS = 16;

  int errors = 0;
  bit running = 1;
  longint edge_count = 0;          // rising edges of ring_clk so far
  realtime last_rise = 0;
  longint line_free_edge = 0;      // first edge at which a new start bit may be captured
  longint release_edge = -1;       // edge at which the ring domain left reset, as the bench computes it

  logic [31:0] saved [0:63];
  int          differ_count [0:15];
  bit          action_toggle = 0;    // the bench acts (strobe or reset) when this changes
  int          action = 0;

  typedef struct {
    logic [47:0] packet;
    int          kind;
    logic [31:0] expect_data;
    logic [31:0] mask;             // high limit for RANGE
    int          slot;
    int          refused;          // 0, 1, or -1 for either
    longint      reply_edge;
    int          tag;
  } expectation_t;

  expectation_t pending [$];
  int sent = 0;
  int replied = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t ring: %s", $realtime, message);
  endtask

  // CLOCK
  initial begin
    for (int i = 0; i < 16; i++)
      differ_count[i] = 0;
    ring_clk = 0;
    ring_din = 0;
    #(PERIOD_NS * 0.37);
    forever begin
      if (running) begin
        ring_clk = 1;
        edge_count++;
        last_rise = $realtime;
        #(PERIOD_NS / 2) ring_clk = 0;
        #(PERIOD_NS / 2);
      end else begin
        #(PERIOD_NS / 2);
      end
    end
  end

  // SEND
  // A bit is launched LAUNCH_NS after an edge and captured by the part at the next edge.
  task automatic wait_edges(input longint count);
    longint target = edge_count + count;
    while (edge_count < target)
      @(posedge ring_clk);
  endtask

  task automatic transfer(input logic [47:0] packet, input int kind, input logic [31:0] expect_data,
                          input logic [31:0] mask, input int slot, input int refused, input int tag,
                          input bit at_release, input int action_bit, input int action_kind);
    expectation_t entry;
    longint capture_edge;
    if (at_release) begin
      // start bit captured at the first edge at which the released ring domain acts
      while (release_edge < 0 || edge_count < release_edge - 1)
        @(posedge ring_clk);
      if (edge_count != release_edge - 1)
        fail($sformatf("packet %0d could not be placed in the first cycle after reset", tag));
    end else begin
      do
        @(posedge ring_clk);
      while (edge_count + 1 < line_free_edge);
    end
    capture_edge = edge_count + 1;
    entry.packet = packet;
    entry.kind = kind;
    entry.expect_data = expect_data;
    entry.mask = mask;
    entry.slot = slot;
    entry.refused = refused;
    entry.reply_edge = capture_edge + LATENCY;
    entry.tag = tag;
    pending.push_back(entry);
    sent++;
    for (int i = 47; i >= 0; i--) begin
      #(LAUNCH_NS) ring_din = packet[i];
      if (i == action_bit) begin
        action = action_kind;
        action_toggle = !action_toggle;
      end
      @(posedge ring_clk);
    end
    #(LAUNCH_NS) ring_din = 0;
    line_free_edge = capture_edge + 48 + IDLE_BITS;
  endtask

  task automatic sync();
    while (pending.size() != 0)
      @(posedge ring_clk);
  endtask

  // RECEIVE
  // Replies are taken from the first fall of chip_rst_n on, since before it the part shifts out
  // whatever its start values hold.
  logic [47:0] shift;
  int          bits_in = 0;
  longint      start_edge;
  bit          checking = 0;

  always @(negedge chip_rst_n)
    checking = 1;

  always @(posedge ring_clk) begin
    if (checking)
      receive();
  end

  task automatic receive();
    logic sampled;
    sampled = ring_dout;
    if (!chip_rst_n && sampled)
      fail("ring_dout high while rst_n is low");
    if (bits_in == 0) begin
      if (sampled) begin
        start_edge = edge_count;
        shift = 48'd1;
        bits_in = 1;
      end
    end else begin
      shift = {shift[46:0], sampled};
      bits_in++;
      if (bits_in == 48) begin
        bits_in = 0;
        check_reply(shift, start_edge);
      end
    end
    expire_lost();
  endtask

  // Entries whose reply is overdue: a lost packet is done, any other is an error.
  task automatic expire_lost();
    while (pending.size() != 0 && pending[0].reply_edge < edge_count - 1 && bits_in == 0) begin
      if (pending[0].kind != LOST)
        fail($sformatf("no reply to packet %0d (%012h)", pending[0].tag, pending[0].packet));
      void'(pending.pop_front());
      replied++;
    end
  endtask

  function automatic logic [15:0] lane_count(input logic [47:0] counts, input int lane);
    return counts[16 * lane +: 16];
  endfunction

  task automatic check_reply(input logic [47:0] reply, input longint first_edge);
    expectation_t entry;
    logic [47:0] want;
    logic [31:0] data;
    int lane;
    longint low, high;
    while (pending.size() != 0 && pending[0].kind == LOST && pending[0].reply_edge < first_edge) begin
      void'(pending.pop_front());
      replied++;
    end
    if (pending.size() == 0) begin
      fail($sformatf("unexpected packet %012h on ring_dout", reply));
      return;
    end
    entry = pending.pop_front();
    replied++;
    if (first_edge != entry.reply_edge)
      fail($sformatf("packet %0d left %0d cycles after it arrived, not %0d", entry.tag,
                     first_edge - (entry.reply_edge - LATENCY), LATENCY));
    if (entry.kind == LOST) begin
      fail($sformatf("packet %0d should have been lost, got %012h", entry.tag, reply));
      return;
    end
    if (entry.kind == PASS_THROUGH) begin
      if (reply != entry.packet)
        fail($sformatf("packet %0d changed in passing: %012h became %012h", entry.tag, entry.packet, reply));
      return;
    end
    // reply header: same start, part and address, op becomes a reply
    want = entry.packet;
    want[42:41] = entry.packet[42:41] | 2'b10;
    if (reply[47:41] != want[47:41] || reply[39:32] != want[39:32])
      fail($sformatf("packet %0d: reply %012h does not match request %012h", entry.tag, reply, entry.packet));
    if (entry.refused >= 0 && reply[40] != entry.refused[0])
      fail($sformatf("packet %0d (address %02h): refused is %0d, expected %0d", entry.tag,
                     entry.packet[39:32], reply[40], entry.refused));
    data = reply[31:0];
    if (entry.packet[42:41] == 2'd1) begin
      if (data != entry.packet[31:0])
        fail($sformatf("packet %0d: write reply carries %08h, not the write data %08h", entry.tag, data,
                       entry.packet[31:0]));
      return;
    end
    if (reply[40] && data != 0)
      fail($sformatf("packet %0d: refused read returned %08h, not zero", entry.tag, data));
    lane = entry.slot;
    case (entry.kind)
      EQUAL:
        if ((data & entry.mask) != (entry.expect_data & entry.mask))
          fail($sformatf("packet %0d: read of %02h gave %08h, expected %08h under mask %08h", entry.tag,
                         entry.packet[39:32], data, entry.expect_data, entry.mask));
      RANGE:
        if (data < entry.expect_data || data > entry.mask)
          fail($sformatf("packet %0d: read of %02h gave %0d, expected %0d to %0d", entry.tag,
                         entry.packet[39:32], data, entry.expect_data, entry.mask));
      SAVE:
        saved[entry.slot] = data;
      SAME_AS_SAVED:
        if ((data & entry.mask) != (saved[entry.slot] & entry.mask))
          fail($sformatf("packet %0d: read of %02h gave %08h, expected the earlier %08h", entry.tag,
                         entry.packet[39:32], data, saved[entry.slot]));
      COMPARE_SAVED:
        if (data != saved[entry.slot])
          differ_count[entry.mask[3:0]]++;
      OK_COUNT, BAD_COUNT: begin
        low = (entry.kind == OK_COUNT) ? lane_count(frames_ok, lane) : lane_count(frames_bad, lane);
        high = low + lane_count(frames_abandoned, lane);
        if (data[15:0] < low[15:0] || data[15:0] > high[15:0] || data[31:16] != 0)
          fail($sformatf("packet %0d: %s of lane %0d reads %0d, the output port delivered %0d (+%0d abandoned)",
                         entry.tag, entry.kind == OK_COUNT ? "FRAMES_OK" : "FRAMES_BAD", lane, data, low,
                         high - low));
      end
      default:
        fail($sformatf("packet %0d: unknown check %0d", entry.tag, entry.kind));
    endcase
  endtask

  // ring_dout may only change within the clock-to-out window after a rising edge
  always @(ring_dout) begin
    if (checking && chip_rst_n && edge_count > 0 && $realtime - last_rise > 12.0)
      fail($sformatf("ring_dout changed %.2f ns after the rising edge", $realtime - last_rise));
  end

endmodule
