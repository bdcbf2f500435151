module rimd_corr #(
  parameter int LANES = rimd_pkg::LANES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [1:0]                       part_id,

  input  logic                             bc_valid,
  input  logic [511:0]                     bc_data,
  input  logic [7:0]                       bc_addr,
  input  logic [1:0]                       bc_slot,
  input  logic [5:0]                       bc_pos,
  input  logic                             bc_first,
  input  logic                             bc_last,

  input  logic                             ld_valid,
  input  logic [3:0]                       ld_lane,
  input  logic [7:0]                       ld_addr,
  input  logic [31:0]                      ld_data,

  input  logic [6:0]                       cfg_win_len,
  input  logic [4:0]                       cfg_scale,
  input  logic                             cfg_clear,
  input  logic                             cfg_close,

  output logic                             dr_valid,
  output logic                             dr_kind,
  output logic [6:0]                       dr_cand,
  output logic [5:0]                       dr_pos,
  output logic [29:0]                      dr_value,
  input  logic                             dr_credit,
  output logic [6:0]                       dr_progress,
  output logic                             dr_busy,

  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [rimd_pkg::PART_CHAINS-1:0] scan_in,
  output logic [rimd_pkg::PART_CHAINS-1:0] scan_out
);

  localparam int PAIRS = (LANES + 1) / 2;

  // input pin registers

  logic         reset_n;
  logic [1:0]   part_id_pin;
  logic         bc_valid_pin;
  logic [511:0] bc_data_pin;
  logic [7:0]   bc_addr_pin;
  logic [1:0]   bc_slot_pin;
  logic [5:0]   bc_pos_pin;
  logic         bc_first_pin;
  logic         bc_last_pin;
  logic         ld_valid_pin;
  logic [3:0]   ld_lane_pin;
  logic [7:0]   ld_addr_pin;
  logic [31:0]  ld_data_pin;
  logic [6:0]   cfg_win_len_pin;
  logic [4:0]   cfg_scale_pin;
  logic         cfg_clear_pin;
  logic         cfg_close_pin;
  logic         dr_credit_pin;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_valid_pin <= 1'b0;
      bc_first_pin <= 1'b0;
      bc_last_pin <= 1'b0;
      ld_valid_pin <= 1'b0;
      cfg_clear_pin <= 1'b0;
      cfg_close_pin <= 1'b0;
      dr_credit_pin <= 1'b0;
    end
    else begin
      bc_valid_pin <= bc_valid;
      bc_first_pin <= bc_first;
      bc_last_pin <= bc_last;
      ld_valid_pin <= ld_valid;
      cfg_clear_pin <= cfg_clear;
      cfg_close_pin <= cfg_close;
      dr_credit_pin <= dr_credit;
    end
  end

  always_ff @(posedge clk) begin
    part_id_pin <= part_id;
    bc_data_pin <= bc_data;
    bc_addr_pin <= bc_addr;
    bc_slot_pin <= bc_slot;
    bc_pos_pin <= bc_pos;
    ld_lane_pin <= ld_lane;
    ld_addr_pin <= ld_addr;
    ld_data_pin <= ld_data;
    cfg_win_len_pin <= cfg_win_len;
    cfg_scale_pin <= cfg_scale;
  end

  assign scan_out = '0;

  // pass record, held from the last beat until the next pass ends

  logic [1:0] pass_slot;
  logic [5:0] pass_position;
  logic [6:0] pass_window_length;
  logic [4:0] pass_scale;
  logic       pass_end;

  assign pass_end = bc_valid_pin & bc_last_pin;

  always_ff @(posedge clk) begin
    if (pass_end) begin
      pass_slot <= bc_slot_pin;
      pass_position <= bc_pos_pin;
      pass_window_length <= cfg_win_len_pin;
      pass_scale <= cfg_scale_pin;
    end
  end

  // sample sums and differences, one copy

  logic              sample_clk;
  logic              sample_valid;
  logic              sample_first;
  logic              sample_last;
  logic [15:0][16:0] sample_sum;
  logic [15:0][16:0] sample_difference;

  rimd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (bc_valid_pin),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  for (genvar k = 0; k < 16; k++) begin : gen_sample
    logic [16:0] in_phase;
    logic [16:0] quadrature;

    assign in_phase = {bc_data_pin[32*k+15], bc_data_pin[32*k +: 16]};
    assign quadrature = {bc_data_pin[32*k+31], bc_data_pin[32*k+16 +: 16]};

    always_ff @(posedge sample_clk) begin
      sample_sum[k] <= in_phase + quadrature;
      sample_difference[k] <= in_phase - quadrature;
    end
  end

  // spine register, aligns the samples with the bank read

  logic              spine_clk;
  logic              spine_valid;
  logic              spine_first;
  logic              spine_last;
  logic [15:0][16:0] spine_sum;
  logic [15:0][16:0] spine_difference;

  rimd_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_sum <= sample_sum;
    spine_difference <= sample_difference;
  end

  // one register per pair of lanes

  logic [PAIRS-1:0]             pair_valid;
  logic [PAIRS-1:0]             pair_first;
  logic [PAIRS-1:0]             pair_last;
  logic [PAIRS-1:0][15:0][16:0] pair_sum;
  logic [PAIRS-1:0][15:0][16:0] pair_difference;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic pair_clk;

    rimd_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (spine_valid),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_sum[pair] <= spine_sum;
      pair_difference[pair] <= spine_difference;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pair_valid[pair] <= 1'b0;
        pair_first[pair] <= 1'b0;
        pair_last[pair] <= 1'b0;
      end
      else begin
        pair_valid[pair] <= spine_valid;
        pair_first[pair] <= spine_first;
        pair_last[pair] <= spine_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      spine_valid <= 1'b0;
      spine_first <= 1'b0;
      spine_last <= 1'b0;
    end
    else begin
      sample_valid <= bc_valid_pin;
      sample_first <= bc_valid_pin & bc_first_pin;
      sample_last <= bc_valid_pin & bc_last_pin;
      spine_valid <= sample_valid;
      spine_first <= sample_first;
      spine_last <= sample_last;
    end
  end

  // lanes

  logic [LANES-1:0]       lane_energy_valid;
  logic [LANES-1:0][23:0] lane_energy;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    rimd_lane u_lane (
      .clk             (clk),
      .reset_in_n      (reset_n),
      .scan_en         (scan_en),
      .load_valid      (ld_valid_pin && ld_lane_pin == 4'(lane)),
      .load_address    (ld_addr_pin),
      .load_data       (ld_data_pin),
      .read_valid      (bc_valid_pin),
      .read_address    (bc_addr_pin),
      .beat_valid      (pair_valid[lane/2]),
      .beat_first      (pair_first[lane/2]),
      .beat_last       (pair_last[lane/2]),
      .beat_sum        (pair_sum[lane/2]),
      .beat_difference (pair_difference[lane/2]),
      .pass_scale      (pass_scale),
      .energy_valid    (lane_energy_valid[lane]),
      .energy          (lane_energy[lane])
    );
  end

  // correlation store and drain

  rimd_corr_store #(.LANES(LANES)) u_store (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .part_id              (part_id_pin),
    .pass_end             (pass_end),
    .energy_valid         (lane_energy_valid[0]),
    .energy               (lane_energy),
    .update_slot          (pass_slot),
    .update_position      (pass_position),
    .update_window_length (pass_window_length),
    .clear_request        (cfg_clear_pin),
    .close_request        (cfg_close_pin),
    .window_length        (cfg_win_len_pin),
    .credit_return        (dr_credit_pin),
    .dr_valid             (dr_valid),
    .dr_kind              (dr_kind),
    .dr_cand              (dr_cand),
    .dr_pos               (dr_pos),
    .dr_value             (dr_value),
    .dr_progress          (dr_progress),
    .dr_busy              (dr_busy)
  );

endmodule
