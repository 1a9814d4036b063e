// Receive lane: front end, Viterbi decoder, freeze and drain control and the context port.
module rrx_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire        smp_valid,
  input  wire [9:0]  smp_i,
  input  wire [9:0]  smp_q,
  input  wire        freeze_req,
  output reg         frozen,
  input  wire [1:0]  ctx_slot,
  input  wire        ctx_save,
  input  wire        ctx_restore,
  input  wire        ctx_new,
  output wire        ctx_req,
  output wire        ctx_we,
  output wire [4:0]  ctx_word,
  output wire [63:0] ctx_wdata,
  input  wire        ctx_rvalid,
  input  wire [4:0]  ctx_rword,
  input  wire [63:0] ctx_rdata,
  output wire        ctx_done,
  output wire        bit_valid,
  output wire        bit_data,
  output wire        bit_end,
  input  wire        pol_flip
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // FREEZE AND SAMPLE CONTROL
  reg        stopped;      // no samples taken
  reg        loaded;       // a restore has loaded the lane since reset
  reg        flush;
  reg        resume;
  reg [5:0]  idle_count;
  reg [1:0]  position;
  reg [1:0]  group;
  reg [5:1]  stage;

  wire accept = smp_valid & ~stopped;
  wire output_valid;
  wire symbol_busy;
  wire gardner_busy;
  wire costas_busy;
  wire pair_boundary;
  wire decoder_idle;
  wire pending_valid;
  wire update_valid;
  wire context_busy;
  wire restored;

  wire idle_input = (idle_count == 6'd32);
  wire stop_at_output = output_valid & freeze_req & pair_boundary & ~symbol_busy;
  wire stop = ~stopped & (stop_at_output | (freeze_req & idle_input));
  wire arrival = output_valid & ~stopped & ~stop_at_output;

  wire pipeline_empty = (stage == 5'd0) & ~output_valid & ~gardner_busy & ~costas_busy;
  wire drained = stopped & ~frozen & pipeline_empty;
  wire drain_apply = drained & pending_valid;
  wire freeze_now = drained & ~pending_valid & ~update_valid & decoder_idle;
  wire release_now = frozen & ~freeze_req & loaded & ~context_busy & ~ctx_save & ~ctx_restore;
  wire clear = release_now;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b1;
      frozen <= 1'b1;
      loaded <= 1'b0;
      flush <= 1'b0;
      resume <= 1'b0;
    end else begin
      flush <= freeze_now;
      resume <= release_now;
      if (stop)
        stopped <= 1'b1;
      else if (release_now)
        stopped <= 1'b0;
      if (freeze_now)
        frozen <= 1'b1;
      else if (release_now)
        frozen <= 1'b0;
      if (restored)
        loaded <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle_count <= 6'd0;
    else if (smp_valid)
      idle_count <= 6'd0;
    else if (!idle_input)
      idle_count <= idle_count + 6'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 5'd0;
      position <= 2'd0;
      group <= 2'd0;
    end else begin
      stage <= {stage[4:1], accept};
      if (clear) begin
        position <= 2'd0;
        group <= 2'd0;
      end else if (accept) begin
        position <= position + 2'd1;
        if (position == 2'd3)
          group <= group + 2'd1;
      end
    end
  end

  // CONTEXT PORT
  wire [63:0] load_data;
  wire [4:0]  load_word;
  wire        load_valid;
  wire [4:0]  decoder_read_word;
  wire [63:0] decoder_read_data;
  wire [31:0] nominal;
  wire [3:0]  costas_kp;
  wire [3:0]  costas_ki;
  wire [3:0]  gardner_kp;
  wire [3:0]  gardner_ki;
  wire [3:0]  soft_shift;
  wire [47:0] taps;
  wire [31:0] phase;
  wire [23:0] offset;
  wire signed [23:0] costas_integrator;
  wire signed [19:0] gardner_integrator;
  wire signed [13:0] interval;
  wire signed [13:0] interval_next;
  wire [15:0] mu;
  wire        skip;
  wire        on_time;

  wire [63:0] word_phase = {8'd0, offset, phase};
  wire [63:0] word_integrators = {12'd0, gardner_integrator, 8'd0, costas_integrator};
  wire [63:0] word_timing = {14'd0, on_time, skip, mu, 2'd0, interval_next, 2'd0, interval};

  rrx_lane_context context_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ctx_slot(ctx_slot),
    .ctx_save(ctx_save),
    .ctx_restore(ctx_restore),
    .ctx_new(ctx_new),
    .ctx_req(ctx_req),
    .ctx_we(ctx_we),
    .ctx_word(ctx_word),
    .ctx_wdata(ctx_wdata),
    .ctx_rvalid(ctx_rvalid),
    .ctx_rword(ctx_rword),
    .ctx_rdata(ctx_rdata),
    .ctx_done(ctx_done),
    .word_phase(word_phase),
    .word_integrators(word_integrators),
    .word_timing(word_timing),
    .decoder_read_word(decoder_read_word),
    .decoder_read_data(decoder_read_data),
    .load_valid(load_valid),
    .load_word(load_word),
    .load_data(load_data),
    .busy(context_busy),
    .restored(restored),
    .nominal(nominal),
    .costas_kp(costas_kp),
    .costas_ki(costas_ki),
    .gardner_kp(gardner_kp),
    .gardner_ki(gardner_ki),
    .soft_shift(soft_shift),
    .taps(taps)
  );

  wire load_phase_word = load_valid & (load_word == 5'd8);
  wire load_integrator_word = load_valid & (load_word == 5'd9);
  wire load_timing_word = load_valid & (load_word == 5'd10);

  // FRONT END
  wire        update_taken;
  wire [1:0]  update_tag;
  wire [23:0] update_offset;
  wire [1:0]  run_tag;
  wire [5:0]  table_value;
  wire signed [6:0]  mixed_i;
  wire signed [6:0]  mixed_q;
  wire signed [13:0] output_i;
  wire signed [13:0] output_q;
  wire signed [12:0] value_i;
  wire signed [12:0] value_q;
  wire        loop_strobe;
  wire        sym_valid;
  wire [2:0]  sym_soft;

  rrx_nco nco (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample_accept(accept),
    .sample_second(stage[1]),
    .group_start(position == 2'd0),
    .group_index(group),
    .nominal(nominal),
    .update_valid(update_valid),
    .update_offset(update_offset),
    .update_tag(update_tag),
    .update_taken(update_taken),
    .drain_apply(drain_apply),
    .load_phase_word(load_phase_word),
    .load_data(load_data),
    .phase(phase),
    .offset(offset),
    .pending_valid(pending_valid),
    .table_value(table_value)
  );

  rrx_mixer mixer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample_accept(accept),
    .stage_first(stage[1]),
    .stage_second(stage[2]),
    .stage_third(stage[3]),
    .sample_i(smp_i),
    .sample_q(smp_q),
    .table_value(table_value),
    .mixed_i(mixed_i),
    .mixed_q(mixed_q)
  );

  rrx_matched_filter filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .rail_i(stage[4]),
    .rail_q(stage[5]),
    .mixed_i(mixed_i),
    .mixed_q(mixed_q),
    .taps(taps),
    .output_i(output_i),
    .output_q(output_q),
    .output_valid(output_valid)
  );

  rrx_gardner gardner (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .arrival(arrival),
    .output_i(output_i),
    .output_q(output_q),
    .gardner_kp(gardner_kp),
    .gardner_ki(gardner_ki),
    .soft_shift(soft_shift),
    .load_integrator_word(load_integrator_word),
    .load_timing_word(load_timing_word),
    .load_data(load_data),
    .sym_valid(sym_valid),
    .sym_soft(sym_soft),
    .symbol_busy(symbol_busy),
    .busy(gardner_busy),
    .loop_strobe(loop_strobe),
    .value_i(value_i),
    .value_q(value_q),
    .run_tag(run_tag),
    .integrator(gardner_integrator),
    .interval(interval),
    .interval_next(interval_next),
    .mu(mu),
    .skip(skip),
    .on_time(on_time)
  );

  rrx_costas costas (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .loop_strobe(loop_strobe),
    .value_i(value_i),
    .value_q(value_q),
    .run_tag(run_tag),
    .costas_kp(costas_kp),
    .costas_ki(costas_ki),
    .update_taken(update_taken),
    .load_integrator_word(load_integrator_word),
    .load_data(load_data),
    .update_valid(update_valid),
    .update_offset(update_offset),
    .update_tag(update_tag),
    .busy(costas_busy),
    .integrator(costas_integrator)
  );

  // DECODER
  wire decoder_load = load_valid & ((load_word == 5'd7) | (load_word >= 5'd23));

  rrx_viterbi viterbi (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sym_valid(sym_valid),
    .sym_soft(sym_soft),
    .pair_boundary(pair_boundary),
    .idle(decoder_idle),
    .flush(flush),
    .flushing(),
    .resume(resume),
    .pol_flip(pol_flip),
    .ctx_load(decoder_load),
    .ctx_load_word(load_word),
    .ctx_load_data(load_data),
    .ctx_read_word(decoder_read_word),
    .ctx_read_data(decoder_read_data),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_end(bit_end)
  );

endmodule
