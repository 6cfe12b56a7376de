module sdm_count_select #(
  parameter int LANES = 2
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic [1:0]                       cycle_phase,
  input  logic                             count_enable,
  input  logic [1:0]                       count_block,
  input  logic                             quant_valid,
  input  logic                             quant_pilot,
  input  logic [1:0][LANES-1:0][1:0][7:0]  quant_address,
  output logic                             record_valid,
  output logic                             record_lane,
  output logic [7:0]                       record_address_i,
  output logic [7:0]                       record_address_q
);

  logic            slot_allowed;
  logic            s1_allowed;
  logic            s2_allowed;
  logic            s3_allowed;
  logic            previous_pilot;
  logic [1:0]      candidate;
  logic            candidate_polarization;
  logic            candidate_lane;
  logic [1:0][7:0] candidate_address;
  logic            counted;

  // counting allowed for the slot on cr_*
  always_comb begin
    slot_allowed = count_enable & !count_block[cycle_phase[0]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_allowed <= 1'b0;
      s2_allowed <= 1'b0;
      s3_allowed <= 1'b0;
      previous_pilot <= 1'b0;
    end else begin
      s1_allowed <= slot_allowed;
      s2_allowed <= s1_allowed;
      s3_allowed <= s2_allowed;
      previous_pilot <= quant_pilot;
    end
  end

  // candidate of the slot being quantized, three cycles behind cycle_phase
  always_comb begin
    candidate = cycle_phase + 2'd1;
    candidate_polarization = candidate[0];
  end

  if (LANES == 2) begin : g_two_lanes
    assign candidate_lane = candidate[1];
    assign candidate_address = quant_address[candidate_polarization][candidate_lane];
  end else begin : g_one_lane
    assign candidate_lane = 1'b0;
    assign candidate_address = quant_address[candidate_polarization][0];
  end

  always_comb begin
    counted = quant_valid & !previous_pilot & s3_allowed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_lane <= 1'b0;
      record_address_i <= '0;
      record_address_q <= '0;
    end else begin
      record_valid <= counted;
      record_lane <= candidate_lane;
      record_address_i <= candidate_address[0];
      record_address_q <= candidate_address[1];
    end
  end

endmodule
