// Output port: clk_half divider, round-robin burst engine and boundary registers on the falling edge of clk_half.
module rrx_output_port #(
  parameter LANES = 3
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_mode,
  input  wire                soft_reset,
  input  wire [LANES-1:0]    frame_ready,
  input  wire [5*LANES-1:0]  head_session,
  input  wire [12*LANES-1:0] head_length,
  input  wire [LANES-1:0]    head_crc_ok,
  input  wire [LANES-1:0]    head_first,
  input  wire [LANES-1:0]    head_last,
  input  wire [6*LANES-1:0]  head_words,
  input  wire [32*LANES-1:0] read_data,
  output reg  [LANES-1:0]    read_request,
  output wire                out_clk,
  output reg                 out_valid,
  output reg  [3:0]          out_data
);

  localparam IDLE       = 2'd0;
  localparam DESCRIPTOR = 2'd1;
  localparam DATA       = 2'd2;

  reg  [1:0]  state;
  reg  [1:0]  lane;
  reg  [2:0]  nibble;
  reg  [5:0]  word_count;       // words of the burst after the current one
  reg         stage_valid;
  reg  [3:0]  stage_data;
  wire        half_phase;
  wire        clk_half;
  wire        advance;
  wire [1:0]  grant;
  wire        grant_any;
  wire        word_end;
  wire        request_next;
  wire [31:0] descriptor;
  wire [31:0] word;
  wire [31:0] nibble_source;
  wire [3:0]  nibble_value;
  wire        selected_last;

  // CLOCK
  rrx_clock_divider clock_divider (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .half_phase(half_phase),
    .clk_half(clk_half)
  );

  assign out_clk = clk_half;
  assign advance = ~half_phase;

  // ARBITER
  rrx_burst_arbiter #(
    .LANES(LANES)
  ) arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .clear(soft_reset),
    .take(advance & (state == IDLE)),
    .ready(frame_ready),
    .grant(grant),
    .any(grant_any)
  );

  // DESCRIPTOR AND DATA OF THE GRANTED LANE
  assign selected_last = head_last[lane];
  assign descriptor = {lane,
                       head_session[5 * lane +: 5],
                       head_first[lane],
                       selected_last,
                       head_crc_ok[lane] & selected_last,
                       head_words[6 * lane +: 6],
                       4'd0,
                       head_length[12 * lane +: 12]};
  assign word = read_data[32 * lane +: 32];
  assign nibble_source = (state == DESCRIPTOR) ? descriptor : word;
  assign nibble_value = nibble_source[28 - 4 * nibble +: 4];

  // BURST ENGINE
  assign word_end = (nibble == 3'd7);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      lane <= 2'd0;
      nibble <= 3'd0;
      word_count <= 6'd0;
      stage_valid <= 1'b0;
      stage_data <= 4'd0;
    end else if (soft_reset) begin
      state <= IDLE;
      // Staging changes only where clk_half rises, so the boundary registers never race with it.
      if (advance)
        stage_valid <= 1'b0;
    end else if (advance) begin
      case (state)
        IDLE: begin
          stage_valid <= 1'b0;
          nibble <= 3'd0;
          if (grant_any) begin
            state <= DESCRIPTOR;
            lane <= grant;
          end
        end
        DESCRIPTOR: begin
          stage_valid <= 1'b1;
          stage_data <= nibble_value;
          nibble <= nibble + 3'd1;
          if (nibble == 3'd0)
            word_count <= head_words[6 * lane +: 6];
          if (word_end)
            state <= DATA;
        end
        default: begin
          stage_valid <= 1'b1;
          stage_data <= nibble_value;
          nibble <= nibble + 3'd1;
          if (word_end) begin
            if (word_count == 6'd0)
              state <= IDLE;
            else
              word_count <= word_count - 6'd1;
          end
        end
      endcase
    end
  end

  // The request goes out in the cycle in which the last nibble of the previous word is staged, so its data is on read_data for the next slot.
  assign request_next = ~soft_reset & half_phase & word_end & ((state == DESCRIPTOR) | ((state == DATA) & (word_count != 6'd0)));

  genvar k;
  generate
    for (k = 0; k < LANES; k = k + 1) begin : requests
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          read_request[k] <= 1'b0;
        else
          read_request[k] <= request_next & (lane == k);
      end
    end
  endgenerate

  // BOUNDARY REGISTERS
  always @(negedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 4'd0;
    end else begin
      out_valid <= stage_valid;
      out_data <= stage_data;
    end
  end

endmodule
