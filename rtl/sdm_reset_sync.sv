module sdm_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset,
  output logic synchronized_reset
);

  logic stage1;
  logic stage2;

  // no reset of their own: both flops fill with zeros while the pin is low
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  assign reset = test_mode ? !reset_n_in : !stage2;

  // the synchronizer's own output, for logic that must not see the pin; low in test mode, where the pin
  // drives the reset
  assign synchronized_reset = !test_mode && !stage2;

endmodule
