// Lane Viterbi decoder: CCSDS rate 1/2, K = 7, four ACS units and SRAM traceback.
module rrx_viterbi (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sym_valid,
  input  wire [2:0]  sym_soft,
  output wire        pair_boundary,
  output wire        idle,
  input  wire        flush,
  output wire        flushing,
  input  wire        resume,
  input  wire        pol_flip,
  input  wire        ctx_load,
  input  wire [4:0]  ctx_load_word,
  input  wire [63:0] ctx_load_data,
  input  wire [4:0]  ctx_read_word,
  output reg  [63:0] ctx_read_data,
  output reg         bit_valid,
  output reg         bit_data,
  output reg         bit_end
);

  // PAIRS AND NODE SYNCHRONIZATION
  wire        pass_start;
  wire [15:0] branch_metrics;
  wire        pass_done;
  wire [7:0]  best_metric;
  wire [5:0]  best_state;
  wire [63:0] setup_word;
  wire [63:0] loop_fields;
  wire        updating;

  rrx_node_sync node_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sym_valid(sym_valid),
    .sym_soft(sym_soft),
    .pass_start(pass_start),
    .branch_metrics(branch_metrics),
    .pair_boundary(pair_boundary),
    .pass_done(pass_done),
    .best_metric(best_metric),
    .ctx_load(ctx_load),
    .ctx_load_word(ctx_load_word),
    .ctx_load_data(ctx_load_data),
    .setup_word(setup_word),
    .loop_fields(loop_fields),
    .updating(updating)
  );

  // TRELLIS PASS
  wire        read_enable;
  wire [3:0]  read_even_index;
  wire [3:0]  read_odd_index;
  wire [15:0] port_even;
  wire [15:0] port_odd;
  wire        write_enable;
  wire [3:0]  write_even_index;
  wire [3:0]  write_odd_index;
  wire [15:0] bus_even;
  wire [15:0] bus_odd;
  wire        decision_write;
  wire [63:0] decision_word;
  wire        busy;
  wire [2:0]  phase;
  wire [63:0] row_data;

  rrx_acs_pass pass (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .branch_metrics(branch_metrics),
    .read_enable(read_enable),
    .read_even_index(read_even_index),
    .read_odd_index(read_odd_index),
    .port_even(port_even),
    .port_odd(port_odd),
    .write_enable(write_enable),
    .write_even_index(write_even_index),
    .write_odd_index(write_odd_index),
    .bus_even(bus_even),
    .bus_odd(bus_odd),
    .decision_write(decision_write),
    .decision_word(decision_word),
    .best_metric(best_metric),
    .best_state(best_state),
    .pass_done(pass_done),
    .busy(busy),
    .phase(phase),
    .ctx_load(ctx_load),
    .ctx_load_word(ctx_load_word),
    .ctx_load_data(ctx_load_data)
  );

  rrx_acs_metrics metrics (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_even_index(read_even_index),
    .read_odd_index(read_odd_index),
    .port_even(port_even),
    .port_odd(port_odd),
    .write_enable(write_enable),
    .write_even_index(write_even_index),
    .write_odd_index(write_odd_index),
    .bus_even(bus_even),
    .bus_odd(bus_odd),
    .ctx_load(ctx_load),
    .ctx_load_word(ctx_load_word),
    .ctx_load_data(ctx_load_data),
    .row_select(ctx_read_word[2:0]),
    .row_data(row_data)
  );

  assign idle = ~busy & ~updating;

  // TRACEBACK
  wire        sram_enable;
  wire        sram_write;
  wire [7:0]  sram_address;
  wire [63:0] sram_write_data;
  wire [63:0] sram_read_data;
  wire        polarity;
  wire        traceback_valid;
  wire        traceback_data;
  wire        traceback_end;

  rrx_traceback traceback (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .decision_write(decision_write),
    .decision_word(decision_word),
    .pass_done(pass_done),
    .best_state(best_state),
    .flush(flush),
    .resume(resume),
    .pol_flip(pol_flip),
    .ctx_load(ctx_load),
    .ctx_load_word(ctx_load_word),
    .ctx_load_data(ctx_load_data),
    .sram_enable(sram_enable),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .flushing(flushing),
    .polarity(polarity),
    .bit_valid(traceback_valid),
    .bit_data(traceback_data),
    .bit_end(traceback_end)
  );

  rrx_sram_256x64 decisions (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  always @(*) begin
    bit_valid = traceback_valid;
    bit_data = traceback_data;
    bit_end = traceback_end;
  end

  // CONTEXT READ
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ctx_read_data <= 64'd0;
    else if (ctx_read_word == 5'd7)
      ctx_read_data <= setup_word;
    else if (ctx_read_word == 5'd23)
      ctx_read_data <= loop_fields | {53'd0, phase, 2'd0, polarity, 5'd0};
    else if (ctx_read_word[4:3] == 2'b11)
      ctx_read_data <= row_data;
    else
      ctx_read_data <= 64'd0;
  end

endmodule
