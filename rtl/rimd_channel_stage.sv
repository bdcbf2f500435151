module rimd_channel_stage #(
  parameter int                  CTRL_WIDTH = 1,
  parameter int                  DATA_WIDTH = 1,
  parameter logic [CTRL_WIDTH-1:0] CTRL_RESET = '0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [CTRL_WIDTH-1:0] ctrl_in,
  input  logic                  data_load,
  input  logic [DATA_WIDTH-1:0] data_in,
  output logic [CTRL_WIDTH-1:0] ctrl_out,
  output logic [DATA_WIDTH-1:0] data_out
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_out <= CTRL_RESET;
    end else begin
      ctrl_out <= ctrl_in;
    end
  end

  // data bank only clocks when a beat moves
  rimd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
