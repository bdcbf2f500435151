module rimd_drain_rx #(
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  // as deep as the partition's credit count
  localparam int DEPTH = 8;

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [3:0]       write_ptr_q;
  logic [3:0]       read_ptr_q;
  logic             full;

  assign empty = write_ptr_q == read_ptr_q;
  assign full  = write_ptr_q == {~read_ptr_q[3], read_ptr_q[2:0]};
  assign head  = entry_q[read_ptr_q[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 4'd0;
      read_ptr_q  <= 4'd0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 4'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q[2:0]] <= push_data;
    end
  end

  no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push & full & ~pop));
  no_underrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop & empty));

endmodule
