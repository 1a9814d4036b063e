// Location of a metric word: its 5-bit index rotated right by the phase.
module rrx_acs_rotate (
  input  wire [4:0] word,
  input  wire [2:0] phase,
  output reg  [4:0] location
);

  always @(*) begin
    case (phase)
      3'd1:    location = {word[0], word[4:1]};
      3'd2:    location = {word[1:0], word[4:2]};
      3'd3:    location = {word[2:0], word[4:3]};
      3'd4:    location = {word[3:0], word[4]};
      default: location = word;
    endcase
  end

endmodule
