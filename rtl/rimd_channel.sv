module rimd_channel
  import rimd_bus_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from the mid stage
  input  bc_ctrl_t            bc_ctrl_in,
  input  logic [511:0]        bc_data_in,
  input  logic                ld_valid_in,
  input  ld_word_t            ld_word_in,
  input  logic                part_rst_in_n,

  // to the partition pins
  output logic                part_rst_n,
  output logic                bc_valid,
  output logic [511:0]        bc_data,
  output logic [7:0]          bc_addr,
  output logic [1:0]          bc_slot,
  output logic [5:0]          bc_pos,
  output logic                bc_first,
  output logic                bc_last,
  output logic                ld_valid,
  output logic [3:0]          ld_lane,
  output logic [7:0]          ld_addr,
  output logic [31:0]         ld_data,
  output logic [6:0]          cfg_win_len,
  output logic [4:0]          cfg_scale,
  output logic                cfg_clear,
  output logic                cfg_close,
  output logic                dr_credit,

  // from the partition pins
  input  logic                dr_valid,
  input  logic                dr_kind,
  input  logic [6:0]          dr_cand,
  input  logic [5:0]          dr_pos,
  input  logic [29:0]         dr_value,
  input  logic [6:0]          dr_progress,
  input  logic                dr_busy,

  // to and from the centre of the strip
  output dr_status_t          status_out,
  output dr_item_t            item_out,
  input  logic                credit_in
);

  bc_ctrl_t   bc_ctrl_q;
  ld_word_t   ld_word_q;
  dr_status_t status_in;
  dr_item_t   item_in;
  logic       unit_rst_n;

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
    .ctrl_out  (bc_ctrl_q),
    .data_out  (bc_data)
  );

  assign bc_valid    = bc_ctrl_q.valid;
  assign bc_addr     = bc_ctrl_q.addr;
  assign bc_slot     = bc_ctrl_q.slot;
  assign bc_pos      = bc_ctrl_q.pos;
  assign bc_first    = bc_ctrl_q.first;
  assign bc_last     = bc_ctrl_q.last;
  assign cfg_win_len = bc_ctrl_q.win_len;
  assign cfg_scale   = bc_ctrl_q.scale;
  assign cfg_clear   = bc_ctrl_q.clear;
  assign cfg_close   = bc_ctrl_q.close;

  // bank writes
  rimd_channel_stage #(
    .CTRL_WIDTH (1),
    .DATA_WIDTH ($bits(ld_word_t)),
    .CTRL_RESET (1'b0)
  ) u_ld_stage (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .ctrl_in   (ld_valid_in),
    .data_load (ld_valid_in),
    .data_in   (ld_word_in),
    .ctrl_out  (ld_valid),
    .data_out  (ld_word_q)
  );

  assign ld_lane = ld_word_q.lane;
  assign ld_addr = ld_word_q.addr;
  assign ld_data = ld_word_q.data;

  // drain return
  assign status_in.valid    = dr_valid;
  assign status_in.busy     = dr_busy;
  assign status_in.progress = dr_progress;
  assign item_in.kind       = dr_kind;
  assign item_in.cand       = dr_cand;
  assign item_in.pos        = dr_pos;
  assign item_in.value      = dr_value;

  rimd_channel_stage #(
    .CTRL_WIDTH ($bits(dr_status_t)),
    .DATA_WIDTH ($bits(dr_item_t)),
    .CTRL_RESET (DR_STATUS_RESET)
  ) u_dr_stage (
    .clk       (clk),
    .rst_n     (unit_rst_n),
    .scan_en   (scan_en),
    .ctrl_in   (status_in),
    .data_load (dr_valid),
    .data_in   (item_in),
    .ctrl_out  (status_out),
    .data_out  (item_out)
  );

  // credit return and partition reset, second register
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      dr_credit <= 1'b0;
    end else begin
      dr_credit <= credit_in;
    end
  end

  always_ff @(posedge clk) begin
    part_rst_n <= part_rst_in_n;
  end

endmodule
