module sdm_decided_bits #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [12*LANES-1:0]   dec_bits,
  input  logic                  due_polarization,
  input  logic                  due_lane,
  output logic [5:0]            count_bits
);

  logic [2*LANES-1:0][5:0] decided;
  logic                    select_polarization;

  // port register, symbol (l, p) at index 2l+p
  always_ff @(posedge clk) begin
    if (reset) begin
      decided <= '0;
      select_polarization <= 1'b0;
    end else begin
      decided <= dec_bits;
      select_polarization <= due_polarization;
    end
  end

  if (LANES == 2) begin : g_two_lanes
    logic select_lane;

    always_ff @(posedge clk) begin
      if (reset)
        select_lane <= 1'b0;
      else
        select_lane <= due_lane;
    end

    assign count_bits = decided[{select_lane, select_polarization}];
  end else begin : g_one_lane
    assign count_bits = decided[select_polarization];
  end

endmodule
