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

  localparam int WRITE_OUT = 1800;

  int count;

  assign dr_credit   = dr_valid;
  assign rpt_wr_en   = 1'b0;
  assign rpt_wr_data = '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy         <= 1'b0;
      count        <= 0;
      window_count <= 16'd0;
    end else if (start) begin
      if (busy) begin
        $error("decision: start while busy");
      end
      busy  <= 1'b1;
      count <= WRITE_OUT;
    end else if (busy) begin
      count <= count - 1;
      if (count == 1) begin
        busy         <= 1'b0;
        window_count <= window_count + 16'd1;
      end
    end
  end

endmodule
