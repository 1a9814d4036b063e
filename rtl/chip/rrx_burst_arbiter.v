// Round-robin choice of the next lane to send a burst.
module rrx_burst_arbiter #(
  parameter LANES = 3
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             clear,
  input  wire             take,
  input  wire [LANES-1:0] ready,
  output reg  [1:0]       grant,
  output reg              any
);

  reg [1:0] last_grant;
  integer   step;
  integer   candidate;

  always @(*) begin
    grant = 2'd0;
    any = 1'b0;
    for (step = LANES; step >= 1; step = step - 1) begin
      candidate = step;
      candidate = candidate + {30'd0, last_grant};
      if (candidate >= LANES)
        candidate = candidate - LANES;
      if (ready[candidate]) begin
        grant = candidate[1:0];
        any = 1'b1;
      end
    end
  end

  // The reset value makes lane 0 the first served.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last_grant <= LANES - 1;
    else if (clear)
      last_grant <= LANES - 1;
    else if (take & any)
      last_grant <= grant;
  end

endmodule
