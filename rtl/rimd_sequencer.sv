module rimd_sequencer
  import rimd_pkg::*;
  import rimd_bus_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // configuration from the host
  input  logic                  cfg_run,
  input  logic [6:0]            cfg_win_len,
  input  logic [4:0]            cfg_scale,
  input  logic [7:0]            cfg_thresh,
  input  logic                  cfg_close_req,

  // ingress
  output logic                  ports_open,
  output logic                  store_enable,
  output logic                  free_valid,
  output logic                  free_half,
  input  logic [1:0]            half_ready,
  input  logic [1:0][5:0]       half_pos,
  input  logic [1:0]            half_dec,

  // symbol buffer read
  output logic                  rd_en,
  output logic                  rd_half,
  output logic [6:0]            rd_addr,

  // broadcast control, aligned with the buffer read data
  output bc_ctrl_t              bc_ctrl,

  // sequence loader
  output logic                  loader_allow,
  input  logic                  loader_busy,

  // partition status through the channel registers
  input  logic [PARTS-1:0]      dr_busy,
  input  logic [PARTS-1:0][6:0] dr_progress,

  // decision unit
  output logic                  dec_start,
  output logic [6:0]            dec_win_len,
  output logic [7:0]            dec_thresh,
  input  logic                  dec_busy,

  // status
  output logic                  st_running,
  output logic                  st_run_pending,
  output logic                  st_draining
);

  typedef enum logic [1:0] {
    ST_STOP,
    ST_PEND,
    ST_CLEAR,
    ST_RUN
  } run_state_t;

  localparam logic [6:0] LAST_BEAT = 7'd71;

  logic              unit_rst_n;
  logic [PARTS-1:0]  status_busy_q;
  logic [6:0]        status_progress_q [PARTS];
  run_state_t        state_q;
  logic [1:0]        open_count_q;
  logic              stop_req_q;
  logic              win_open_q;
  logic              close_pend_q;
  logic              dec_done_q;
  logic [6:0]        win_len_q;
  logic [4:0]        win_scale_q;
  logic [7:0]        win_thresh_q;
  logic [PARTS-1:0]  seen_busy_q;
  logic              dec_seen_q;
  logic              drain_q;
  logic              head_q;
  logic [1:0]        progress_ok_q;
  logic              close_ok_q;

  logic              active_q;
  logic [6:0]        beat_q;
  logic [1:0]        slot_q;
  logic [7:0]        addr_q;
  logic              half_q;
  logic [5:0]        pos_q;
  logic              beat_end_q;
  logic              pass_end_q;

  bc_ctrl_t          ctrl1_q;
  bc_ctrl_t          ctrl2_q;

  logic              running;
  logic              all_seen;
  logic              part_idle;
  logic              dec_idle;
  logic              close_ok;
  logic              head_ready;
  logic              head_dec;
  logic [1:0]        half_go;
  logic              head_go;
  logic              pass_end;
  logic              idle;
  logic              do_start;
  logic              do_discard;
  logic              do_open;
  logic              do_close;
  logic              do_clear;

  // local copy of the core reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // partition status, registered beside the sequencer
  // Busy and progress take the same extra cycle, so progress is still
  // trusted only once busy has been seen high.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      status_busy_q <= '0;
      for (int k = 0; k < PARTS; k++) begin
        status_progress_q[k] <= 7'd64;
      end
    end else begin
      status_busy_q <= dr_busy;
      for (int k = 0; k < PARTS; k++) begin
        status_progress_q[k] <= dr_progress[k];
      end
    end
  end

  // stream ports open four cycles after reset
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      open_count_q <= 2'd0;
      ports_open   <= 1'b0;
    end else begin
      if (open_count_q != 2'd3) begin
        open_count_q <= open_count_q + 2'd1;
      end
      ports_open <= ports_open | (open_count_q == 2'd2);
    end
  end

  // drain and decision interlock
  assign all_seen  = &seen_busy_q;
  assign part_idle = all_seen & ~(|status_busy_q);
  assign dec_idle  = dec_seen_q & ~dec_busy;

  // The interlock is taken from a register, and cleared by the close or
  // clear that it lets through, since its inputs only change after one.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      close_ok_q <= 1'b0;
    end else begin
      close_ok_q <= part_idle & dec_idle & ~(do_close | do_clear);
    end
  end

  assign close_ok = close_ok_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      seen_busy_q <= '1;
      dec_seen_q  <= 1'b1;
      drain_q     <= 1'b0;
    end else begin
      if (do_close | do_clear) begin
        seen_busy_q <= '0;
      end else begin
        seen_busy_q <= seen_busy_q | status_busy_q;
      end
      if (do_close) begin
        dec_seen_q <= 1'b0;
      end else if (dec_busy) begin
        dec_seen_q <= 1'b1;
      end
      if (do_close) begin
        drain_q <= 1'b1;
      end else if (part_idle) begin
        drain_q <= 1'b0;
      end
    end
  end

  // a position may be replayed once every partition has drained it
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      progress_ok_q <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        progress_ok_q[h] <= 1'b1;
        for (int k = 0; k < PARTS; k++) begin
          if (status_progress_q[k] <= {1'b0, half_pos[h]}) begin
            progress_ok_q[h] <= 1'b0;
          end
        end
      end
    end
  end

  // scheduling of the committed halves
  assign running    = (state_q == ST_RUN) & cfg_run & ~stop_req_q;
  assign head_ready = half_ready[head_q];
  assign head_dec   = half_dec[head_q] & ~dec_done_q;
  assign half_go[0] = half_ready[0] & ~(half_dec[0] & ~dec_done_q) & progress_ok_q[0];
  assign half_go[1] = half_ready[1] & ~(half_dec[1] & ~dec_done_q) & progress_ok_q[1];
  assign head_go    = running & win_open_q & ~close_pend_q & all_seen & half_go[head_q];
  assign pass_end   = active_q & pass_end_q;
  assign idle       = ~active_q;

  always_comb begin
    do_start   = head_go & (idle | pass_end);
    do_discard = 1'b0;
    do_open    = 1'b0;
    do_close   = 1'b0;
    if (idle) begin
      if (!running) begin
        do_discard = head_ready;
      end else if (close_pend_q & win_open_q) begin
        do_close = close_ok;
      end else if (head_ready & ~win_open_q) begin
        do_open    = head_dec;
        do_discard = ~head_dec;
      end else if (head_ready & head_dec) begin
        do_close = close_ok;
      end
    end
  end

  assign do_clear = (state_q == ST_PEND) & cfg_run & close_ok & ~loader_busy;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      head_q     <= 1'b0;
      dec_done_q <= 1'b0;
    end else if (do_start | do_discard) begin
      head_q     <= ~head_q;
      dec_done_q <= 1'b0;
    end else if (do_open | (do_close & ~close_pend_q)) begin
      dec_done_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      free_valid <= 1'b0;
      free_half  <= 1'b0;
    end else begin
      free_valid <= pass_end | do_discard;
      free_half  <= pass_end ? half_q : head_q;
    end
  end

  // run control
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state_q      <= ST_STOP;
      stop_req_q   <= 1'b0;
      win_open_q   <= 1'b0;
      close_pend_q <= 1'b0;
    end else begin
      case (state_q)
        ST_STOP: begin
          if (cfg_run) begin
            state_q <= ST_PEND;
          end
        end
        ST_PEND: begin
          if (!cfg_run) begin
            state_q <= ST_STOP;
          end else if (do_clear) begin
            state_q <= ST_CLEAR;
          end
        end
        ST_CLEAR: begin
          if (part_idle) begin
            state_q <= cfg_run ? ST_RUN : ST_STOP;
          end
        end
        default: begin
          if (!cfg_run) begin
            stop_req_q <= 1'b1;
          end
          if ((stop_req_q | ~cfg_run) & idle) begin
            state_q      <= ST_STOP;
            stop_req_q   <= 1'b0;
            win_open_q   <= 1'b0;
            close_pend_q <= 1'b0;
          end else begin
            if (do_open) begin
              win_open_q <= 1'b1;
            end
            if (do_close) begin
              close_pend_q <= 1'b0;
            end else if (cfg_close_req & running & win_open_q) begin
              close_pend_q <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // window configuration, taken when a window opens
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      win_len_q    <= 7'd64;
      win_scale_q  <= 5'd16;
      win_thresh_q <= 8'h30;
    end else if (do_open | do_close) begin
      win_len_q    <= cfg_win_len;
      win_scale_q  <= cfg_scale;
      win_thresh_q <= cfg_thresh;
    end
  end

  // The decision unit takes its length and multiplier with dec_start only,
  // so they follow the window registers, which change at a close after
  // they have been taken.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      dec_start   <= 1'b0;
      dec_win_len <= 7'd64;
      dec_thresh  <= 8'h30;
    end else begin
      dec_start   <= do_close;
      dec_win_len <= win_len_q;
      dec_thresh  <= win_thresh_q;
    end
  end

  // replay of one half: three passes of 72 beats
  // The counters wrap to 0 at the end of a replay, so a start only loads
  // the half and its position. The end flags are registered a beat ahead.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      active_q   <= 1'b0;
      half_q     <= 1'b0;
      pos_q      <= 6'd0;
    end else if (do_start) begin
      active_q <= 1'b1;
      half_q   <= head_q;
      pos_q    <= half_pos[head_q];
    end else if (pass_end) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      beat_q     <= 7'd0;
      slot_q     <= 2'd0;
      addr_q     <= 8'd0;
      beat_end_q <= 1'b0;
      pass_end_q <= 1'b0;
    end else if (active_q) begin
      beat_end_q <= beat_q == LAST_BEAT - 7'd1;
      pass_end_q <= addr_q == 8'(SLOTS * BEATS - 2);
      if (beat_end_q) begin
        beat_q <= 7'd0;
      end else begin
        beat_q <= beat_q + 7'd1;
      end
      if (pass_end_q) begin
        slot_q <= 2'd0;
        addr_q <= 8'd0;
      end else begin
        addr_q <= addr_q + 8'd1;
        if (beat_end_q) begin
          slot_q <= slot_q + 2'd1;
        end
      end
    end
  end

  assign rd_en   = active_q;
  assign rd_half = half_q;
  assign rd_addr = beat_q;

  // control travels two registers to meet the read data
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ctrl1_q <= BC_CTRL_RESET;
    end else begin
      ctrl1_q.valid <= active_q;
      ctrl1_q.first <= active_q & (beat_q == 7'd0);
      ctrl1_q.last  <= active_q & beat_end_q;
      ctrl1_q.slot  <= slot_q;
      ctrl1_q.pos   <= pos_q;
      ctrl1_q.addr  <= addr_q;
      ctrl1_q.close <= do_close;
      ctrl1_q.clear <= do_clear;
      ctrl1_q.win_len <= win_len_q;
      ctrl1_q.scale   <= win_scale_q;
    end
  end

  // The partitions see the window's length and scale from its first pass
  // on, and the closing window's length with the close.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ctrl2_q <= BC_CTRL_RESET;
      bc_ctrl <= BC_CTRL_RESET;
    end else begin
      ctrl2_q.valid <= ctrl1_q.valid;
      ctrl2_q.first <= ctrl1_q.first;
      ctrl2_q.last  <= ctrl1_q.last;
      ctrl2_q.slot  <= ctrl1_q.slot;
      ctrl2_q.pos   <= ctrl1_q.pos;
      ctrl2_q.addr  <= ctrl1_q.addr;
      ctrl2_q.close <= ctrl1_q.close;
      ctrl2_q.clear <= ctrl1_q.clear;
      if (ctrl1_q.valid | ctrl1_q.close) begin
        ctrl2_q.win_len <= ctrl1_q.win_len;
      end
      if (ctrl1_q.valid) begin
        ctrl2_q.scale <= ctrl1_q.scale;
      end
      bc_ctrl <= ctrl2_q;
    end
  end

  // status
  assign store_enable   = running;
  assign loader_allow   = (state_q == ST_STOP) & ~cfg_run;
  assign st_running     = state_q == ST_RUN;
  assign st_run_pending = (state_q == ST_PEND) | (state_q == ST_CLEAR);
  assign st_draining    = drain_q | dec_busy | ~dec_seen_q;

endmodule
