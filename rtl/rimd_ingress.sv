module rimd_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // sample stream pins
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [511:0]     smp_data,
  input  logic [7:0]       smp_antenna,
  input  logic [5:0]       smp_symbol,
  input  logic             smp_last,

  // from the sequencer
  input  logic             ports_open,
  input  logic             store_enable,
  input  logic             free_valid,
  input  logic             free_half,

  // committed halves, to the sequencer
  output logic [1:0]       half_ready,
  output logic [1:0][5:0]  half_pos,
  output logic [1:0]       half_dec,

  // symbol buffer write
  output logic             wr_en,
  output logic             wr_half,
  output logic [6:0]       wr_addr,
  output logic [511:0]     wr_data,

  output logic [15:0]      drop_count
);

  localparam logic [6:0] LAST_BEAT = 7'd71;

  logic          ready_q;
  logic          in_valid_q;
  logic          in_last_q;
  logic          in_antenna_ok_q;
  logic [5:0]    in_symbol_pos_q;
  logic [511:0]  in_data_q;

  logic          in_symbol_q;
  logic [6:0]    beat_q;
  logic          end_ok_q;
  logic          over_q;
  logic          symbol_ok_q;
  logic          symbol_store_q;
  logic [5:0]    symbol_pos_q;
  logic          symbol_dec_q;
  logic          store_d1_q;
  logic          store_d2_q;
  logic          fill_q;
  logic [1:0]    reserved_q;
  logic [5:0]    prev_pos_q;
  logic          prev_valid_q;
  logic          drop_q;
  logic          drop_full_q;
  logic          drop_low_max_q;

  logic          accept;
  logic          first;
  logic          store;
  logic          good_end;
  logic          commit;
  logic          in_symbol_next;
  logic          end_ok_next;
  logic          store_next;
  logic          fill_free;
  logic          other_free;
  logic          ready_next;
  logic          data_clk;
  logic          unit_rst_n;

  // local copy of the core reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // input register at the pins
  assign smp_ready = ready_q & port_rst_n;
  assign accept    = smp_valid & smp_ready;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_valid_q      <= 1'b0;
      in_last_q       <= 1'b0;
      in_antenna_ok_q <= 1'b0;
      in_symbol_pos_q <= 6'd0;
    end else begin
      in_valid_q      <= accept;
      in_last_q       <= smp_last;
      in_antenna_ok_q <= smp_antenna <= 8'd191;
      in_symbol_pos_q <= smp_symbol;
    end
  end

  rimd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data_q <= smp_data;
  end

  // beat of the input register within its symbol
  assign first    = ~in_symbol_q;
  assign store    = first ? store_d2_q : symbol_store_q;
  assign good_end = in_valid_q & in_last_q & end_ok_q;
  assign commit   = good_end & symbol_store_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      in_symbol_q <= 1'b0;
      beat_q      <= 7'd0;
      end_ok_q    <= 1'b0;
      over_q      <= 1'b0;
    end else begin
      in_symbol_q <= in_symbol_next;
      end_ok_q    <= end_ok_next;
      if (in_valid_q) begin
        if (in_last_q) begin
          beat_q <= 7'd0;
          over_q <= 1'b0;
        end else if (!over_q) begin
          beat_q <= beat_q + 7'd1;
          over_q <= beat_q == LAST_BEAT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      symbol_ok_q    <= 1'b0;
      symbol_store_q <= 1'b0;
      symbol_pos_q   <= 6'd0;
    end else if (in_valid_q & first) begin
      symbol_ok_q    <= in_antenna_ok_q;
      symbol_store_q <= store_d2_q;
      symbol_pos_q   <= in_symbol_pos_q;
    end
  end

  // The store mode of a symbol is the one its first beat was granted under:
  // ready is decided two cycles before the input register is processed.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      store_d1_q <= 1'b0;
      store_d2_q <= 1'b0;
    end else begin
      store_d1_q <= store_enable;
      store_d2_q <= store_d1_q;
    end
  end

  // position order over every accepted symbol
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      prev_pos_q   <= 6'd0;
      prev_valid_q <= 1'b0;
      symbol_dec_q <= 1'b0;
    end else begin
      symbol_dec_q <= prev_valid_q & (symbol_pos_q < prev_pos_q);
      if (good_end) begin
        prev_pos_q   <= symbol_pos_q;
        prev_valid_q <= 1'b1;
      end
    end
  end

  // drop counter in two bytes, the carry into the upper one registered
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      drop_q         <= 1'b0;
      drop_full_q    <= 1'b0;
      drop_low_max_q <= 1'b0;
      drop_count     <= 16'd0;
    end else begin
      drop_q <= in_valid_q & in_last_q & ~end_ok_q;
      if (drop_q & ~drop_full_q) begin
        drop_count[7:0] <= drop_count[7:0] + 8'd1;
        drop_low_max_q  <= drop_count[7:0] == 8'hFE;
        drop_full_q     <= drop_count == 16'hFFFE;
        if (drop_low_max_q) begin
          drop_count[15:8] <= drop_count[15:8] + 8'd1;
        end
      end
    end
  end

  // symbol buffer write, registered again beside the macros
  assign wr_en   = in_valid_q & store & ~over_q;
  assign wr_half = fill_q;
  assign wr_addr = beat_q;
  assign wr_data = in_data_q;

  // half allocation
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      reserved_q <= 2'b00;
      fill_q     <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (commit & (fill_q == h[0])) begin
          reserved_q[h] <= 1'b1;
        end else if (free_valid & (free_half == h[0])) begin
          reserved_q[h] <= 1'b0;
        end
      end
      if (commit) begin
        fill_q <= ~fill_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      half_pos   <= '0;
      half_dec   <= 2'b00;
      half_ready <= 2'b00;
    end else begin
      if (in_valid_q & first & store_d2_q) begin
        half_pos[fill_q] <= in_symbol_pos_q;
      end
      if (commit) begin
        half_dec[fill_q]   <= symbol_dec_q;
        half_ready[fill_q] <= 1'b1;
      end
      if (free_valid) begin
        half_ready[free_half] <= 1'b0;
      end
    end
  end

  // Ready for the next cycle. The beat taken from the pins now is known only
  // as taken, so inside a stored symbol whose next beat may commit it, the
  // port is held after a taken beat until the other half is free, and after
  // a taken beat that may end an unstored symbol until the fill half is free.
  assign in_symbol_next = in_valid_q ? ~in_last_q : in_symbol_q;
  assign end_ok_next    = in_valid_q ? (~in_last_q & ~over_q & (beat_q == LAST_BEAT - 7'd1)
                                        & (first ? in_antenna_ok_q : symbol_ok_q))
                                     : end_ok_q;
  assign store_next     = (in_valid_q & first) ? store_d2_q : symbol_store_q;
  assign fill_free      = ~reserved_q[fill_q] | (free_valid & (free_half == fill_q));
  assign other_free     = ~reserved_q[~fill_q] | (free_valid & (free_half != fill_q));

  always_comb begin
    if (!in_symbol_next) begin
      ready_next = ~store_enable | (commit ? other_free : fill_free);
    end else if (store_next) begin
      ready_next = ~accept | ~end_ok_next | other_free;
    end else begin
      ready_next = ~accept | ~store_enable | fill_free;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ports_open & ready_next;
    end
  end

endmodule
