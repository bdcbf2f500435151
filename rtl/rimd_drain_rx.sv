module rimd_drain_rx #(
  parameter int WIDTH = 31
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head
);

  // as deep as the partition's credit count
  localparam int DEPTH = 8;

  logic             in_valid_q;
  logic [WIDTH-1:0] in_data_q;
  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] write_enable_q;
  logic [DEPTH-1:0] read_select_q;
  logic [DEPTH-1:0] read_data_select_q;
  logic [3:0]       write_ptr_q;
  logic [3:0]       read_ptr_q;
  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic             in_clk;
  logic [DEPTH-1:0] entry_clk;
  logic             head_clk;
  logic             stored;
  logic             full;
  logic             refill;
  logic [WIDTH-1:0] oldest;

  // receive register
  // The items arrive from the channel band over a long hop, so they are
  // registered here before the write decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q     <= 1'b0;
      write_select_q <= DEPTH'(1);
      write_enable_q <= '0;
    end else begin
      in_valid_q     <= push;
      write_enable_q <= write_select_q & {DEPTH{push}};
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
    end
  end

  rimd_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= push_data;
  end

  // storage
  // The write enables are decoded a cycle ahead and gate the entry clocks,
  // and the read select has a copy of its own for the head multiplexer, so
  // that no wide fan-out follows logic in the same cycle.
  assign stored = write_ptr_q != read_ptr_q;
  assign full   = write_ptr_q == {~read_ptr_q[3], read_ptr_q[2:0]};
  assign refill = (pop | ~head_valid_q) & stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q        <= 4'd0;
      read_ptr_q         <= 4'd0;
      read_select_q      <= DEPTH'(1);
      read_data_select_q <= DEPTH'(1);
    end else begin
      if (in_valid_q) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (refill) begin
        read_ptr_q         <= read_ptr_q + 4'd1;
        read_select_q      <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
        read_data_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rimd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_enable_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_q[i] <= in_data_q;
    end
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest = oldest | (entry_q[i] & {WIDTH{read_data_select_q[i]}});
    end
  end

  // registered head, refilled from the storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (pop | ~head_valid_q) begin
      head_valid_q <= stored;
    end
  end

  rimd_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (refill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= oldest;
  end

  assign head_valid = head_valid_q;
  assign head       = head_q;

endmodule
