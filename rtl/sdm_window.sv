module sdm_window #(
  parameter int LANES = 2
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              s1_valid,
  input  logic                              s1_pilot,
  input  logic [32*LANES-1:0]               s1_data,
  input  logic [31:0]                       nbw_rx,
  input  logic [31:0]                       nbe_rx,
  output logic                              s2_valid,
  output logic                              s2_pilot,
  output logic [1:0][LANES+1:0][1:0][7:0]   s2_sample
);

  logic [1:0][LANES+1:0][1:0][7:0] window;
  logic                            window_clk;

  // samples in stream order: west neighbor, own lanes, east neighbor
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      window[p][0] = nbw_rx[16*p +: 16];
      for (int l = 0; l < LANES; l++)
        window[p][l+1] = s1_data[32*l+16*p +: 16];
      window[p][LANES+1] = nbe_rx[16*p +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_pilot <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_pilot <= s1_pilot;
    end
  end

  sdm_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (s1_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (reset)
      s2_sample <= '0;
    else
      s2_sample <= window;
  end

endmodule
