module rimd_csa_tree #(
  parameter int WIDTH = 8,
  parameter int INPUTS = 3,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int layer);
    int rows;
    rows = INPUTS;
    for (int step = 0; step < layer; step++)
      rows = rows_after(rows);
    return rows;
  endfunction

  function automatic int layer_count();
    int rows;
    int count;
    rows = INPUTS;
    count = 0;
    while (rows > OUTPUTS && rows > 2) begin
      rows = rows_after(rows);
      count++;
    end
    return count;
  endfunction

  localparam int LAYERS = layer_count();
  localparam int FINAL_ROWS = rows_at(LAYERS);

  // one full adder row per group of three, carries dropped above WIDTH
  logic [LAYERS:0][INPUTS-1:0][WIDTH-1:0] rows;

  assign rows[0] = rows_in;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : gen_layer
    localparam int COUNT = rows_at(layer);
    localparam int GROUPS = COUNT / 3;
    localparam int REST = COUNT % 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] carry;

      assign a = rows[layer][3*group];
      assign b = rows[layer][3*group+1];
      assign c = rows[layer][3*group+2];
      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign rows[layer+1][2*group] = a ^ b ^ c;
      assign rows[layer+1][2*group+1] = {carry, 1'b0};
    end

    for (genvar row = 0; row < REST; row++) begin : gen_pass
      assign rows[layer+1][2*GROUPS+row] = rows[layer][3*GROUPS+row];
    end

    for (genvar row = 2 * GROUPS + REST; row < INPUTS; row++) begin : gen_unused
      assign rows[layer+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : gen_out
    if (row < FINAL_ROWS) begin : gen_row
      assign rows_out[row] = rows[LAYERS][row];
    end
    else begin : gen_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
