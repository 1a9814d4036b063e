// Eight-entry asynchronous sample FIFO from smp_clk into clk_core with Gray pointers.
module rrx_sample_fifo (
  input  wire       write_clk,
  input  wire       write_rst_n,
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       soft_reset,
  input  wire       sample_valid,
  input  wire [9:0] sample_i,
  input  wire [9:0] sample_q,
  output wire       write_clear,
  output reg        smp_valid,
  output reg  [9:0] smp_i,
  output reg  [9:0] smp_q,
  output reg        fifo_overflow
);

  localparam IDLE    = 2'd0;
  localparam REQUEST = 2'd1;
  localparam RELEASE = 2'd2;
  localparam RERUN   = 2'd3;

  reg  [3:0] write_binary;
  reg  [3:0] write_gray;
  reg        write_cleared;
  reg        write_held;
  wire       write_hold;
  reg        overflow_toggle;
  wire [3:0] read_gray_sync;
  wire       clear_request_sync;
  wire       full;
  wire       write_enable;
  wire [3:0] write_binary_next;
  wire [159:0] entries;
  reg  [1:0] clear_state;
  reg        clear_request;
  reg  [3:0] read_binary;
  reg  [3:0] read_gray;
  reg        read_last;
  reg        overflow_seen;
  wire [3:0] write_gray_sync;
  wire       acknowledge;
  wire       overflow_sync;
  wire       read_hold;
  wire       read_zero;
  wire       read_enable;
  wire [3:0] read_binary_next;
  wire       output_clk;
  wire [19:0] read_entry;

  // WRITE SIDE
  rrx_sync clear_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .data_in(clear_request),
    .data_out(clear_request_sync)
  );

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : read_pointer_sync
      rrx_sync bit_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .data_in(read_gray[k]),
        .data_out(read_gray_sync[k])
      );
    end
  endgenerate

  // The read pointer falls to zero in several bits at once, so the write side stays clear until every bit reads zero.
  assign write_hold = clear_request_sync | (write_held & ~(write_cleared & (read_gray_sync == 4'd0)));
  assign write_clear = write_hold;
  assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_enable = sample_valid & ~write_hold & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (clear_request_sync) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end
  end

  // The acknowledge rises one sample period after the pointer is zero, so every synchronized pointer bit has settled when it arrives.
  // It falls only as the write side leaves the clear, so the handshake cannot end before the read pointer is seen at zero.
  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      write_cleared <= 1'b0;
    else if (clear_request_sync)
      write_cleared <= (write_gray == 4'd0);
    else if (~write_hold)
      write_cleared <= 1'b0;
  end

  // A chip reset also holds the write side clear until the handshake ends.
  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      write_held <= 1'b1;
    else
      write_held <= write_hold;
  end

  always @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n)
      overflow_toggle <= 1'b0;
    else if (sample_valid & ~write_hold & full)
      overflow_toggle <= ~overflow_toggle;
  end

  // ENTRIES
  generate
    for (k = 0; k < 8; k = k + 1) begin : entry
      wire entry_clk;

      rrx_clock_gate gate (
        .clk(write_clk),
        .enable(write_enable & (write_binary[2:0] == k)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      reg  [19:0] value;

      always @(posedge entry_clk or negedge write_rst_n) begin
        if (!write_rst_n)
          value <= 20'd0;
        else
          value <= {sample_i, sample_q};
      end

      assign entries[20 * k +: 20] = value;
    end
  endgenerate

  // READ SIDE
  rrx_sync acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(write_cleared),
    .data_out(acknowledge)
  );

  rrx_sync overflow_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(overflow_toggle),
    .data_out(overflow_sync)
  );

  generate
    for (k = 0; k < 4; k = k + 1) begin : write_pointer_sync
      rrx_sync bit_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(write_gray[k]),
        .data_out(write_gray_sync[k])
      );
    end
  endgenerate

  // clear handshake; the core reset leaves it in REQUEST so the pointers rejoin after any reset order
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= REQUEST;
      clear_request <= 1'b1;
    end else begin
      case (clear_state)
        IDLE: begin
          if (soft_reset) begin
            clear_state <= REQUEST;
            clear_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge & ~soft_reset) begin
            clear_state <= RELEASE;
            clear_request <= 1'b0;
          end
        end
        RELEASE: begin
          if (~acknowledge)
            clear_state <= IDLE;
          else if (soft_reset)
            clear_state <= RERUN;
        end
        default: begin
          if (~acknowledge) begin
            clear_state <= REQUEST;
            clear_request <= 1'b1;
          end
        end
      endcase
    end
  end

  // The pointer is kept while the write side can compare it, and zeroed only once the write side is held clear.
  assign read_hold = soft_reset | clear_request | (clear_state == RERUN);
  assign read_zero = (clear_state == REQUEST) & acknowledge;
  assign read_enable = ~read_hold & ~read_last & (read_gray != write_gray_sync);
  assign read_binary_next = read_binary + 4'd1;
  assign read_entry = entries[20 * read_binary[2:0] +: 20];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_last <= 1'b0;
      smp_valid <= 1'b0;
    end else if (read_zero) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      read_last <= 1'b0;
      smp_valid <= 1'b0;
    end else if (read_hold) begin
      read_last <= 1'b0;
      smp_valid <= 1'b0;
    end else begin
      read_last <= read_enable;
      smp_valid <= read_enable;
      if (read_enable) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
      end
    end
  end

  // SAMPLE OUTPUT
  rrx_clock_gate output_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_i <= 10'd0;
      smp_q <= 10'd0;
    end else begin
      smp_i <= read_entry[19:10];
      smp_q <= read_entry[9:0];
    end
  end

  // OVERFLOW PULSE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      fifo_overflow <= overflow_sync ^ overflow_seen;
    end
  end

endmodule
