module sdm_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [59:0] write_data,
  output logic [29:0] s6_entry
);

  logic        s4_enable;
  logic        s4_write;
  logic [7:0]  s4_address;
  logic [59:0] s4_write_data;
  logic        s5_read;
  logic        s5_half;
  logic [63:0] read_data;
  logic        address_clk;
  logic        data_clk;
  logic        entry_clk;

  // macro controls at the table
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_enable <= 1'b0;
      s4_write <= 1'b0;
    end else begin
      s4_enable <= read_enable | write_enable;
      s4_write <= write_enable;
    end
  end

  sdm_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (read_enable | write_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (reset)
      s4_address <= '0;
    else if (read_enable)
      s4_address <= read_address;
    else
      s4_address <= {write_row, 1'b0};
  end

  sdm_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (write_enable | reset),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset)
      s4_write_data <= '0;
    else
      s4_write_data <= write_data;
  end

  sdm_ram_128x64 u_ram (
    .clk       (clk),
    .enable    (s4_enable),
    .write     (s4_write),
    .address   (s4_address[7:1]),
    .write_data({4'b0000, s4_write_data}),
    .read_data (read_data)
  );

  // the half bit waits beside the macro, so that only one mux follows the access
  always_ff @(posedge clk) begin
    if (reset) begin
      s5_read <= 1'b0;
      s5_half <= 1'b0;
    end else begin
      s5_read <= s4_enable & !s4_write;
      s5_half <= s4_address[0];
    end
  end

  sdm_clock_gate u_entry_gate (
    .clk        (clk),
    .enable     (s5_read | reset),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (reset)
      s6_entry <= '0;
    else if (s5_half)
      s6_entry <= read_data[59:30];
    else
      s6_entry <= read_data[29:0];
  end

endmodule
