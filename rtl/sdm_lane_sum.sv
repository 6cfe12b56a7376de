module sdm_lane_sum #(
  parameter int LANES = 2
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               s3_valid,
  input  logic [1:0][LANES-1:0][1:0][29:0]   entry,
  output logic                               s7_valid,
  output logic [72*LANES-1:0]                s7_llr
);

  logic                 s4_valid;
  logic                 s5_valid;
  logic                 s6_valid;
  logic [72*LANES-1:0]  sum;
  logic                 sum_clk;

  // sum of two 5-bit LLRs, clamped to -31..31
  function automatic logic [5:0] add_llr(input logic [4:0] in_phase, input logic [4:0] quadrature);
    logic signed [5:0] total;
    total = $signed({in_phase[4], in_phase}) + $signed({quadrature[4], quadrature});
    if (total < -6'sd31)
      return 6'b100001;
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < 6; n++)
          sum[72*l+36*p+6*n +: 6] = add_llr(entry[p][l][0][5*n +: 5], entry[p][l][1][5*n +: 5]);
      end
    end
  end

  sdm_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (s6_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (reset)
      s7_llr <= '0;
    else
      s7_llr <= sum;
  end

endmodule
