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

  localparam int GROUP = 3 * LANES;
  localparam int POSITIONS = rimd_pkg::POSITIONS;
  localparam int CREDITS = 8;
  localparam int SETTLE = 6;
  localparam int READ_CYCLES = 4;
  localparam int CLEAR_CYCLES = 150;

  typedef enum {DRAIN_IDLE, DRAIN_SETTLE, DRAIN_FLOORS, DRAIN_READ, DRAIN_METRICS} drain_phase_t;

  drain_phase_t phase;
  int           count;
  int           credits;
  int           index;
  int           pos;
  int           length;
  int           drain_number;
  bit           clearing;
  bit           in_pass;
  logic         sending;

  assign scan_out = '0;
  assign sending  = ((phase == DRAIN_FLOORS) || (phase == DRAIN_METRICS)) && (credits != 0);

  function automatic void fail(string text);
    $error("part %0d: %s", part_id, text);
    rimd_datapath_tb.errors++;
  endfunction

  // pass and load checks
  always @(posedge clk) begin
    if (!rst_n) begin
      in_pass <= 1'b0;
    end else begin
      if (bc_valid & bc_first) begin
        in_pass <= 1'b1;
        if ((phase != DRAIN_IDLE) && !clearing && (dr_progress <= {1'b0, bc_pos})) begin
          fail($sformatf("pass at position %0d with drain progress %0d", bc_pos, dr_progress));
        end
        if (clearing) begin
          fail("pass during the clear");
        end
      end
      if (bc_valid & bc_last) begin
        in_pass <= 1'b0;
      end
      if (ld_valid & (bc_valid | in_pass)) begin
        fail("bank write during a pass");
      end
      if (cfg_clear & (dr_busy | in_pass | bc_valid)) begin
        fail("clear while busy");
      end
      if (cfg_close & dr_busy) begin
        fail("close during a drain");
      end
      if (cfg_close & in_pass & ~bc_last) begin
        fail("close inside a pass");
      end
      if (credits > CREDITS) begin
        fail($sformatf("%0d credits", credits));
      end
    end
  end

  // clear and drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase        <= DRAIN_IDLE;
      dr_progress  <= 7'd64;
      dr_busy      <= 1'b0;
      clearing     <= 1'b0;
      count        <= 0;
      index        <= 0;
      pos          <= 0;
      length       <= 64;
      drain_number <= 0;
    end else begin
      case (phase)
        DRAIN_IDLE: begin
          if (cfg_clear) begin
            phase    <= DRAIN_SETTLE;
            clearing <= 1'b1;
            dr_busy  <= 1'b1;
            count    <= CLEAR_CYCLES;
          end else if (cfg_close) begin
            phase        <= DRAIN_SETTLE;
            dr_busy      <= 1'b1;
            dr_progress  <= 7'd0;
            count        <= SETTLE;
            index        <= 0;
            pos          <= 0;
            length       <= int'(cfg_win_len);
            drain_number <= drain_number + 1;
          end
        end
        DRAIN_SETTLE: begin
          count <= count - 1;
          if (count == 1) begin
            if (clearing) begin
              phase    <= DRAIN_IDLE;
              clearing <= 1'b0;
              dr_busy  <= 1'b0;
            end else begin
              phase <= DRAIN_FLOORS;
            end
          end
        end
        DRAIN_READ: begin
          count <= count - 1;
          if (count == 1) begin
            dr_progress <= 7'(pos + 1);
            if (pos < length) begin
              phase <= DRAIN_METRICS;
            end else if (pos == POSITIONS - 1) begin
              phase   <= DRAIN_IDLE;
              dr_busy <= 1'b0;
            end else begin
              pos   <= pos + 1;
              count <= READ_CYCLES;
            end
          end
        end
        default: begin
          if (sending) begin
            index <= (index == GROUP - 1) ? 0 : index + 1;
            if (index == GROUP - 1) begin
              if (phase == DRAIN_FLOORS) begin
                phase <= DRAIN_READ;
                count <= READ_CYCLES;
              end else if (pos == POSITIONS - 1) begin
                phase   <= DRAIN_IDLE;
                dr_busy <= 1'b0;
              end else begin
                phase <= DRAIN_READ;
                pos   <= pos + 1;
                count <= READ_CYCLES;
              end
            end
          end
        end
      endcase
    end
  end

  // items with credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits  <= CREDITS;
      dr_valid <= 1'b0;
      dr_kind  <= 1'b0;
      dr_cand  <= '0;
      dr_pos   <= '0;
      dr_value <= '0;
    end else begin
      credits  <= credits + int'(dr_credit) - int'(sending);
      dr_valid <= sending;
      if (sending) begin
        dr_kind  <= phase == DRAIN_METRICS;
        dr_cand  <= 7'(GROUP * int'(part_id) + index);
        dr_pos   <= (phase == DRAIN_METRICS) ? 6'(pos) : 6'd0;
        dr_value <= rimd_datapath_tb.drain_value(drain_number, phase == DRAIN_METRICS,
                                                 GROUP * int'(part_id) + index, pos);
      end
    end
  end

endmodule
