module sdm_core_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             apb_reset_flag,
  input  logic             update_request,
  input  logic             load_request,
  input  logic             clear_request,
  input  logic [7:0]       committed_scale_x,
  input  logic [7:0]       committed_scale_y,
  input  logic [14:0][7:0] committed_thresh_centre_x,
  input  logic [14:0][7:0] committed_thresh_centre_y,
  input  logic [2:0][7:0]  committed_thresh_neighbor_x,
  input  logic [2:0][7:0]  committed_thresh_neighbor_y,
  input  logic [10:0]      committed_delay,
  input  logic             committed_count_enable,
  input  logic             committed_freeze,
  input  logic [6:0]       staged_load_row,
  input  logic [59:0]      staged_load_data,
  input  logic [3:0]       staged_load_mask,
  input  logic [1:0]       staged_clear_mask,
  output logic             core_reset_flag,
  output logic             update_acknowledge,
  output logic             load_acknowledge,
  output logic             clear_acknowledge,
  output logic             load_busy,
  output logic             clear_busy,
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

  localparam logic [7:0]       SCALE_RESET    = 8'h20;
  localparam logic [14:0][7:0] CENTRE_RESET   = 120'h706050_40302010_00F0E0D0_C0B0A090;
  localparam logic [2:0][7:0]  NEIGHBOR_RESET = 24'h4000C0;
  localparam logic [10:0]      DELAY_RESET    = 11'd64;

  logic       apb_in_reset;
  logic [1:0] warmup;
  logic       boundary_ahead;

  logic       update_accept;
  logic       update_taken;
  logic       update_apply;
  logic       update_applied;
  logic       scale_due;
  logic       thresholds_due;
  logic       load_accept;
  logic       clear_accept;
  logic       clear_active;

  logic       pending_clk;
  logic       load_clk;
  logic       applied_clk;
  logic       scale_clk;
  logic       thresholds_clk;

  logic [7:0]       pending_scale_x;
  logic [7:0]       pending_scale_y;
  logic [14:0][7:0] pending_centre_x;
  logic [14:0][7:0] pending_centre_y;
  logic [2:0][7:0]  pending_neighbor_x;
  logic [2:0][7:0]  pending_neighbor_y;
  logic [10:0]      pending_delay;
  logic             pending_count_enable;
  logic             pending_freeze;

  sdm_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_apb_reset_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (apb_reset_flag),
    .data_out(apb_in_reset)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

  // boundary counter
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_phase <= '0;
      warmup <= '0;
    end else begin
      cycle_phase <= cycle_phase + 6'd1;
      if (cycle_phase == 6'd63 && warmup != 2'd3) begin
        warmup <= warmup + 2'd1;
      end
    end
  end

  // the next cycle is a boundary at or after cycle 256
  assign boundary_ahead = cycle_phase == 6'd63 && warmup == 2'd3;

  // update handshake
  sdm_handshake_receive u_update_receive (
    .clk        (clk),
    .reset      (reset),
    .request    (update_request),
    .peer_reset (apb_in_reset),
    .hold       (update_apply || update_applied || scale_due),
    .complete   (update_apply),
    .accept     (update_accept),
    .acknowledge(update_acknowledge)
  );

  assign update_apply = update_taken && boundary_ahead;

  // a later update may replace one not yet applied (a resend after an apb reset)
  always_ff @(posedge clk) begin
    if (reset) begin
      update_taken <= 1'b0;
      update_applied <= 1'b0;
      scale_due <= 1'b0;
      thresholds_due <= 1'b0;
    end else begin
      if (update_accept) begin
        update_taken <= 1'b1;
      end else if (update_apply) begin
        update_taken <= 1'b0;
      end
      update_applied <= update_apply;
      scale_due <= update_applied;
      thresholds_due <= scale_due;
    end
  end

  // update taken on arrival
  sdm_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (update_accept || reset),
    .test_enable(test_enable),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending_scale_x <= SCALE_RESET;
      pending_scale_y <= SCALE_RESET;
      pending_centre_x <= CENTRE_RESET;
      pending_centre_y <= CENTRE_RESET;
      pending_neighbor_x <= NEIGHBOR_RESET;
      pending_neighbor_y <= NEIGHBOR_RESET;
      pending_delay <= DELAY_RESET;
      pending_count_enable <= 1'b0;
      pending_freeze <= 1'b1;
    end else begin
      pending_scale_x <= committed_scale_x;
      pending_scale_y <= committed_scale_y;
      pending_centre_x <= committed_thresh_centre_x;
      pending_centre_y <= committed_thresh_centre_y;
      pending_neighbor_x <= committed_thresh_neighbor_x;
      pending_neighbor_y <= committed_thresh_neighbor_y;
      pending_delay <= committed_delay;
      pending_count_enable <= committed_count_enable;
      pending_freeze <= committed_freeze;
    end
  end

  // round trip, counting and freeze from the boundary
  sdm_clock_gate u_applied_gate (
    .clk        (clk),
    .enable     (update_apply || reset),
    .test_enable(test_enable),
    .gated_clk  (applied_clk)
  );

  always_ff @(posedge applied_clk) begin
    if (reset) begin
      delay_d <= DELAY_RESET;
      count_enable <= 1'b0;
      freeze <= 1'b1;
    end else begin
      delay_d <= pending_delay;
      count_enable <= pending_count_enable;
      freeze <= pending_freeze;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
      delay_changed <= 1'b0;
    end else begin
      if (update_apply) begin
        core_ready <= 1'b1;
      end
      delay_changed <= update_apply && pending_delay != delay_d;
    end
  end

  // scale from the second cycle after the boundary
  sdm_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (scale_due || reset),
    .test_enable(test_enable),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (reset) begin
      scale_x <= SCALE_RESET;
      scale_y <= SCALE_RESET;
    end else begin
      scale_x <= pending_scale_x;
      scale_y <= pending_scale_y;
    end
  end

  // thresholds from the third cycle after the boundary
  sdm_clock_gate u_thresholds_gate (
    .clk        (clk),
    .enable     (thresholds_due || reset),
    .test_enable(test_enable),
    .gated_clk  (thresholds_clk)
  );

  always_ff @(posedge thresholds_clk) begin
    if (reset) begin
      thresh_centre_x <= CENTRE_RESET;
      thresh_centre_y <= CENTRE_RESET;
      thresh_neighbor_x <= NEIGHBOR_RESET;
      thresh_neighbor_y <= NEIGHBOR_RESET;
    end else begin
      thresh_centre_x <= pending_centre_x;
      thresh_centre_y <= pending_centre_y;
      thresh_neighbor_x <= pending_neighbor_x;
      thresh_neighbor_y <= pending_neighbor_y;
    end
  end

  // table load
  sdm_handshake_receive u_load_receive (
    .clk        (clk),
    .reset      (reset),
    .request    (load_request),
    .peer_reset (apb_in_reset),
    .hold       (load_busy),
    .complete   (load_valid && load_done),
    .accept     (load_accept),
    .acknowledge(load_acknowledge)
  );

  // held copy taken on arrival, so that an apb reset cannot change it
  sdm_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load_accept || reset),
    .test_enable(test_enable),
    .gated_clk  (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (reset) begin
      load_row <= '0;
      load_data <= '0;
      load_mask <= '0;
    end else begin
      load_row <= staged_load_row;
      load_data <= staged_load_data;
      load_mask <= staged_load_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_busy <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      if (load_accept) begin
        load_busy <= 1'b1;
      end else if (load_valid && load_done) begin
        load_busy <= 1'b0;
      end
      if (load_valid && load_done) begin
        load_valid <= 1'b0;
      end else if (load_busy && boundary_ahead) begin
        load_valid <= 1'b1;
      end
    end
  end

  // clear
  sdm_handshake_receive u_clear_receive (
    .clk        (clk),
    .reset      (reset),
    .request    (clear_request),
    .peer_reset (apb_in_reset),
    .hold       (clear_busy),
    .complete   (clear_active && clear_done),
    .accept     (clear_accept),
    .acknowledge(clear_acknowledge)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b0;
      clear_active <= 1'b0;
      clear_start <= 1'b0;
      clear_mask <= '0;
    end else begin
      if (clear_accept) begin
        clear_busy <= 1'b1;
        clear_mask <= staged_clear_mask;
      end else if (clear_active && clear_done) begin
        clear_busy <= 1'b0;
      end
      clear_start <= clear_busy && !clear_active && boundary_ahead;
      if (clear_active && clear_done) begin
        clear_active <= 1'b0;
      end else if (clear_busy && boundary_ahead) begin
        clear_active <= 1'b1;
      end
    end
  end

endmodule
