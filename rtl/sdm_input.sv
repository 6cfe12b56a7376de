module sdm_input #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                core_ready,
  input  logic                cr_valid,
  input  logic                cr_pilot,
  input  logic [32*LANES-1:0] cr_data,
  output logic                s1_valid,
  output logic                s1_pilot,
  output logic [32*LANES-1:0] s1_data,
  output logic [31:0]         nbw_tx,
  output logic [31:0]         nbe_tx
);

  logic data_slot;
  logic pilot_slot;
  logic capture_clk;

  always_comb begin
    data_slot = cr_valid & !cr_pilot & core_ready;
    pilot_slot = cr_valid & cr_pilot & core_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s1_pilot <= 1'b0;
    end else begin
      s1_valid <= data_slot;
      s1_pilot <= pilot_slot;
    end
  end

  // north edge capture
  sdm_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (data_slot | reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset)
      s1_data <= '0;
    else
      s1_data <= cr_data;
  end

  // transmit registers at the west and east edges
  always_ff @(posedge clk) begin
    if (reset || !core_ready) begin
      nbw_tx <= '0;
      nbe_tx <= '0;
    end else begin
      nbw_tx <= cr_data[31:0];
      nbe_tx <= cr_data[32*LANES-1 -: 32];
    end
  end

endmodule
