module rimd_floor_bank #(
  parameter int DEPTH = 96,
  parameter int WIDTH = 29
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             shift,
  input  logic [WIDTH-1:0] tail,
  output logic [WIDTH-1:0] head
);

  logic             gated_clk;
  logic [WIDTH-1:0] entry_q [DEPTH];

  rimd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // one floor a candidate, head first, moved along by every shift
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      entry_q[i] <= entry_q[i + 1];
    end
    entry_q[DEPTH - 1] <= tail;
  end

  assign head = entry_q[0];

endmodule
