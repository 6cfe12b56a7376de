module sdm_quantize #(
  parameter int LANES = 2
) (
  input  logic [1:0][LANES+1:0][1:0][7:0]   sample,
  input  logic [14:0][7:0]                  thresh_centre_x,
  input  logic [14:0][7:0]                  thresh_centre_y,
  input  logic [2:0][7:0]                   thresh_neighbor_x,
  input  logic [2:0][7:0]                   thresh_neighbor_y,
  output logic [1:0][LANES-1:0][1:0][7:0]   address
);

  logic [1:0][14:0][7:0] centre;
  logic [1:0][2:0][7:0]  neighbor;

  function automatic logic [3:0] centre_level(input logic [7:0] value, input logic [14:0][7:0] threshold);
    logic [3:0] level;
    level = 4'd0;
    for (int j = 0; j < 15; j++) begin
      if ($signed(value) >= $signed(threshold[j]))
        level = level + 4'd1;
    end
    return level;
  endfunction

  function automatic logic [1:0] neighbor_level(input logic [7:0] value, input logic [2:0][7:0] threshold);
    logic [1:0] level;
    level = 2'd0;
    for (int j = 0; j < 3; j++) begin
      if ($signed(value) >= $signed(threshold[j]))
        level = level + 2'd1;
    end
    return level;
  endfunction

  always_comb begin
    centre[0] = thresh_centre_x;
    centre[1] = thresh_centre_y;
    neighbor[0] = thresh_neighbor_x;
    neighbor[1] = thresh_neighbor_y;
  end

  // window of lane l is samples l, l+1 and l+2
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 2; s++) begin
          address[p][l][s][7:6] = neighbor_level(sample[p][l][s], neighbor[p]);
          address[p][l][s][5:2] = centre_level(sample[p][l+1][s], centre[p]);
          address[p][l][s][1:0] = neighbor_level(sample[p][l+2][s], neighbor[p]);
        end
      end
    end
  end

endmodule
