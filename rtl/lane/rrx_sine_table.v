// Quarter-wave sine magnitudes, round(31 sin((i + 0.5) pi / 128)) for index i.
module rrx_sine_table (
  input  wire [5:0] index,
  output reg  [4:0] magnitude
);

  always @(*) begin
    case (index)
      6'd0: magnitude = 5'd0;
      6'd1: magnitude = 5'd1;
      6'd2: magnitude = 5'd2;
      6'd3: magnitude = 5'd3;
      6'd4: magnitude = 5'd3;
      6'd5: magnitude = 5'd4;
      6'd6: magnitude = 5'd5;
      6'd7: magnitude = 5'd6;
      6'd8: magnitude = 5'd6;
      6'd9: magnitude = 5'd7;
      6'd10: magnitude = 5'd8;
      6'd11: magnitude = 5'd9;
      6'd12: magnitude = 5'd9;
      6'd13: magnitude = 5'd10;
      6'd14: magnitude = 5'd11;
      6'd15: magnitude = 5'd12;
      6'd16: magnitude = 5'd12;
      6'd17: magnitude = 5'd13;
      6'd18: magnitude = 5'd14;
      6'd19: magnitude = 5'd14;
      6'd20: magnitude = 5'd15;
      6'd21: magnitude = 5'd16;
      6'd22: magnitude = 5'd16;
      6'd23: magnitude = 5'd17;
      6'd24: magnitude = 5'd18;
      6'd25: magnitude = 5'd18;
      6'd26: magnitude = 5'd19;
      6'd27: magnitude = 5'd19;
      6'd28: magnitude = 5'd20;
      6'd29: magnitude = 5'd21;
      6'd30: magnitude = 5'd21;
      6'd31: magnitude = 5'd22;
      6'd32: magnitude = 5'd22;
      6'd33: magnitude = 5'd23;
      6'd34: magnitude = 5'd23;
      6'd35: magnitude = 5'd24;
      6'd36: magnitude = 5'd24;
      6'd37: magnitude = 5'd25;
      6'd38: magnitude = 5'd25;
      6'd39: magnitude = 5'd26;
      6'd40: magnitude = 5'd26;
      6'd41: magnitude = 5'd26;
      6'd42: magnitude = 5'd27;
      6'd43: magnitude = 5'd27;
      6'd44: magnitude = 5'd28;
      6'd45: magnitude = 5'd28;
      6'd46: magnitude = 5'd28;
      6'd47: magnitude = 5'd28;
      6'd48: magnitude = 5'd29;
      6'd49: magnitude = 5'd29;
      6'd50: magnitude = 5'd29;
      6'd51: magnitude = 5'd30;
      6'd52: magnitude = 5'd30;
      6'd53: magnitude = 5'd30;
      6'd54: magnitude = 5'd30;
      6'd55: magnitude = 5'd30;
      6'd56: magnitude = 5'd30;
      6'd57: magnitude = 5'd31;
      6'd58: magnitude = 5'd31;
      6'd59: magnitude = 5'd31;
      6'd60: magnitude = 5'd31;
      6'd61: magnitude = 5'd31;
      6'd62: magnitude = 5'd31;
      6'd63: magnitude = 5'd31;
    endcase
  end

endmodule
