module sdm_slice #(
  parameter int LANES = 2
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                cr_valid,
  input  logic                cr_pilot,
  input  logic [32*LANES-1:0] cr_data,
  input  logic [31:0]         nbw_rx,
  output logic [31:0]         nbw_tx,
  input  logic [31:0]         nbe_rx,
  output logic [31:0]         nbe_tx,
  input  logic [12*LANES-1:0] dec_bits,
  output logic                llr_valid,
  output logic [72*LANES-1:0] llr_data,
  input  logic                apb_pclk,
  input  logic                apb_presetn,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  logic                               reset;
  logic [5:0]                         cycle_phase;
  logic                               core_ready;
  logic [7:0]                         scale_x;
  logic [7:0]                         scale_y;
  logic [14:0][7:0]                   thresh_centre_x;
  logic [14:0][7:0]                   thresh_centre_y;
  logic [2:0][7:0]                    thresh_neighbor_x;
  logic [2:0][7:0]                    thresh_neighbor_y;
  logic                               count_enable;
  logic                               freeze;
  logic [10:0]                        delay_d;
  logic                               delay_changed;
  logic                               load_valid;
  logic [6:0]                         load_row;
  logic [59:0]                        load_data;
  logic [3:0]                         load_mask;
  logic                               load_done;
  logic                               clear_start;
  logic [1:0]                         clear_mask;
  logic                               clear_done;

  logic                               s1_valid;
  logic                               s1_pilot;
  logic [32*LANES-1:0]                s1_data;
  logic                               s2_valid;
  logic                               s2_pilot;
  logic [1:0][LANES+1:0][1:0][7:0]    s2_sample;
  logic                               s3_valid;
  logic                               s3_pilot;
  logic [1:0][LANES+1:0][1:0][7:0]    s3_sample;
  logic [1:0][LANES-1:0][1:0][7:0]    quant_address;
  logic [1:0][1:0]                    write_enable;
  logic [6:0]                         write_row;
  logic [1:0][1:0][59:0]              write_data;
  logic [1:0][LANES-1:0][1:0][29:0]   entry;
  logic                               s7_valid;
  logic [72*LANES-1:0]                s7_llr;

  logic                               record_valid;
  logic                               record_lane;
  logic [7:0]                         record_address_i;
  logic [7:0]                         record_address_q;
  logic [1:0]                         due_valid;
  logic                               due_lane;
  logic [7:0]                         due_address_i;
  logic [7:0]                         due_address_q;
  logic [5:0]                         count_bits;
  logic [1:0]                         count_block;
  logic [1:0]                         sweep_write;
  logic [7:0]                         sweep_address;
  logic [1:0]                         refresh_read;
  logic [1:0][7:0]                    refresh_address;
  logic [1:0][1:0][63:0]              store_data;
  logic                               refresh_valid;
  logic [6:0]                         refresh_row;
  logic [1:0][1:0][59:0]              refresh_data;
  logic                               refresh_done;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // configuration, resets and crossings
  sdm_config #(
    .LANES(LANES)
  ) u_config (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_presetn      (apb_presetn),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .reset            (reset),
    .cycle_phase      (cycle_phase),
    .core_ready       (core_ready),
    .scale_x          (scale_x),
    .scale_y          (scale_y),
    .thresh_centre_x  (thresh_centre_x),
    .thresh_centre_y  (thresh_centre_y),
    .thresh_neighbor_x(thresh_neighbor_x),
    .thresh_neighbor_y(thresh_neighbor_y),
    .count_enable     (count_enable),
    .freeze           (freeze),
    .delay_d          (delay_d),
    .delay_changed    (delay_changed),
    .load_valid       (load_valid),
    .load_row         (load_row),
    .load_data        (load_data),
    .load_mask        (load_mask),
    .load_done        (load_done),
    .clear_start      (clear_start),
    .clear_mask       (clear_mask),
    .clear_done       (clear_done)
  );

  // data path
  sdm_input #(
    .LANES(LANES)
  ) u_input (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .core_ready(core_ready),
    .cr_valid  (cr_valid),
    .cr_pilot  (cr_pilot),
    .cr_data   (cr_data),
    .s1_valid  (s1_valid),
    .s1_pilot  (s1_pilot),
    .s1_data   (s1_data),
    .nbw_tx    (nbw_tx),
    .nbe_tx    (nbe_tx)
  );

  sdm_window #(
    .LANES(LANES)
  ) u_window (
    .clk      (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .s1_valid (s1_valid),
    .s1_pilot (s1_pilot),
    .s1_data  (s1_data),
    .nbw_rx   (nbw_rx),
    .nbe_rx   (nbe_rx),
    .s2_valid (s2_valid),
    .s2_pilot (s2_pilot),
    .s2_sample(s2_sample)
  );

  sdm_scale #(
    .LANES(LANES)
  ) u_scale (
    .clk      (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .s2_valid (s2_valid),
    .s2_pilot (s2_pilot),
    .s2_sample(s2_sample),
    .scale_x  (scale_x),
    .scale_y  (scale_y),
    .s3_valid (s3_valid),
    .s3_pilot (s3_pilot),
    .s3_sample(s3_sample)
  );

  sdm_quantize #(
    .LANES(LANES)
  ) u_quantize (
    .sample           (s3_sample),
    .thresh_centre_x  (thresh_centre_x),
    .thresh_centre_y  (thresh_centre_y),
    .thresh_neighbor_x(thresh_neighbor_x),
    .thresh_neighbor_y(thresh_neighbor_y),
    .address          (quant_address)
  );

  sdm_table_write u_table_write (
    .s3_valid     (s3_valid),
    .load_valid   (load_valid),
    .load_row     (load_row),
    .load_data    (load_data),
    .load_mask    (load_mask),
    .refresh_valid(refresh_valid),
    .refresh_row  (refresh_row),
    .refresh_data (refresh_data),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_data   (write_data),
    .load_done    (load_done),
    .refresh_done (refresh_done)
  );

  // tables, written alike in both lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sdm_table u_table_x_i (
      .clk         (core_clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .read_enable (s3_valid),
      .read_address(quant_address[0][l][0]),
      .write_enable(write_enable[0][0]),
      .write_row   (write_row),
      .write_data  (write_data[0][0]),
      .s6_entry    (entry[0][l][0])
    );

    sdm_table u_table_x_q (
      .clk         (core_clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .read_enable (s3_valid),
      .read_address(quant_address[0][l][1]),
      .write_enable(write_enable[0][1]),
      .write_row   (write_row),
      .write_data  (write_data[0][1]),
      .s6_entry    (entry[0][l][1])
    );

    sdm_table u_table_y_i (
      .clk         (core_clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .read_enable (s3_valid),
      .read_address(quant_address[1][l][0]),
      .write_enable(write_enable[1][0]),
      .write_row   (write_row),
      .write_data  (write_data[1][0]),
      .s6_entry    (entry[1][l][0])
    );

    sdm_table u_table_y_q (
      .clk         (core_clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .read_enable (s3_valid),
      .read_address(quant_address[1][l][1]),
      .write_enable(write_enable[1][1]),
      .write_row   (write_row),
      .write_data  (write_data[1][1]),
      .s6_entry    (entry[1][l][1])
    );
  end

  sdm_lane_sum #(
    .LANES(LANES)
  ) u_lane_sum (
    .clk     (core_clk),
    .reset   (reset),
    .scan_en (scan_en),
    .s3_valid(s3_valid),
    .entry   (entry),
    .s7_valid(s7_valid),
    .s7_llr  (s7_llr)
  );

  sdm_output #(
    .LANES(LANES)
  ) u_output (
    .clk      (core_clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .s7_valid (s7_valid),
    .s7_llr   (s7_llr),
    .llr_valid(llr_valid),
    .llr_data (llr_data)
  );

  // adaptation path
  sdm_count_select #(
    .LANES(LANES)
  ) u_count_select (
    .clk             (core_clk),
    .reset           (reset),
    .cycle_phase     (cycle_phase[1:0]),
    .count_enable    (count_enable),
    .count_block     (count_block),
    .quant_valid     (s3_valid),
    .quant_pilot     (s3_pilot),
    .quant_address   (quant_address),
    .record_valid    (record_valid),
    .record_lane     (record_lane),
    .record_address_i(record_address_i),
    .record_address_q(record_address_q)
  );

  sdm_delay_line u_delay (
    .clk             (core_clk),
    .reset           (reset),
    .cycle_odd       (cycle_phase[0]),
    .delay_d         (delay_d),
    .delay_changed   (delay_changed),
    .record_valid    (record_valid),
    .record_lane     (record_lane),
    .record_address_i(record_address_i),
    .record_address_q(record_address_q),
    .due_valid       (due_valid),
    .due_lane        (due_lane),
    .due_address_i   (due_address_i),
    .due_address_q   (due_address_q)
  );

  sdm_decided_bits #(
    .LANES(LANES)
  ) u_decided_bits (
    .clk             (core_clk),
    .reset           (reset),
    .dec_bits        (dec_bits),
    .due_polarization(due_valid[1]),
    .due_lane        (due_lane),
    .count_bits      (count_bits)
  );

  sdm_clear u_clear (
    .clk          (core_clk),
    .reset        (reset),
    .clear_start  (clear_start),
    .clear_mask   (clear_mask),
    .delay_d      (delay_d),
    .count_block  (count_block),
    .sweep_write  (sweep_write),
    .sweep_address(sweep_address),
    .clear_done   (clear_done)
  );

  sdm_count_store u_count_x_i (
    .clk            (core_clk),
    .reset          (reset),
    .due_valid      (due_valid[0]),
    .due_address    (due_address_i),
    .delay_changed  (delay_changed),
    .count_bits     (count_bits),
    .sweep_write    (sweep_write[0]),
    .sweep_address  (sweep_address),
    .refresh_read   (refresh_read[0]),
    .refresh_address(refresh_address[0]),
    .read_data      (store_data[0][0])
  );

  sdm_count_store u_count_x_q (
    .clk            (core_clk),
    .reset          (reset),
    .due_valid      (due_valid[0]),
    .due_address    (due_address_q),
    .delay_changed  (delay_changed),
    .count_bits     (count_bits),
    .sweep_write    (sweep_write[0]),
    .sweep_address  (sweep_address),
    .refresh_read   (refresh_read[0]),
    .refresh_address(refresh_address[0]),
    .read_data      (store_data[0][1])
  );

  sdm_count_store u_count_y_i (
    .clk            (core_clk),
    .reset          (reset),
    .due_valid      (due_valid[1]),
    .due_address    (due_address_i),
    .delay_changed  (delay_changed),
    .count_bits     (count_bits),
    .sweep_write    (sweep_write[1]),
    .sweep_address  (sweep_address),
    .refresh_read   (refresh_read[1]),
    .refresh_address(refresh_address[1]),
    .read_data      (store_data[1][0])
  );

  sdm_count_store u_count_y_q (
    .clk            (core_clk),
    .reset          (reset),
    .due_valid      (due_valid[1]),
    .due_address    (due_address_q),
    .delay_changed  (delay_changed),
    .count_bits     (count_bits),
    .sweep_write    (sweep_write[1]),
    .sweep_address  (sweep_address),
    .refresh_read   (refresh_read[1]),
    .refresh_address(refresh_address[1]),
    .read_data      (store_data[1][1])
  );

  sdm_refresh u_refresh (
    .clk            (core_clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .freeze         (freeze),
    .core_ready     (core_ready),
    .due_valid      (due_valid),
    .delay_changed  (delay_changed),
    .sweep_write    (sweep_write),
    .store_data     (store_data),
    .refresh_done   (refresh_done),
    .refresh_read   (refresh_read),
    .refresh_address(refresh_address),
    .refresh_valid  (refresh_valid),
    .refresh_row    (refresh_row),
    .refresh_data   (refresh_data)
  );

endmodule
