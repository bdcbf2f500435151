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

  // drain pace per position, later for the higher partitions
  localparam int STEP = 6 + 2 * LANES;
  localparam int CLEAR_CYCLES = 150;

  int  count;
  bit  draining;
  bit  clearing;
  bit  in_pass;

  assign dr_valid = 1'b0;
  assign dr_kind  = 1'b0;
  assign dr_cand  = '0;
  assign dr_pos   = '0;
  assign dr_value = '0;
  assign scan_out = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dr_progress <= 7'd64;
      dr_busy     <= 1'b0;
      draining    <= 1'b0;
      clearing    <= 1'b0;
      in_pass     <= 1'b0;
      count       <= 0;
    end else begin
      if (bc_valid & bc_first) begin
        in_pass <= 1'b1;
        if (draining & (dr_progress <= {1'b0, bc_pos})) begin
          $error("part %0d: pass at position %0d with drain progress %0d", part_id, bc_pos, dr_progress);
        end
        if (clearing) begin
          $error("part %0d: pass during the clear", part_id);
        end
      end
      if (bc_valid & bc_last) begin
        in_pass <= 1'b0;
      end
      if (ld_valid & (bc_valid | in_pass)) begin
        $error("part %0d: bank write during a pass", part_id);
      end
      if (cfg_clear) begin
        if (dr_busy | in_pass | bc_valid) begin
          $error("part %0d: clear while busy", part_id);
        end
        clearing <= 1'b1;
        dr_busy  <= 1'b1;
        count    <= CLEAR_CYCLES;
      end else if (cfg_close) begin
        if (dr_busy) begin
          $error("part %0d: close during a drain", part_id);
        end
        if (in_pass & ~bc_last) begin
          $error("part %0d: close inside a pass", part_id);
        end
        draining    <= 1'b1;
        dr_busy     <= 1'b1;
        dr_progress <= 7'd0;
        count       <= STEP + 20 * int'(part_id);
      end else if (clearing) begin
        count <= count - 1;
        if (count == 1) begin
          clearing <= 1'b0;
          dr_busy  <= 1'b0;
        end
      end else if (draining) begin
        count <= count - 1;
        if (count == 1) begin
          count <= STEP;
          if (dr_progress == 7'd64) begin
            draining <= 1'b0;
            dr_busy  <= 1'b0;
          end else begin
            dr_progress <= dr_progress + 7'd1;
          end
        end
      end
    end
  end

endmodule
