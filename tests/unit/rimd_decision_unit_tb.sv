`timescale 1ns/1ps

module rimd_decision_unit_tb;

  import rimd_pkg::*;

  // reference rule: offered if M >= floor(P / 16), or if M > ceil(P / 16)
  parameter bit ROUND_UP = 1'b0;

  localparam int GROUP = SLOTS * LANES;
  localparam int CREDITS = 8;
  localparam int ITEM_DELAY = 3;
  localparam int CREDIT_DELAY = 3;
  localparam longint METRIC_MAX = 64'hFF_FFFF;
  localparam int EDGE_THRESHOLDS [5] = '{0, 1, 15, 17, 255};

  typedef struct packed {
    logic        kind;
    logic [6:0]  cand;
    logic [5:0]  pos;
    logic [29:0] value;
  } item_t;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                   rst_n;
  logic                   start;
  logic [6:0]             win_len;
  logic [7:0]             thresh;
  logic [PARTS-1:0]       dr_valid;
  logic [PARTS-1:0]       dr_kind;
  logic [PARTS-1:0][6:0]  dr_cand;
  logic [PARTS-1:0][5:0]  dr_pos;
  logic [PARTS-1:0][29:0] dr_value;
  logic [PARTS-1:0]       dr_credit;
  logic                   rpt_wr_en;
  logic [63:0]            rpt_wr_data;
  logic [6:0]             rpt_free;
  logic                   busy;
  logic [15:0]            window_count;

  rimd_decision dut (
    .clk          (clk),
    .core_rst_n   (rst_n),
    .start        (start),
    .win_len      (win_len),
    .thresh       (thresh),
    .dr_valid     (dr_valid),
    .dr_kind      (dr_kind),
    .dr_cand      (dr_cand),
    .dr_pos       (dr_pos),
    .dr_value     (dr_value),
    .dr_credit    (dr_credit),
    .rpt_wr_en    (rpt_wr_en),
    .rpt_wr_data  (rpt_wr_data),
    .rpt_free     (rpt_free),
    .busy         (busy),
    .window_count (window_count),
    .scan_en      (1'b0)
  );

  int errors = 0;
  int free_entries = 64;
  int stall_percent = 0;
  longint unsigned floor_sum [CANDIDATES];
  longint unsigned metric [CANDIDATES][64];
  item_t queue [PARTS][$];
  logic [63:0] written [$];
  logic [63:0] expected [$];

  // reference state
  int ref_window = 0;
  int ref_dropped = 0;
  bit ref_overflow = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("FAIL %0t %s", $realtime, what);
  endtask

  assign rpt_free = 7'(free_entries);

  always @(posedge clk) begin
    if (rpt_wr_en) begin
      written.push_back(rpt_wr_data);
      if (free_entries == 0) fail("write into a full fifo");
      else free_entries--;
    end
  end

  // partitions with credits and registered hops both ways
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    int credits;
    item_t item_pipe [ITEM_DELAY];
    bit item_valid_pipe [ITEM_DELAY];
    bit credit_pipe [CREDIT_DELAY];

    assign dr_valid[k] = item_valid_pipe[ITEM_DELAY - 1];
    assign dr_kind[k]  = item_pipe[ITEM_DELAY - 1].kind;
    assign dr_cand[k]  = item_pipe[ITEM_DELAY - 1].cand;
    assign dr_pos[k]   = item_pipe[ITEM_DELAY - 1].pos;
    assign dr_value[k] = item_pipe[ITEM_DELAY - 1].value;

    always @(posedge clk) begin
      if (!rst_n) begin
        credits = CREDITS;
        for (int i = 0; i < ITEM_DELAY; i++) item_valid_pipe[i] <= 1'b0;
        for (int i = 0; i < CREDIT_DELAY; i++) credit_pipe[i] <= 1'b0;
      end else begin
        if (credit_pipe[CREDIT_DELAY - 1]) credits++;
        for (int i = CREDIT_DELAY - 1; i > 0; i--) credit_pipe[i] <= credit_pipe[i - 1];
        credit_pipe[0] <= dr_credit[k];
        for (int i = ITEM_DELAY - 1; i > 0; i--) begin
          item_pipe[i] <= item_pipe[i - 1];
          item_valid_pipe[i] <= item_valid_pipe[i - 1];
        end
        if (queue[k].size() > 0 && credits > 0 && $urandom_range(99) >= stall_percent) begin
          item_pipe[0] <= queue[k].pop_front();
          item_valid_pipe[0] <= 1'b1;
          credits--;
        end else begin
          item_valid_pipe[0] <= 1'b0;
        end
        if (credits > CREDITS) fail("credits above the start count");
      end
    end
  end

  // reference decision
  function automatic logic [63:0] peak_record(int window, int cand, int pos, longint unsigned floor_value, longint unsigned m);
    longint unsigned shown;
    shown = floor_value > METRIC_MAX ? METRIC_MAX : floor_value;
    return {1'b0, 2'(window), 7'(cand), 6'(pos), 24'(shown), 24'(m)};
  endfunction

  function automatic logic [63:0] end_record(int window, bit overflow, int peaks, int dropped);
    return {1'b1, 2'(window), overflow, 4'(peaks), 16'(dropped), 24'd0, 16'(window)};
  endfunction

  function automatic int reference(int w, int t, int free);
    longint unsigned floor_value [CANDIDATES];
    longint unsigned product;
    bit offered;
    longint unsigned list_metric [8];
    int list_cand [8];
    int list_pos [8];
    int count;
    int slot;
    for (int c = 0; c < CANDIDATES; c++) floor_value[c] = floor_sum[c] / longint'(w);
    count = 0;
    for (int p = 0; p < w; p++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        product = floor_value[c] * longint'(t);
        offered = ROUND_UP ? metric[c][p] > (product + 15) >> 4 : metric[c][p] >= product >> 4;
        if (offered) begin
          slot = 0;
          while (slot < count && list_metric[slot] >= metric[c][p]) slot++;
          if (slot < 8) begin
            for (int i = 7; i > slot; i--) begin
              list_metric[i] = list_metric[i - 1];
              list_cand[i] = list_cand[i - 1];
              list_pos[i] = list_pos[i - 1];
            end
            list_metric[slot] = metric[c][p];
            list_cand[slot] = c;
            list_pos[slot] = p;
            if (count < 8) count++;
          end
        end
      end
    end
    if (free >= count + 2) begin
      for (int i = 0; i < count; i++)
        expected.push_back(peak_record(ref_window, list_cand[i], list_pos[i], floor_value[list_cand[i]], list_metric[i]));
      expected.push_back(end_record(ref_window, ref_overflow, count, ref_dropped));
      ref_dropped = 0;
      ref_overflow = 0;
    end else if (free >= 1) begin
      ref_dropped = ref_dropped == 65535 ? ref_dropped : ref_dropped + 1;
      expected.push_back(end_record(ref_window, 1'b1, 0, ref_dropped));
      ref_dropped = 0;
      ref_overflow = 0;
    end else begin
      ref_dropped = ref_dropped == 65535 ? ref_dropped : ref_dropped + 1;
      ref_overflow = 1;
    end
    ref_window = (ref_window + 1) & 16'hFFFF;
    return count;
  endfunction

  function automatic int peaks_of(int w, int t);
    int saved_window = ref_window;
    int saved_dropped = ref_dropped;
    bit saved_overflow = ref_overflow;
    int saved_size = expected.size();
    int count = reference(w, t, 0);
    ref_window = saved_window;
    ref_dropped = saved_dropped;
    ref_overflow = saved_overflow;
    while (expected.size() > saved_size) void'(expected.pop_back());
    return count;
  endfunction

  // one window through the unit
  task automatic run_window(input int w, input int t, input int free, input string name);
    item_t item;
    int cycles;
    free_entries = free;
    void'(reference(w, t, free));
    for (int k = 0; k < PARTS; k++) begin
      for (int i = 0; i < GROUP; i++) begin
        item.kind = 1'b0;
        item.cand = 7'(k * GROUP + i);
        item.pos = 6'd0;
        item.value = 30'(floor_sum[k * GROUP + i]);
        queue[k].push_back(item);
      end
      for (int p = 0; p < w; p++) begin
        for (int i = 0; i < GROUP; i++) begin
          item.kind = 1'b1;
          item.cand = 7'(k * GROUP + i);
          item.pos = 6'(p);
          item.value = 30'(metric[k * GROUP + i][p]);
          queue[k].push_back(item);
        end
      end
    end
    @(posedge clk);
    #0.1;
    start = 1'b1;
    win_len = 7'(w);
    thresh = 8'(t);
    #0.01;
    if (!busy) fail("busy low in the start cycle");
    @(posedge clk);
    #0.1;
    start = 1'b0;
    win_len = 7'hx;
    thresh = 8'hx;
    cycles = 1;
    while (busy) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    for (int k = 0; k < PARTS; k++)
      if (queue[k].size() != 0) fail($sformatf("%s: partition %0d has %0d items left", name, k, queue[k].size()));
    if (written.size() != expected.size())
      fail($sformatf("%s: %0d records written, %0d expected", name, written.size(), expected.size()));
    for (int i = 0; i < written.size() && i < expected.size(); i++)
      if (written[i] !== expected[i])
        fail($sformatf("%s: record %0d is %016h, expected %016h", name, i, written[i], expected[i]));
    if (window_count != 16'(ref_window)) fail($sformatf("%s: window count %0d", name, window_count));
    $display("INFO %s: W %0d T %02h free %0d, %0d records, %0d cycles", name, w, t, free, written.size(), cycles);
    written.delete();
    expected.delete();
  endtask

  function automatic void fill(int w, longint unsigned floor_top, longint unsigned metric_top, int metric_set);
    for (int c = 0; c < CANDIDATES; c++) begin
      floor_sum[c] = ({$urandom, $urandom} % (floor_top + 1)) * longint'(w) + longint'($urandom_range(w - 1));
      if (floor_sum[c] > 64'h3FFF_FFFF) floor_sum[c] = 64'h3FFF_FFFF - longint'($urandom_range(100));
      for (int p = 0; p < 64; p++) begin
        if (metric_set > 0) metric[c][p] = longint'($urandom_range(metric_set - 1)) * 1000;
        else metric[c][p] = {$urandom, $urandom} % (metric_top + 1);
      end
    end
  endfunction

  // Windows of one position, so that each floor is its floor sum. Floors
  // near 2^24, near 2^28, above the clamp, and just below the one whose
  // threshold passes the largest metric, each with metrics at floor(P / 16),
  // ceil(P / 16) and one above, 0 and 2^24 - 1. Six candidates a window carry
  // them, so that the peak list shows every offer. The other candidates are
  // never offered with T of 1 or more.
  task automatic run_edges(input int t);
    longint unsigned floors [$];
    longint unsigned edge_floor [$];
    longint unsigned edge_metric [$];
    floors = '{64'hFF_FFFF, 64'h100_0000, 64'hFFF_FFFF, 64'h1000_0000, 64'h1000_0005, 64'h3FFF_FFFF};
    if (t > 0) begin
      floors.push_back(METRIC_MAX * 16 / longint'(t));
      floors.push_back(METRIC_MAX * 16 / longint'(t) - 1);
    end
    foreach (floors[i]) begin
      longint unsigned product;
      longint unsigned metrics [5];
      product = floors[i] * longint'(t);
      metrics = '{product >> 4, (product + 15) >> 4, ((product + 15) >> 4) + 1, 0, METRIC_MAX};
      foreach (metrics[k]) begin
        bit seen;
        seen = metrics[k] > METRIC_MAX;
        for (int j = 0; j < k; j++)
          if (metrics[j] == metrics[k]) seen = 1'b1;
        if (!seen) begin
          edge_floor.push_back(floors[i]);
          edge_metric.push_back(metrics[k]);
        end
      end
    end
    for (int first = 0; first < edge_floor.size(); first += 6) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        floor_sum[c] = 64'h10_0000;
        metric[c][0] = 0;
      end
      for (int k = 0; k < 6 && first + k < edge_floor.size(); k++) begin
        floor_sum[k] = edge_floor[first + k];
        metric[k][0] = edge_metric[first + k];
      end
      run_window(1, t, 64, $sformatf("edges T %0d", t));
    end
  endtask

  initial begin
    int n;
    rst_n = 1'b0;
    start = 1'b0;
    win_len = 7'd64;
    thresh = 8'h30;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // floors, thresholds and peaks against the direct computation
    fill(64, 1000, 4000, 0);
    run_window(64, 8'h30, 64, "full window");
    stall_percent = 40;
    fill(17, 100000, 400000, 0);
    run_window(17, 8'h2C, 64, "stalled partitions");
    stall_percent = 0;
    fill(1, 64'h3FFF_FFFF, METRIC_MAX, 0);
    run_window(1, 8'hFF, 64, "large floors");
    fill(2, 64'h0FFF_FFFF, METRIC_MAX, 0);
    run_window(2, 8'h01, 64, "saturated floors");
    fill(2, 64'h00FF_FFFF, METRIC_MAX, 0);
    run_window(2, 8'h11, 64, "floors near the record limit");
    fill(5, 50, 0, 4);
    run_window(5, 8'h00, 64, "ties");
    fill(3, 10, 0, 1);
    run_window(3, 8'h00, 64, "all equal");
    fill(4, 1000, 3000, 0);
    for (int c = 0; c < CANDIDATES; c++) for (int p = 0; p < 64; p++) metric[c][p] = 0;
    run_window(4, 8'h10, 64, "no peaks");

    // threshold edges
    foreach (EDGE_THRESHOLDS[i]) run_edges(EDGE_THRESHOLDS[i]);

    // write-out against the free entries
    fill(6, 1000, 3000, 0);
    n = peaks_of(6, 8'h20);
    run_window(6, 8'h20, n + 2, "exactly enough room");
    fill(6, 1000, 3000, 0);
    n = peaks_of(6, 8'h20);
    run_window(6, 8'h20, n + 1, "one entry short");
    fill(3, 1000, 3000, 0);
    run_window(3, 8'h20, 0, "full fifo 1");
    run_window(3, 8'h20, 0, "full fifo 2");
    run_window(3, 8'h20, 0, "full fifo 3");
    run_window(3, 8'h20, 64, "after dropped windows");
    run_window(3, 8'h20, 0, "full fifo 4");
    run_window(3, 8'h20, 1, "reserved entry only");
    run_window(3, 8'h20, 64, "counts cleared");

    // window number across the carry out of its low byte
    fill(1, 1000, 3000, 0);
    while (ref_window < 258) run_window(1, 8'h20, 64, "window number carry");

    if (errors == 0) $display("PASS rimd_decision unit");
    else $display("FAIL rimd_decision unit, %0d errors", errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
