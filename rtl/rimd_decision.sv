module rimd_decision
  import rimd_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_rst_n,

  input  logic                   start,
  input  logic [6:0]             win_len,
  input  logic [7:0]             thresh,

  input  logic [PARTS-1:0]       dr_valid,
  input  logic [PARTS-1:0]       dr_kind,
  input  logic [PARTS-1:0][6:0]  dr_cand,
  input  logic [PARTS-1:0][5:0]  dr_pos,
  input  logic [PARTS-1:0][29:0] dr_value,
  output logic [PARTS-1:0]       dr_credit,

  output logic                   rpt_wr_en,
  output logic [63:0]            rpt_wr_data,
  input  logic [6:0]             rpt_free,

  output logic                   busy,
  output logic [15:0]            window_count,

  input  logic                   scan_en
);

  localparam int GROUP = SLOTS * LANES;
  localparam int ITEM_WIDTH = 31;
  localparam logic [4:0] LAST_ITEM = 5'(GROUP - 1);
  localparam logic [6:0] LAST_CAND = 7'(CANDIDATES - 1);
  localparam logic [28:0] FLOOR_LIMIT = 29'h1000_0000;
  localparam logic [23:0] METRIC_MAX = 24'hFF_FFFF;
  // stages a to d, then the input, insert and data stages of the peak list
  localparam logic [2:0] FLUSH_CYCLES = 3'd6;

  typedef enum logic [1:0] {
    OUT_WHOLE,
    OUT_END,
    OUT_NONE
  } outcome_t;

  function automatic logic [73:0] compress(input logic [36:0] x, input logic [36:0] y, input logic [36:0] z);
    logic [36:0] sum;
    logic [36:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  logic                    unit_rst_n;
  logic                    busy_q;
  logic                    floor_phase_q;
  logic                    floor_wait_q;
  logic                    metric_phase_q;
  logic                    flush_q;
  logic [2:0]              flush_count_q;
  logic                    decide_q;
  logic                    write_q;
  logic                    peak_ready_q;
  logic                    finish_q;
  logic [6:0]              win_len_q;
  logic [7:0]              thresh_q;
  logic [PARTS-1:0]        serve_q;
  logic [4:0]              item_q;
  logic                    last_item_q;
  logic [6:0]              cand_q;
  logic [5:0]              pos_q;
  logic                    last_pos_q;
  logic [PARTS-1:0]        credit_q;

  logic [PARTS-1:0]        head_valid;
  logic [ITEM_WIDTH-1:0]   rx_head [PARTS];
  logic [PARTS-1:0]        rx_pop;
  logic [ITEM_WIDTH-1:0]   head;
  logic                    head_kind;
  logic [29:0]             head_value;
  logic                    take;
  logic                    pop;
  logic                    pop_floor;
  logic                    pop_metric;
  logic                    last_metric;
  logic                    last_metric_q;
  logic                    unused_items;

  logic                    floor_start_q;
  logic                    divider_ready;
  logic                    divider_done;
  logic [29:0]             quotient;
  logic [28:0]             floor_clamped;
  logic                    bank_shift;
  logic [28:0]             bank_tail;
  logic [28:0]             bank_head;

  logic                    a_valid_q;
  logic [29:0]             a_value_q;
  logic [12:0]             a_place_q;
  logic [28:0]             a_floor_q;
  logic [36:0]             partial [8];
  logic [36:0]             level1_sum [2];
  logic [36:0]             level1_carry [2];
  logic [36:0]             level2_sum [2];
  logic [36:0]             level2_carry [2];
  logic                    b_valid_q;
  logic [23:0]             b_metric_q;
  logic [36:0]             b_data_q;
  logic [36:0]             b_row_q [4];
  logic [36:0]             level3_sum;
  logic [36:0]             level3_carry;
  logic [36:0]             product_sum;
  logic [36:0]             product_carry;
  logic                    c_valid_q;
  logic [23:0]             c_metric_q;
  logic [36:0]             c_data_q;
  logic [36:0]             c_sum_q;
  logic [36:0]             c_carry_q;
  logic [36:0]             difference_sum;
  logic [36:0]             difference_carry;
  logic [35:0]             bit_generate;
  logic [35:0]             bit_propagate;
  logic [5:0]              group_generate;
  logic [5:0]              group_propagate;
  logic                    d_valid_q;
  logic [23:0]             d_metric_q;
  logic [36:0]             d_data_q;
  logic [5:0]              d_generate_q;
  logic [5:0]              d_propagate_q;
  logic                    d_top_q;
  logic                    carry_top;
  logic                    offer;

  logic                    list_clear;
  logic                    list_pending;
  logic [2:0]              write_index_q;
  logic [23:0]             read_metric;
  logic [36:0]             read_data;
  logic [3:0]              peak_count;
  logic [6:0]              free_q;
  logic [3:0]              count_q;
  outcome_t                outcome_q;
  logic                    writing_end_q;
  logic                    write_last;
  logic [15:0]             window_q;
  logic [15:0]             dropped_q;
  logic [15:0]             dropped_more_q;
  logic                    window_low_full_q;
  logic                    dropped_any;
  logic                    record_valid_q;
  logic [63:0]             record_q;

  // local copy of the core reset
  always_ff @(posedge clk) begin
    unit_rst_n <= core_rst_n;
  end

  // receive fifos, one a partition
  // Every pop depends on registered state only: the one-hot serve_q names
  // the fifo in turn and each fifo holds its head in a register. The
  // candidate and position of an item follow from the order of service, so
  // the fifos keep only the kind and the value.
  assign take = metric_phase_q | (floor_phase_q & divider_ready & ~floor_start_q);

  for (genvar k = 0; k < PARTS; k++) begin : g_rx
    assign rx_pop[k] = serve_q[k] & head_valid[k] & take;

    rimd_drain_rx #(
      .WIDTH (ITEM_WIDTH)
    ) u_rx (
      .clk        (clk),
      .rst_n      (unit_rst_n),
      .scan_en    (scan_en),
      .push       (dr_valid[k]),
      .push_data  ({dr_kind[k], dr_value[k]}),
      .pop        (rx_pop[k]),
      .head_valid (head_valid[k]),
      .head       (rx_head[k])
    );
  end

  assign unused_items = ^{dr_cand, dr_pos};

  always_comb begin
    head = '0;
    for (int k = 0; k < PARTS; k++) begin
      head = head | (rx_head[k] & {ITEM_WIDTH{serve_q[k]}});
    end
  end

  assign {head_kind, head_value} = head;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= rx_pop;
    end
  end

  assign dr_credit = credit_q;

  // order of the items
  // Floor sums come first, partition 0 to 3, then each position takes the
  // metrics of partition 0 to 3 in turn, a group of 3 * LANES each.
  assign pop         = |rx_pop;
  assign pop_floor   = pop & floor_phase_q;
  assign pop_metric  = pop & metric_phase_q;
  assign last_metric = pop_metric & last_item_q & serve_q[PARTS - 1] & last_pos_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      serve_q     <= PARTS'(1);
      item_q      <= 5'd0;
      last_item_q <= 1'b0;
      cand_q      <= 7'd0;
      pos_q       <= 6'd0;
      last_pos_q  <= 1'b0;
    end else if (start & ~busy_q) begin
      serve_q     <= PARTS'(1);
      item_q      <= 5'd0;
      last_item_q <= 1'b0;
      cand_q      <= 7'd0;
      pos_q       <= 6'd0;
      last_pos_q  <= win_len == 7'd1;
    end else if (pop) begin
      item_q      <= last_item_q ? 5'd0 : item_q + 5'd1;
      last_item_q <= item_q == LAST_ITEM - 5'd1;
      cand_q      <= (cand_q == LAST_CAND) ? 7'd0 : cand_q + 7'd1;
      if (last_item_q) begin
        serve_q <= {serve_q[PARTS-2:0], serve_q[PARTS-1]};
      end
      if (metric_phase_q & last_item_q & serve_q[PARTS - 1]) begin
        pos_q      <= pos_q + 6'd1;
        last_pos_q <= {1'b0, pos_q} == win_len_q - 7'd2;
      end
    end
  end

  // phases, one flag each
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      busy_q         <= 1'b0;
      floor_phase_q  <= 1'b0;
      floor_wait_q   <= 1'b0;
      metric_phase_q <= 1'b0;
      last_metric_q  <= 1'b0;
      flush_q        <= 1'b0;
      flush_count_q  <= 3'd0;
      decide_q       <= 1'b0;
      write_q        <= 1'b0;
    end else begin
      decide_q <= 1'b0;
      if (start & ~busy_q) begin
        busy_q        <= 1'b1;
        floor_phase_q <= 1'b1;
      end
      if (pop_floor & last_item_q & serve_q[PARTS - 1]) begin
        floor_phase_q <= 1'b0;
        floor_wait_q  <= 1'b1;
      end
      if (floor_wait_q & divider_done) begin
        floor_wait_q   <= 1'b0;
        metric_phase_q <= 1'b1;
      end
      last_metric_q <= last_metric;
      if (last_metric) begin
        metric_phase_q <= 1'b0;
      end
      if (last_metric_q) begin
        flush_q       <= 1'b1;
        flush_count_q <= FLUSH_CYCLES - 3'd1;
      end
      if (flush_q) begin
        flush_count_q <= flush_count_q - 3'd1;
        if (flush_count_q == 3'd0) begin
          flush_q  <= 1'b0;
          decide_q <= 1'b1;
        end
      end
      if (decide_q) begin
        write_q <= 1'b1;
      end
      if (write_last) begin
        write_q <= 1'b0;
      end
      if (finish_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start & ~busy_q) begin
      win_len_q <= win_len;
      thresh_q  <= thresh;
    end
  end

  // floors
  // The divider takes its floor sum from stage a, a cycle after the pop.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      floor_start_q <= 1'b0;
    end else begin
      floor_start_q <= pop_floor;
    end
  end

  rimd_floor_divider u_divider (
    .clk      (clk),
    .rst_n    (unit_rst_n),
    .start    (floor_start_q),
    .dividend (a_value_q),
    .divisor  (win_len_q),
    .ready    (divider_ready),
    .done     (divider_done),
    .quotient (quotient)
  );

  // Above 2^28 every nonzero multiplier puts the threshold out of a metric's
  // reach, so the floor is kept in 29 bits.
  assign floor_clamped = (quotient[29:28] != 2'd0) ? FLOOR_LIMIT : quotient[28:0];

  // The bank turns by one for every metric taken, so its head always holds
  // the floor of the candidate being offered.
  assign bank_shift = divider_done | pop_metric;
  assign bank_tail  = metric_phase_q ? bank_head : floor_clamped;

  rimd_floor_bank #(
    .DEPTH (CANDIDATES),
    .WIDTH (29)
  ) u_floor_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (bank_shift),
    .tail    (bank_tail),
    .head    (bank_head)
  );

  // threshold pipeline
  // A metric M is offered when M >= (floor * T) >> 4, which is
  // {M, 4'hF} >= floor * T. The stage registers load every cycle and only
  // the valid bits follow the pops: a, the floor off the bank; b and c, the
  // partial products down to carry-save form; d, {M, 4'hF} - product in
  // carry-save form and its carries by groups of six bits. The sign then
  // goes to the input register of the peak list.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
    end else begin
      a_valid_q <= pop_metric;
      b_valid_q <= a_valid_q;
      c_valid_q <= b_valid_q;
      d_valid_q <= c_valid_q;
    end
  end

  // The sums are taken modulo 2^37, in which the product, below 2^36, and
  // the difference, between -2^36 and 2^28, are both exact.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      partial[j] = thresh_q[j] ? ({8'd0, a_floor_q} << j) : 37'd0;
    end
    {level1_sum[0], level1_carry[0]} = compress(partial[0], partial[1], partial[2]);
    {level1_sum[1], level1_carry[1]} = compress(partial[3], partial[4], partial[5]);
    {level2_sum[0], level2_carry[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
    {level2_sum[1], level2_carry[1]} = compress(level1_carry[1], partial[6], partial[7]);
    {level3_sum, level3_carry}       = compress(b_row_q[0], b_row_q[1], b_row_q[2]);
    {product_sum, product_carry}     = compress(level3_sum, level3_carry, b_row_q[3]);
  end

  // X - S - C is X + ~S + ~C + 2: one 2 goes into the free carry bit, the
  // other is the carry into bit 0.
  always_comb begin
    {difference_sum, difference_carry} = compress({9'd0, c_metric_q, 4'hF}, ~c_sum_q, ~c_carry_q);
    difference_carry[0] = 1'b1;
    bit_generate  = difference_sum[35:0] & difference_carry[35:0];
    bit_propagate = difference_sum[35:0] | difference_carry[35:0];
    for (int g = 0; g < 6; g++) begin
      group_generate[g]  = 1'b0;
      group_propagate[g] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        group_generate[g]  = bit_generate[6*g + i] | (bit_propagate[6*g + i] & group_generate[g]);
        group_propagate[g] = bit_propagate[6*g + i] & group_propagate[g];
      end
    end
  end

  always_comb begin
    carry_top = 1'b1;
    for (int g = 0; g < 6; g++) begin
      carry_top = d_generate_q[g] | (d_propagate_q[g] & carry_top);
    end
  end

  assign offer = d_valid_q & ~(d_top_q ^ carry_top);

  always_ff @(posedge clk) begin
    a_value_q     <= head_value;
    a_place_q     <= {cand_q, pos_q};
    a_floor_q     <= bank_head;
    b_metric_q    <= a_value_q[23:0];
    b_data_q      <= {a_place_q, (a_floor_q > {5'd0, METRIC_MAX}) ? METRIC_MAX : a_floor_q[23:0]};
    b_row_q[0]    <= level2_sum[0];
    b_row_q[1]    <= level2_carry[0];
    b_row_q[2]    <= level2_sum[1];
    b_row_q[3]    <= level2_carry[1];
    c_metric_q    <= b_metric_q;
    c_data_q      <= b_data_q;
    c_sum_q       <= product_sum;
    c_carry_q     <= product_carry;
    d_metric_q    <= c_metric_q;
    d_data_q      <= c_data_q;
    d_generate_q  <= group_generate;
    d_propagate_q <= group_propagate;
    d_top_q       <= difference_sum[36] ^ difference_carry[36];
  end

  // peak list
  assign list_clear = start & ~busy_q;

  rimd_peak_list #(
    .ENTRIES (8),
    .WIDTH   (37)
  ) u_peak_list (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .clear        (list_clear),
    .offer_valid  (offer),
    .offer_metric (d_metric_q),
    .offer_data   (d_data_q),
    .read_first   (decide_q),
    .read_next    (write_q & ~writing_end_q),
    .read_metric  (read_metric),
    .read_data    (read_data),
    .count        (peak_count),
    .pending      (list_pending)
  );

  // write-out
  // A whole window needs its records and one entry left over for a later
  // end-of-window record, so the test is against peaks + 2.
  always_ff @(posedge clk) begin
    free_q <= rpt_free;
  end

  always_ff @(posedge clk) begin
    if (flush_q) begin
      count_q <= peak_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      outcome_q     <= OUT_NONE;
      write_index_q <= 3'd0;
      writing_end_q <= 1'b0;
    end else if (decide_q) begin
      write_index_q <= 3'd0;
      if ({1'b0, free_q} >= {4'd0, count_q} + 8'd2) begin
        outcome_q     <= OUT_WHOLE;
        writing_end_q <= count_q == 4'd0;
      end else if (free_q != 7'd0) begin
        outcome_q     <= OUT_END;
        writing_end_q <= 1'b1;
      end else begin
        outcome_q     <= OUT_NONE;
        writing_end_q <= 1'b1;
      end
    end else if (write_q && !writing_end_q) begin
      write_index_q <= write_index_q + 3'd1;
      writing_end_q <= {1'b0, write_index_q} == count_q - 4'd1;
    end
  end

  assign write_last = write_q & writing_end_q;

  // The peak list answers a read a cycle later, so every record is formed
  // a cycle after its index, and the end-of-window record a cycle after
  // the last index.
  // Both counters change once a window at most, so the carry out of the
  // low byte and the saturating increment are taken from registers.
  always_ff @(posedge clk) begin
    window_low_full_q <= window_q[7:0] == 8'hFF;
    dropped_more_q    <= (dropped_q == 16'hFFFF) ? dropped_q : dropped_q + 16'd1;
  end

  assign dropped_any = dropped_q != 16'd0;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      peak_ready_q   <= 1'b0;
      finish_q       <= 1'b0;
      record_valid_q <= 1'b0;
      window_q       <= 16'd0;
      dropped_q      <= 16'd0;
    end else begin
      peak_ready_q   <= write_q & ~writing_end_q;
      finish_q       <= write_last;
      record_valid_q <= 1'b0;
      if (peak_ready_q) begin
        record_valid_q <= 1'b1;
      end
      if (finish_q) begin
        record_valid_q <= outcome_q != OUT_NONE;
        window_q       <= {window_q[15:8] + {7'd0, window_low_full_q}, window_q[7:0] + 8'd1};
        dropped_q      <= (outcome_q == OUT_NONE) ? dropped_more_q : 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peak_ready_q) begin
      record_q <= {1'b0, window_q[1:0], read_data[36:24], read_data[23:0], read_metric};
    end else if (finish_q) begin
      if (outcome_q == OUT_WHOLE) begin
        record_q <= {1'b1, window_q[1:0], dropped_any, count_q, dropped_q, 24'd0, window_q};
      end else begin
        record_q <= {1'b1, window_q[1:0], 1'b1, 4'd0, dropped_more_q, 24'd0, window_q};
      end
    end
  end

  assign rpt_wr_en    = record_valid_q;
  assign rpt_wr_data  = record_q;
  assign busy         = busy_q | start;
  assign window_count = window_q;

endmodule
