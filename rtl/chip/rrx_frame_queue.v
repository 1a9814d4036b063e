// Queue of up to eight complete frames of one lane: session and CRC status.
module rrx_frame_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push,
  input  wire [4:0]  push_session,
  input  wire        push_crc_ok,
  input  wire        pop,
  output wire        full,
  output wire        empty,
  output wire [4:0]  head_session,
  output wire        head_crc_ok
);

  reg  [2:0]   write_index;
  reg  [2:0]   read_index;
  reg  [3:0]   count;
  wire [47:0]  entries;
  wire [5:0]   head;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 3'd0;
      read_index <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push)
        write_index <= write_index + 3'd1;
      if (pop)
        read_index <= read_index + 3'd1;
      if (push & ~pop)
        count <= count + 4'd1;
      else if (pop & ~push)
        count <= count - 4'd1;
    end
  end

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : slots
      reg [5:0] value;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          value <= 6'd0;
        else if (push & (write_index == k))
          value <= {push_crc_ok, push_session};
      end

      assign entries[6 * k +: 6] = value;
    end
  endgenerate

  assign head = entries[6 * read_index +: 6];
  assign full = count[3];
  assign empty = (count == 4'd0);
  assign head_session = head[4:0];
  assign head_crc_ok = head[5];

endmodule
