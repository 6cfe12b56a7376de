module sdm_ram_2048x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  localparam int Banks = 4;
  localparam int Macros = 5;

  logic [1:0]  bank;
  logic [8:0]  row;
  logic [39:0] word_in;
  logic [1:0]  read_bank;
  logic [39:0] bank_data [Banks];

  // consecutive rows fall in different banks, so that each bank is accessed in two cycles of every eight
  assign bank = address[1:0];
  assign row = address[10:2];
  assign word_in = {1'b0, write_data};

  for (genvar b = 0; b < Banks; b++) begin : g_bank
    logic access;
    logic bank_clk;

    assign access = enable & (bank == b);

    // no reset term and no scan enable: the gate clocks macros only, and enable is low in reset
    sdm_clock_gate u_gate (
      .clk        (clk),
      .enable     (access),
      .test_enable(1'b0),
      .gated_clk  (bank_clk)
    );

    for (genvar m = 0; m < Macros; m++) begin : g_macro
      fakeram_512x8 u_macro (
        .clk    (bank_clk),
        .ce_in  (access),
        .we_in  (write),
        .addr_in(row),
        .wd_in  (word_in[8*m +: 8]),
        .rd_out (bank_data[b][8*m +: 8])
      );
    end
  end

  // the bank of the last access selects its macros' outputs, which hold until that bank is accessed again
  always_ff @(posedge clk) begin
    if (enable)
      read_bank <= bank;
  end

  assign read_data = bank_data[read_bank][38:0];

endmodule
