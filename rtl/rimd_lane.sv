module rimd_lane (
  input  logic                  clk,
  input  logic                  reset_in_n,
  input  logic                  scan_en,

  input  logic                  load_valid,
  input  logic [7:0]            load_address,
  input  logic [31:0]           load_data,
  input  logic                  read_valid,
  input  logic [7:0]            read_address,

  input  logic                  beat_valid,
  input  logic                  beat_first,
  input  logic                  beat_last,
  input  logic [15:0][16:0]     beat_sum,
  input  logic [15:0][16:0]     beat_difference,
  input  logic [4:0]            pass_scale,

  output logic                  energy_valid,
  output logic [23:0]           energy
);

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] count2;
    logic [3:0][2:0] count4;
    logic [1:0][3:0] count8;
    for (int k = 0; k < 8; k++)
      count2[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    for (int k = 0; k < 4; k++)
      count4[k] = {1'b0, count2[2*k]} + {1'b0, count2[2*k+1]};
    for (int k = 0; k < 2; k++)
      count8[k] = {1'b0, count4[2*k]} + {1'b0, count4[2*k+1]};
    return {1'b0, count8[0]} + {1'b0, count8[1]};
  endfunction

  // x^2 = v^2 + s*(2v + 1) with v = x ^ s. The rows of v^2 for bits k and
  // k + 11 do not overlap, so they share one row: 11 rows plus the correction.
  function automatic logic [11:0][41:0] square_rows(input logic sign, input logic [20:0] magnitude);
    logic [41:0] partial;
    logic [11:0][41:0] rows;
    rows = '0;
    for (int k = 0; k < 21; k++) begin
      partial = (42'(1) << (2 * k)) | ((42'(magnitude) >> (k + 1)) << (2 * k + 2));
      rows[k % 11] = rows[k % 11] | (partial & {42{magnitude[k]}});
    end
    rows[11] = {20'b0, magnitude, 1'b1} & {42{sign}};
    return rows;
  endfunction

  // local copies of the reset and of the held pass scale

  logic       reset_n;
  logic [4:0] scale;

  always_ff @(posedge clk) begin
    reset_n <= reset_in_n;
    scale <= pass_scale;
  end

  // bank port

  logic        bank_enable;
  logic        bank_write;
  logic        bank_reading;
  logic [7:0]  bank_address;
  logic [31:0] bank_write_data;
  logic [31:0] bank_read_data;
  logic        load_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
      bank_reading <= 1'b0;
    end
    else begin
      bank_enable <= load_valid | read_valid;
      bank_write <= load_valid;
      bank_reading <= bank_enable & ~bank_write;
    end
  end

  always_ff @(posedge clk) begin
    bank_address <= load_valid ? load_address : read_address;
  end

  rimd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    bank_write_data <= load_data;
  end

  rimd_sram_256x32 u_bank (
    .clk          (clk),
    .enable       (bank_enable),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (bank_read_data)
  );

  // beat control

  logic rows_valid;
  logic rows_first;
  logic rows_last;
  logic sums_valid;
  logic sums_first;
  logic sums_last;
  logic group_valid;
  logic group_first;
  logic group_last;
  logic square_valid;
  logic square_first;
  logic square_last;
  logic folded_valid;
  logic folded_first;
  logic folded_last;
  logic total_ready;
  logic low_valid;
  logic total_valid;
  logic shifted_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_valid <= 1'b0;
      rows_first <= 1'b0;
      rows_last <= 1'b0;
      sums_valid <= 1'b0;
      sums_first <= 1'b0;
      sums_last <= 1'b0;
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      folded_valid <= 1'b0;
      folded_first <= 1'b0;
      folded_last <= 1'b0;
      total_ready <= 1'b0;
      low_valid <= 1'b0;
      total_valid <= 1'b0;
      shifted_valid <= 1'b0;
      energy_valid <= 1'b0;
    end
    else begin
      rows_valid <= beat_valid;
      rows_first <= beat_valid & beat_first;
      rows_last <= beat_valid & beat_last;
      sums_valid <= rows_valid;
      sums_first <= rows_first;
      sums_last <= rows_last;
      group_valid <= sums_valid;
      group_first <= sums_first;
      group_last <= sums_last;
      square_valid <= group_valid;
      square_first <= group_first;
      square_last <= group_last;
      folded_valid <= square_valid;
      folded_first <= square_first;
      folded_last <= square_last;
      total_ready <= folded_last;
      low_valid <= total_ready;
      total_valid <= low_valid;
      shifted_valid <= total_valid;
      energy_valid <= shifted_valid;
    end
  end

  // correlation front end, clocked while a beat is in flight

  logic front_clk;

  rimd_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (bank_reading | beat_valid | rows_valid | sums_valid | group_valid | square_valid),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  logic [31:0] symbols;

  always_ff @(posedge front_clk) begin
    symbols <= bank_read_data;
  end

  // conjugate product: y = +-(I+Q) or +-(I-Q), negation as inversion plus a count

  logic [15:0][21:0] terms_i;
  logic [15:0][21:0] terms_q;
  logic [15:0]       negate_i;
  logic [15:0]       negate_q;

  for (genvar k = 0; k < 16; k++) begin : gen_term
    logic        same;
    logic [16:0] pick_i;
    logic [16:0] pick_q;

    assign same = symbols[2*k] ~^ symbols[2*k+1];
    assign pick_i = same ? beat_sum[k] : beat_difference[k];
    assign pick_q = same ? beat_difference[k] : beat_sum[k];
    assign negate_i[k] = symbols[2*k];
    assign negate_q[k] = ~symbols[2*k+1];
    assign terms_i[k] = {{5{pick_i[16]}}, pick_i} ^ {22{negate_i[k]}};
    assign terms_q[k] = {{5{pick_q[16]}}, pick_q} ^ {22{negate_q[k]}};
  end

  logic [5:0][21:0] partial_i;
  logic [5:0][21:0] partial_q;

  rimd_csa_tree #(.WIDTH(22), .INPUTS(16), .OUTPUTS(6)) u_tree_i (
    .rows_in  (terms_i),
    .rows_out (partial_i)
  );

  rimd_csa_tree #(.WIDTH(22), .INPUTS(16), .OUTPUTS(6)) u_tree_q (
    .rows_in  (terms_q),
    .rows_out (partial_q)
  );

  logic [5:0][21:0] rows_i;
  logic [5:0][21:0] rows_q;
  logic [4:0]       negations_i;
  logic [4:0]       negations_q;

  always_ff @(posedge front_clk) begin
    rows_i <= partial_i;
    rows_q <= partial_q;
    negations_i <= count_ones(negate_i);
    negations_q <= count_ones(negate_q);
  end

  // group sums, exact in 22 bits

  logic [2:0][21:0] reduced_i;
  logic [2:0][21:0] reduced_q;

  rimd_csa_tree #(.WIDTH(22), .INPUTS(7), .OUTPUTS(3)) u_reduce_i (
    .rows_in  ({17'b0, negations_i, rows_i}),
    .rows_out (reduced_i)
  );

  rimd_csa_tree #(.WIDTH(22), .INPUTS(7), .OUTPUTS(3)) u_reduce_q (
    .rows_in  ({17'b0, negations_q, rows_q}),
    .rows_out (reduced_q)
  );

  logic [2:0][21:0] sums_i;
  logic [2:0][21:0] sums_q;

  always_ff @(posedge front_clk) begin
    sums_i <= reduced_i;
    sums_q <= reduced_q;
  end

  logic [1:0][21:0] pair_i;
  logic [1:0][21:0] pair_q;

  rimd_csa_tree #(.WIDTH(22), .INPUTS(3), .OUTPUTS(2)) u_group_i (
    .rows_in  (sums_i),
    .rows_out (pair_i)
  );

  rimd_csa_tree #(.WIDTH(22), .INPUTS(3), .OUTPUTS(2)) u_group_q (
    .rows_in  (sums_q),
    .rows_out (pair_q)
  );

  logic [21:0] group_sum_i;
  logic [21:0] group_sum_q;
  logic        sign_i;
  logic        sign_q;
  logic [20:0] magnitude_i;
  logic [20:0] magnitude_q;

  assign group_sum_i = pair_i[0] + pair_i[1];
  assign group_sum_q = pair_q[0] + pair_q[1];

  always_ff @(posedge front_clk) begin
    sign_i <= group_sum_i[21];
    sign_q <= group_sum_q[21];
    magnitude_i <= group_sum_i[20:0] ^ {21{group_sum_i[21]}};
    magnitude_q <= group_sum_q[20:0] ^ {21{group_sum_q[21]}};
  end

  // squares, reduced to eight rows and then three

  logic [7:0][41:0] square_partial;

  rimd_csa_tree #(.WIDTH(42), .INPUTS(24), .OUTPUTS(8)) u_square (
    .rows_in  ({square_rows(sign_q, magnitude_q), square_rows(sign_i, magnitude_i)}),
    .rows_out (square_partial)
  );

  logic [7:0][41:0] square;

  always_ff @(posedge front_clk) begin
    square <= square_partial;
  end

  logic [2:0][41:0] fold_partial;

  rimd_csa_tree #(.WIDTH(42), .INPUTS(8), .OUTPUTS(3)) u_fold (
    .rows_in  (square),
    .rows_out (fold_partial)
  );

  logic [2:0][41:0] folded;

  always_ff @(posedge front_clk) begin
    folded <= fold_partial;
  end

  // pass accumulator, kept in carry-save form

  logic        accumulate_clk;
  logic [47:0] total_sum;
  logic [47:0] total_carry;
  logic [4:0][47:0] accumulate_rows;
  logic [1:0][47:0] accumulate_next;

  rimd_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (folded_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  for (genvar row = 0; row < 3; row++) begin : gen_accumulate_row
    assign accumulate_rows[row] = {6'b0, folded[row]};
  end

  assign accumulate_rows[3] = total_sum & {48{~folded_first}};
  assign accumulate_rows[4] = total_carry & {48{~folded_first}};

  rimd_csa_tree #(.WIDTH(48), .INPUTS(5), .OUTPUTS(2)) u_accumulate (
    .rows_in  (accumulate_rows),
    .rows_out (accumulate_next)
  );

  always_ff @(posedge accumulate_clk) begin
    total_sum <= accumulate_next[0];
    total_carry <= accumulate_next[1];
  end

  // pass result: two-step add, shift, saturate

  logic        result_clk;
  logic [24:0] low_total;
  logic [23:0] high_sum;
  logic [23:0] high_carry;
  logic [47:0] total;
  logic [47:0] shifted;

  rimd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (total_ready | low_valid | total_valid | shifted_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    low_total <= {1'b0, total_sum[23:0]} + {1'b0, total_carry[23:0]};
    high_sum <= total_sum[47:24];
    high_carry <= total_carry[47:24];
    total <= {high_sum + high_carry + {23'b0, low_total[24]}, low_total[23:0]};
    shifted <= total >> scale;
    energy <= (|shifted[47:24]) ? 24'hffffff : shifted[23:0];
  end

endmodule
