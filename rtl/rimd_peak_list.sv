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
  input  logic             read_first,
  input  logic             read_next,
  output logic [23:0]      read_metric,
  output logic [WIDTH-1:0] read_data,
  output logic [3:0]       count,
  output logic             pending
);

  // Greater-or-equal as a tree of bit pairs, a few gate levels deep, since a
  // rippled compare does not fit the cycle with the wires of the slice.
  function automatic logic at_least(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = {8'd0, a & ~b};
    equal   = {8'hFF, ~(a ^ b)};
    for (int width = 1; width < 32; width = width * 2) begin
      for (int i = 0; i < 32; i = i + 2 * width) begin
        greater[i] = greater[i + width] | (equal[i + width] & greater[i]);
        equal[i]   = equal[i + width] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  logic               offer_valid_q;
  logic [23:0]        offer_metric_q;
  logic [WIDTH-1:0]   offer_data_q;

  logic [ENTRIES-1:0] valid_q;
  logic [23:0]        metric_q [ENTRIES];
  logic [WIDTH-1:0]   data_q [ENTRIES];

  logic               insert_valid_q;
  logic [23:0]        insert_metric_q;
  logic [WIDTH-1:0]   insert_data_q;
  logic [ENTRIES-1:0] early_stays_q;
  logic               behind_last_q;
  logic [ENTRIES-1:0] took_q;
  logic [ENTRIES-1:0] moved_q;
  logic [WIDTH-1:0]   took_data_q;

  logic [ENTRIES-1:0] read_select_q;
  logic [23:0]        read_metric_q;
  logic [WIDTH-1:0]   read_data_q;

  logic [23:0]        selected_metric;
  logic [WIDTH-1:0]   selected_data;
  logic [ENTRIES-1:0] early_stays;
  logic               behind_insert;
  logic [ENTRIES-1:0] stays;
  logic [ENTRIES-1:0] takes_offer;
  logic [ENTRIES-1:0] moves_down;

  // input register, in the slice
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      offer_valid_q <= 1'b0;
    end else begin
      offer_valid_q <= offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    offer_metric_q <= offer_metric;
    offer_data_q   <= offer_data;
  end

  // compare stage
  // An offer is compared with the entries one cycle before it is inserted,
  // and with the offer inserted in that same cycle. Both results go behind
  // a register and are mended in the insert stage.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      early_stays[i] = valid_q[i] & at_least(metric_q[i], offer_metric_q);
    end
    behind_insert = at_least(insert_metric_q, offer_metric_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      insert_valid_q <= 1'b0;
    end else begin
      insert_valid_q <= offer_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    insert_metric_q <= offer_metric_q;
    insert_data_q   <= offer_data_q;
    early_stays_q   <= early_stays;
    behind_last_q   <= behind_insert;
  end

  // insert stage
  // The last insertion put its offer at the entry that took it and moved
  // the entries below down by one, so the early result is shifted the same
  // way. An offer goes behind every entry with an equal or greater metric.
  // The entries are sorted and packed from 0, so stays is a run of ones
  // from entry 0, and the offer lands at the first entry that does not stay.
  always_comb begin
    stays[0] = took_q[0] ? behind_last_q : early_stays_q[0];
    for (int i = 1; i < ENTRIES; i++) begin
      if (took_q[i]) begin
        stays[i] = behind_last_q;
      end else if (moved_q[i]) begin
        stays[i] = early_stays_q[i - 1];
      end else begin
        stays[i] = early_stays_q[i];
      end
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
      took_q  <= '0;
      moved_q <= '0;
    end else if (insert_valid_q) begin
      valid_q[0] <= valid_q[0] | takes_offer[0];
      for (int i = 1; i < ENTRIES; i++) begin
        valid_q[i] <= valid_q[i] | takes_offer[i] | (moves_down[i] & valid_q[i - 1]);
      end
      took_q  <= takes_offer;
      moved_q <= moves_down;
    end else begin
      took_q  <= '0;
      moved_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    took_data_q <= insert_data_q;
    if (insert_valid_q) begin
      if (takes_offer[0]) begin
        metric_q[0] <= insert_metric_q;
      end
      for (int i = 1; i < ENTRIES; i++) begin
        if (takes_offer[i]) begin
          metric_q[i] <= insert_metric_q;
        end else if (moves_down[i]) begin
          metric_q[i] <= metric_q[i - 1];
        end
      end
    end
  end

  // The data of the entries follow the metrics a cycle later, by the
  // registered insertion, to keep the wide shift off the insert stage.
  always_ff @(posedge clk) begin
    if (took_q[0]) begin
      data_q[0] <= took_data_q;
    end
    for (int i = 1; i < ENTRIES; i++) begin
      if (took_q[i]) begin
        data_q[i] <= took_data_q;
      end else if (moved_q[i]) begin
        data_q[i] <= data_q[i - 1];
      end
    end
  end

  // write-out port
  // The entries are read in order from entry 0, so the port walks a one-hot
  // select held in the slice, and entry i is read a cycle after the i-th
  // read_next (read_first for entry 0).
  always_ff @(posedge clk) begin
    if (read_first) begin
      read_select_q <= ENTRIES'(1);
    end else if (read_next) begin
      read_select_q <= read_select_q << 1;
    end
  end

  always_comb begin
    selected_metric = '0;
    selected_data   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      selected_metric = selected_metric | (metric_q[i] & {24{read_select_q[i]}});
      selected_data   = selected_data | (data_q[i] & {WIDTH{read_select_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    read_metric_q <= selected_metric;
    read_data_q   <= selected_data;
  end

  assign read_metric = read_metric_q;
  assign read_data   = read_data_q;
  assign pending     = offer_valid_q | insert_valid_q | (|took_q) | (|moved_q);

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      count = count + {3'd0, valid_q[i]};
    end
  end

endmodule
