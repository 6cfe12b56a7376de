module sdm_handshake_send (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic abandon,
  input  logic acknowledge,
  output logic request
);

  logic acknowledge_sync;
  logic waiting_low;
  logic done;

  sdm_sync2 u_acknowledge_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // a new request may rise before the previous acknowledge has fallen,
  // so only an acknowledge seen low after the request rose can complete it
  assign done = request && acknowledge_sync && !waiting_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
      waiting_low <= 1'b0;
    end else if (abandon) begin
      request <= 1'b0;
      waiting_low <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      waiting_low <= 1'b1;
    end else begin
      if (!acknowledge_sync) begin
        waiting_low <= 1'b0;
      end
      if (done) begin
        request <= 1'b0;
      end
    end
  end

endmodule
