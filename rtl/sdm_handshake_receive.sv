module sdm_handshake_receive (
  input  logic clk,
  input  logic reset,
  input  logic request,
  input  logic peer_reset,
  input  logic hold,
  input  logic complete,
  output logic accept,
  output logic acknowledge
);

  logic request_sync;
  logic armed;

  // reads high until the pin has been sampled, so that a request left up
  // from before a core reset is never taken
  sdm_sync2 #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .reset   (reset),
    .data_in (request),
    .data_out(request_sync)
  );

  assign accept = request_sync && armed && !hold;

  // armed once the request has been seen low, and again if it falls while
  // its command is still in hand: that command then completes without an acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end else if (accept) begin
        armed <= 1'b0;
      end
      if (!request_sync || peer_reset) begin
        acknowledge <= 1'b0;
      end else if (complete && !armed) begin
        acknowledge <= 1'b1;
      end
    end
  end

endmodule
