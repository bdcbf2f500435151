`timescale 1ns/1ps

module rimd_host_reset_tb;

  localparam real CLK_HALF = 0.37035;
  localparam real HCLK_HALF = 1.111;

  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_WIN_LEN     = 12'h008;
  localparam logic [11:0] A_SCALE       = 12'h00C;
  localparam logic [11:0] A_THRESH      = 12'h010;
  localparam logic [11:0] A_IRQ_EN      = 12'h014;
  localparam logic [11:0] A_HOST_STATUS = 12'h018;
  localparam logic [11:0] A_FIFO_LEVEL  = 12'h028;
  localparam logic [11:0] A_REPORT_LO   = 12'h030;
  localparam logic [11:0] A_REPORT_HI   = 12'h034;

  localparam int RESET_CYCLES = 6;
  localparam int RECORDS = 3;

  // watch stages of a trial
  localparam int IDLE       = 0;
  localparam int SETTLED    = 1;
  localparam int ACCESSED   = 2;
  localparam int CORE_RESET = 3;
  localparam int RELEASED   = 4;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  realtime clk_stretch = 0.0;
  realtime clk_period;

  // clk, stretched by the sweep
  initial begin
    forever begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
      if (clk_stretch > 0.0) begin
        #(clk_stretch);
        clk_stretch = 0.0;
      end
    end
  end

  always #(HCLK_HALF) hclk = ~hclk;

  logic        rst_n;
  logic        hresetn;
  logic        core_rst_n;
  logic        host_rst_n;
  logic        host_rst_late_n;
  logic        host_rst_in_core_n;
  logic        core_rst_in_host_n;
  realtime     reset_delay = 0.0;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  logic        cfg_update;
  logic        cfg_run;
  logic [6:0]  cfg_win_len;
  logic [4:0]  cfg_scale;
  logic [7:0]  cfg_thresh;
  logic        cfg_close_req;

  logic        rpt_wr_en;
  logic [63:0] rpt_wr_data;
  logic [6:0]  rpt_free;

  rimd_resets u_resets (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_rst_n         (core_rst_n),
    .host_rst_n         (host_rst_n),
    .host_rst_in_core_n (),
    .core_rst_in_host_n (core_rst_in_host_n)
  );

  // The dut's copy of the host reset into clk is made from host_rst_n delayed
  // by reset_delay, so a clk edge less than that after host_rst_n falls misses
  // it and the copy lands one clk cycle after the request toggle does. The
  // delay stands for the unbounded difference in resolution time between two
  // synchronizers, which zero-delay simulation never shows.
  always @(host_rst_n) host_rst_late_n <= #(reset_delay) host_rst_n;

  rimd_sync u_host_in_core_sync (
    .clk (clk),
    .d   (host_rst_late_n),
    .q   (host_rst_in_core_n)
  );

  rimd_host dut (
    .hclk               (hclk),
    .host_rst_n         (host_rst_n),
    .core_rst_in_host_n (core_rst_in_host_n),
    .hresetn            (hresetn),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .host_rst_in_core_n (host_rst_in_core_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (3'd2),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .irq                (irq),
    .cfg_update         (cfg_update),
    .cfg_run            (cfg_run),
    .cfg_win_len        (cfg_win_len),
    .cfg_scale          (cfg_scale),
    .cfg_thresh         (cfg_thresh),
    .cfg_close_req      (cfg_close_req),
    .st_running         (1'b0),
    .st_run_pending     (1'b0),
    .st_loader_busy     (1'b0),
    .st_draining        (1'b0),
    .st_drop_count      (16'h0),
    .st_window_count    (16'h0),
    .rpt_wr_en          (rpt_wr_en),
    .rpt_wr_data        (rpt_wr_data),
    .rpt_free           (rpt_free),
    .scan_en            (1'b0),
    .test_mode          (1'b0)
  );

  int      errors = 0;
  string   context_text;

  int      stage = IDLE;
  int      stray_updates;
  logic    stray_run;
  logic    stray_close;
  logic [6:0] stray_win_len;
  logic [4:0] stray_scale;
  logic [7:0] stray_thresh;
  realtime stray_time;
  int      resent_updates;
  logic    resent_run;
  logic    resent_close;
  logic [6:0] resent_win_len;
  logic [4:0] resent_scale;
  logic [7:0] resent_thresh;
  int      closes;
  int      run_rises;
  realtime run_rise_time;
  logic    run_seen;
  int      irq_rises;
  realtime irq_rise_time;
  int      free_rises;
  logic [6:0] free_at_access;
  logic [6:0] free_risen;
  realtime free_rise_time;
  realtime host_fall_time;
  realtime event_phase;
  realtime access_time;
  logic    pin_low_seen;
  realtime pin_low_time;
  logic    host_reset_seen;
  logic    departure_late [2];
  realtime departure_time [2];
  int      late_sends;
  realtime late_send_time;
  int      late_arrivals;
  realtime late_arrival_time;
  realtime late_arrival_departure;
  int      outcome_counts [string];

  task automatic fail(input string what);
    errors++;
    $display("FAIL %t %s: %s", $realtime, context_text, what);
  endtask

  // core side watch
  always @(posedge clk) begin
    if (stage == ACCESSED && !host_rst_in_core_n) stage = CORE_RESET;
    if (stage == CORE_RESET && host_rst_in_core_n) stage = RELEASED;
    if (stage >= ACCESSED && cfg_update) begin
      if (stage < RELEASED) begin
        if (stray_updates == 0) begin
          stray_run     = cfg_run;
          stray_close   = cfg_close_req;
          stray_win_len = cfg_win_len;
          stray_scale   = cfg_scale;
          stray_thresh  = cfg_thresh;
          stray_time    = $realtime;
        end
        stray_updates++;
      end else begin
        if (resent_updates == 0) begin
          resent_run     = cfg_run;
          resent_close   = cfg_close_req;
          resent_win_len = cfg_win_len;
          resent_scale   = cfg_scale;
          resent_thresh  = cfg_thresh;
        end
        resent_updates++;
      end
    end
    if (stage >= ACCESSED && cfg_close_req) closes++;
    if (stage >= ACCESSED && cfg_run === 1'b1 && run_seen !== 1'b1) begin
      if (run_rises == 0) run_rise_time = $realtime;
      run_rises++;
    end
    if (stage == ACCESSED && rpt_free > free_at_access) begin
      if (free_rises == 0) begin
        free_risen     = rpt_free;
        free_rise_time = $realtime;
      end
      free_rises++;
    end
    if (stage >= ACCESSED && cfg_update && departure_late[dut.u_cfg_handshake.seen_q]) begin
      if (late_arrivals == 0) begin
        late_arrival_time      = $realtime;
        late_arrival_departure = departure_time[dut.u_cfg_handshake.seen_q];
      end
      late_arrivals++;
    end
    run_seen = cfg_run;
  end

  // host side watch
  // A request toggle at an edge with the handshake out of reset is a transfer
  // leaving, and one with it in reset is the reset clearing the flip-flop.
  // Either is late from the edge at which the pin is seen low until the host
  // reset has been released, since the core would take it for a transfer.
  // Both are filed under the value they leave on the request line and matched
  // to the value the core takes, since the reset's toggle can follow a
  // transfer before the core has taken it.
  always @(posedge hclk) begin
    logic request_was;
    logic request_now;
    logic host_ran;
    request_was = dut.u_cfg_handshake.request_q;
    host_ran = host_rst_n & core_rst_in_host_n;
    if (stage >= ACCESSED && !hresetn && !pin_low_seen) begin
      pin_low_seen = 1'b1;
      pin_low_time = $realtime;
    end
    if (stage >= ACCESSED && !host_ran) host_reset_seen = 1'b1;
    #0.05;
    request_now = dut.u_cfg_handshake.request_q;
    if (stage >= ACCESSED && request_now !== request_was) begin
      departure_time[request_now] = $realtime - 0.05;
      departure_late[request_now] = pin_low_seen && !(host_reset_seen && host_ran);
      if (departure_late[request_now] && host_ran) begin
        if (late_sends == 0) late_send_time = departure_time[request_now];
        late_sends++;
      end
    end
  end

  always @(posedge irq) begin
    if (stage >= SETTLED) begin
      if (irq_rises == 0) irq_rise_time = $realtime;
      irq_rises++;
    end
  end

  // clk phase at host_rst_n fall
  always @(negedge host_rst_n) begin
    host_fall_time = $realtime;
    @(posedge clk);
    event_phase = $realtime - host_fall_time;
  end

  // one AHB-Lite transfer
  task automatic ahb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp, output int wait_states);
    int cycles;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    do @(posedge hclk); while (!ahb_hreadyout);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    cycles = 0;
    resp = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hresp) resp = 1'b1;
      if (ahb_hreadyout) break;
      cycles++;
    end
    rdata = ahb_hrdata;
    wait_states = cycles;
    #0.1;
    ahb_hwdata = 32'h0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic resp;
    int wait_states;
    ahb_transfer(1'b1, addr, data, rdata, resp, wait_states);
    if (resp) fail($sformatf("write %03h answered ERROR, expected OKAY", addr));
    if (wait_states != 1) fail($sformatf("write %03h took %0d wait states, expected 1", addr, wait_states));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    logic resp;
    int wait_states;
    ahb_transfer(1'b0, addr, 32'h0, data, resp, wait_states);
    if (resp) fail($sformatf("read %03h answered ERROR, expected OKAY", addr));
    if (wait_states != 1) fail($sformatf("read %03h took %0d wait states, expected 1", addr, wait_states));
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected) fail($sformatf("read %03h gave %08h, expected %08h", addr, data, expected));
  endtask

  task automatic wait_hclk(input int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic core_write(input logic [63:0] data);
    @(posedge clk);
    #0.05;
    rpt_wr_en   = 1'b1;
    rpt_wr_data = data;
    @(posedge clk);
    #0.05;
    rpt_wr_en   = 1'b0;
  endtask

  function automatic int edge_index(input realtime at);
    return int'((at - access_time) / (2.0 * HCLK_HALF));
  endfunction

  // what the core saw of the CTRL write of 3
  function automatic string write_outcome();
    if (stray_updates == 0 && closes == 0 && run_rises == 0) return "none";
    if (stray_updates == 1 && stray_run === 1'b1 && stray_close === 1'b1 && stray_win_len === 7'd17
        && stray_scale === 5'd3 && stray_thresh === 8'hA5 && closes == 1 && run_rises == 1)
      return "all";
    return $sformatf("part (%0d transfers before the reset, the first with run %0d close %0d, %0d close requests, %0d run rises)",
                     stray_updates, stray_run, stray_close, closes, run_rises);
  endfunction

  function automatic logic [63:0] entry(input int n);
    return {32'hA500_0000 + 32'(n), 32'h1234_0000 + 32'(n)};
  endfunction

  task automatic read_entry(input int n);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(A_REPORT_LO, low);
    read_reg(A_REPORT_HI, high);
    if ({high, low} !== entry(n))
      fail($sformatf("entry %0d read %08h_%08h, expected %016h", n, high, low, entry(n)));
  endtask

  task automatic wait_core_config(input logic run, input logic [6:0] win_len, input logic [4:0] scale,
                                  input logic [7:0] thresh);
    int cycles;
    cycles = 0;
    while ((cfg_run !== run || cfg_win_len !== win_len || cfg_scale !== scale || cfg_thresh !== thresh)
           && cycles < 60) begin
      @(posedge hclk);
      cycles++;
    end
    if (cycles == 60)
      fail($sformatf("core config %0d %0d %0d %02h, expected %0d %0d %0d %02h",
                     cfg_run, cfg_win_len, cfg_scale, cfg_thresh, run, win_len, scale, thresh));
  endtask

  // The sweep sets the time from an hclk edge to the next clk edge. It only
  // stretches a clk cycle, between transfers, so that no clk cycle is short.
  // An odd phase in ps keeps clk edges off hclk rising edges on the 1 ps grid.
  task automatic set_phase(input realtime phase);
    realtime edge_time;
    realtime offset;
    @(posedge hclk);
    edge_time = $realtime;
    @(posedge clk);
    offset = $realtime - edge_time;
    clk_stretch = phase - offset;
    while (clk_stretch < 0.0) clk_stretch += clk_period;
    @(posedge clk);
  endtask

  // The address phase is sampled at edge E0, and the pin falls in the cycle
  // after E<fall_cycle> and stays low for RESET_CYCLES cycles.
  task automatic transfer_with_reset(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                     input int fall_cycle);
    logic ready [0:15];
    logic resp_seen;
    int seen_low;
    resp_seen = 1'b0;
    seen_low = 0;

    // address phase
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    @(posedge hclk);
    if (!ahb_hreadyout) fail("hreadyout low at the address phase");
    access_time = $realtime;
    free_at_access = rpt_free;
    stage = ACCESSED;
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;

    // data phase and the pin
    for (int n = 0; n <= fall_cycle + RESET_CYCLES; n++) begin
      if (n == fall_cycle) begin
        #0.9;
        hresetn = 1'b0;
      end
      if (n == fall_cycle + RESET_CYCLES) begin
        #0.9;
        hresetn = 1'b1;
        break;
      end
      @(posedge hclk);
      ready[n + 1] = ahb_hreadyout;
      if (ahb_hresp) resp_seen = 1'b1;
      if (seen_low == 0 && !hresetn) seen_low = n + 1;
      if (n + 1 == 2) begin
        #0.1;
        ahb_hwdata = 32'h0;
      end
    end

    // hreadyout and response
    if (ready[1] !== 1'b0) fail("hreadyout high in the first data-phase cycle, expected low");
    if (ready[2] !== 1'b1) fail("hreadyout low in the second data-phase cycle, expected high");
    if (ready[seen_low + 1] !== 1'b1)
      fail($sformatf("hreadyout low at E%0d, one edge after the pin was seen low at E%0d, expected high",
                     seen_low + 1, seen_low));
    if (resp_seen) fail("ERROR response during the transfer, expected OKAY");
  endtask

  task automatic run_trial(input string test, input int fall_cycle, input string variant,
                           input int delay_ps, input int step, input int phase_ps, output logic failed);
    int errors_before;
    int cycles;
    logic run_before;
    logic control;
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
    string expected;
    string outcome;

    errors_before = errors;
    context_text = $sformatf("%s %s fall after E%0d delay %0d ps step %0d", test, variant, fall_cycle, delay_ps, step);
    control = (test == "control");
    run_before = (variant != "ctrl");
    write = (variant != "report_hi");
    addr = (variant == "ctrl") ? A_CTRL : (variant == "irq_en") ? A_IRQ_EN : A_REPORT_HI;
    wdata = (variant == "ctrl") ? 32'h3 : (variant == "irq_en") ? 32'h1 : 32'h0;

    stage = IDLE;
    stray_updates = 0;
    resent_updates = 0;
    closes = 0;
    run_rises = 0;
    irq_rises = 0;
    free_rises = 0;
    pin_low_seen = 1'b0;
    host_reset_seen = 1'b0;
    departure_late = '{1'b0, 1'b0};
    late_sends = 0;
    late_arrivals = 0;
    reset_delay = delay_ps / 1000.0;

    // power-on reset
    @(posedge hclk);
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(8);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_hclk(12);

    // configuration and records
    write_reg(A_WIN_LEN, 32'd17);
    write_reg(A_SCALE, 32'd3);
    write_reg(A_THRESH, 32'hA5);
    if (run_before) write_reg(A_CTRL, 32'h1);
    wait_core_config(run_before, 7'd17, 5'd3, 8'hA5);
    for (int n = 0; n < RECORDS; n++) core_write(entry(n));
    wait_hclk(12);
    check_reg(A_FIFO_LEVEL, RECORDS);
    check_reg(A_IRQ_EN, 32'h0);
    check_reg(A_HOST_STATUS, 32'h1);
    if (irq !== 1'b0) fail("irq high before the transfer with IRQ_EN 0");
    stage = SETTLED;

    // the transfer and the reset
    set_phase((phase_ps | 1) / 1000.0);
    transfer_with_reset(write, addr, wdata, fall_cycle);
    context_text = $sformatf("%s %s fall after E%0d delay %0d ps phase %0d ps", test, variant, fall_cycle,
                             delay_ps, int'(event_phase * 1000.0));

    // resent transfer
    cycles = 0;
    while ((stage != RELEASED || resent_updates == 0) && cycles < 60) begin
      @(posedge hclk);
      cycles++;
    end
    wait_hclk(20);
    stage = SETTLED;

    // effects of the transfer
    if (test == "after") begin
      if (late_sends != 0)
        fail($sformatf("transfer left at E%0d with the pin seen low at E%0d (%0d in all), expected none before the reset",
                       edge_index(late_send_time), edge_index(pin_low_time), late_sends));
      if (late_arrivals != 0)
        fail($sformatf("transfer that left at E%0d, with the pin seen low at E%0d, reached clk at %t (%0d in all), expected none",
                       edge_index(late_arrival_departure), edge_index(pin_low_time), late_arrival_time, late_arrivals));
      expected = (fall_cycle >= 3) ? "all" : "none";
      outcome = write_outcome();
      outcome_counts[outcome]++;
      if (outcome != expected)
        fail($sformatf("core saw %s of the CTRL write, expected %s", outcome, expected));
    end else if (control && variant == "ctrl") begin
      if (stray_updates != 1 || stray_run !== 1'b1 || stray_close !== 1'b1)
        fail($sformatf("transfers before the host reset reached clk %0d, first with run %0d close %0d, expected one with run 1 close 1",
                       stray_updates, stray_run, stray_close));
      else if (stray_win_len !== 7'd17 || stray_scale !== 5'd3 || stray_thresh !== 8'hA5)
        fail($sformatf("transfer before the reset carried %0d %0d %02h, expected 17 3 a5",
                       stray_win_len, stray_scale, stray_thresh));
      if (closes != 1) fail($sformatf("cfg_close_req pulses %0d, expected 1", closes));
      if (run_rises != 1) fail($sformatf("cfg_run rises %0d, expected 1", run_rises));
    end else begin
      if (stray_updates != 0)
        fail($sformatf("transfer with run %0d close %0d reached the core at %t before the host reset did (%0d in all), expected none",
                       stray_run, stray_close, stray_time, stray_updates));
      if (closes != 0) fail($sformatf("cfg_close_req pulses %0d, expected none", closes));
      if (run_rises != 0)
        fail($sformatf("cfg_run rose to 1 at %t, expected it to stay 0", run_rise_time));
    end
    if (control && variant == "irq_en") begin
      if (irq_rises == 0) fail("irq stayed 0, expected it to rise with IRQ_EN written and entries held");
    end else if (irq_rises != 0) begin
      fail($sformatf("irq rose at %t, expected 0 throughout with IRQ_EN 0", irq_rise_time));
    end
    if (control && variant == "report_hi") begin
      if (free_rises == 0 || free_risen !== free_at_access + 7'd1)
        fail($sformatf("rpt_free %0d before the host reset reached clk, expected %0d with the entry removed",
                       free_rises == 0 ? free_at_access : free_risen, free_at_access + 7'd1));
    end else if (free_rises != 0) begin
      fail($sformatf("rpt_free rose from %0d to %0d at %t before the host reset reached clk, expected no entry removed",
                     free_at_access, free_risen, free_rise_time));
    end

    // transfer after the reset
    if (resent_updates != 1)
      fail($sformatf("transfers after the host reset %0d, expected 1", resent_updates));
    else if (resent_run !== 1'b0 || resent_close !== 1'b0 || resent_win_len !== 7'd64
             || resent_scale !== 5'd16 || resent_thresh !== 8'h30)
      fail($sformatf("transfer after the reset carried run %0d close %0d %0d %0d %02h, expected run 0 close 0 64 16 30",
                     resent_run, resent_close, resent_win_len, resent_scale, resent_thresh));

    // reset values
    check_reg(A_CTRL, 32'h0);
    check_reg(A_WIN_LEN, 32'd64);
    check_reg(A_SCALE, 32'd16);
    check_reg(A_THRESH, 32'h30);
    check_reg(A_IRQ_EN, 32'h0);
    check_reg(A_HOST_STATUS, 32'h0);
    check_reg(A_FIFO_LEVEL, 32'h0);
    check_reg(A_REPORT_LO, 32'h0);
    check_reg(A_REPORT_HI, 32'h0);
    if (rpt_free !== 7'd64) fail($sformatf("rpt_free %0d after the host reset, expected 64", rpt_free));

    // normal accesses again
    write_reg(A_THRESH, 32'h5A);
    check_reg(A_THRESH, 32'h5A);
    wait_core_config(1'b0, 7'd64, 5'd16, 8'h5A);
    core_write(entry(50));
    wait_hclk(12);
    check_reg(A_FIFO_LEVEL, 32'd1);
    read_entry(50);
    check_reg(A_FIFO_LEVEL, 32'd0);
    stage = IDLE;

    failed = (errors != errors_before);
  endtask

  initial begin
    string test;
    string only_variant;
    string variants [$];
    int delays [$];
    int delay_ps;
    int steps;
    int fall_cycles [$];
    int step_ps;
    int trials;
    int outcome_trials;
    int failed_phases [$];
    string phases_text;
    string falls_text;
    string outcomes_text;
    logic failed;
    realtime first_rise;

    $timeformat(-9, 3, " ns", 0);
    test = "case1";
    only_variant = "";
    steps = 37;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("variant=%s", only_variant));
    void'($value$plusargs("steps=%d", steps));
    if ($value$plusargs("delay=%d", delay_ps)) delays.push_back(delay_ps);
    else delays = '{0, 50, 250};
    variants = (test == "after") ? '{"ctrl"} : '{"ctrl", "irq_en", "report_hi"};
    context_text = test;

    // The control's pin falls after E3, when a configuration write has also
    // left in a transfer. The CTRL write of after completes at E2 and the
    // transfer leaves at E3 unless the pin is low there, so the core sees none
    // of it with the pin falling after E2 and all of it after E3 or E4.
    case (test)
      "case1":   fall_cycles = '{0};
      "case2":   fall_cycles = '{1};
      "control": fall_cycles = '{3};
      "after":   fall_cycles = '{3, 2, 4};
      default: begin
        fail($sformatf("no test %s", test));
        $display("BENCH FAIL");
        $error("unknown test %s", test);
        $finish;
      end
    endcase

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h0;
    ahb_hwdata = 32'h0;
    rpt_wr_en = 1'b0;
    rpt_wr_data = 64'h0;
    rst_n = 1'b0;
    hresetn = 1'b0;

    @(posedge clk);
    first_rise = $realtime;
    @(posedge clk);
    clk_period = $realtime - first_rise;
    step_ps = int'(clk_period * 1000.0) / steps;
    falls_text = "";
    foreach (fall_cycles[f]) falls_text = {falls_text, f == 0 ? "" : ", ", $sformatf("E%0d", fall_cycles[f])};
    $display("INFO test %s, fall after %s, clk %0d ps, %0d phase steps of %0d ps", test, falls_text,
             int'(clk_period * 1000.0), steps, step_ps);

    trials = 0;
    foreach (fall_cycles[f]) begin
      outcome_counts.delete();
      foreach (variants[v]) begin
        if (only_variant != "" && only_variant != variants[v]) continue;
        foreach (delays[d]) begin
          failed_phases.delete();
          for (int step = 0; step < steps; step++) begin
            run_trial(test, fall_cycles[f], variants[v], delays[d], step, 11 + step * step_ps, failed);
            if (failed) failed_phases.push_back(int'(event_phase * 1000.0));
            trials++;
          end
          phases_text = "";
          foreach (failed_phases[i]) phases_text = {phases_text, $sformatf(" %0d", failed_phases[i])};
          $display("RESULT %s %s fall after E%0d delay %0d ps: %0d of %0d phases failed%s", test, variants[v],
                   fall_cycles[f], delays[d], failed_phases.size(), steps,
                   failed_phases.size() == 0 ? "" : {", phases in ps:", phases_text});
        end
      end

      // one outcome at every phase and delay
      if (outcome_counts.num() != 0) begin
        outcome_trials = 0;
        foreach (outcome_counts[o]) outcome_trials += outcome_counts[o];
        outcomes_text = "";
        foreach (outcome_counts[o])
          outcomes_text = {outcomes_text, outcomes_text == "" ? "" : ", ",
                           $sformatf("%s of the CTRL write in %0d of %0d trials", o, outcome_counts[o], outcome_trials)};
        $display("RESULT %s fall after E%0d: core saw %s", test, fall_cycles[f], outcomes_text);
        if (outcome_counts.num() > 1) begin
          context_text = $sformatf("%s fall after E%0d", test, fall_cycles[f]);
          fail($sformatf("core saw %s, expected one outcome at every phase and delay", outcomes_text));
        end
      end
    end

    context_text = test;
    if (trials == 0) fail("no trials run");
    $display("INFO %0d trials, %0d failed checks", trials, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2000000;
    context_text = "watchdog";
    fail("run not finished after 2 ms");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
