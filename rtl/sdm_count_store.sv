module sdm_count_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        due_valid,
  input  logic [7:0]  due_address,
  input  logic        delay_changed,
  input  logic [5:0]  count_bits,
  input  logic        sweep_write,
  input  logic [7:0]  sweep_address,
  input  logic        refresh_read,
  input  logic [7:0]  refresh_address,
  output logic [63:0] read_data
);

  logic            read_pending;
  logic            write_pending;
  logic [7:0]      count_address;
  logic [5:0]      decided;
  logic            count_read;
  logic            count_write;
  logic [9:0]      visits;
  logic [5:0][8:0] ones;
  logic [10:0]     visits_sum;
  logic [5:0][9:0] ones_sum;
  logic            halve;
  logic [9:0]      visits_new;
  logic [5:0][8:0] ones_new;
  logic            ram_enable;
  logic            ram_write;
  logic [7:0]      ram_address;
  logic [63:0]     ram_write_data;

  // a change of D drops the read of this cycle and the record due now
  always_comb begin
    count_read = read_pending & !delay_changed;
    count_write = write_pending;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      count_address <= '0;
      decided <= '0;
    end else begin
      read_pending <= due_valid & !delay_changed;
      write_pending <= count_read;
      if (due_valid)
        count_address <= due_address;
      if (count_read)
        decided <= count_bits;
    end
  end

  // increment and halving
  // This runs from the macro output to its input in the write cycle, so it is kept to one adder and
  // one mux. The halving decision is taken from the read word directly, not from the sums.
  always_comb begin
    visits = read_data[9:0];
    visits_sum = {1'b0, visits} + 11'd1;
    halve = &visits;
    for (int n = 0; n < 6; n++) begin
      ones[n] = read_data[10+9*n +: 9];
      ones_sum[n] = {1'b0, ones[n]} + {9'd0, decided[n]};
      halve = halve | (&ones[n] & decided[n]);
    end
    visits_new = halve ? visits_sum[10:1] : visits_sum[9:0];
    for (int n = 0; n < 6; n++)
      ones_new[n] = halve ? ones_sum[n][9:1] : ones_sum[n][8:0];
  end

  // access select: count update, then sweep, then refresh
  always_comb begin
    ram_enable = count_read | count_write | sweep_write | refresh_read;
    ram_write = count_write | sweep_write;
    if (count_read | count_write)
      ram_address = count_address;
    else if (sweep_write)
      ram_address = sweep_address;
    else
      ram_address = refresh_address;
    if (count_write)
      ram_write_data = {ones_new, visits_new};
    else
      ram_write_data = '0;
  end

  sdm_ram_256x64 u_ram (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (read_data)
  );

endmodule
