module sdm_clear (
  input  logic        clk,
  input  logic        reset,
  input  logic        clear_start,
  input  logic [1:0]  clear_mask,
  input  logic [10:0] delay_d,
  output logic [1:0]  count_block,
  output logic [1:0]  sweep_write,
  output logic [7:0]  sweep_address,
  output logic        clear_done
);

  logic        draining;
  logic        sweeping;
  logic        commanded;
  logic [10:0] drain_count;
  logic [1:0]  sweep_mask;

  // Core reset starts the sweep of all four stores at entry 0 in cycle 0. A clear started in cycle B
  // drains until B+D+7 and sweeps entry k in cycle B+D+8+k.
  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      sweeping <= 1'b1;
      commanded <= 1'b0;
      drain_count <= '0;
      sweep_mask <= 2'b11;
      sweep_address <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= commanded & sweeping & (sweep_address == 8'd254);
      if (clear_start) begin
        draining <= 1'b1;
        sweeping <= 1'b0;
        commanded <= 1'b1;
        drain_count <= delay_d + 11'd6;
        sweep_mask <= clear_mask;
      end else if (draining) begin
        drain_count <= drain_count - 11'd1;
        if (drain_count == 11'd0) begin
          draining <= 1'b0;
          sweeping <= 1'b1;
          sweep_address <= '0;
        end
      end else if (sweeping) begin
        sweep_address <= sweep_address + 8'd1;
        if (sweep_address == 8'd255) begin
          sweeping <= 1'b0;
          commanded <= 1'b0;
        end
      end
    end
  end

  // slots on cr_* in this cycle that are not counted
  always_comb begin
    sweep_write = {2{sweeping}} & sweep_mask;
    count_block = ({2{draining | sweeping}} & sweep_mask) | ({2{clear_start}} & clear_mask);
  end

endmodule
