// Frame unit of one lane: marker search, header and CRC check, frame buffer and frame queue.
module rrx_frame_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write_reset,
  input  wire        read_reset,
  input  wire [1:0]  marker_tolerance,
  input  wire [4:0]  session,      // next slot's session, taken at bit_end
  input  wire        session_load, // take session now: the lane flushes nothing at this swap
  input  wire        bit_valid,
  input  wire        bit_data,
  input  wire        bit_end,
  output reg         pol_flip,
  output reg         frame_ok,
  output reg         frame_bad,
  output reg         drop_full,
  output reg         drop_slot,
  output reg         frame_ready,
  output wire [4:0]  head_session,
  output wire [11:0] head_length,
  output wire        head_crc_ok,
  output wire        head_first,
  output wire        head_last,
  output wire [5:0]  head_words,
  input  wire        read_request,
  output wire [31:0] read_data
);

  // WRITE SIDE STATE
  reg  [31:0] shift;            // last 32 bits received, newest in bit 0
  reg         bit_seen;
  reg         bit_end_seen;
  reg         hit_found;
  reg  [4:0]  search_count;
  reg         in_frame;
  reg         in_crc;
  reg         dropping;
  reg  [2:0]  bit_in_byte;
  reg  [11:0] byte_index;
  reg  [10:0] length_field;
  reg         write_pending;
  reg  [1:0]  word_fill;        // index of the word's last byte
  reg  [9:0]  write_pointer;
  reg  [9:0]  frame_start;
  reg  [4:0]  session_register;

  // READ SIDE STATE
  reg  [9:0]  read_pointer;
  reg  [9:0]  words_left;
  reg         in_flight;
  reg  [10:0] head_length_field;
  reg         fetching;
  reg         fetched;
  reg  [3:0]  fetch_wait;

  wire        shift_clk;
  wire        hit_true;
  wire        hit_complement;
  wire        crc_zero;
  wire        hit;
  wire        byte_done;
  wire        header_done;
  wire        length_short;
  wire        last_byte;
  wire        word_done;
  wire        complete;
  wire        queue_full;
  wire        queue_empty;
  wire        push;
  wire        read_go;
  wire        fetch_go;
  wire        abandon;
  wire        pop;
  wire        buffer_full;
  wire        write_try;
  wire        write_go;
  wire        write_drop;
  wire        slot_drop;
  wire [31:0] write_word;

  // SHIFT REGISTER
  rrx_clock_gate shift_gate (
    .clk(clk),
    .enable(bit_valid),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n)
      shift <= 32'd0;
    else
      shift <= {shift[30:0], bit_data};
  end

  // MARKER SEARCH
  rrx_marker_search marker_search (
    .window(shift[23:0]),
    .tolerance(marker_tolerance),
    .hit_true(hit_true),
    .hit_complement(hit_complement)
  );

  assign hit = bit_seen & ~in_frame & (search_count == 5'd24) & (hit_true | hit_complement);

  // The frame starts one cycle after the hit, which keeps the population count off the wide state fanout. Only pol_flip must leave at once.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hit_found <= 1'b0;
    else
      hit_found <= hit & ~write_reset & ~bit_end_seen;
  end

  // CRC
  rrx_crc32 crc_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .preset(hit_found),
    .enable(bit_valid & in_frame),
    .data_bit(bit_data),
    .zero(crc_zero)
  );

  // BYTE DECISIONS, ONE CYCLE AFTER THE BIT
  assign byte_done = bit_seen & in_frame & (bit_in_byte == 3'd0);
  assign header_done = byte_done & ~in_crc & (byte_index == 12'd3);
  assign length_short = header_done & (shift[10:0] < 11'd5);
  assign last_byte = byte_done & ~in_crc & (byte_index == {1'b0, length_field});
  assign word_done = byte_done & ~in_crc & ~length_short & ((byte_index[1:0] == 2'd3) | last_byte);
  assign complete = byte_done & in_crc & (byte_index[1:0] == 2'd3);
  assign push = complete & ~dropping & ~queue_full;

  // BUFFER WRITE
  // 512 words in use: the pointers differ only in their wrap bit
  assign buffer_full = (write_pointer[9] != read_pointer[9]) & (write_pointer[8:0] == read_pointer[8:0]);
  // Reads take the SRAM first. They are never in successive cycles, so a pending word goes in a cycle later, well before the next bit shifts.
  assign write_try = write_pending & ~read_go & ~fetch_go & ~write_reset;
  assign write_go = write_try & ~buffer_full & ~bit_end_seen;
  assign write_drop = write_try & buffer_full;
  assign slot_drop = bit_end_seen & (in_frame | hit_found) & ~dropping & ~write_drop & ~write_reset;

  assign write_word = (word_fill == 2'd3) ? shift :
                      (word_fill == 2'd2) ? {shift[23:0], 8'd0} :
                      (word_fill == 2'd1) ? {shift[15:0], 16'd0} :
                                            {shift[7:0], 24'd0};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_seen <= 1'b0;
      bit_end_seen <= 1'b0;
    end else begin
      bit_seen <= bit_valid & ~write_reset;
      bit_end_seen <= bit_end & ~write_reset;
    end
  end

  // FRAME STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_count <= 5'd0;
      in_frame <= 1'b0;
      in_crc <= 1'b0;
      dropping <= 1'b0;
      bit_in_byte <= 3'd0;
      byte_index <= 12'd0;
      length_field <= 11'h7FF;   // matches no byte index of the first header
      write_pending <= 1'b0;
      word_fill <= 2'd0;
    end else if (write_reset | bit_end_seen) begin
      search_count <= 5'd0;
      in_frame <= 1'b0;
      dropping <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (bit_valid & ~in_frame & (search_count != 5'd24))
        search_count <= search_count + 5'd1;
      if (bit_valid & in_frame)
        bit_in_byte <= bit_in_byte + 3'd1;

      if (hit_found) begin
        in_frame <= 1'b1;
        in_crc <= 1'b0;
        dropping <= 1'b0;
        bit_in_byte <= 3'd0;
        byte_index <= 12'd0;
      end else if (length_short | complete) begin
        in_frame <= 1'b0;
        search_count <= 5'd0;
      end else if (byte_done) begin
        if (last_byte) begin
          in_crc <= 1'b1;
          byte_index <= 12'd0;
        end else begin
          byte_index <= byte_index + 12'd1;
        end
      end

      if (header_done & ~length_short)
        length_field <= shift[10:0];

      if (write_drop)
        dropping <= 1'b1;

      if (word_done & ~dropping) begin
        write_pending <= 1'b1;
        word_fill <= byte_index[1:0];
      end else if (write_try) begin
        write_pending <= 1'b0;
      end
    end
  end

  // POINTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      frame_start <= 10'd0;
    end else if (write_reset | write_drop | slot_drop | length_short | (complete & ~dropping & queue_full)) begin
      write_pointer <= frame_start;
    end else begin
      if (write_go)
        write_pointer <= write_pointer + 10'd1;
      if (push)
        frame_start <= write_pointer;
    end
  end

  // SESSION
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      session_register <= 5'd0;
    else if (bit_end_seen | session_load)
      session_register <= session;
  end

  // PULSES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pol_flip <= 1'b0;
      frame_ok <= 1'b0;
      frame_bad <= 1'b0;
      drop_full <= 1'b0;
      drop_slot <= 1'b0;
    end else begin
      pol_flip <= hit & ~hit_true & ~write_reset & ~bit_end_seen;
      frame_ok <= push & crc_zero & ~write_reset & ~bit_end_seen;
      frame_bad <= ((push & ~crc_zero) | length_short) & ~write_reset & ~bit_end_seen;
      drop_full <= write_drop | (complete & ~dropping & queue_full & ~write_reset & ~bit_end_seen);
      drop_slot <= slot_drop;
    end
  end

  // FRAME QUEUE
  rrx_frame_queue queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(push & ~write_reset & ~bit_end_seen),
    .push_session(session_register),
    .push_crc_ok(crc_zero),
    .pop(pop),
    .full(queue_full),
    .empty(queue_empty),
    .head_session(head_session),
    .head_crc_ok(head_crc_ok)
  );

  // READ SIDE
  // The length of the head frame is taken from its first word, header bits 21 to 31, so the queue holds no length.
  assign read_go = read_request & ~read_reset;
  assign abandon = read_reset & in_flight;
  assign pop = abandon | (read_go & (words_left == 10'd1));
  assign fetch_go = ~frame_ready & ~queue_empty & ~fetching & ~fetched & (fetch_wait == 4'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      words_left <= 10'd0;
      in_flight <= 1'b0;
      frame_ready <= 1'b0;
      head_length_field <= 11'd0;
    end else if (abandon) begin
      read_pointer <= read_pointer + words_left;
      in_flight <= 1'b0;
      frame_ready <= 1'b0;
    end else if (read_go) begin
      read_pointer <= read_pointer + 10'd1;
      words_left <= words_left - 10'd1;
      in_flight <= ~pop;
      frame_ready <= ~pop;
    end else if (fetched) begin
      words_left <= {1'b0, read_data[10:2]} + 10'd1;
      head_length_field <= read_data[10:0];
      frame_ready <= 1'b1;
    end
  end

  // The port stages the last word's nibbles from read_data for 15 cycles after its request, so the next fetch waits that long.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetched <= 1'b0;
      fetch_wait <= 4'd0;
    end else begin
      fetching <= fetch_go;
      fetched <= fetching;
      if (read_go & pop)
        fetch_wait <= 4'd14;
      else if (fetch_wait != 4'd0)
        fetch_wait <= fetch_wait - 4'd1;
    end
  end

  assign head_length = {1'b0, head_length_field} + 12'd1;
  assign head_first = ~in_flight;
  assign head_last = (words_left[9:7] == 3'd0) & (~words_left[6] | (words_left[5:0] == 6'd0));
  assign head_words = head_last ? (words_left[5:0] - 6'd1) : 6'h3F;

  // FRAME BUFFER
  rrx_sram_512x32 buffer (
    .clk(clk),
    .enable(read_go | fetch_go | write_go),
    .write(write_go),
    .address(write_go ? write_pointer[8:0] : read_pointer[8:0]),
    .write_data(write_word),
    .read_data(read_data)
  );

endmodule
