module decoder_spacing (
  input wire        rst_n,
  input wire        scan_en,
  input wire        pass_start,
  input wire [15:0] branch_metrics
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire pass_done;
  wire decision_write;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // The metrics read back, the context load and every other input are free in every step.
  rrx_acs_pass pass (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .branch_metrics(branch_metrics),
    .decision_write(decision_write),
    .pass_done(pass_done)
  );

  // CYCLES SINCE EACH EVENT
  reg [3:0] since_pass;
  reg [3:0] since_write;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_pass <= 4'd15;
      since_write <= 4'd15;
    end else begin
      since_pass <= pass_done ? 4'd0 : (since_pass == 4'd15) ? 4'd15 : since_pass + 4'd1;
      since_write <= decision_write ? 4'd0 : (since_write == 4'd15) ? 4'd15 : since_write + 4'd1;
    end
  end

  always @* begin
    if (!started)
      assume (!rst_n);

    // the traceback proof's first two assumptions
    if (pass_done)
      assert (since_pass == 4'd15);
    if (decision_write)
      assert (since_write == 4'd15);
  end
endmodule

module decoder_flush (
  input wire rst_n
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire flush;
  wire pass_done;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // The front end and the context port are cut out, so their outputs are free in every step.
  rrx_lane lane (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .\viterbi.pass_done (pass_done)
  );

  always @* begin
    if (!started)
      assume (!rst_n);

    // the traceback proof's third assumption
    assert (!(flush && pass_done));
  end
endmodule
