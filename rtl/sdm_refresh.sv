module sdm_refresh (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   freeze,
  input  logic                   core_ready,
  input  logic [1:0]             due_valid,
  input  logic                   delay_changed,
  input  logic [1:0]             sweep_write,
  input  logic [1:0][1:0][63:0]  store_data,
  input  logic                   refresh_done,
  output logic [1:0]             refresh_read,
  output logic [1:0][7:0]        refresh_address,
  output logic                   refresh_valid,
  output logic [6:0]             refresh_row,
  output logic [1:0][1:0][59:0]  refresh_data
);

  logic [1:0]              read_pending;
  logic [1:0]              write_pending;
  logic [1:0]              store_busy;
  logic                    hold;
  logic                    gap;
  logic [1:0][1:0]         read_count;
  logic [1:0][1:0]         read_count_next;
  logic [3:0]              sequence_count;
  logic [1:0]              capture_pending;
  logic [1:0]              capture_entry;
  logic [7:0][63:0]        captured;
  logic                    convert;
  logic [2:0]              convert_index;
  logic [63:0]             entry;
  logic                    a_valid;
  logic [2:0]              a_index;
  logic [5:0][9:0]         a_zeros;
  logic [5:0][9:0]         a_ones;
  logic                    b_valid;
  logic [2:0]              b_index;
  logic [5:0][8:0]         b_log_zeros;
  logic [5:0][8:0]         b_log_ones;
  logic [5:0][8:0]         log_zeros;
  logic [5:0][8:0]         log_ones;
  logic [5:0][5:0]         quotient;
  logic [5:0][4:0]         llr;
  logic                    a_clk;
  logic                    b_clk;

  // count store schedule, as each store sees it
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
      write_pending <= '0;
    end else begin
      read_pending <= due_valid & {2{!delay_changed}};
      write_pending <= read_pending & {2{!delay_changed}};
    end
  end

  always_comb begin
    store_busy = (read_pending & {2{!delay_changed}}) | write_pending | sweep_write;
  end

  // row reads
  // Each polarization reads entry 2r, then 2r+1, in free cycles of its two stores. The engine is held at
  // the start of the row while frozen or not ready, and the cycle of a refresh write starts nothing.
  always_comb begin
    hold = freeze | !core_ready;
    for (int p = 0; p < 2; p++) begin
      refresh_read[p] = !hold & !gap & !store_busy[p] & (read_count[p] != 2'd2);
      refresh_address[p] = {refresh_row, read_count[p][0]};
      read_count_next[p] = read_count[p] + {1'b0, refresh_read[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refresh_row <= '0;
      read_count <= '0;
      gap <= 1'b0;
      sequence_count <= '0;
      capture_pending <= '0;
      capture_entry <= '0;
    end else begin
      capture_pending <= refresh_read;
      capture_entry <= {read_count[1][0], read_count[0][0]};
      gap <= refresh_done;
      if (refresh_done)
        refresh_row <= refresh_row + 7'd1;
      if (hold | refresh_done) begin
        read_count <= '0;
        sequence_count <= '0;
      end else begin
        read_count <= read_count_next;
        if (sequence_count != 4'd0)
          sequence_count <= sequence_count + {3'd0, sequence_count != 4'd15};
        else if (read_count_next[0] == 2'd2 && read_count_next[1] == 2'd2)
          sequence_count <= 4'd1;
      end
    end
  end

  // The last read was made in cycle t_last, and sequence_count is k in cycle t_last+k. Rows are converted
  // for k = 2 to 11, and a write may be decided from k = 15, so that it lands no earlier than t_last+16.
  always_comb begin
    refresh_valid = (sequence_count == 4'd15) & !hold;
  end

  // captured entries, index 4p + 2s + e for entry 2r+e of store (p, s)
  for (genvar p = 0; p < 2; p++) begin : g_capture
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic            capture_clk;
      logic [1:0][63:0] word;

      sdm_clock_gate u_gate (
        .clk        (clk),
        .enable     ((capture_pending[p] & (capture_entry[p] == e)) | reset),
        .test_enable(scan_en),
        .gated_clk  (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        if (reset)
          word <= '0;
        else
          word <= store_data[p];
      end

      assign captured[4*p+e] = word[0];
      assign captured[4*p+2+e] = word[1];
    end
  end

  // conversion stage a: entry select and counts of zeros and ones
  always_comb begin
    convert = (sequence_count >= 4'd2) & (sequence_count <= 4'd9);
    entry = captured[convert_index];
  end

  always_ff @(posedge clk) begin
    if (reset)
      convert_index <= '0;
    else if (convert)
      convert_index <= convert_index + 3'd1;
    else
      convert_index <= '0;
  end

  sdm_clock_gate u_a_gate (
    .clk        (clk),
    .enable     (convert | reset),
    .test_enable(scan_en),
    .gated_clk  (a_clk)
  );

  always_ff @(posedge a_clk) begin
    if (reset) begin
      a_index <= '0;
      a_zeros <= '0;
      a_ones <= '0;
    end else begin
      a_index <= convert_index;
      for (int n = 0; n < 6; n++) begin
        a_ones[n] <= {1'b0, entry[10+9*n +: 9]};
        a_zeros[n] <= entry[9:0] - {1'b0, entry[10+9*n +: 9]};
      end
    end
  end

  // conversion stage b: log table
  for (genvar n = 0; n < 6; n++) begin : g_log
    sdm_log2 u_log_zeros (
      .count(a_zeros[n]),
      .log  (log_zeros[n])
    );

    sdm_log2 u_log_ones (
      .count(a_ones[n]),
      .log  (log_ones[n])
    );
  end

  sdm_clock_gate u_b_gate (
    .clk        (clk),
    .enable     (a_valid | reset),
    .test_enable(scan_en),
    .gated_clk  (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (reset) begin
      b_index <= '0;
      b_log_zeros <= '0;
      b_log_ones <= '0;
    end else begin
      b_index <= a_index;
      b_log_zeros <= log_zeros;
      b_log_ones <= log_ones;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= convert;
      b_valid <= a_valid;
    end
  end

  // conversion stage c: floor((d + 8) / 16) clamped to -15..15
  always_comb begin
    for (int n = 0; n < 6; n++) begin
      quotient[n] = 6'(({1'b0, b_log_zeros[n]} - {1'b0, b_log_ones[n]} + 10'd8) >> 4);
      if ($signed(quotient[n]) > 6'sd15)
        llr[n] = 5'd15;
      else if ($signed(quotient[n]) < -6'sd15)
        llr[n] = -5'd15;
      else
        llr[n] = quotient[n][4:0];
    end
  end

  // table rows, driven from registers because they fan out to all eight tables
  for (genvar p = 0; p < 2; p++) begin : g_row
    for (genvar s = 0; s < 2; s++) begin : g_segment
      for (genvar e = 0; e < 2; e++) begin : g_entry
        logic        row_clk;
        logic [29:0] half;

        sdm_clock_gate u_gate (
          .clk        (clk),
          .enable     ((b_valid & (b_index == 3'(4*p+2*s+e))) | reset),
          .test_enable(scan_en),
          .gated_clk  (row_clk)
        );

        always_ff @(posedge row_clk) begin
          if (reset)
            half <= '0;
          else
            half <= llr;
        end

        assign refresh_data[p][s][30*e +: 30] = half;
      end
    end
  end

endmodule
