module sdm_config #(
  parameter int LANES = 2
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             apb_pclk,
  input  logic             apb_presetn,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  input  logic             scan_en,
  input  logic             test_mode,
  output logic             reset,
  output logic [5:0]       cycle_phase,
  output logic             core_ready,
  output logic [7:0]       scale_x,
  output logic [7:0]       scale_y,
  output logic [14:0][7:0] thresh_centre_x,
  output logic [14:0][7:0] thresh_centre_y,
  output logic [2:0][7:0]  thresh_neighbor_x,
  output logic [2:0][7:0]  thresh_neighbor_y,
  output logic             count_enable,
  output logic             freeze,
  output logic [10:0]      delay_d,
  output logic             delay_changed,
  output logic             load_valid,
  output logic [6:0]       load_row,
  output logic [59:0]      load_data,
  output logic [3:0]       load_mask,
  input  logic             load_done,
  output logic             clear_start,
  output logic [1:0]       clear_mask,
  input  logic             clear_done
);

  logic             preset;
  logic             apb_in_reset;
  logic             core_reset_flag;
  logic             apb_reset_flag;
  logic             update_request;
  logic             load_request;
  logic             clear_request;
  logic             update_acknowledge;
  logic             load_acknowledge;
  logic             clear_acknowledge;
  logic             core_load_busy;
  logic             core_clear_busy;
  logic [7:0]       committed_scale_x;
  logic [7:0]       committed_scale_y;
  logic [14:0][7:0] committed_thresh_centre_x;
  logic [14:0][7:0] committed_thresh_centre_y;
  logic [2:0][7:0]  committed_thresh_neighbor_x;
  logic [2:0][7:0]  committed_thresh_neighbor_y;
  logic [10:0]      committed_delay;
  logic             committed_count_enable;
  logic             committed_freeze;
  logic [6:0]       staged_load_row;
  logic [59:0]      staged_load_data;
  logic [3:0]       staged_load_mask;
  logic [1:0]       staged_clear_mask;

  sdm_reset_sync u_core_reset (
    .clk               (core_clk),
    .reset_n_in        (core_rst_n),
    .test_mode         (test_mode),
    .reset             (reset),
    .synchronized_reset()
  );

  sdm_reset_sync u_apb_reset (
    .clk               (apb_pclk),
    .reset_n_in        (apb_presetn),
    .test_mode         (test_mode),
    .reset             (preset),
    .synchronized_reset(apb_in_reset)
  );

  sdm_apb_regs #(
    .LANES(LANES)
  ) u_apb_regs (
    .pclk                       (apb_pclk),
    .preset                     (preset),
    .in_reset                   (apb_in_reset),
    .test_enable                (scan_en),
    .psel                       (apb_psel),
    .penable                    (apb_penable),
    .pwrite                     (apb_pwrite),
    .paddr                      (apb_paddr),
    .pwdata                     (apb_pwdata),
    .prdata                     (apb_prdata),
    .pready                     (apb_pready),
    .pslverr                    (apb_pslverr),
    .core_reset_flag            (core_reset_flag),
    .core_ready                 (core_ready),
    .update_acknowledge         (update_acknowledge),
    .load_acknowledge           (load_acknowledge),
    .clear_acknowledge          (clear_acknowledge),
    .core_load_busy             (core_load_busy),
    .core_clear_busy            (core_clear_busy),
    .apb_reset_flag             (apb_reset_flag),
    .update_request             (update_request),
    .load_request               (load_request),
    .clear_request              (clear_request),
    .committed_scale_x          (committed_scale_x),
    .committed_scale_y          (committed_scale_y),
    .committed_thresh_centre_x  (committed_thresh_centre_x),
    .committed_thresh_centre_y  (committed_thresh_centre_y),
    .committed_thresh_neighbor_x(committed_thresh_neighbor_x),
    .committed_thresh_neighbor_y(committed_thresh_neighbor_y),
    .committed_delay            (committed_delay),
    .committed_count_enable     (committed_count_enable),
    .committed_freeze           (committed_freeze),
    .staged_load_row            (staged_load_row),
    .staged_load_data           (staged_load_data),
    .staged_load_mask           (staged_load_mask),
    .staged_clear_mask          (staged_clear_mask)
  );

  sdm_core_config u_core_config (
    .clk                        (core_clk),
    .reset                      (reset),
    .test_enable                (scan_en),
    .apb_reset_flag             (apb_reset_flag),
    .update_request             (update_request),
    .load_request               (load_request),
    .clear_request              (clear_request),
    .committed_scale_x          (committed_scale_x),
    .committed_scale_y          (committed_scale_y),
    .committed_thresh_centre_x  (committed_thresh_centre_x),
    .committed_thresh_centre_y  (committed_thresh_centre_y),
    .committed_thresh_neighbor_x(committed_thresh_neighbor_x),
    .committed_thresh_neighbor_y(committed_thresh_neighbor_y),
    .committed_delay            (committed_delay),
    .committed_count_enable     (committed_count_enable),
    .committed_freeze           (committed_freeze),
    .staged_load_row            (staged_load_row),
    .staged_load_data           (staged_load_data),
    .staged_load_mask           (staged_load_mask),
    .staged_clear_mask          (staged_clear_mask),
    .core_reset_flag            (core_reset_flag),
    .update_acknowledge         (update_acknowledge),
    .load_acknowledge           (load_acknowledge),
    .clear_acknowledge          (clear_acknowledge),
    .load_busy                  (core_load_busy),
    .clear_busy                 (core_clear_busy),
    .cycle_phase                (cycle_phase),
    .core_ready                 (core_ready),
    .scale_x                    (scale_x),
    .scale_y                    (scale_y),
    .thresh_centre_x            (thresh_centre_x),
    .thresh_centre_y            (thresh_centre_y),
    .thresh_neighbor_x          (thresh_neighbor_x),
    .thresh_neighbor_y          (thresh_neighbor_y),
    .count_enable               (count_enable),
    .freeze                     (freeze),
    .delay_d                    (delay_d),
    .delay_changed              (delay_changed),
    .load_valid                 (load_valid),
    .load_row                   (load_row),
    .load_data                  (load_data),
    .load_mask                  (load_mask),
    .load_done                  (load_done),
    .clear_start                (clear_start),
    .clear_mask                 (clear_mask),
    .clear_done                 (clear_done)
  );

endmodule
