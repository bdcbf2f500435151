`timescale 1ps/1ps

module rimd_datapath_tb;
  import rimd_pkg::*;

  localparam int HALF_PERIOD = 370;

  typedef struct {
    int       serial;
    int       antenna;
    int       pos;
    int       beats;
  } symbol_t;

  typedef enum {EV_PASS, EV_CLOSE} event_kind_t;

  typedef struct {
    event_kind_t kind;
    int          serial;
    int          pos;
    int          win_len;
    int          scale;
    int          thresh;
  } event_t;

  typedef struct {
    int          part;
    int          lane;
    int          addr;
    logic [31:0] data;
  } load_t;

  logic clk = 1'b0;
  always #HALF_PERIOD clk = ~clk;

  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         hclk = 1'b0;
  always #1111 hclk = ~hclk;

  // configuration read by the host stand-in
  logic         cfg_update = 1'b0;
  logic         cfg_run = 1'b0;
  logic [6:0]   cfg_win_len = 7'd64;
  logic [4:0]   cfg_scale = 5'd16;
  logic [7:0]   cfg_thresh = 8'h30;
  logic         cfg_close_req = 1'b0;

  logic         smp_valid = 1'b0;
  logic         smp_ready;
  logic [511:0] smp_data = '0;
  logic [7:0]   smp_antenna = '0;
  logic [5:0]   smp_symbol = '0;
  logic         smp_last = 1'b0;
  logic         seq_tvalid = 1'b0;
  logic         seq_tready;
  logic [255:0] seq_tdata = '0;
  logic [6:0]   seq_tdest = '0;
  logic         seq_tlast = 1'b0;
  logic [CHAINS-1:0] scan_out;

  rimd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .smp_antenna   (smp_antenna),
    .smp_symbol    (smp_symbol),
    .smp_last      (smp_last),
    .seq_tvalid    (seq_tvalid),
    .seq_tready    (seq_tready),
    .seq_tdata     (seq_tdata),
    .seq_tdest     (seq_tdest),
    .seq_tlast     (seq_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [511:0] beat_data(int serial, int beat);
    logic [511:0] d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = {serial[11:0], beat[6:0], i[3:0], 9'(serial * 7 + beat * 3 + i)};
    end
    return d;
  endfunction

  function automatic logic [255:0] seq_beat_data(int dest, int beat);
    logic [255:0] d;
    for (int k = 0; k < 8; k++) begin
      d[32*k +: 32] = {8'hA5, dest[7:0], beat[7:0], k[7:0]};
    end
    return d;
  endfunction

  // drain items of the partition models, read back by the decision model
  function automatic logic [29:0] drain_value(int drain, bit metric, int cand, int pos);
    if (metric) begin
      return {6'd0, drain[4:0], cand[6:0], pos[5:0], 6'(cand + 3 * pos + drain)};
    end
    return {drain[11:0], 4'hF, cand[6:0], 7'(5 * cand + drain)};
  endfunction

  // window model
  event_t  expect_q[$];
  load_t   load_q[$];
  symbol_t stream_q[$];
  bit      model_running = 1'b0;
  bit      model_open = 1'b0;
  int      model_win_len = 64;
  int      model_scale = 16;
  int      model_thresh = 'h30;
  int      model_prev_pos = -1;
  int      drops_sent = 0;
  int      last_beat_cycle[int];

  function automatic void push_pass(int serial, int pos);
    expect_q.push_back('{EV_PASS, serial, pos, model_win_len, model_scale, model_thresh});
  endfunction

  function automatic void push_close();
    expect_q.push_back('{EV_CLOSE, 0, 0, model_win_len, model_scale, model_thresh});
  endfunction

  function automatic void take_config();
    model_win_len = int'(cfg_win_len);
    model_scale   = int'(cfg_scale);
    model_thresh  = int'(cfg_thresh);
  endfunction

  function automatic void model_symbol(symbol_t s);
    bit decrease;
    if ((s.beats != BEATS) || (s.antenna > 191)) begin
      return;
    end
    decrease = (model_prev_pos >= 0) && (s.pos < model_prev_pos);
    model_prev_pos = s.pos;
    if (!model_running) begin
      return;
    end
    if (!model_open) begin
      if (decrease) begin
        model_open = 1'b1;
        take_config();
        push_pass(s.serial, s.pos);
      end
    end else begin
      if (decrease) begin
        push_close();
        take_config();
      end
      push_pass(s.serial, s.pos);
    end
  endfunction

  // Stimulus changes at the falling edge and checks sample there too, so
  // no simulator orders them against the design's rising edge. Valid is
  // held high while symbols wait, except in the gaps test, which takes it
  // low before a beat with a chance of 30 percent (+gap_percent=N).
  int gap_percent = 0;

  initial begin
    symbol_t s;
    @(negedge clk);
    forever begin
      while (stream_q.size() == 0) begin
        smp_valid <= 1'b0;
        @(negedge clk);
      end
      s = stream_q.pop_front();
      for (int b = 0; b < s.beats; b++) begin
        while ($urandom_range(99) < gap_percent) begin
          smp_valid <= 1'b0;
          @(negedge clk);
        end
        smp_valid   <= 1'b1;
        smp_data    <= beat_data(s.serial, b);
        smp_antenna <= 8'(s.antenna);
        smp_symbol  <= 6'(s.pos);
        smp_last    <= (b == s.beats - 1);
        while (!smp_ready) begin
          @(negedge clk);
        end
        @(negedge clk);
      end
      last_beat_cycle[s.serial] = cycle;
      model_symbol(s);
    end
  end

  int serial_next = 1;

  task automatic send_symbol(int antenna, int pos, int beats = BEATS);
    stream_q.push_back('{serial_next, antenna, pos, beats});
    serial_next++;
    if ((beats != BEATS) || (antenna > 191)) begin
      drops_sent++;
    end
  endtask

  task automatic wait_stream_idle();
    while ((stream_q.size() != 0) || smp_valid) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_replay_done();
    int quiet;
    quiet = 0;
    while (quiet < 300) begin
      @(negedge clk);
      if (dut.u_sequencer.active_q || (dut.u_sequencer.half_ready != 0)) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic send_packet(int dest, int beats, int rise_after = -1);
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        seq_tvalid <= 1'b0;
        @(negedge clk);
      end
      seq_tvalid <= 1'b1;
      seq_tdata  <= seq_beat_data(dest, b);
      seq_tdest  <= 7'(dest);
      seq_tlast  <= (b == beats - 1);
      while (!seq_tready) begin
        @(negedge clk);
      end
      @(negedge clk);
      if ((dest < CANDIDATES) && (b < 9)) begin
        for (int k = 0; k < 8; k++) begin
          load_q.push_back('{dest / (3 * LANES), (dest % (3 * LANES)) / 3,
                             (dest % 3) * BEATS + 8 * b + k, seq_beat_data(dest, b)[32*k +: 32]});
        end
      end
      if (b == rise_after) begin
        cfg_run <= 1'b1;
      end
    end
    seq_tvalid <= 1'b0;
  endtask

  // scoreboard at the partition pins
  int  pass_serial = 0;
  int  pass_slot = 0;
  int  pass_beat = 0;
  bit  in_pass = 1'b0;
  int  last_start = -1;
  bit  close_seen = 1'b0;
  int  steady_sum = 0;
  int  steady_count = 0;
  int  steady_min = 1000000;
  int  steady_max = 0;
  int  close_gaps[$];
  int  idle_latency = -1;
  int  beats_seen = 0;
  bit  measure = 1'b0;
  int  close_cycle = -1;
  int  reopen_latency = -1;
  int  stop_cycle = -1;

  // equal latency to every partition
  for (genvar k = 1; k < PARTS; k++) begin : g_same
    always @(negedge clk) begin
      if (dut.core_rst_n
          && ((dut.g_part[k].pin_bc_valid != dut.g_part[0].pin_bc_valid)
              || (dut.g_part[k].pin_bc_data != dut.g_part[0].pin_bc_data)
              || (dut.g_part[k].pin_bc_addr != dut.g_part[0].pin_bc_addr)
              || (dut.g_part[k].pin_cfg_close != dut.g_part[0].pin_cfg_close)
              || (dut.g_part[k].pin_cfg_clear != dut.g_part[0].pin_cfg_clear)
              || (dut.g_part[k].pin_cfg_win_len != dut.g_part[0].pin_cfg_win_len))) begin
        $error("cycle %0d: partition %0d pins differ from partition 0", cycle, k);
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    if (dut.core_rst_n) begin
      if (dut.g_part[0].pin_bc_valid) begin
        check_beat();
      end
      if (dut.g_part[0].pin_cfg_close) begin
        check_close();
      end
      check_loads();
    end
  end

  function automatic void check_beat();
    event_t e;
    int     beat;
    beats_seen++;
    if (dut.g_part[0].pin_bc_first) begin
      if (in_pass) begin
        $error("cycle %0d: first beat inside a pass", cycle);
        errors++;
      end
      if (pass_slot == 0) begin
        if ((stop_cycle >= 0) && (cycle > stop_cycle + 10)) begin
          $error("cycle %0d: antenna-symbol started after RUN fell", cycle);
          errors++;
        end
        if (expect_q.size() == 0) begin
          $error("cycle %0d: unexpected pass", cycle);
          errors++;
          return;
        end
        e = expect_q.pop_front();
        if (e.kind != EV_PASS) begin
          $error("cycle %0d: pass where a close was expected", cycle);
          errors++;
          return;
        end
        pass_serial = e.serial;
        if (int'(dut.g_part[0].pin_bc_pos) != e.pos) begin
          $error("cycle %0d: pass position %0d, expected %0d", cycle, dut.g_part[0].pin_bc_pos, e.pos);
          errors++;
        end
        if (int'(dut.g_part[0].pin_cfg_scale) != e.scale) begin
          $error("cycle %0d: scale %0d, expected %0d", cycle, dut.g_part[0].pin_cfg_scale, e.scale);
          errors++;
        end
        if ((last_start >= 0) && measure) begin
          if (close_seen) begin
            close_gaps.push_back(cycle - last_start);
          end else begin
            steady_sum += cycle - last_start;
            steady_count++;
            if (cycle - last_start < steady_min) steady_min = cycle - last_start;
            if (cycle - last_start > steady_max) steady_max = cycle - last_start;
          end
        end
        if ((idle_latency < 0) && last_beat_cycle.exists(pass_serial)) begin
          idle_latency = cycle - last_beat_cycle[pass_serial];
        end
        if (close_seen && measure) begin
          reopen_latency = cycle - close_cycle;
        end
        last_start = cycle;
        close_seen = 1'b0;
      end
      in_pass   = 1'b1;
      pass_beat = 0;
    end
    beat = pass_beat;
    if (!in_pass) begin
      $error("cycle %0d: beat outside a pass", cycle);
      errors++;
      return;
    end
    if ((int'(dut.g_part[0].pin_bc_slot) != pass_slot)
        || (int'(dut.g_part[0].pin_bc_addr) != pass_slot * BEATS + beat)
        || (dut.g_part[0].pin_bc_last != (beat == BEATS - 1))) begin
      $error("cycle %0d: slot %0d addr %0d last %0b at beat %0d of slot %0d", cycle,
             dut.g_part[0].pin_bc_slot, dut.g_part[0].pin_bc_addr, dut.g_part[0].pin_bc_last,
             beat, pass_slot);
      errors++;
    end
    if (dut.g_part[0].pin_bc_data != beat_data(pass_serial, beat)) begin
      $error("cycle %0d: data of symbol %0d beat %0d differs", cycle, pass_serial, beat);
      errors++;
    end
    pass_beat++;
    if (beat == BEATS - 1) begin
      in_pass   = 1'b0;
      pass_slot = (pass_slot + 1) % SLOTS;
    end
  endfunction

  function automatic void check_close();
    event_t e;
    if ((expect_q.size() == 0) || (expect_q[0].kind != EV_CLOSE)) begin
      $error("cycle %0d: unexpected close", cycle);
      errors++;
      return;
    end
    e = expect_q.pop_front();
    close_seen = 1'b1;
    close_cycle = cycle;
    if (int'(dut.g_part[0].pin_cfg_win_len) != e.win_len) begin
      $error("cycle %0d: close with length %0d, expected %0d", cycle, dut.g_part[0].pin_cfg_win_len, e.win_len);
      errors++;
    end
    if (pass_slot != 0 || in_pass) begin
      $error("cycle %0d: close inside an antenna-symbol", cycle);
      errors++;
    end
  endfunction

  // decision start carries the closing window's configuration
  int starts = 0;
  int closes_at_pins = 0;
  always @(negedge clk) begin
    if (dut.dec_start) begin
      starts++;
      if ((expect_q.size() == 0) || (expect_q[0].kind != EV_CLOSE)) begin
        $error("cycle %0d: decision start without a close", cycle);
        errors++;
      end else if ((int'(dut.dec_win_len) != expect_q[0].win_len)
                   || (int'(dut.dec_thresh) != expect_q[0].thresh)) begin
        $error("cycle %0d: decision start with length %0d threshold %h, expected %0d %h", cycle,
               dut.dec_win_len, dut.dec_thresh, expect_q[0].win_len, expect_q[0].thresh);
        errors++;
      end
    end
    if (dut.g_part[0].pin_cfg_close) begin
      closes_at_pins++;
    end
  end

  function automatic void check_loads();
    load_t l;
    for (int k = 0; k < PARTS; k++) begin
      logic        valid;
      logic [3:0]  lane;
      logic [7:0]  addr;
      logic [31:0] data;
      case (k)
        0: begin valid = dut.g_part[0].pin_ld_valid; lane = dut.g_part[0].pin_ld_lane; addr = dut.g_part[0].pin_ld_addr; data = dut.g_part[0].pin_ld_data; end
        1: begin valid = dut.g_part[1].pin_ld_valid; lane = dut.g_part[1].pin_ld_lane; addr = dut.g_part[1].pin_ld_addr; data = dut.g_part[1].pin_ld_data; end
        2: begin valid = dut.g_part[2].pin_ld_valid; lane = dut.g_part[2].pin_ld_lane; addr = dut.g_part[2].pin_ld_addr; data = dut.g_part[2].pin_ld_data; end
        default: begin valid = dut.g_part[3].pin_ld_valid; lane = dut.g_part[3].pin_ld_lane; addr = dut.g_part[3].pin_ld_addr; data = dut.g_part[3].pin_ld_data; end
      endcase
      if (valid) begin
        if (load_q.size() == 0) begin
          $error("cycle %0d: unexpected bank write at partition %0d", cycle, k);
          errors++;
          continue;
        end
        l = load_q.pop_front();
        if ((l.part != k) || (l.lane != int'(lane)) || (l.addr != int'(addr)) || (l.data != data)) begin
          $error("cycle %0d: bank write part %0d lane %0d addr %0d data %h, expected %0d %0d %0d %h",
                 cycle, k, lane, addr, data, l.part, l.lane, l.addr, l.data);
          errors++;
        end
      end
    end
  endfunction

  // stream ports closed from the second edge of a reset until five
  // cycles after the core reset releases
  int reset_edges = 0;
  int release_cycle = -1;
  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  always @(negedge clk) begin
    if (!dut.core_rst_n) begin
      release_cycle = -1;
    end else if (release_cycle < 0) begin
      release_cycle = cycle;
    end
    if ((smp_ready || seq_tready)
        && ((reset_edges >= 2) || !dut.core_rst_n || (cycle < release_cycle + 5))) begin
      $error("cycle %0d: stream ready in or right after reset", cycle);
      errors++;
    end
  end

  // no bank load while running, and beats taken while stopped
  // Ingress decides ready two cycles ahead, so a stall is an error only
  // from the third stopped cycle on.
  int stopped_cycles = 0;
  always @(negedge clk) begin
    stopped_cycles = (dut.core_rst_n && dut.ports_open && !dut.st_running) ? stopped_cycles + 1 : 0;
    if (seq_tready && dut.st_running) begin
      $error("cycle %0d: sequence stream ready while running", cycle);
      errors++;
    end
    if (!smp_ready && (stopped_cycles > 2)) begin
      $error("cycle %0d: sample stream stalled while stopped", cycle);
      errors++;
    end
  end

  task automatic window_of(int first_pos, int positions, int per_pos);
    for (int p = first_pos; p < first_pos + positions; p++) begin
      for (int a = 0; a < per_pos; a++) begin
        send_symbol(a * 5, p);
      end
    end
  endtask

  task automatic wait_running();
    while (!dut.st_running) @(negedge clk);
    model_running = 1'b1;
  endtask

  task automatic run_stream();
    // bank loads while stopped, the last one across a rise of RUN
    send_packet(0, 9);
    send_packet(50, 9);
    send_packet(100, 9);
    send_packet(95, 9, 3);
    if (!dut.st_run_pending) begin
      $error("rise not pending after the packet");
      errors++;
    end
    while (!dut.st_running) @(negedge clk);
    model_running = 1'b1;
    if (load_q.size() != 0) begin
      repeat (20) @(negedge clk);
    end

    // first window at the first position decrease
    send_symbol(0, 7);
    send_symbol(1, 8);
    send_symbol(2, 9, 71);
    send_symbol(3, 0);
    window_of(0, 1, 3);
    window_of(1, 4, 4);
    send_symbol(200, 4);
    send_symbol(7, 4, 73);
    window_of(5, 2, 3);
    while (!dut.g_part[0].pin_bc_valid) @(negedge clk);
    cfg_win_len <= 7'd20;
    cfg_scale   <= 5'd9;
    cfg_thresh  <= 8'h44;

    // second window by a decrease
    window_of(0, 4, 3);
    wait_stream_idle();
    wait_replay_done();

    // close request, then a decrease that closes the empty window
    cfg_win_len   <= 7'd33;
    cfg_thresh    <= 8'h12;
    @(negedge clk);
    cfg_close_req <= 1'b1;
    @(negedge clk);
    cfg_close_req <= 1'b0;
    push_close();
    take_config();
    repeat (10) @(negedge clk);
    window_of(0, 3, 2);
    wait_stream_idle();
    wait_replay_done();

    // stop, stream while stopped, restart
    cfg_run <= 1'b0;
    model_running = 1'b0;
    model_open = 1'b0;
    repeat (20) @(negedge clk);
    if (dut.st_running) begin
      $error("still running after RUN fell");
      errors++;
    end
    send_symbol(0, 1);
    send_symbol(0, 2, 10);
    wait_stream_idle();
    cfg_run <= 1'b1;
    while (!dut.st_running) @(negedge clk);
    model_running = 1'b1;
    send_symbol(0, 5);
    window_of(1, 3, 2);
    wait_stream_idle();
    wait_replay_done();

    // throughput with the input always valid, two closes by decreases
    send_symbol(0, 0);
    window_of(0, 3, 24);
    window_of(0, 1, 24);
    while (!(dut.g_part[0].pin_bc_valid && dut.g_part[0].pin_bc_first)) @(negedge clk);
    @(negedge clk);
    measure = 1'b1;
    wait_stream_idle();
    wait_replay_done();
    measure = 1'b0;

    // RUN falls in the middle of a replay
    window_of(0, 1, 6);
    while (dut.g_part[0].pin_bc_pos != 6'd0 || !dut.g_part[0].pin_bc_valid) @(negedge clk);
    repeat (300) @(negedge clk);
    cfg_run <= 1'b0;
    stop_cycle = cycle;
    model_running = 1'b0;
    model_open = 1'b0;
    wait_stream_idle();
    wait_replay_done();
    expect_q.delete();
  endtask

  task automatic run_reset();
    send_packet(12, 9);
    cfg_run <= 1'b1;
    wait_running();

    // a window, then a close by a decrease with replays waiting behind it
    send_symbol(0, 2);
    window_of(0, 3, 3);
    send_symbol(0, 0);
    send_symbol(1, 5);
    wait_stream_idle();
    while (!dut.g_part[3].pin_dr_busy) @(negedge clk);
    repeat (400) @(negedge clk);
    if (dut.half_ready == 2'b00) begin
      $error("no replay waiting at the reset");
      errors++;
    end

    // core reset in the drain
    rst_n <= 1'b0;
    while (dut.core_rst_n) @(negedge clk);
    model_running = 1'b0;
    model_open = 1'b0;
    model_prev_pos = -1;
    expect_q.delete();
    in_pass = 1'b0;
    pass_slot = 0;
    last_start = -1;
    drops_sent = 0;
    repeat (20) @(negedge clk);
    rst_n <= 1'b1;

    // the first symbol after the reset opens no window
    wait_running();
    send_symbol(0, 0);
    send_symbol(1, 4, 70);
    window_of(2, 1, 2);
    window_of(1, 2, 3);
    send_symbol(0, 0);
    wait_stream_idle();
    wait_replay_done();
    cfg_run <= 1'b0;
    model_running = 1'b0;
    model_open = 1'b0;
    repeat (50) @(negedge clk);
  endtask

  string test_name = "stream";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "stream", "reset": gap_percent = 0;
      "gaps": gap_percent = 30;
      default: begin
        $display("BENCH FAIL");
        $error("no test %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("gap_percent=%d", gap_percent));
    repeat (20) @(negedge clk);
    rst_n   <= 1'b1;
    hresetn <= 1'b1;
    repeat (10) @(negedge clk);

    if (test_name == "reset") begin
      run_reset();
    end else begin
      run_stream();
    end

    while (dut.st_draining) @(negedge clk);
    repeat (3000) @(negedge clk);
    if (expect_q.size() != 0) begin
      $error("%0d expected events not seen, next kind %0d", expect_q.size(), expect_q[0].kind);
      errors++;
    end
    if (load_q.size() != 0) begin
      $error("%0d bank writes not seen", load_q.size());
      errors++;
    end
    if (int'(dut.st_drop_count) != drops_sent) begin
      $error("drop count %0d, expected %0d", dut.st_drop_count, drops_sent);
      errors++;
    end
    if (starts != closes_at_pins) begin
      $error("%0d decision starts for %0d closes", starts, closes_at_pins);
      errors++;
    end
    if ((test_name == "stream") && (steady_sum > 251 * steady_count)) begin
      $error("antenna-symbol spacing in a window above 251 cycles");
      errors++;
    end
    $display("beats at partition 0: %0d, closes: %0d, drain items: %0d", beats_seen, closes_at_pins,
             dut.u_decision.items_q);
    if (steady_count > 0) begin
      $display("antenna-symbol cycles in a window: mean %0d.%02d min %0d max %0d over %0d",
               steady_sum / steady_count, (100 * (steady_sum % steady_count)) / steady_count,
               steady_min, steady_max, steady_count);
    end
    foreach (close_gaps[i]) begin
      $display("first antenna-symbol after a close: %0d cycles after the previous one", close_gaps[i]);
    end
    $display("last beat at the pins to first beat at a partition: %0d cycles", idle_latency);
    if (reopen_latency >= 0) begin
      $display("close at the partition pins to the next first beat: %0d cycles", reopen_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #(740 * 200000);
    $display("BENCH FAIL");
    $error("time-out");
    $finish;
  end

endmodule
