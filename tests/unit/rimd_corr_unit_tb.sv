module rimd_corr_unit_tb;

  parameter int LANES = 8;
  parameter int PART = 2;
  parameter bit STORE_BEYOND_WINDOW = 1'b1;
  localparam int ITEMS = 3 * LANES;
  localparam longint METRIC_MAX = 64'hffffff;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst_n;
  logic         bc_valid;
  logic [511:0] bc_data;
  logic [7:0]   bc_addr;
  logic [1:0]   bc_slot;
  logic [5:0]   bc_pos;
  logic         bc_first;
  logic         bc_last;
  logic         ld_valid;
  logic [3:0]   ld_lane;
  logic [7:0]   ld_addr;
  logic [31:0]  ld_data;
  logic [6:0]   cfg_win_len;
  logic [4:0]   cfg_scale;
  logic         cfg_clear;
  logic         cfg_close;
  logic         dr_valid;
  logic         dr_kind;
  logic [6:0]   dr_cand;
  logic [5:0]   dr_pos;
  logic [29:0]  dr_value;
  logic         dr_credit;
  logic [6:0]   dr_progress;
  logic         dr_busy;
  logic [9:0]   scan_out;

  rimd_corr #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .part_id     (2'(PART)),
    .bc_valid    (bc_valid),
    .bc_data     (bc_data),
    .bc_addr     (bc_addr),
    .bc_slot     (bc_slot),
    .bc_pos      (bc_pos),
    .bc_first    (bc_first),
    .bc_last     (bc_last),
    .ld_valid    (ld_valid),
    .ld_lane     (ld_lane),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .cfg_win_len (cfg_win_len),
    .cfg_scale   (cfg_scale),
    .cfg_clear   (cfg_clear),
    .cfg_close   (cfg_close),
    .dr_valid    (dr_valid),
    .dr_kind     (dr_kind),
    .dr_cand     (dr_cand),
    .dr_pos      (dr_pos),
    .dr_value    (dr_value),
    .dr_credit   (dr_credit),
    .dr_progress (dr_progress),
    .dr_busy     (dr_busy),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'b0),
    .scan_out    (scan_out)
  );

  // reference state

  logic [31:0] bank [LANES][216];
  longint metric [3][64][LANES];
  longint floor_sum [LANES][3];
  int window_length = 64;
  int errors = 0;
  int checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // receive FIFO of the top, eight deep, drained at a random pace

  typedef struct packed {
    logic        kind;
    logic [6:0]  cand;
    logic [5:0]  pos;
    logic [29:0] value;
  } item_t;

  item_t expected[$];
  item_t fifo[$];
  int    pace = 3;

  always @(posedge clk) begin
    if (rst_n && dr_valid) begin
      if (fifo.size() >= 8)
        fail("drain item beyond the credits");
      fifo.push_back('{dr_kind, dr_cand, dr_pos, dr_value});
    end
  end

  always @(negedge clk) begin
    dr_credit <= 1'b0;
    if (fifo.size() > 0 && $urandom_range(pace) == 0) begin
      item_t got;
      item_t want;
      got = fifo.pop_front();
      dr_credit <= 1'b1;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected item kind %0d cand %0d pos %0d", got.kind, got.cand, got.pos));
      end
      else begin
        want = expected.pop_front();
        checked++;
        if (got != want)
          fail($sformatf("item got kind %0d cand %0d pos %0d value %0d, want kind %0d cand %0d pos %0d value %0d",
                         got.kind, got.cand, got.pos, got.value, want.kind, want.cand, want.pos, want.value));
      end
    end
  end

  // dr_progress never falls inside a drain, and is 0 when dr_busy rises

  logic       busy_seen;
  logic [6:0] progress_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dr_busy && !busy_seen && dr_progress != 0)
        fail("dr_progress not 0 as dr_busy rises");
      if (dr_busy && busy_seen && dr_progress < progress_seen)
        fail("dr_progress fell");
      if (!dr_busy && dr_progress != 64)
        fail("dr_progress not 64 outside a drain");
      busy_seen <= dr_busy;
      progress_seen <= dr_progress;
    end
    else begin
      busy_seen <= 1'b0;
    end
  end

  // stimulus

  task automatic idle_inputs();
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    ld_valid = 1'b0;
    cfg_clear = 1'b0;
    cfg_close = 1'b0;
  endtask

  task automatic load_banks();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 0; address < 216; address++) begin
        @(negedge clk);
        bank[lane][address] = $urandom();
        ld_valid = 1'b1;
        ld_lane = 4'(lane);
        ld_addr = 8'(address);
        ld_data = bank[lane][address];
      end
    end
    @(negedge clk);
    ld_valid = 1'b0;
  endtask

  task automatic wait_drain();
    int timeout;
    timeout = 0;
    while (!dr_busy && timeout < 20) begin
      @(negedge clk);
      timeout++;
    end
    if (!dr_busy)
      fail("dr_busy did not rise");
    while ((dr_busy || expected.size() != 0) && timeout < 40000) begin
      @(negedge clk);
      timeout++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d drain items missing", expected.size()));
  endtask

  // kind 0: random, 1: full scale negative, 2: small; a negative scale puts
  // lane 0 just above the saturation point
  task automatic run_pass(input int slot, input int position, input int scale, input int kind);
    longint       total [LANES];
    logic [511:0] data [72];
    for (int lane = 0; lane < LANES; lane++)
      total[lane] = 0;
    for (int beat = 0; beat < 72; beat++) begin
      for (int word = 0; word < 16; word++) begin
        case (kind)
          1:       data[beat][32*word +: 32] = 32'h80008000;
          2:       data[beat][32*word +: 32] = {16'($signed(5'($urandom()))), 16'($signed(5'($urandom())))};
          default: data[beat][32*word +: 32] = $urandom();
        endcase
      end
      for (int lane = 0; lane < LANES; lane++) begin
        longint group_i;
        longint group_q;
        logic [31:0] symbols;
        group_i = 0;
        group_q = 0;
        symbols = bank[lane][slot*72+beat];
        for (int k = 0; k < 16; k++) begin
          longint in_phase;
          longint quadrature;
          longint a;
          longint b;
          in_phase = longint'($signed(data[beat][32*k +: 16]));
          quadrature = longint'($signed(data[beat][32*k+16 +: 16]));
          a = 1 - 2 * longint'(symbols[2*k]);
          b = 1 - 2 * longint'(symbols[2*k+1]);
          group_i += a * in_phase + b * quadrature;
          group_q += a * quadrature - b * in_phase;
        end
        total[lane] += group_i * group_i + group_q * group_q;
      end
    end
    if (scale < 0) begin
      scale = 0;
      while ((total[0] >> scale) >= 2 * (METRIC_MAX + 1))
        scale++;
    end
    for (int beat = 0; beat < 72; beat++) begin
      @(negedge clk);
      bc_valid = 1'b1;
      bc_data = data[beat];
      bc_addr = 8'(slot * 72 + beat);
      bc_slot = 2'(slot);
      bc_pos = 6'(position);
      bc_first = (beat == 0);
      bc_last = (beat == 71);
      cfg_scale = 5'(scale);
    end
    if (!STORE_BEYOND_WINDOW && position >= window_length)
      return;
    for (int lane = 0; lane < LANES; lane++) begin
      longint energy;
      longint updated;
      energy = total[lane] >> scale;
      if (energy > METRIC_MAX)
        energy = METRIC_MAX;
      updated = metric[slot][position][lane] + energy;
      if (updated > METRIC_MAX)
        updated = METRIC_MAX;
      floor_sum[lane][slot] += updated - metric[slot][position][lane];
      metric[slot][position][lane] = updated;
    end
  endtask

  task automatic end_passes();
    @(negedge clk);
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
  endtask

  task automatic expect_drain();
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 3; slot++)
        expected.push_back('{1'b0, 7'(PART * ITEMS + 3 * lane + slot), 6'd0, 30'(floor_sum[lane][slot])});
    for (int position = 0; position < window_length; position++)
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < 3; slot++)
          expected.push_back('{1'b1, 7'(PART * ITEMS + 3 * lane + slot), 6'(position),
                               30'(metric[slot][position][lane])});
    for (int slot = 0; slot < 3; slot++)
      for (int position = 0; position < 64; position++)
        for (int lane = 0; lane < LANES; lane++)
          metric[slot][position][lane] = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 3; slot++)
        floor_sum[lane][slot] = 0;
  endtask

  // the window's length is presented from its first pass until the close
  task automatic open_window(input int length);
    window_length = length;
    cfg_win_len = 7'(length);
  endtask

  task automatic close_window();
    expect_drain();
    cfg_close = 1'b1;
    @(negedge clk);
    cfg_close = 1'b0;
  endtask

  initial begin
    idle_inputs();
    dr_credit = 1'b0;
    cfg_win_len = 7'd64;
    cfg_scale = 5'd0;
    bc_data = '0;
    bc_addr = '0;
    bc_slot = '0;
    bc_pos = '0;
    ld_lane = '0;
    ld_addr = '0;
    ld_data = '0;
    for (int slot = 0; slot < 3; slot++)
      for (int position = 0; position < 64; position++)
        for (int lane = 0; lane < LANES; lane++)
          metric[slot][position][lane] = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < 3; slot++)
        floor_sum[lane][slot] = 0;

    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (dr_valid !== 1'b0 || dr_busy !== 1'b0 || dr_progress !== 7'd64)
      fail("outputs after reset");

    load_banks();

    // clear the store
    cfg_clear = 1'b1;
    @(negedge clk);
    cfg_clear = 1'b0;
    wait_drain();

    // window 1: random data, back-to-back passes, W = 5, close right after the last beat
    open_window(5);
    run_pass(0, 0, 19, 0);
    run_pass(1, 0, 19, 0);
    run_pass(2, 3, 20, 0);
    run_pass(0, 3, 19, 2);
    run_pass(0, 0, 18, 0);
    run_pass(1, 40, 19, 0);
    run_pass(2, 63, 19, 0);
    end_passes();
    close_window();
    pace = 6;
    wait_drain();

    // window 2: saturation of the energy and of the metric, W = 64
    pace = 1;
    open_window(64);
    run_pass(0, 2, 0, 1);
    run_pass(0, 2, 0, 1);
    run_pass(1, 2, 30, 0);
    run_pass(2, 10, 31, 1);
    run_pass(1, 63, 12, 0);
    run_pass(2, 20, -1, 0);
    run_pass(1, 21, -1, 2);
    end_passes();
    repeat (5) @(negedge clk);
    close_window();

    // window 3 starts while window 2 drains, at a position already cleared
    pace = 4;
    while (!(dr_busy && dr_progress > 0))
      @(negedge clk);
    open_window(3);
    run_pass(1, 0, 19, 0);
    end_passes();
    wait_drain();
    close_window();
    wait_drain();

    // window 4: W = 5 with its last pass at 4, the close in the next cycle
    // and the next length presented one cycle after the close, before that
    // pass's update is written
    open_window(5);
    run_pass(0, 0, 19, 0);
    run_pass(1, 40, 19, 0);
    run_pass(2, 4, 19, 0);
    end_passes();
    close_window();
    open_window(3);
    wait_drain();

    // window 5: W = 3 with a pass beyond it
    run_pass(1, 1, 19, 0);
    run_pass(0, 4, 19, 0);
    end_passes();
    close_window();
    wait_drain();

    repeat (20) @(negedge clk);
    if (dr_busy || fifo.size() != 0)
      fail("drain left busy or items left over");
    if (errors == 0 && checked > 0)
      $display("PASS %0d drain items checked, LANES %0d", checked, LANES);
    else
      $error("FAIL %0d errors, %0d items checked", errors, checked);
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL timeout");
    $finish;
  end

endmodule
