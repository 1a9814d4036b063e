`timescale 1ns/1ps
// Four-state reset check of the lane alone: every control output must be 0 or 1 once reset is released.
module reset_xcheck_lane_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         smp_valid = 1'b0;
  reg  [9:0]  smp_i = 10'd0;
  reg  [9:0]  smp_q = 10'd0;
  reg  [1:0]  ctx_slot = 2'd0;
  wire [1:0]  scan_out;
  wire        frozen;
  wire        ctx_req;
  wire        ctx_we;
  wire [4:0]  ctx_word;
  wire [63:0] ctx_wdata;
  wire        ctx_done;
  wire        bit_valid;
  wire        bit_data;
  wire        bit_end;

  rrx_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .freeze_req(1'b0),
    .frozen(frozen),
    .ctx_slot(ctx_slot),
    .ctx_save(1'b0),
    .ctx_restore(1'b0),
    .ctx_new(1'b0),
    .ctx_req(ctx_req),
    .ctx_we(ctx_we),
    .ctx_word(ctx_word),
    .ctx_wdata(ctx_wdata),
    .ctx_rvalid(1'b0),
    .ctx_rword(5'd0),
    .ctx_rdata(64'd0),
    .ctx_done(ctx_done),
    .bit_valid(bit_valid),
    .bit_data(bit_data),
    .bit_end(bit_end),
    .pol_flip(1'b0)
  );

  always #4.255 clk = ~clk;

  // bank slot steps every cycle, and a sample arrives every third cycle
  integer cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    ctx_slot <= ctx_slot + 2'd1;
    smp_valid <= (cycle % 3 == 0);
    smp_i <= cycle[9:0];
    smp_q <= ~cycle[9:0];
  end

  // CHECK WINDOW
  reg        checking = 1'b0;
  integer    samples = 0;
  integer    unknown = 0;
  wire [7:0] controls = {scan_out, frozen, ctx_req, ctx_we, ctx_done, bit_valid, bit_end};

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if (^controls === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("UNKNOWN at %0.1f ns: frozen=%b ctx_req=%b ctx_we=%b ctx_done=%b bit_valid=%b bit_end=%b scan_out=%b",
                   $realtime, frozen, ctx_req, ctx_we, ctx_done, bit_valid, bit_end, scan_out);
      end
    end
  end

  initial begin
    #100 rst_n = 1'b1;
    #85 checking = 1'b1;
    #20000 checking = 1'b0;
    $display("lane: %0d samples of frozen, ctx_req, ctx_we, ctx_done, bit_valid, bit_end and scan_out, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 2000)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
