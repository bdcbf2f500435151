module rimd_report_fifo (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        host_rst_in_core_n,
  input  logic        rpt_wr_en,
  input  logic [63:0] rpt_wr_data,
  output logic [6:0]  rpt_free,

  input  logic        hclk,
  input  logic        host_rst_n,
  input  logic        core_rst_in_host_n,
  input  logic        fifo_pop,
  input  logic        fifo_remove,
  output logic [6:0]  fifo_level,
  output logic        head_valid,
  output logic [63:0] head_data
);

  logic        write_rst_n;
  logic        read_rst_n;

  logic        write_q;
  logic [63:0] write_data_q;
  logic [6:0]  write_ptr_q;
  logic [6:0]  write_ptr_next;
  logic [6:0]  write_gray_q;
  logic [6:0]  pop_gray_sync;
  logic [6:0]  pop_ptr_seen_q;
  logic [7:0]  used;

  logic [6:0]  write_gray_sync;
  logic [6:0]  write_ptr_seen_q;
  logic [6:0]  write_ptr_delay_q;
  logic [6:0]  write_ptr_shown_q;
  logic [6:0]  pop_ptr_q;
  logic [6:0]  pop_ptr_next;
  logic [6:0]  pop_gray_q;
  logic [6:0]  fetch_ptr_q;
  logic        fetch;
  logic        in_flight_q;
  logic        head_valid_q;
  logic [63:0] head_q;
  logic [63:0] read_data;

  // either reset empties the fifo on both sides
  assign write_rst_n = core_rst_n & host_rst_in_core_n;
  assign read_rst_n  = host_rst_n & core_rst_in_host_n;

  // write side
  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= rpt_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rpt_wr_en) begin
      write_data_q <= rpt_wr_data;
    end
  end

  // the pointer moves at the edge that writes the entry
  assign write_ptr_next = write_ptr_q + 7'd1;

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      write_ptr_q  <= 7'd0;
      write_gray_q <= 7'd0;
    end else if (write_q) begin
      write_ptr_q  <= write_ptr_next;
      write_gray_q <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  rimd_sync #(
    .WIDTH (7)
  ) u_pop_sync (
    .clk (clk),
    .d   (pop_gray_q),
    .q   (pop_gray_sync)
  );

  always_ff @(posedge clk) begin
    if (!write_rst_n) begin
      pop_ptr_seen_q <= 7'd0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        pop_ptr_seen_q[i] <= ^(pop_gray_sync >> i);
      end
    end
  end

  // free entries, counting the write still in the input register
  assign used = {1'b0, write_ptr_q - pop_ptr_seen_q} + {7'd0, write_q};

  always_comb begin
    if (!write_rst_n || used >= 8'd64) begin
      rpt_free = 7'd0;
    end else begin
      rpt_free = 7'd64 - used[6:0];
    end
  end

  // storage
  rimd_regfile_64x64 u_regfile (
    .rclk      (hclk),
    .wclk      (clk),
    .raddr_in  (fetch_ptr_q[5:0]),
    .waddr_in  (write_ptr_q[5:0]),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_q),
    .ren_in    (fetch),
    .rdata_out (read_data)
  );

  // read side
  rimd_sync #(
    .WIDTH (7)
  ) u_write_sync (
    .clk (hclk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  // The level sees the write pointer two cycles after the fetch logic does,
  // the time a fetch takes, so an entry that it counts is already in the head
  // register when firmware reads it.
  always_ff @(posedge hclk) begin
    if (!read_rst_n) begin
      write_ptr_seen_q  <= 7'd0;
      write_ptr_delay_q <= 7'd0;
      write_ptr_shown_q <= 7'd0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        write_ptr_seen_q[i] <= ^(write_gray_sync >> i);
      end
      write_ptr_delay_q <= write_ptr_seen_q;
      write_ptr_shown_q <= write_ptr_delay_q;
    end
  end

  assign fetch = read_rst_n & (write_ptr_seen_q != fetch_ptr_q) & ((~head_valid_q & ~in_flight_q) | fifo_pop);

  assign pop_ptr_next = pop_ptr_q + 7'd1;

  always_ff @(posedge hclk) begin
    if (!read_rst_n) begin
      pop_ptr_q    <= 7'd0;
      pop_gray_q   <= 7'd0;
      fetch_ptr_q  <= 7'd0;
      in_flight_q  <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      // The head register moves on at the read (fifo_pop), and the entry is
      // removed, for the level and the write side, when the read completes
      // (fifo_remove), one cycle later.
      if (fifo_remove) begin
        pop_ptr_q  <= pop_ptr_next;
        pop_gray_q <= pop_ptr_next ^ (pop_ptr_next >> 1);
      end
      if (fetch) begin
        fetch_ptr_q <= fetch_ptr_q + 7'd1;
      end
      in_flight_q  <= fetch;
      head_valid_q <= in_flight_q | (head_valid_q & ~fifo_pop);
    end
  end

  always_ff @(posedge hclk) begin
    if (in_flight_q) begin
      head_q <= read_data;
    end
  end

  assign fifo_level = write_ptr_shown_q - pop_ptr_q;
  assign head_valid = head_valid_q;
  assign head_data  = head_q;

endmodule
