module sdm_log2 (
  input  logic [9:0] count,
  output logic [8:0] log
);

  logic [10:0] odd_value;
  logic [3:0]  exponent;
  logic [15:0] padded;
  logic [4:0]  fraction;
  logic [4:0]  mantissa;

  // leading one of 2n+1 and the five bits after it
  always_comb begin
    odd_value = {count, 1'b1};
    exponent = 4'd0;
    for (int position = 1; position < 11; position++) begin
      if (odd_value[position])
        exponent = 4'(position);
    end
    padded = {odd_value, 5'b00000};
    fraction = 5'(padded >> exponent);
  end

  // round(32 * log2(1 + f/32))
  always_comb begin
    case (fraction)
      5'd0:  mantissa = 5'd0;
      5'd1:  mantissa = 5'd1;
      5'd2:  mantissa = 5'd3;
      5'd3:  mantissa = 5'd4;
      5'd4:  mantissa = 5'd5;
      5'd5:  mantissa = 5'd7;
      5'd6:  mantissa = 5'd8;
      5'd7:  mantissa = 5'd9;
      5'd8:  mantissa = 5'd10;
      5'd9:  mantissa = 5'd11;
      5'd10: mantissa = 5'd13;
      5'd11: mantissa = 5'd14;
      5'd12: mantissa = 5'd15;
      5'd13: mantissa = 5'd16;
      5'd14: mantissa = 5'd17;
      5'd15: mantissa = 5'd18;
      5'd16: mantissa = 5'd19;
      5'd17: mantissa = 5'd20;
      5'd18: mantissa = 5'd21;
      5'd19: mantissa = 5'd22;
      5'd20: mantissa = 5'd22;
      5'd21: mantissa = 5'd23;
      5'd22: mantissa = 5'd24;
      5'd23: mantissa = 5'd25;
      5'd24: mantissa = 5'd26;
      5'd25: mantissa = 5'd27;
      5'd26: mantissa = 5'd27;
      5'd27: mantissa = 5'd28;
      5'd28: mantissa = 5'd29;
      5'd29: mantissa = 5'd30;
      5'd30: mantissa = 5'd31;
      default: mantissa = 5'd31;
    endcase
    log = {exponent, mantissa};
  end

endmodule
