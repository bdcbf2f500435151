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
  localparam int FLOOR_CYCLES = 30;
  localparam int WRITE_OUT = 20;

  logic                  unit_rst_n;
  logic                  busy_q;
  logic                  floor_phase_q;
  logic                  metric_phase_q;
  logic                  decide_q;
  logic [PARTS-1:0]      serve_q;
  logic [PARTS-1:0]      credit_q;
  logic [PARTS-1:0]      head_valid;
  logic [30:0]           rx_head [PARTS];
  logic [PARTS-1:0]      rx_pop;
  logic [30:0]           head;
  logic                  head_kind;
  logic [29:0]           head_value;
  logic                  take;
  logic                  pop;
  logic                  pop_floor;
  logic                  pop_metric;
  int                    item_q;
  int                    pos_q;
  int                    pace_q;
  int                    tail_q;
  int                    win_len_q;
  int                    drain_q;
  int                    items_q;
  int                    pushed_q [PARTS];

  // The model keeps no threshold stages and no peak list, so at its
  // decision nothing is in flight and the list holds no peak.
  logic                  a_valid_q;
  logic                  b_valid_q;
  logic                  c_valid_q;
  logic                  d_valid_q;
  logic                  list_pending;
  logic [3:0]            count_q;
  logic [3:0]            peak_count;

  assign a_valid_q    = 1'b0;
  assign b_valid_q    = 1'b0;
  assign c_valid_q    = 1'b0;
  assign d_valid_q    = 1'b0;
  assign list_pending = 1'b0;
  assign count_q      = 4'd0;
  assign peak_count   = 4'd0;

  always_ff @(posedge clk) begin
    unit_rst_n <= core_rst_n;
  end

  // the unit's own receive fifos
  for (genvar k = 0; k < PARTS; k++) begin : g_rx
    assign rx_pop[k] = serve_q[k] & head_valid[k] & take;

    rimd_drain_rx #(
      .WIDTH (31)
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

  always_comb begin
    head = '0;
    for (int k = 0; k < PARTS; k++) begin
      head = head | (rx_head[k] & {31{serve_q[k]}});
    end
  end

  assign {head_kind, head_value} = head;
  assign take       = metric_phase_q | (floor_phase_q & (pace_q == 0));
  assign pop        = |rx_pop;
  assign pop_floor  = pop & floor_phase_q;
  assign pop_metric = pop & metric_phase_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= rx_pop;
    end
  end

  assign dr_credit = credit_q;

  function automatic void fail(string text);
    $error("decision model: %s", text);
    rimd_datapath_tb.errors++;
  endfunction

  // items in drain order at the inputs, values in service order at the heads
  always @(posedge clk) begin
    if (unit_rst_n) begin
      for (int k = 0; k < PARTS; k++) begin
        if (dr_valid[k]) begin
          automatic int index = pushed_q[k];
          automatic int expect_cand = GROUP * k + index % GROUP;
          automatic int expect_pos = (index < GROUP) ? 0 : index / GROUP - 1;
          if (!busy_q || (index >= GROUP * (win_len_q + 1))) begin
            fail($sformatf("item %0d from partition %0d outside a drain of %0d positions", index, k, win_len_q));
          end else if ((dr_kind[k] != (index >= GROUP)) || (int'(dr_cand[k]) != expect_cand)
                       || (int'(dr_pos[k]) != expect_pos)) begin
            fail($sformatf("partition %0d item %0d kind %0b cand %0d pos %0d, expected %0b %0d %0d", k, index,
                           dr_kind[k], dr_cand[k], dr_pos[k], index >= GROUP, expect_cand, expect_pos));
          end
        end
      end
      if (pop) begin
        automatic int part = $clog2(serve_q);
        automatic logic [29:0] expected;
        expected = rimd_datapath_tb.drain_value(drain_q, pop_metric, GROUP * part + item_q, pos_q);
        if (head_value != expected) begin
          fail($sformatf("partition %0d item %0d of position %0d value %h, expected %h", part, item_q, pos_q,
                         head_value, expected));
        end
      end
    end
  end

  // floor sums of partition 0 to 3, then by position the metrics of
  // partition 0 to 3
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      busy_q         <= 1'b0;
      floor_phase_q  <= 1'b0;
      metric_phase_q <= 1'b0;
      decide_q       <= 1'b0;
      serve_q        <= PARTS'(1);
      item_q         <= 0;
      pos_q          <= 0;
      pace_q         <= 0;
      tail_q         <= 0;
      win_len_q      <= 64;
      drain_q        <= 0;
      items_q        <= 0;
      window_count   <= 16'd0;
      for (int k = 0; k < PARTS; k++) begin
        pushed_q[k] <= 0;
      end
    end else begin
      decide_q <= 1'b0;
      for (int k = 0; k < PARTS; k++) begin
        if (dr_valid[k]) begin
          pushed_q[k] <= pushed_q[k] + 1;
        end
      end
      if (pace_q != 0) begin
        pace_q <= pace_q - 1;
      end
      if (start & ~busy_q) begin
        busy_q        <= 1'b1;
        floor_phase_q <= 1'b1;
        serve_q       <= PARTS'(1);
        item_q        <= 0;
        pos_q         <= 0;
        pace_q        <= 0;
        win_len_q     <= int'(win_len);
        drain_q       <= drain_q + 1;
        for (int k = 0; k < PARTS; k++) begin
          pushed_q[k] <= 0;
        end
      end else if (pop) begin
        items_q <= items_q + 1;
        if (pop_floor) begin
          pace_q <= FLOOR_CYCLES - 1;
        end
        item_q <= (item_q == GROUP - 1) ? 0 : item_q + 1;
        if (item_q == GROUP - 1) begin
          serve_q <= {serve_q[PARTS-2:0], serve_q[PARTS-1]};
          if (serve_q[PARTS-1]) begin
            if (floor_phase_q) begin
              floor_phase_q  <= 1'b0;
              metric_phase_q <= 1'b1;
            end else if (pos_q == win_len_q - 1) begin
              metric_phase_q <= 1'b0;
              decide_q       <= 1'b1;
              tail_q         <= WRITE_OUT;
            end else begin
              pos_q <= pos_q + 1;
            end
          end
        end
      end else if (tail_q != 0) begin
        tail_q <= tail_q - 1;
        if (tail_q == 1) begin
          busy_q       <= 1'b0;
          window_count <= window_count + 16'd1;
        end
      end
    end
  end

  assign rpt_wr_en   = 1'b0;
  assign rpt_wr_data = '0;
  assign busy        = busy_q | start;

endmodule
