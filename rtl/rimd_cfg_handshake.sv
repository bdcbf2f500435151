module rimd_cfg_handshake (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       host_rst_n,
  input  logic       core_rst_in_host_n,
  input  logic       reg_run,
  input  logic [6:0] reg_win_len,
  input  logic [4:0] reg_scale,
  input  logic [7:0] reg_thresh,
  input  logic       cfg_write,
  input  logic       close_write,
  output logic       cfg_pending,

  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       host_rst_in_core_n,
  output logic       cfg_update,
  output logic       cfg_run,
  output logic [6:0] cfg_win_len,
  output logic [4:0] cfg_scale,
  output logic [7:0] cfg_thresh,
  output logic       cfg_close_req
);

  logic       host_side_rst_n;
  logic       core_side_rst_n;

  logic       pending_q;
  logic       close_q;
  logic       request_q;
  logic       acknowledge_sync;
  logic       in_flight;
  logic       ready;
  logic       send;

  logic       hold_run_q;
  logic [6:0] hold_win_len_q;
  logic [4:0] hold_scale_q;
  logic [7:0] hold_thresh_q;
  logic       hold_close_q;

  logic       request_sync;
  logic       seen_q;
  logic       arrive;
  logic       update_q;
  logic       close_req_q;

  // either reset abandons the transfer on both sides
  assign host_side_rst_n = host_rst_n & core_rst_in_host_n;
  assign core_side_rst_n = core_rst_n & host_rst_in_core_n;

  // host side
  rimd_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (seen_q),
    .q   (acknowledge_sync)
  );

  // No transfer leaves at an hclk edge at which the hresetn pin is low. The
  // pin falls at least one edge before host_rst_n does, so the last request
  // toggle before a reset leads the host reset's copy into clk by at least one
  // hclk period and the core always takes it (crossing table of the sign-off
  // configuration). The held words load whenever a transfer is ready, pin or
  // not, so a toggle that sees the pin differently from them still carries
  // the register values.
  assign in_flight = request_q ^ acknowledge_sync;
  assign ready     = host_side_rst_n & pending_q & ~in_flight;
  assign send      = ready & hresetn;

  // a reset leaves the whole configuration pending, so it is sent once both sides run
  always_ff @(posedge hclk) begin
    if (!host_side_rst_n) begin
      pending_q <= 1'b1;
      close_q   <= 1'b0;
      request_q <= 1'b0;
    end else begin
      pending_q <= cfg_write | (pending_q & ~send);
      close_q   <= close_write | (close_q & ~send);
      if (send) begin
        request_q <= ~request_q;
      end
    end
  end

  // held stable while in flight
  always_ff @(posedge hclk) begin
    if (ready) begin
      hold_run_q     <= reg_run;
      hold_win_len_q <= reg_win_len;
      hold_scale_q   <= reg_scale;
      hold_thresh_q  <= reg_thresh;
    end
  end

  // The close bit is cleared in reset because the core side may still see the
  // request toggle move while its own reset is on its way.
  always_ff @(posedge hclk) begin
    if (!host_side_rst_n) begin
      hold_close_q <= 1'b0;
    end else if (ready) begin
      hold_close_q <= close_q;
    end
  end

  assign cfg_pending = pending_q | in_flight;

  // core side
  rimd_sync u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign arrive = core_side_rst_n & (request_sync ^ seen_q);

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_run     <= 1'b0;
      cfg_win_len <= 7'd64;
      cfg_scale   <= 5'd16;
      cfg_thresh  <= 8'h30;
    end else if (arrive) begin
      cfg_run     <= hold_run_q;
      cfg_win_len <= hold_win_len_q;
      cfg_scale   <= hold_scale_q;
      cfg_thresh  <= hold_thresh_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      update_q    <= 1'b0;
      close_req_q <= 1'b0;
    end else begin
      update_q    <= arrive;
      close_req_q <= arrive & hold_close_q;
    end
  end

  assign cfg_update    = update_q;
  assign cfg_close_req = close_req_q;

endmodule
