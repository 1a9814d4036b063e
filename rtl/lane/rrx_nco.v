// Phase accumulator with its frequency offset and a shared quarter-wave sine table.
module rrx_nco (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sample_accept,    // cycle 0 of a sample
  input  wire        sample_second,    // cycle 1 of a sample
  input  wire        group_start,      // the accepted sample is the first of its group
  input  wire [1:0]  group_index,
  input  wire [31:0] nominal,
  input  wire        update_valid,     // an offset from the Costas loop waits
  input  wire [23:0] update_offset,
  input  wire [1:0]  update_tag,       // group, modulo 4, whose first sample takes it
  output wire        update_taken,
  input  wire        drain_apply,
  input  wire        load_phase_word,  // context word 8
  input  wire [63:0] load_data,
  output wire [31:0] phase,
  output reg  [23:0] offset,
  output reg         pending_valid,
  output reg  [5:0]  table_value       // cosine after cycle 0, sine after cycle 1
);

  reg  [15:0] phase_low;
  reg  [15:0] phase_high;
  reg  [1:0]  carry;
  reg  [23:0] pending_offset;
  reg  [1:0]  pending_tag;

  assign phase = {phase_high, phase_low};

  // OFFSET UPDATES
  // Two updates can wait at once, the older here and the newer in the Costas loop, and they are applied in order.
  // The offset select does not wait for sample_accept, which only gates the phase registers.
  wire apply_ready = group_start & pending_valid & (pending_tag == group_index);
  wire apply_group = sample_accept & apply_ready;
  wire apply = apply_group | (drain_apply & pending_valid);
  assign update_taken = update_valid & (~pending_valid | apply) & ~load_phase_word;
  wire [23:0] offset_effective = apply_ready ? pending_offset : offset;

  wire offset_enable = apply | load_phase_word;
  wire offset_clock;
  rrx_clock_gate offset_gate (.clk(clk), .enable(offset_enable), .test_enable(scan_en), .gated_clk(offset_clock));

  always @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n)
      offset <= 24'd0;
    else if (load_phase_word)
      offset <= load_data[55:32];
    else
      offset <= pending_offset;
  end

  wire pending_clock;
  rrx_clock_gate pending_gate (.clk(clk), .enable(update_taken), .test_enable(scan_en), .gated_clk(pending_clock));

  always @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_offset <= 24'd0;
      pending_tag <= 2'd0;
    end else begin
      pending_offset <= update_offset;
      pending_tag <= update_tag;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (update_taken)
      pending_valid <= 1'b1;
    else if (apply | load_phase_word)
      pending_valid <= 1'b0;
  end

  // PHASE STEP
  // The 32-bit step is split over the two cycles of a sample, because samples are at least two cycles apart.
  wire [31:0] offset_wide = {{8{offset_effective[23]}}, offset_effective};
  wire [31:0] offset_held = {{8{offset[23]}}, offset};
  wire [17:0] sum_low = {2'b00, phase_low} + {2'b00, nominal[15:0]} + {2'b00, offset_wide[15:0]};
  wire [15:0] sum_high = phase_high + nominal[31:16] + offset_held[31:16] + {14'd0, carry};

  wire low_enable = sample_accept | load_phase_word;
  wire low_clock;
  rrx_clock_gate low_gate (.clk(clk), .enable(low_enable), .test_enable(scan_en), .gated_clk(low_clock));

  always @(posedge low_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= 16'd0;
      carry <= 2'd0;
    end else if (load_phase_word) begin
      phase_low <= load_data[15:0];
      carry <= 2'd0;
    end else begin
      phase_low <= sum_low[15:0];
      carry <= sum_low[17:16];
    end
  end

  wire high_enable = sample_second | load_phase_word;
  wire high_clock;
  rrx_clock_gate high_gate (.clk(clk), .enable(high_enable), .test_enable(scan_en), .gated_clk(high_clock));

  always @(posedge high_clock or negedge rst_n) begin
    if (!rst_n)
      phase_high <= 16'd0;
    else if (load_phase_word)
      phase_high <= load_data[31:16];
    else
      phase_high <= sum_high;
  end

  // SINE TABLE
  wire [7:0] table_phase = sample_accept ? phase_high[15:8] + 8'd64 : phase_high[15:8];
  wire [5:0] table_index = table_phase[6] ? ~table_phase[5:0] : table_phase[5:0];
  wire [4:0] magnitude;

  rrx_sine_table sine_table (.index(table_index), .magnitude(magnitude));

  wire [5:0] signed_value = table_phase[7] ? (~{1'b0, magnitude} + 6'd1) : {1'b0, magnitude};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      table_value <= 6'd0;
    else if (sample_accept | sample_second)
      table_value <= signed_value;
  end

endmodule
