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
  localparam int ITEM_WIDTH = 44;
  localparam logic [4:0] LAST_ITEM = 5'(GROUP - 1);
  localparam logic [1:0] LAST_PART = 2'(PARTS - 1);
  localparam logic [28:0] FLOOR_LIMIT = 29'h1000_0000;
  localparam logic [23:0] METRIC_MAX = 24'hFF_FFFF;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_FLOORS,
    ST_FLOOR_WAIT,
    ST_METRICS,
    ST_FLUSH,
    ST_DECIDE,
    ST_WRITE
  } state_t;

  typedef enum logic [1:0] {
    OUT_WHOLE,
    OUT_END,
    OUT_NONE
  } outcome_t;

  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y, input logic [35:0] z);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  state_t                  state_q;
  logic                    busy_q;
  logic [6:0]              win_len_q;
  logic [7:0]              thresh_q;
  logic [1:0]              part_q;
  logic [4:0]              item_q;
  logic [5:0]              pos_q;
  logic                    last_item;
  logic                    last_group;
  logic                    last_metric;

  logic [PARTS-1:0]        rx_empty;
  logic [ITEM_WIDTH-1:0]   rx_head [PARTS];
  logic [ITEM_WIDTH-1:0]   head;
  logic                    head_kind;
  logic [6:0]              head_cand;
  logic [5:0]              head_pos;
  logic [29:0]             head_value;
  logic                    head_ready;
  logic                    pop_floor;
  logic                    pop_metric;
  logic                    pop;

  logic                    divider_ready;
  logic                    divider_done;
  logic [29:0]             quotient;
  logic [28:0]             floor_clamped;
  logic                    bank_shift;
  logic [28:0]             bank_tail;
  logic [28:0]             bank_head;

  logic                    a_valid_q;
  logic [23:0]             a_metric_q;
  logic [12:0]             a_place_q;
  logic [23:0]             a_floor_q;
  logic [35:0]             partial [8];
  logic [35:0]             level1_sum [2];
  logic [35:0]             level1_carry [2];
  logic [35:0]             level2_sum [2];
  logic [35:0]             level2_carry [2];
  logic [35:0]             level3_sum;
  logic [35:0]             level3_carry;
  logic [35:0]             product_sum;
  logic [35:0]             product_carry;
  logic [35:0]             a_product_sum_q;
  logic [35:0]             a_product_carry_q;
  logic [35:0]             product;
  logic                    unused_bits;
  logic [24:0]             limit;
  logic                    b_valid_q;
  logic [23:0]             b_metric_q;
  logic [12:0]             b_place_q;
  logic [23:0]             b_floor_q;
  logic [24:0]             b_limit_q;
  logic                    c_offer_q;
  logic [23:0]             c_metric_q;
  logic [36:0]             c_data_q;

  logic                    list_clear;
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
  logic [15:0]             dropped_more;
  logic                    dropped_any;
  logic                    record_valid_q;
  logic [63:0]             record_q;

  // receive fifos, one a partition
  for (genvar k = 0; k < PARTS; k++) begin : g_rx
    rimd_drain_rx #(
      .WIDTH (ITEM_WIDTH)
    ) u_rx (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .push      (dr_valid[k]),
      .push_data ({dr_kind[k], dr_cand[k], dr_pos[k], dr_value[k]}),
      .pop       (pop & (part_q == 2'(k))),
      .empty     (rx_empty[k]),
      .head      (rx_head[k])
    );

    assign dr_credit[k] = pop & (part_q == 2'(k));
  end

  assign head = rx_head[part_q];
  assign {head_kind, head_cand, head_pos, head_value} = head;
  assign head_ready = ~rx_empty[part_q];

  // order of the items
  // Floor sums come first, partition 0 to 3, then each position takes the
  // metrics of partition 0 to 3 in turn, a group of 3 * LANES each.
  assign pop_floor  = (state_q == ST_FLOORS) & head_ready & divider_ready;
  assign pop_metric = (state_q == ST_METRICS) & head_ready;
  assign pop        = pop_floor | pop_metric;

  assign last_item   = item_q == LAST_ITEM;
  assign last_group  = last_item & (part_q == LAST_PART);
  assign last_metric = last_group & ({1'b0, pos_q} == win_len_q - 7'd1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= ST_IDLE;
      busy_q  <= 1'b0;
      part_q  <= 2'd0;
      item_q  <= 5'd0;
      pos_q   <= 6'd0;
    end else begin
      if (pop) begin
        item_q <= last_item ? 5'd0 : item_q + 5'd1;
        if (last_item) begin
          part_q <= part_q + 2'd1;
        end
        if (pop_metric & last_group) begin
          pos_q <= pos_q + 6'd1;
        end
      end
      case (state_q)
        ST_IDLE: begin
          if (start) begin
            state_q <= ST_FLOORS;
            busy_q  <= 1'b1;
            part_q  <= 2'd0;
            item_q  <= 5'd0;
            pos_q   <= 6'd0;
          end
        end
        ST_FLOORS: begin
          if (pop_floor & last_group) begin
            state_q <= ST_FLOOR_WAIT;
          end
        end
        ST_FLOOR_WAIT: begin
          if (divider_done) begin
            state_q <= ST_METRICS;
          end
        end
        ST_METRICS: begin
          if (pop_metric & last_metric) begin
            state_q <= ST_FLUSH;
          end
        end
        ST_FLUSH: begin
          if (!a_valid_q && !b_valid_q && !c_offer_q) begin
            state_q <= ST_DECIDE;
          end
        end
        ST_DECIDE: begin
          state_q <= ST_WRITE;
        end
        ST_WRITE: begin
          if (write_last) begin
            state_q <= ST_IDLE;
            busy_q  <= 1'b0;
          end
        end
        default: state_q <= ST_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      win_len_q <= win_len;
      thresh_q  <= thresh;
    end
  end

  // floors
  rimd_floor_divider u_divider (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .start    (pop_floor),
    .dividend (head_value),
    .divisor  (win_len_q),
    .ready    (divider_ready),
    .done     (divider_done),
    .quotient (quotient)
  );

  // Above 2^28 every nonzero multiplier puts the threshold out of a metric's
  // reach, so the floor is kept in 29 bits.
  assign floor_clamped = (quotient[29:28] != 2'd0) ? FLOOR_LIMIT : quotient[28:0];

  assign bank_shift = divider_done | pop_metric;
  assign bank_tail  = pop_metric ? bank_head : floor_clamped;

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

  // threshold, partial products to carry-save form, then one add
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      c_offer_q <= 1'b0;
    end else begin
      a_valid_q <= pop_metric;
      b_valid_q <= a_valid_q;
      c_offer_q <= b_valid_q & ({1'b0, b_metric_q} >= b_limit_q);
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      partial[j] = thresh_q[j] ? ({7'd0, bank_head} << j) : 36'd0;
    end
    {level1_sum[0], level1_carry[0]} = compress(partial[0], partial[1], partial[2]);
    {level1_sum[1], level1_carry[1]} = compress(partial[3], partial[4], partial[5]);
    {level2_sum[0], level2_carry[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
    {level2_sum[1], level2_carry[1]} = compress(level1_carry[1], partial[6], partial[7]);
    {level3_sum, level3_carry}       = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
    {product_sum, product_carry}     = compress(level3_sum, level3_carry, level2_carry[1]);
  end

  always_ff @(posedge clk) begin
    if (pop_metric) begin
      a_metric_q        <= head_value[23:0];
      a_place_q         <= {head_cand, head_pos};
      a_floor_q         <= (bank_head > {5'd0, METRIC_MAX}) ? METRIC_MAX : bank_head[23:0];
      a_product_sum_q   <= product_sum;
      a_product_carry_q <= product_carry;
    end
  end

  // the product of a clamped floor and T stays below 2^36
  assign product      = a_product_sum_q + a_product_carry_q;
  assign unused_bits  = ^product[3:0];
  assign limit        = (product[35:28] != 8'd0) ? 25'h100_0000 : {1'b0, product[27:4]};

  always_ff @(posedge clk) begin
    if (a_valid_q) begin
      b_metric_q <= a_metric_q;
      b_place_q  <= a_place_q;
      b_floor_q  <= a_floor_q;
      b_limit_q  <= limit;
    end
    if (b_valid_q) begin
      c_metric_q <= b_metric_q;
      c_data_q   <= {b_place_q, b_floor_q};
    end
  end

  // peak list
  assign list_clear = (state_q == ST_IDLE) & start;

  rimd_peak_list #(
    .ENTRIES (8),
    .WIDTH   (37)
  ) u_peak_list (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (list_clear),
    .offer_valid  (c_offer_q),
    .offer_metric (c_metric_q),
    .offer_data   (c_data_q),
    .read_index   (write_index_q),
    .read_metric  (read_metric),
    .read_data    (read_data),
    .count        (peak_count)
  );

  // write-out
  // A whole window needs its records and one entry left over for a later
  // end-of-window record, so the test is against peaks + 2.
  always_ff @(posedge clk) begin
    free_q <= rpt_free;
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_FLUSH) begin
      count_q <= peak_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outcome_q     <= OUT_NONE;
      write_index_q <= 3'd0;
      writing_end_q <= 1'b0;
    end else if (state_q == ST_DECIDE) begin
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
    end else if (state_q == ST_WRITE && !writing_end_q) begin
      write_index_q <= write_index_q + 3'd1;
      writing_end_q <= {1'b0, write_index_q} == count_q - 4'd1;
    end
  end

  assign write_last = (state_q == ST_WRITE) & writing_end_q;

  assign dropped_more = (dropped_q == 16'hFFFF) ? dropped_q : dropped_q + 16'd1;
  assign dropped_any  = dropped_q != 16'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      record_valid_q <= 1'b0;
      window_q       <= 16'd0;
      dropped_q      <= 16'd0;
    end else begin
      record_valid_q <= 1'b0;
      if (state_q == ST_WRITE) begin
        if (!writing_end_q) begin
          record_valid_q <= 1'b1;
        end else begin
          record_valid_q <= outcome_q != OUT_NONE;
          window_q       <= window_q + 16'd1;
          dropped_q      <= (outcome_q == OUT_NONE) ? dropped_more : 16'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ST_WRITE) begin
      if (!writing_end_q) begin
        record_q <= {1'b0, window_q[1:0], read_data[36:24], read_data[23:0], read_metric};
      end else if (outcome_q == OUT_WHOLE) begin
        record_q <= {1'b1, window_q[1:0], dropped_any, count_q, dropped_q, 24'd0, window_q};
      end else begin
        record_q <= {1'b1, window_q[1:0], 1'b1, 4'd0, dropped_more, 24'd0, window_q};
      end
    end
  end

  assign rpt_wr_en    = record_valid_q;
  assign rpt_wr_data  = record_q;
  assign busy         = busy_q | start;
  assign window_count = window_q;

  // checks
  floor_kind: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) pop_floor |-> !head_kind);
  metric_kind: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) pop_metric |-> head_kind);
  metric_place: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    pop_metric |-> (head_cand == 7'(GROUP) * {5'd0, part_q} + {2'd0, item_q}) && (head_pos == pos_q));
  start_idle: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1) start |-> state_q == ST_IDLE);

endmodule
