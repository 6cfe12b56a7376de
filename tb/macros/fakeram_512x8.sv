module fakeram_512x8 (
  output logic [7:0] rd_out,
  input  logic [8:0] addr_in,
  input  logic       we_in,
  input  logic [7:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);

  logic [7:0] memory [512];

  // read-first: a write returns the word from before the edge and then replaces it, where the kit's own
  // model ORs the new word into the old one
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
  end

endmodule
