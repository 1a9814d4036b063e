// Host side of the output port: captures bursts, reassembles frames per lane and checks them.
`timescale 1ns/1ps

module rrx_tb_output_monitor #(
  parameter int MAX_EXPECTED = 4096,
  parameter int MAX_WORDS = 1 << 18
) (
  input  logic        out_clk,
  input  logic        out_valid,
  input  logic [3:0]  out_data,
  input  logic        chip_rst_n,
  output logic [47:0] frames_ok,
  output logic [47:0] frames_bad,
  output logic [47:0] frames_abandoned
);

  localparam real SETUP_NS = 3.0;
  localparam real HOLD_NS = 1.5;
  localparam int LANES = 3;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0t output: %s", $realtime, message);
  endtask

  // EXPECTED FRAMES
  // Header word: [31] entry, [30:29] class (0 required, 1 optional), [28:27] lane, [26:22] session,
  // [21] crc_ok, [11:0] length; then the end sample, then the data words.
  logic [31:0] expected [0:MAX_WORDS-1];
  int entry_start [0:MAX_EXPECTED-1];
  int entry_count = 0;
  int lane_entries [LANES][0:MAX_EXPECTED-1];
  int lane_size [LANES];
  int lane_next [LANES];
  bit entry_done [0:MAX_EXPECTED-1];
  bit entry_optional [0:MAX_EXPECTED-1];
  bit entry_missed [0:MAX_EXPECTED-1];

  function automatic int words_of(input int length);
    return (length + 3) / 4;
  endfunction

  task automatic load(input string name);
    int position;
    int lane;
    for (int i = 0; i < MAX_WORDS; i++)
      expected[i] = 0;
    for (int l = 0; l < LANES; l++)
      lane_size[l] = 0;
    $readmemh(name, expected);
    position = 0;
    while (expected[position][31] && entry_count < MAX_EXPECTED) begin
      entry_start[entry_count] = position;
      entry_done[entry_count] = 0;
      entry_optional[entry_count] = 0;
      entry_missed[entry_count] = 0;
      lane = expected[position][28:27];
      lane_entries[lane][lane_size[lane]] = entry_count;
      lane_size[lane]++;
      entry_count++;
      position += 2 + words_of(expected[position][11:0]);
    end
    for (int l = 0; l < LANES; l++)
      lane_next[l] = 0;
  endtask

  function automatic bit entry_required(input int entry);
    return expected[entry_start[entry]][30:29] == 2'd0 && !entry_optional[entry];
  endfunction

  // RECEIVED FRAMES
  logic [31:0] burst [0:64];
  int          nibbles = 0;
  logic [31:0] word;
  realtime     last_change = 0;
  realtime     last_rise = 0;
  realtime     previous_rise = 0;
  bit          in_frame [LANES];
  logic [4:0]  frame_session [LANES];
  logic [11:0] frame_length [LANES];
  int          frame_words [LANES];
  logic [31:0] frame_data [LANES][0:511];
  int          delivered_ok [LANES];
  int          delivered_bad [LANES];
  int          abandoned [LANES];
  longint      required_bits [LANES];
  longint      delivered_bits [LANES];
  int          bursts = 0;
  int          frames = 0;
  int          last_grant = LANES - 1;
  int          port_reset = 0;   // 1: a reset of the port may begin, 2: the port is held in reset
  logic [3:0]  last_nibble = 4'd0;  // out_data outside bursts: zero after a chip reset, then the last nibble sent

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      frames_ok[16 * l +: 16] = 16'(delivered_ok[l]);
      frames_bad[16 * l +: 16] = 16'(delivered_bad[l]);
      frames_abandoned[16 * l +: 16] = 16'(abandoned[l]);
    end
  end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      in_frame[l] = 0;
      delivered_ok[l] = 0;
      delivered_bad[l] = 0;
      abandoned[l] = 0;
      required_bits[l] = 0;
      delivered_bits[l] = 0;
    end
  end

  // Chip reset clears the frame counters, so the bench's counts restart with them.
  task automatic chip_reset();
    nibbles = 0;
    last_nibble = 4'd0;
    last_grant = LANES - 1;
    for (int l = 0; l < LANES; l++) begin
      if (in_frame[l])
        abandon(l);
      delivered_ok[l] = 0;
      delivered_bad[l] = 0;
      abandoned[l] = 0;
    end
  endtask

  // A frame cut off by a reset of the output port: find it among the expected frames and retire it.
  task automatic abandon(input int lane);
    int entry;
    int base;
    bit match;
    in_frame[lane] = 0;
    abandoned[lane]++;
    for (int n = lane_next[lane]; n < lane_size[lane]; n++) begin
      entry = lane_entries[lane][n];
      base = entry_start[entry];
      match = expected[base][26:22] == frame_session[lane] && expected[base][11:0] == frame_length[lane];
      for (int w = 0; w < frame_words[lane] && match; w++)
        match = expected[base + 2 + w] == frame_data[lane][w];
      if (match) begin
        $display("BENCH NOTE %0t output: lane %0d frame of %0d bytes abandoned after %0d words", $realtime,
                 lane, frame_length[lane], frame_words[lane]);
        if (frame_words[lane] == 0) begin
          // only its descriptor went out, so the frame may be sent again whole
          entry_optional[entry] = 1;
        end else begin
          lane_next[lane] = n + 1;
          entry_done[entry] = 1;
        end
        return;
      end
    end
    fail($sformatf("lane %0d: abandoned frame (session %0d, %0d bytes) matches no expected frame", lane,
                   frame_session[lane], frame_length[lane]));
  endtask

  int clock_in_reset = 0;

  task automatic set_port_reset(input int state);
    if (state == 0 && port_reset == 2 && clock_in_reset < 16)
      fail($sformatf("out_clk rose only %0d times while the output port was in reset", clock_in_reset));
    clock_in_reset = 0;
    if (state == 2) begin
      nibbles = 0;
      last_grant = LANES - 1;
      for (int l = 0; l < LANES; l++)
        if (in_frame[l])
          abandon(l);
    end
    port_reset = state;
  endtask

  // FRAME CHECK
  task automatic frame_complete(input int lane, input bit crc_ok);
    int entry;
    int base;
    bit match;
    int length;
    length = frame_length[lane];
    frames++;
    if (crc_ok)
      delivered_ok[lane]++;
    else
      delivered_bad[lane]++;
    for (int n = lane_next[lane]; n < lane_size[lane]; n++) begin
      entry = lane_entries[lane][n];
      base = entry_start[entry];
      if (expected[base][30:29] == 2'd2) begin
        // any damaged frame of the session may appear here
        match = expected[base][26:22] == frame_session[lane] && !crc_ok;
      end else if (expected[base][30:29] == 2'd1 && !crc_ok && expected[base][21]) begin
        // a frame that may be lost may also arrive damaged, as while a lane acquires
        match = expected[base][26:22] == frame_session[lane] && expected[base][11:0] == length;
      end else begin
        match = expected[base][26:22] == frame_session[lane] && expected[base][11:0] == length &&
                expected[base][21] == crc_ok;
        for (int w = 0; w < words_of(length) && match; w++)
          match = expected[base + 2 + w] == frame_data[lane][w];
      end
      if (match) begin
        for (int skip = lane_next[lane]; skip < n; skip++)
          if (entry_required(lane_entries[lane][skip])) begin
            entry_missed[lane_entries[lane][skip]] = 1;
            fail($sformatf("lane %0d: required frame (session %0d, %0d bytes, ends at sample %0d) missing",
                           lane, expected[entry_start[lane_entries[lane][skip]]][26:22],
                           expected[entry_start[lane_entries[lane][skip]]][11:0],
                           expected[entry_start[lane_entries[lane][skip]] + 1]));
          end
        lane_next[lane] = n + 1;
        entry_done[entry] = expected[base][30:29] != 2'd2;
        if (crc_ok)
          delivered_bits[lane] += 8 * length + 56;
        return;
      end
    end
    fail($sformatf("lane %0d: frame (session %0d, %0d bytes, crc_ok %0d, first word %08h) is not expected here",
                   lane, frame_session[lane], length, crc_ok, frame_data[lane][0]));
    closest(length, lane);
  endtask

  // Diagnosis of an unexpected frame: the expected frame of the same length with the fewest differing bits
  task automatic closest(input int length, input int lane);
    int best_entry = -1;
    int best_bits = 1 << 30;
    int bits;
    int base;
    for (int entry = 0; entry < entry_count; entry++) begin
      base = entry_start[entry];
      if (expected[base][30:29] != 2'd2 && expected[base][11:0] == length) begin
        bits = 0;
        for (int w = 0; w < words_of(length); w++)
          bits += $countones(expected[base + 2 + w] ^ frame_data[lane][w]);
        if (bits < best_bits) begin
          best_bits = bits;
          best_entry = entry;
        end
      end
    end
    if (best_entry >= 0)
      $display("BENCH NOTE %0t output: nearest expected frame is lane %0d, session %0d, ending at sample %0d, %0d bits apart",
               $realtime, expected[entry_start[best_entry]][28:27], expected[entry_start[best_entry]][26:22],
               expected[entry_start[best_entry] + 1], best_bits);
  endtask

  // Required frames still outstanding at the end of a run.
  task automatic final_check();
    int entry;
    int base;
    for (int l = 0; l < LANES; l++) begin
      required_bits[l] = 0;
      for (int n = 0; n < lane_size[l]; n++) begin
        entry = lane_entries[l][n];
        base = entry_start[entry];
        if (entry_required(entry)) begin
          required_bits[l] += 8 * expected[base][11:0] + 56;
          if (!entry_done[entry] && !entry_missed[entry])
            fail($sformatf("lane %0d: required frame (session %0d, %0d bytes, ends at sample %0d) never delivered",
                           l, expected[base][26:22], expected[base][11:0], expected[base + 1]));
        end
      end
      if (in_frame[l])
        fail($sformatf("lane %0d: frame of %0d bytes left unfinished", l, frame_length[l]));
    end
  endtask

  // Lowest lane rate: 2,048 kb/s scaled by the share of the required on-air bits delivered intact.
  function automatic int lane_kbps();
    int lowest = 1 << 30;
    longint delivered_required;
    int entry;
    int base;
    for (int l = 0; l < LANES; l++) begin
      delivered_required = 0;
      for (int n = 0; n < lane_size[l]; n++) begin
        entry = lane_entries[l][n];
        base = entry_start[entry];
        if (entry_required(entry) && entry_done[entry] && expected[base][21])
          delivered_required += 8 * expected[base][11:0] + 56;
      end
      if (required_bits[l] > 0 && 2048 * delivered_required / required_bits[l] < lowest)
        lowest = int'(2048 * delivered_required / required_bits[l]);
    end
    return lowest == (1 << 30) ? 0 : lowest;
  endfunction

  // BURST CAPTURE
  // The port is judged from the first fall of chip_rst_n on, since before it the chip runs from
  // its start values.
  bit checking = 0;

  always @(negedge chip_rst_n)
    checking = 1;

  always @(out_valid or out_data) begin
    last_change = $realtime;
    if (checking && chip_rst_n && $realtime - last_rise < HOLD_NS && last_rise > 0)
      fail($sformatf("out_valid/out_data changed %.2f ns after out_clk rose", $realtime - last_rise));
  end

  always @(posedge out_clk) begin
    if (checking)
      capture();
  end

  task automatic capture();
    previous_rise = last_rise;
    last_rise = $realtime;
    if (port_reset == 2)
      clock_in_reset++;
    if (chip_rst_n && $realtime - last_change < SETUP_NS)
      fail($sformatf("out_valid/out_data changed %.2f ns before out_clk rose", $realtime - last_change));
    if (out_valid && (!chip_rst_n || port_reset == 2))
      fail("out_valid high while the output port is in reset");
    if (chip_rst_n && !out_valid && out_data !== last_nibble)
      fail($sformatf("out_data is %h between bursts, not the last nibble sent (%h)", out_data, last_nibble));
    if (!chip_rst_n) begin
      nibbles = 0;
    end else if (out_valid) begin
      last_nibble = out_data;
      word = {word[27:0], out_data};
      nibbles++;
      if (nibbles % 8 == 0) begin
        if (nibbles / 8 > 65)
          fail("burst longer than 65 words");
        else
          burst[nibbles / 8 - 1] = word;
      end
    end else if (nibbles != 0) begin
      burst_done(nibbles);
      nibbles = 0;
    end
  endtask

  task automatic burst_done(input int count);
    logic [31:0] descriptor;
    int lane;
    int words;
    bit first;
    bit last;
    bit crc_ok;
    int length;
    bursts++;
    if (port_reset == 1 && (count % 8 != 0 || count / 8 - 1 != burst[0][21:16] + 1)) begin
      // cut short by the reset of the port; a first burst still opens its frame, to be abandoned
      if (count >= 8 && burst[0][24] && burst[0][31:30] < LANES && !in_frame[burst[0][31:30]]) begin
        lane = burst[0][31:30];
        in_frame[lane] = 1;
        frame_session[lane] = burst[0][29:25];
        frame_length[lane] = burst[0][11:0];
        frame_words[lane] = 0;
      end
      return;
    end
    if (count % 8 != 0 || count < 16 || count > 65 * 8) begin
      fail($sformatf("burst of %0d nibbles", count));
      return;
    end
    descriptor = burst[0];
    lane = descriptor[31:30];
    first = descriptor[24];
    last = descriptor[23];
    crc_ok = descriptor[22];
    words = descriptor[21:16] + 1;
    length = descriptor[11:0];
    if (lane >= LANES || descriptor[15:12] != 0 || length < 6 || length > 2048) begin
      fail($sformatf("bad descriptor %08h", descriptor));
      return;
    end
    if (words != count / 8 - 1)
      fail($sformatf("descriptor %08h says %0d words, the burst carries %0d", descriptor, words, count / 8 - 1));

    // round robin: no lane with a frame part-sent may be passed over
    for (int step = 1; step < LANES; step++) begin
      int other = (last_grant + step) % LANES;
      if (other == lane)
        break;
      if (in_frame[other])
        fail($sformatf("lane %0d served while lane %0d, next in turn, had bursts waiting", lane, other));
    end
    last_grant = lane;

    if (first) begin
      if (in_frame[lane])
        fail($sformatf("lane %0d: new frame begins before the last one ended", lane));
      in_frame[lane] = 1;
      frame_session[lane] = descriptor[29:25];
      frame_length[lane] = length;
      frame_words[lane] = 0;
    end else if (!in_frame[lane]) begin
      fail($sformatf("lane %0d: burst %08h continues no frame", lane, descriptor));
      return;
    end else if (descriptor[29:25] != frame_session[lane] || length != frame_length[lane]) begin
      fail($sformatf("lane %0d: burst %08h changes session or length within a frame", lane, descriptor));
    end
    if (!last && crc_ok)
      fail($sformatf("lane %0d: crc_ok set in a burst that is not the last", lane));
    if (!last && words != 64)
      fail($sformatf("lane %0d: burst of %0d words that is not the frame's last", lane, words));
    for (int w = 0; w < words && w < count / 8 - 1; w++) begin
      if (frame_words[lane] < 512)
        frame_data[lane][frame_words[lane]] = burst[1 + w];
      frame_words[lane]++;
    end
    if (frame_words[lane] > words_of(length))
      fail($sformatf("lane %0d: frame of %0d bytes carries %0d words", lane, length, frame_words[lane]));
    if (last) begin
      if (frame_words[lane] != words_of(length))
        fail($sformatf("lane %0d: frame of %0d bytes ended after %0d words", lane, length, frame_words[lane]));
      else if (length % 4 != 0 && (frame_data[lane][words_of(length) - 1] << (8 * (length % 4))) != 0)
        fail($sformatf("lane %0d: unused bytes of the last word %08h are not zero", lane,
                       frame_data[lane][words_of(length) - 1]));
      in_frame[lane] = 0;
      frame_complete(lane, crc_ok);
    end
  endtask

endmodule
