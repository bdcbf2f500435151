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

  // one restoring step a cycle, thirty cycles a floor
  localparam logic [4:0] LAST_STEP = 5'd29;

  logic        busy_q;
  logic        done_q;
  logic        last_q;
  logic [4:0]  step_q;
  logic [29:0] work_q;
  logic [5:0]  remainder_q;
  logic [6:0]  divisor_q;

  logic [6:0]  trial;
  logic        take;
  logic [5:0]  difference;

  // The remainder stays below the divisor, at most 64, so six bits hold it
  // and the difference can be taken modulo 64.
  assign trial      = {remainder_q, work_q[29]};
  assign take       = trial >= divisor_q;
  assign difference = trial[5:0] - divisor_q[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      last_q <= 1'b0;
      step_q <= 5'd0;
    end else begin
      done_q <= busy_q & last_q;
      if (!busy_q) begin
        busy_q <= start;
        last_q <= 1'b0;
        step_q <= 5'd0;
      end else begin
        busy_q <= ~last_q;
        last_q <= step_q == LAST_STEP - 5'd1;
        step_q <= step_q + 5'd1;
      end
    end
  end

  // The operands follow the inputs while idle, so start needs no load
  // enable of its own.
  always_ff @(posedge clk) begin
    if (!busy_q) begin
      work_q      <= dividend;
      remainder_q <= 6'd0;
      divisor_q   <= divisor;
    end else begin
      work_q      <= {work_q[28:0], take};
      remainder_q <= take ? difference : trial[5:0];
    end
  end

  assign ready    = ~busy_q;
  assign done     = done_q;
  assign quotient = work_q;

endmodule
