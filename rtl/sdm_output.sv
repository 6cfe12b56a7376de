module sdm_output #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                s7_valid,
  input  logic [72*LANES-1:0] s7_llr,
  output logic                llr_valid,
  output logic [72*LANES-1:0] llr_data
);

  logic output_clk;

  always_ff @(posedge clk) begin
    if (reset)
      llr_valid <= 1'b0;
    else
      llr_valid <= s7_valid;
  end

  // clocked also while llr_valid is high, so that the bank clears after the last data slot
  sdm_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (s7_valid | llr_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset || !s7_valid)
      llr_data <= '0;
    else
      llr_data <= s7_llr;
  end

endmodule
