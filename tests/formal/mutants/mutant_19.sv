module mutant_19 (
  input wire rst_n
);

  reg clk = 1'b0;
  reg started = 1'b0;
  wire trigger;

  always @($global_clock) begin
    clk <= !clk;
    started <= 1'b1;
  end

  // The filter's other inputs are free in every step.
  miter equal (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .trigger(trigger)
  );

  always @* begin
    if (!started)
      assume (!rst_n);

    assert (!trigger);
  end

endmodule
