module rimd_peak_list #(
  parameter int ENTRIES = 8,
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             offer_valid,
  input  logic [23:0]      offer_metric,
  input  logic [WIDTH-1:0] offer_data,
  input  logic [2:0]       read_index,
  output logic [23:0]      read_metric,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       count
);

  logic [ENTRIES-1:0] valid_q;
  logic [23:0]        metric_q [ENTRIES];
  logic [WIDTH-1:0]   data_q [ENTRIES];
  logic [ENTRIES-1:0] stays;
  logic [ENTRIES-1:0] takes_offer;
  logic [ENTRIES-1:0] moves_down;

  // An offer goes behind every entry with an equal or greater metric. The
  // entries are sorted and packed from 0, so stays is a run of ones from
  // entry 0, and the offer lands at the first entry that does not stay.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stays[i] = valid_q[i] & (metric_q[i] >= offer_metric);
    end
    takes_offer[0] = ~stays[0];
    moves_down[0]  = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      takes_offer[i] = ~stays[i] & stays[i - 1];
      moves_down[i]  = ~stays[i] & ~stays[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_q <= '0;
    end else if (offer_valid) begin
      valid_q[0] <= valid_q[0] | takes_offer[0];
      for (int i = 1; i < ENTRIES; i++) begin
        valid_q[i] <= valid_q[i] | takes_offer[i] | (moves_down[i] & valid_q[i - 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer_valid) begin
      if (takes_offer[0]) begin
        metric_q[0] <= offer_metric;
        data_q[0]   <= offer_data;
      end
      for (int i = 1; i < ENTRIES; i++) begin
        if (takes_offer[i]) begin
          metric_q[i] <= offer_metric;
          data_q[i]   <= offer_data;
        end else if (moves_down[i]) begin
          metric_q[i] <= metric_q[i - 1];
          data_q[i]   <= data_q[i - 1];
        end
      end
    end
  end

  // write-out port
  assign read_metric = metric_q[read_index];
  assign read_data   = data_q[read_index];

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      count = count + {3'd0, valid_q[i]};
    end
  end

endmodule
