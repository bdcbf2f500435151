module rimd_floor_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [29:0] dividend,
  input  logic [6:0]  divisor,
  output logic        ready,
  output logic        done,
  output logic [29:0] quotient
);

  // two restoring steps a cycle, fifteen cycles a floor
  localparam logic [3:0] LAST_STEP = 4'd14;

  logic        busy_q;
  logic        done_q;
  logic [3:0]  step_q;
  logic [29:0] work_q;
  logic [5:0]  remainder_q;
  logic [6:0]  divisor_q;

  logic [6:0]  trial_high;
  logic        take_high;
  logic [5:0]  remainder_high;
  logic [6:0]  trial_low;
  logic        take_low;
  logic [5:0]  remainder_low;
  logic [5:0]  difference_high;
  logic [5:0]  difference_low;

  // The remainder stays below the divisor, at most 64, so six bits hold it
  // and the difference can be taken modulo 64.
  assign trial_high      = {remainder_q, work_q[29]};
  assign take_high       = trial_high >= divisor_q;
  assign difference_high = trial_high[5:0] - divisor_q[5:0];
  assign remainder_high  = take_high ? difference_high : trial_high[5:0];

  assign trial_low      = {remainder_high, work_q[28]};
  assign take_low       = trial_low >= divisor_q;
  assign difference_low = trial_low[5:0] - divisor_q[5:0];
  assign remainder_low  = take_low ? difference_low : trial_low[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      step_q <= 4'd0;
    end else begin
      done_q <= busy_q & (step_q == LAST_STEP);
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 4'd0;
      end else if (busy_q) begin
        busy_q <= step_q != LAST_STEP;
        step_q <= step_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      work_q      <= dividend;
      remainder_q <= 6'd0;
      divisor_q   <= divisor;
    end else if (busy_q) begin
      work_q      <= {work_q[27:0], take_high, take_low};
      remainder_q <= remainder_low;
    end
  end

  assign ready    = ~busy_q;
  assign done     = done_q;
  assign quotient = work_q;

endmodule
