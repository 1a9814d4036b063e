// Configuration ring node: a 56-stage store-and-forward line that answers packets for part 2.
module rrx_ring_node (
  input  wire        clk,                 // clk_ring
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ring_din,
  output wire        ring_dout,
  output reg         request,             // held until the reply is loaded
  output wire        request_write,
  output wire [7:0]  request_address,
  output wire [31:0] request_data,
  input  wire        acknowledge,         // synchronized into clk_ring
  input  wire        core_ready,          // synchronized into clk_ring
  input  wire        reply_refused,       // core register, stable while acknowledge is high
  input  wire [31:0] reply_data
);

  localparam [1:0] MODE_IDLE = 2'd0;
  localparam [1:0] MODE_GOOD = 2'd1;
  localparam [1:0] MODE_LOST = 2'd2;

  localparam [3:0] PART = 4'd2;

  reg  [55:0] line;
  reg  [1:0]  mode;
  reg  [5:0]  count;
  reg         reply_wait;
  reg  [2:0]  reply_timer;
  reg         reply_read;
  reg  [40:0] hold;

  // FRAMING
  wire guard = count[5] & count[4];
  wire pass = (mode == MODE_IDLE) | ((mode == MODE_GOOD) & ~guard);
  wire packet_end = (mode == MODE_GOOD) & (count == 6'd48);
  wire ours = packet_end & (line[46:43] == PART) & ~line[42];
  wire issue = ours & core_ready & ~acknowledge & ~request;
  wire load = reply_wait & (reply_timer == 3'd7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      count <= 6'd0;
    end else begin
      case (mode)
        MODE_IDLE: begin
          if (ring_din) begin
            mode <= MODE_GOOD;
            count <= 6'd1;
          end
        end
        default: begin
          if (guard & ring_din) begin
            mode <= MODE_LOST;
            count <= 6'd1;
          end else begin
            if (count == 6'd63)
              mode <= MODE_IDLE;
            count <= count + 6'd1;
          end
        end
      endcase
    end
  end

  // REPLY TIMING
  // The reply is loaded 56 edges after the start bit was sampled, as op bit 42 reaches stage 51.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_wait <= 1'b0;
      reply_timer <= 3'd0;
      reply_read <= 1'b0;
    end else begin
      if (ours) begin
        reply_wait <= 1'b1;
        reply_timer <= 3'd0;
        reply_read <= ~line[41];
      end else if (load) begin
        reply_wait <= 1'b0;
      end else if (reply_wait) begin
        reply_timer <= reply_timer + 3'd1;
      end
    end
  end

  // HANDSHAKE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request <= 1'b0;
    else if (issue)
      request <= 1'b1;
    else if (load)
      request <= 1'b0;
  end

  wire hold_clk;

  rrx_clock_gate hold_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      hold <= 41'd0;
    else
      hold <= {line[41], line[39:0]};
  end

  assign request_write = hold[40];
  assign request_address = hold[39:32];
  assign request_data = hold[31:0];

  // LINE
  wire        replied = request & acknowledge;
  wire        refused = ~replied | reply_refused;
  wire [31:0] read_word = (replied & ~reply_refused) ? reply_data : 32'd0;

  reg [55:0] line_next;

  always @(*) begin
    line_next = {line[54:0], ring_din & pass};
    if (load) begin
      line_next[51] = 1'b1;
      line_next[49] = refused;
      if (reply_read)
        line_next[40:9] = read_word;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      line <= 56'd0;
    else
      line <= line_next;
  end

  assign ring_dout = line[55];

endmodule
