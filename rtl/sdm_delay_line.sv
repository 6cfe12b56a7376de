module sdm_delay_line (
  input  logic        clk,
  input  logic        reset,
  input  logic        cycle_odd,
  input  logic [10:0] delay_d,
  input  logic        delay_changed,
  input  logic        record_valid,
  input  logic        record_lane,
  input  logic [7:0]  record_address_i,
  input  logic [7:0]  record_address_q,
  output logic [1:0]  due_valid,
  output logic        due_lane,
  output logic [7:0]  due_address_i,
  output logic [7:0]  due_address_q
);

  logic [17:0] record;
  logic [17:0] write_row_x;
  logic [17:0] write_row_y;
  logic [10:0] row_count;
  logic [10:0] read_distance;
  logic [10:0] ram_address;
  logic        read_issued;
  logic [38:0] read_data;
  logic [35:0] read_hold;
  logic [10:0] fill;
  logic        fill_reached;
  logic        from_ram;
  logic        due_polarization;
  logic [17:0] due_record;
  logic        due_next;

  // row assembly: X slot in even cycles, Y slot in odd cycles
  always_comb begin
    record = {record_valid, record_lane, record_address_q, record_address_i};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_row_x <= '0;
      write_row_y <= '0;
    end else if (cycle_odd) begin
      write_row_y <= record;
    end else begin
      write_row_x <= record;
    end
  end

  // pointers
  // Row k (slots 2k and 2k+1) is written in cycle 2k+6 at row_count = k+3. It is read in the odd cycle
  // 2k + 2*ceil(D/2) - 3, so that each record is due in cycle c+D whatever the parity of D.
  always_comb begin
    read_distance = {1'b0, delay_d[10:1]} + {10'd0, delay_d[0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_count <= '0;
      ram_address <= '0;
      read_issued <= 1'b0;
    end else if (cycle_odd) begin
      row_count <= row_count + 11'd1;
      ram_address <= row_count + 11'd1;
      read_issued <= 1'b1;
    end else begin
      ram_address <= row_count + 11'd5 - read_distance;
      read_issued <= 1'b0;
    end
  end

  sdm_ram_2048x39 u_ram (
    .clk       (clk),
    .enable    (!reset),
    .write     (!cycle_odd),
    .address   (ram_address),
    .write_data({3'b000, write_row_y, write_row_x}),
    .read_data (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset)
      read_hold <= '0;
    else if (read_issued)
      read_hold <= read_data[35:0];
  end

  // A record loaded at the end of cycle t belongs to slot t+1-D, so it is taken only when fill >= D,
  // that is when its row was written after reset and after the last change of D.
  always_ff @(posedge clk) begin
    if (reset)
      fill <= 11'd1;
    else if (delay_changed)
      fill <= 11'd2;
    else if (fill != 11'd2047)
      fill <= fill + 11'd1;
  end

  always_comb begin
    fill_reached = fill >= delay_d;
  end

  // record of slot c, loaded at the end of cycle c+D-1
  always_comb begin
    from_ram = read_issued & delay_d[0];
    due_polarization = !(cycle_odd ^ delay_d[0]);
    if (due_polarization)
      due_record = read_hold[35:18];
    else if (from_ram)
      due_record = read_data[17:0];
    else
      due_record = read_hold[17:0];
    due_next = due_record[17] & fill_reached & !delay_changed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      due_valid <= '0;
      due_lane <= 1'b0;
      due_address_i <= '0;
      due_address_q <= '0;
    end else begin
      due_valid[0] <= due_next & !due_polarization;
      due_valid[1] <= due_next & due_polarization;
      due_lane <= due_record[16];
      due_address_q <= due_record[15:8];
      due_address_i <= due_record[7:0];
    end
  end

endmodule
