module rimd_status_handshake (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        host_rst_in_core_n,
  input  logic        st_running,
  input  logic        st_run_pending,
  input  logic        st_loader_busy,
  input  logic        st_draining,
  input  logic [15:0] st_drop_count,
  input  logic [15:0] st_window_count,

  input  logic        hclk,
  input  logic        host_rst_n,
  input  logic        core_rst_in_host_n,
  output logic [3:0]  core_status,
  output logic [15:0] drop_count,
  output logic [15:0] window_count
);

  logic        core_side_rst_n;
  logic        host_side_rst_n;

  logic        request_q;
  logic        acknowledge_sync;
  logic        idle;
  logic [3:0]  hold_status_q;
  logic [15:0] hold_drop_count_q;
  logic [15:0] hold_window_count_q;

  logic        request_sync;
  logic        acknowledge_q;

  assign core_side_rst_n = core_rst_n & host_rst_in_core_n;
  assign host_side_rst_n = host_rst_n & core_rst_in_host_n;

  // core side, a new copy as soon as the last one was taken
  rimd_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  assign idle = core_side_rst_n & ~(request_q ^ acknowledge_sync);

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      request_q <= 1'b0;
    end else if (idle) begin
      request_q <= ~request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      hold_status_q       <= {st_draining, st_loader_busy, st_run_pending, st_running};
      hold_drop_count_q   <= st_drop_count;
      hold_window_count_q <= st_window_count;
    end
  end

  // host side
  rimd_sync u_request_sync (
    .clk (hclk),
    .d   (request_q),
    .q   (request_sync)
  );

  always_ff @(posedge hclk) begin
    if (!host_side_rst_n) begin
      acknowledge_q <= 1'b0;
      core_status   <= 4'h0;
      drop_count    <= 16'h0;
      window_count  <= 16'h0;
    end else if (request_sync ^ acknowledge_q) begin
      acknowledge_q <= request_sync;
      core_status   <= hold_status_q;
      drop_count    <= hold_drop_count_q;
      window_count  <= hold_window_count_q;
    end
  end

endmodule
