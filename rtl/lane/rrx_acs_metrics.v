// Path metric storage in 32 location words with even and odd read ports.
module rrx_acs_metrics (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         read_enable,
  input  wire [3:0]   read_even_index,
  input  wire [3:0]   read_odd_index,
  output reg  [15:0]  port_even,
  output reg  [15:0]  port_odd,
  input  wire         write_enable,
  input  wire [3:0]   write_even_index,
  input  wire [3:0]   write_odd_index,
  input  wire [15:0]  bus_even,
  input  wire [15:0]  bus_odd,
  input  wire         ctx_load,
  input  wire [4:0]   ctx_load_word,
  input  wire [63:0]  ctx_load_data,
  input  wire [2:0]   row_select,
  output wire [63:0]  row_data
);

  // LOCATION WORDS
  wire [511:0] location;
  wire [255:0] even_word;
  wire [255:0] odd_word;
  wire [63:0]  column_bus_even;
  wire [63:0]  column_bus_odd;
  wire        row_load;
  wire        read_clk;

  assign row_load = ctx_load & (ctx_load_word[4:3] == 2'b11);

  // A context load replaces the ACS bus of one column for one row.
  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : column_buses
      assign column_bus_even[16*column +: 16] = row_load ? ctx_load_data[16*column +: 16] : bus_even;
      assign column_bus_odd[16*column +: 16] = row_load ? ctx_load_data[16*column +: 16] : bus_odd;
    end
  endgenerate

  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : words
      localparam ODD = ((index >> 4) ^ (index >> 3) ^ (index >> 2) ^ (index >> 1) ^ index) & 1;
      wire        port_hit;
      wire        enable;
      wire        word_clk;
      reg  [15:0] value;

      if (ODD == 1) begin : odd_location
        assign port_hit = (write_odd_index == index[3:0]);
      end else begin : even_location
        assign port_hit = (write_even_index == index[3:0]);
      end

      assign enable = (row_load & (ctx_load_word[2:0] == index[4:2])) | (write_enable & port_hit);

      rrx_clock_gate gate (
        .clk(clk),
        .enable(enable),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n)
          value <= 16'd0;
        else if (ODD == 1)
          value <= column_bus_odd[16*(index % 4) +: 16];
        else
          value <= column_bus_even[16*(index % 4) +: 16];
      end

      assign location[16*index +: 16] = value;
    end
  endgenerate

  // PORT MAPS
  // Even port entry i is the even-parity location with bits [3:0] = i, and likewise for odd.
  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : ports
      localparam HIGH = ((entry >> 3) ^ (entry >> 2) ^ (entry >> 1) ^ entry) & 1;
      assign even_word[16*entry +: 16] = location[16*(16*HIGH + entry) +: 16];
      assign odd_word[16*entry +: 16] = location[16*(16*(1 - HIGH) + entry) +: 16];
    end
  endgenerate

  // READ PORTS
  rrx_clock_gate read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_even <= 16'd0;
      port_odd <= 16'd0;
    end else begin
      port_even <= even_word[16*read_even_index +: 16];
      port_odd <= odd_word[16*read_odd_index +: 16];
    end
  end

  // CONTEXT ROWS
  assign row_data = location[64*row_select +: 64];

endmodule
