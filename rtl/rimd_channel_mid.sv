module rimd_channel_mid
  import rimd_bus_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  bc_ctrl_t            bc_ctrl_in,
  input  logic [511:0]        bc_data_in,
  output bc_ctrl_t            bc_ctrl_out,
  output logic [511:0]        bc_data_out,

  input  logic [1:0]          ld_valid_in,
  input  ld_word_t            ld_word_in,
  output logic [1:0]          ld_valid_out,
  output ld_word_t            ld_word_out,

  input  logic                part_rst_in_n,
  output logic                part_rst_out_n
);

  logic unit_rst_n;

  // local copy of the core reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // broadcast
  rimd_channel_stage #(
    .CTRL_WIDTH ($bits(bc_ctrl_t)),
    .DATA_WIDTH (512),
    .CTRL_RESET (BC_CTRL_RESET)
  ) u_bc_stage (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .ctrl_in   (bc_ctrl_in),
    .data_load (bc_ctrl_in.valid),
    .data_in   (bc_data_in),
    .ctrl_out  (bc_ctrl_out),
    .data_out  (bc_data_out)
  );

  // bank writes for the two partitions on this side
  rimd_channel_stage #(
    .CTRL_WIDTH (2),
    .DATA_WIDTH ($bits(ld_word_t)),
    .CTRL_RESET (2'b00)
  ) u_ld_stage (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .ctrl_in   (ld_valid_in),
    .data_load (|ld_valid_in),
    .data_in   (ld_word_in),
    .ctrl_out  (ld_valid_out),
    .data_out  (ld_word_out)
  );

  // partition reset, first register
  always_ff @(posedge clk) begin
    part_rst_out_n <= part_rst_in_n;
  end

endmodule
