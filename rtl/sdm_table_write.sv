module sdm_table_write (
  input  logic                   s3_valid,
  input  logic                   load_valid,
  input  logic [6:0]             load_row,
  input  logic [59:0]            load_data,
  input  logic [3:0]             load_mask,
  input  logic                   refresh_valid,
  input  logic [6:0]             refresh_row,
  input  logic [1:0][1:0][59:0]  refresh_data,
  output logic [1:0][1:0]        write_enable,
  output logic [6:0]             write_row,
  output logic [1:0][1:0][59:0]  write_data,
  output logic                   load_done,
  output logic                   refresh_done
);

  // an idle slot goes to a pending load first, then to refresh
  always_comb begin
    load_done = load_valid & !s3_valid;
    refresh_done = refresh_valid & !load_valid & !s3_valid;
  end

  always_comb begin
    write_row = load_valid ? load_row : refresh_row;
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 2; s++) begin
        write_enable[p][s] = (load_done & load_mask[2*p+s]) | refresh_done;
        write_data[p][s] = load_valid ? load_data : refresh_data[p][s];
      end
    end
  end

endmodule
