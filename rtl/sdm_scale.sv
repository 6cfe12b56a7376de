module sdm_scale #(
  parameter int LANES = 2
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              s2_valid,
  input  logic                              s2_pilot,
  input  logic [1:0][LANES+1:0][1:0][7:0]   s2_sample,
  input  logic [7:0]                        scale_x,
  input  logic [7:0]                        scale_y,
  output logic                              s3_valid,
  output logic                              s3_pilot,
  output logic [1:0][LANES+1:0][1:0][7:0]   s3_sample
);

  logic [1:0][LANES+1:0][1:0][7:0] scaled;
  logic                            scale_clk;

  // floor(x * k / 32) clamped to -128..127
  function automatic logic [7:0] scale_part(input logic [7:0] part, input logic [7:0] scale);
    logic signed [16:0] product;
    logic signed [11:0] quotient;
    product = $signed(part) * $signed({1'b0, scale});
    quotient = product[16:5];
    if (quotient > 12'sd127)
      return 8'h7f;
    if (quotient < -12'sd128)
      return 8'h80;
    return quotient[7:0];
  endfunction

  always_comb begin
    for (int k = 0; k < LANES + 2; k++) begin
      for (int s = 0; s < 2; s++) begin
        scaled[0][k][s] = scale_part(s2_sample[0][k][s], scale_x);
        scaled[1][k][s] = scale_part(s2_sample[1][k][s], scale_y);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_pilot <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_pilot <= s2_pilot;
    end
  end

  sdm_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (s2_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (reset)
      s3_sample <= '0;
    else
      s3_sample <= scaled;
  end

endmodule
