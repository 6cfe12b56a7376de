module sdm_apb_regs #(
  parameter int LANES = 2
) (
  input  logic             pclk,
  input  logic             preset,
  input  logic             in_reset,
  input  logic             test_enable,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  input  logic             core_reset_flag,
  input  logic             core_ready,
  input  logic             update_acknowledge,
  input  logic             load_acknowledge,
  input  logic             clear_acknowledge,
  input  logic             core_load_busy,
  input  logic             core_clear_busy,
  output logic             apb_reset_flag,
  output logic             update_request,
  output logic             load_request,
  output logic             clear_request,
  output logic [7:0]       committed_scale_x,
  output logic [7:0]       committed_scale_y,
  output logic [14:0][7:0] committed_thresh_centre_x,
  output logic [14:0][7:0] committed_thresh_centre_y,
  output logic [2:0][7:0]  committed_thresh_neighbor_x,
  output logic [2:0][7:0]  committed_thresh_neighbor_y,
  output logic [10:0]      committed_delay,
  output logic             committed_count_enable,
  output logic             committed_freeze,
  output logic [6:0]       staged_load_row,
  output logic [59:0]      staged_load_data,
  output logic [3:0]       staged_load_mask,
  output logic [1:0]       staged_clear_mask
);

  localparam logic [9:0] WORD_ID                = 10'h000;
  localparam logic [9:0] WORD_STATUS            = 10'h001;
  localparam logic [9:0] WORD_CONTROL           = 10'h002;
  localparam logic [9:0] WORD_DELAY             = 10'h003;
  localparam logic [9:0] WORD_COMMIT            = 10'h004;
  localparam logic [9:0] WORD_CLEAR             = 10'h005;
  localparam logic [9:0] WORD_LOAD              = 10'h006;
  localparam logic [9:0] WORD_LOAD_INDEX        = 10'h007;
  localparam logic [9:0] WORD_LOAD_DATA0        = 10'h008;
  localparam logic [9:0] WORD_LOAD_DATA1        = 10'h009;
  localparam logic [9:0] WORD_SCALE_X           = 10'h010;
  localparam logic [9:0] WORD_CENTRE_X0         = 10'h011;
  localparam logic [9:0] WORD_CENTRE_X1         = 10'h012;
  localparam logic [9:0] WORD_CENTRE_X2         = 10'h013;
  localparam logic [9:0] WORD_CENTRE_X3         = 10'h014;
  localparam logic [9:0] WORD_NEIGHBOR_X        = 10'h015;
  localparam logic [9:0] WORD_SCALE_Y           = 10'h018;
  localparam logic [9:0] WORD_CENTRE_Y0         = 10'h019;
  localparam logic [9:0] WORD_CENTRE_Y1         = 10'h01A;
  localparam logic [9:0] WORD_CENTRE_Y2         = 10'h01B;
  localparam logic [9:0] WORD_CENTRE_Y3         = 10'h01C;
  localparam logic [9:0] WORD_NEIGHBOR_Y        = 10'h01D;

  localparam logic [31:0]      ID_VALUE       = {16'h5344, 8'(LANES), 8'h01};
  localparam logic [7:0]       SCALE_RESET    = 8'h20;
  localparam logic [14:0][7:0] CENTRE_RESET   = 120'h706050_40302010_00F0E0D0_C0B0A090;
  localparam logic [2:0][7:0]  NEIGHBOR_RESET = 24'h4000C0;
  localparam logic [10:0]      DELAY_RESET    = 11'd64;
  localparam logic [10:0]      DELAY_MIN      = 11'd16;
  localparam logic [10:0]      DELAY_MAX      = 11'd2040;

  logic       core_in_reset;
  logic       core_ready_sync;
  logic       core_load_busy_sync;
  logic       core_clear_busy_sync;
  logic       load_pending;
  logic       clear_busy;
  logic       core_reset_seen;
  logic       core_reset_entry;
  logic       ready;
  logic [9:0] word;
  logic       setup;
  logic       access;
  logic       mapped;
  logic       access_error;
  logic       completer_error;
  logic [31:0] read_value;
  logic       write_accepted;
  logic       write_enable;
  logic       staging_write;
  logic       load_staging_write;
  logic       commit_write;
  logic       load_write;
  logic       clear_write;
  logic       update_pending;
  logic       update_start;
  logic       resend_due;
  logic       staging_clk;
  logic       committed_clk;
  logic       load_staging_clk;

  logic [7:0]       staging_scale_x;
  logic [7:0]       staging_scale_y;
  logic [14:0][7:0] staging_centre_x;
  logic [14:0][7:0] staging_centre_y;
  logic [2:0][7:0]  staging_neighbor_x;
  logic [2:0][7:0]  staging_neighbor_y;
  logic [10:0]      staging_delay;
  logic             staging_count_enable;
  logic             staging_freeze;

  // core status runs through the apb reset, so that it is valid at the first edge out of it
  sdm_sync2 u_core_reset_sync (
    .clk     (pclk),
    .reset   (1'b0),
    .data_in (core_reset_flag),
    .data_out(core_in_reset)
  );

  sdm_sync2 u_core_ready_sync (
    .clk     (pclk),
    .reset   (1'b0),
    .data_in (core_ready),
    .data_out(core_ready_sync)
  );

  sdm_sync2 u_core_load_busy_sync (
    .clk     (pclk),
    .reset   (1'b0),
    .data_in (core_load_busy),
    .data_out(core_load_busy_sync)
  );

  sdm_sync2 u_core_clear_busy_sync (
    .clk     (pclk),
    .reset   (1'b0),
    .data_in (core_clear_busy),
    .data_out(core_clear_busy_sync)
  );

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_reset_flag <= 1'b1;
      core_reset_seen <= 1'b0;
    end else begin
      apb_reset_flag <= 1'b0;
      core_reset_seen <= core_in_reset;
    end
  end

  // freeze set and counting cleared once on each core reset
  assign core_reset_entry = core_in_reset && !core_reset_seen;
  assign ready = core_ready_sync && !core_in_reset;

  // a command that the core took before an apb reset still counts as busy
  assign load_pending = load_request || core_load_busy_sync;
  assign clear_busy = clear_request || core_clear_busy_sync;

  // access decode
  assign word = paddr[11:2];
  assign setup = psel && !penable;
  assign access = psel && penable;
  assign pready = 1'b1;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_STATUS:     read_value = {28'd0, clear_busy, load_pending, update_pending, core_ready_sync};
      WORD_CONTROL:    read_value = {30'd0, staging_freeze, staging_count_enable};
      WORD_DELAY:      read_value = {21'd0, staging_delay};
      WORD_COMMIT:     read_value = '0;
      WORD_CLEAR:      read_value = '0;
      WORD_LOAD:       read_value = '0;
      WORD_LOAD_INDEX: read_value = {20'd0, staged_load_mask, 1'b0, staged_load_row};
      WORD_LOAD_DATA0: read_value = staged_load_data[31:0];
      WORD_LOAD_DATA1: read_value = {4'd0, staged_load_data[59:32]};
      WORD_SCALE_X:    read_value = {24'd0, staging_scale_x};
      WORD_CENTRE_X0:  read_value = staging_centre_x[3:0];
      WORD_CENTRE_X1:  read_value = staging_centre_x[7:4];
      WORD_CENTRE_X2:  read_value = staging_centre_x[11:8];
      WORD_CENTRE_X3:  read_value = {8'd0, staging_centre_x[14:12]};
      WORD_NEIGHBOR_X: read_value = {8'd0, staging_neighbor_x};
      WORD_SCALE_Y:    read_value = {24'd0, staging_scale_y};
      WORD_CENTRE_Y0:  read_value = staging_centre_y[3:0];
      WORD_CENTRE_Y1:  read_value = staging_centre_y[7:4];
      WORD_CENTRE_Y2:  read_value = staging_centre_y[11:8];
      WORD_CENTRE_Y3:  read_value = {8'd0, staging_centre_y[14:12]};
      WORD_NEIGHBOR_Y: read_value = {8'd0, staging_neighbor_y};
      default:         mapped = 1'b0;
    endcase
  end

  // errors are decided in the setup phase
  always_comb begin
    access_error = !mapped;
    if (pwrite) begin
      case (word)
        WORD_ID, WORD_STATUS:
          access_error = 1'b1;
        WORD_DELAY:
          access_error = pwdata[10:0] < DELAY_MIN || pwdata[10:0] > DELAY_MAX;
        WORD_COMMIT:
          access_error = update_pending;
        WORD_LOAD:
          access_error = load_pending || !ready;
        WORD_LOAD_INDEX, WORD_LOAD_DATA0, WORD_LOAD_DATA1:
          access_error = load_pending;
        WORD_CLEAR:
          access_error = clear_busy || !ready || pwdata[1:0] == 2'b00;
        default: ;
      endcase
    end
  end

  // completer outputs, registered in the setup phase
  always_ff @(posedge pclk) begin
    if (preset) begin
      prdata <= '0;
      completer_error <= 1'b1;
      write_accepted <= 1'b0;
    end else begin
      write_accepted <= setup && pwrite && !access_error;
      if (setup) begin
        completer_error <= access_error;
        prdata <= (pwrite || access_error) ? '0 : read_value;
      end
    end
  end

  // the synchronized reset, ahead of the test-mode bypass, refuses an access that completes at the first
  // edge at which the flops take the reset. That access was accepted in its setup phase one edge earlier.
  assign pslverr = completer_error || in_reset;

  assign write_enable = access && write_accepted;
  assign commit_write = write_enable && word == WORD_COMMIT;
  assign load_write = write_enable && word == WORD_LOAD;
  assign clear_write = write_enable && word == WORD_CLEAR;
  assign load_staging_write = write_enable && (word == WORD_LOAD_INDEX || word == WORD_LOAD_DATA0 ||
                                               word == WORD_LOAD_DATA1);
  assign staging_write = write_enable && (word == WORD_CONTROL || word == WORD_DELAY ||
                                          (word >= WORD_SCALE_X && word <= WORD_NEIGHBOR_X) ||
                                          (word >= WORD_SCALE_Y && word <= WORD_NEIGHBOR_Y));

  // staging registers
  sdm_clock_gate u_staging_gate (
    .clk        (pclk),
    .enable     (staging_write || core_reset_entry || preset),
    .test_enable(test_enable),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (preset) begin
      staging_scale_x <= SCALE_RESET;
      staging_scale_y <= SCALE_RESET;
      staging_centre_x <= CENTRE_RESET;
      staging_centre_y <= CENTRE_RESET;
      staging_neighbor_x <= NEIGHBOR_RESET;
      staging_neighbor_y <= NEIGHBOR_RESET;
      staging_delay <= DELAY_RESET;
      staging_count_enable <= 1'b0;
      staging_freeze <= 1'b1;
    end else begin
      if (staging_write) begin
        case (word)
          WORD_CONTROL: begin
            staging_count_enable <= pwdata[0];
            staging_freeze <= pwdata[1];
          end
          WORD_DELAY:      staging_delay <= pwdata[10:0];
          WORD_SCALE_X:    staging_scale_x <= pwdata[7:0];
          WORD_CENTRE_X0:  staging_centre_x[3:0] <= pwdata;
          WORD_CENTRE_X1:  staging_centre_x[7:4] <= pwdata;
          WORD_CENTRE_X2:  staging_centre_x[11:8] <= pwdata;
          WORD_CENTRE_X3:  staging_centre_x[14:12] <= pwdata[23:0];
          WORD_NEIGHBOR_X: staging_neighbor_x <= pwdata[23:0];
          WORD_SCALE_Y:    staging_scale_y <= pwdata[7:0];
          WORD_CENTRE_Y0:  staging_centre_y[3:0] <= pwdata;
          WORD_CENTRE_Y1:  staging_centre_y[7:4] <= pwdata;
          WORD_CENTRE_Y2:  staging_centre_y[11:8] <= pwdata;
          WORD_CENTRE_Y3:  staging_centre_y[14:12] <= pwdata[23:0];
          WORD_NEIGHBOR_Y: staging_neighbor_y <= pwdata[23:0];
          default: ;
        endcase
      end
      if (core_reset_entry) begin
        staging_count_enable <= 1'b0;
        staging_freeze <= 1'b1;
      end
    end
  end

  // committed configuration, held for the core while the update request is up
  sdm_clock_gate u_committed_gate (
    .clk        (pclk),
    .enable     (commit_write || core_reset_entry || preset),
    .test_enable(test_enable),
    .gated_clk  (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (preset) begin
      committed_scale_x <= SCALE_RESET;
      committed_scale_y <= SCALE_RESET;
      committed_thresh_centre_x <= CENTRE_RESET;
      committed_thresh_centre_y <= CENTRE_RESET;
      committed_thresh_neighbor_x <= NEIGHBOR_RESET;
      committed_thresh_neighbor_y <= NEIGHBOR_RESET;
      committed_delay <= DELAY_RESET;
      committed_count_enable <= 1'b0;
      committed_freeze <= 1'b1;
    end else begin
      if (commit_write) begin
        committed_scale_x <= staging_scale_x;
        committed_scale_y <= staging_scale_y;
        committed_thresh_centre_x <= staging_centre_x;
        committed_thresh_centre_y <= staging_centre_y;
        committed_thresh_neighbor_x <= staging_neighbor_x;
        committed_thresh_neighbor_y <= staging_neighbor_y;
        committed_delay <= staging_delay;
        committed_count_enable <= staging_count_enable;
        committed_freeze <= staging_freeze;
      end
      if (core_reset_entry) begin
        committed_count_enable <= 1'b0;
        committed_freeze <= 1'b1;
      end
    end
  end

  // table load staging, held for the core while the load request is up
  sdm_clock_gate u_load_staging_gate (
    .clk        (pclk),
    .enable     (load_staging_write || preset),
    .test_enable(test_enable),
    .gated_clk  (load_staging_clk)
  );

  always_ff @(posedge load_staging_clk) begin
    if (preset) begin
      staged_load_row <= '0;
      staged_load_mask <= '0;
      staged_load_data <= '0;
    end else if (load_staging_write) begin
      case (word)
        WORD_LOAD_INDEX: begin
          staged_load_row <= pwdata[6:0];
          staged_load_mask <= pwdata[11:8];
        end
        WORD_LOAD_DATA0: staged_load_data[31:0] <= pwdata;
        WORD_LOAD_DATA1: staged_load_data[59:32] <= pwdata[27:0];
        default: ;
      endcase
    end
  end

  // clear mask, held while the clear request is up
  always_ff @(posedge pclk) begin
    if (preset) begin
      staged_clear_mask <= '0;
    end else if (clear_write) begin
      staged_clear_mask <= pwdata[1:0];
    end
  end

  // update: a commit, or the resend after either reset
  assign update_start = !core_in_reset && (commit_write || resend_due);
  assign update_pending = update_request || resend_due;

  always_ff @(posedge pclk) begin
    if (preset) begin
      resend_due <= 1'b1;
    end else if (core_in_reset) begin
      resend_due <= 1'b1;
    end else if (update_start) begin
      resend_due <= 1'b0;
    end
  end

  sdm_handshake_send u_update_send (
    .clk        (pclk),
    .reset      (preset),
    .start      (update_start),
    .abandon    (core_in_reset),
    .acknowledge(update_acknowledge),
    .request    (update_request)
  );

  sdm_handshake_send u_load_send (
    .clk        (pclk),
    .reset      (preset),
    .start      (load_write && !core_in_reset),
    .abandon    (core_in_reset),
    .acknowledge(load_acknowledge),
    .request    (load_request)
  );

  sdm_handshake_send u_clear_send (
    .clk        (pclk),
    .reset      (preset),
    .start      (clear_write && !core_in_reset),
    .abandon    (core_in_reset),
    .acknowledge(clear_acknowledge),
    .request    (clear_request)
  );

endmodule
