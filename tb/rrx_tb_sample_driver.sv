// Digitizer model: forwarded smp_clk with I and Q placed in the stated DDR window.
`timescale 1ns/1ps

module rrx_tb_sample_driver #(
  parameter real PERIOD_NS = 25.0,
  parameter real START_NS = 11.3,     // first rising edge; sample k rises at START_NS + k * PERIOD_NS
  parameter real VALID_NS = 4.0,      // next data valid this long after an edge
  parameter int  DEPTH = 1 << 19
) (
  output logic       smp_clk,
  output logic [9:0] smp_data
);

  logic [19:0] samples [0:DEPTH-1];
  int count = 0;
  bit running = 0;
  int stride = 1;     // while above 1, only every stride-th sample from origin on gets its clock edges
  longint origin = 0;
  bit loaded = 0;
  int errors = 0;
  longint delivered = 0;

  task automatic load(input string name, input int length);
    if (length > DEPTH) begin
      $display("BENCH ERROR samples: %0d samples exceed the driver's depth", length);
      errors++;
      return;
    end
    $readmemh(name, samples, 0, length - 1);
    count = length;
    loaded = 1;
  endtask

  function automatic longint index_at(input realtime t);
    if (t < START_NS)
      return -1;
    return longint'($floor((t - START_NS) / PERIOD_NS));
  endfunction

  function automatic longint now_index();
    return index_at($realtime);
  endfunction

  // The sample index follows time, so a stopped clock skips the samples of its pause.
  initial begin
    longint k;
    logic [19:0] word;
    logic [19:0] next_word;
    smp_clk = 0;
    smp_data = 0;
    #(START_NS - PERIOD_NS / 2 + VALID_NS);
    forever begin
      k = index_at($realtime + PERIOD_NS / 2);
      if (k >= count || k < 0) begin
        if (running && loaded && k >= count) begin
          $display("BENCH ERROR samples: sample %0d needed beyond the %0d generated", k, count);
          errors++;
          running = 0;
        end
        #(PERIOD_NS);
        continue;
      end
      word = samples[k];
      // I for the coming rising edge, Q for the falling edge after it
      smp_data = word[19:10];
      #(PERIOD_NS / 2 - VALID_NS);
      if (running && (k - origin) % stride == 0) begin
        smp_clk = 1;
        delivered++;
      end
      #(VALID_NS) smp_data = word[9:0];
      #(PERIOD_NS / 2 - VALID_NS);
      smp_clk = 0;
      #(VALID_NS);
    end
  end

endmodule
