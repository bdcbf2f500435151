`timescale 1ns/1ps

module rimd_host_unit_tb;

  localparam real CLK_HALF = 0.37035;
  localparam real HCLK_HALF = 1.111;

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CTRL         = 12'h004;
  localparam logic [11:0] A_WIN_LEN      = 12'h008;
  localparam logic [11:0] A_SCALE        = 12'h00C;
  localparam logic [11:0] A_THRESH       = 12'h010;
  localparam logic [11:0] A_IRQ_EN       = 12'h014;
  localparam logic [11:0] A_HOST_STATUS  = 12'h018;
  localparam logic [11:0] A_CORE_STATUS  = 12'h01C;
  localparam logic [11:0] A_DROP_COUNT   = 12'h020;
  localparam logic [11:0] A_WINDOW_COUNT = 12'h024;
  localparam logic [11:0] A_FIFO_LEVEL   = 12'h028;
  localparam logic [11:0] A_REPORT_LO    = 12'h030;
  localparam logic [11:0] A_REPORT_HI    = 12'h034;
  localparam logic [11:0] A_UNUSED       = 12'h100;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  logic        rst_n;
  logic        hresetn;
  logic        core_rst_n;
  logic        host_rst_n;
  logic        host_rst_in_core_n;
  logic        core_rst_in_host_n;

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

  logic        st_running;
  logic        st_run_pending;
  logic        st_loader_busy;
  logic        st_draining;
  logic [15:0] st_drop_count;
  logic [15:0] st_window_count;

  logic        rpt_wr_en;
  logic [63:0] rpt_wr_data;
  logic [6:0]  rpt_free;

  int errors = 0;
  int updates = 0;
  int closes = 0;
  realtime last_update_time;
  realtime last_write_time;

  rimd_resets u_resets (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_rst_n         (core_rst_n),
    .host_rst_n         (host_rst_n),
    .host_rst_in_core_n (host_rst_in_core_n),
    .core_rst_in_host_n (core_rst_in_host_n)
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
    .st_running         (st_running),
    .st_run_pending     (st_run_pending),
    .st_loader_busy     (st_loader_busy),
    .st_draining        (st_draining),
    .st_drop_count      (st_drop_count),
    .st_window_count    (st_window_count),
    .rpt_wr_en          (rpt_wr_en),
    .rpt_wr_data        (rpt_wr_data),
    .rpt_free           (rpt_free),
    .scan_en            (1'b0),
    .test_mode          (1'b0)
  );

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t %s", $realtime, what);
  endtask

  // core side watch
  always @(posedge hclk) begin
    if (dut.u_regs.cfg_write) last_write_time = $realtime;
  end

  always @(posedge clk) begin
    if (cfg_update) begin
      updates++;
      last_update_time = $realtime;
    end
    if (cfg_close_req) begin
      closes++;
      if (!cfg_update) fail("close request without update");
    end
  end

  // one AHB-Lite transfer, address phase in the next cycle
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
    ahb_hwdata = write ? wdata : 32'hx;
    cycles = 0;
    resp = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hresp && !ahb_hreadyout) resp = 1'b1;
      if (ahb_hreadyout) break;
      cycles++;
    end
    if (ahb_hresp) resp = 1'b1;
    rdata = ahb_hrdata;
    wait_states = cycles;
    // the write data holds through the edge that completes the transfer
    #0.1;
    ahb_hwdata = 32'h0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic resp;
    int wait_states;
    ahb_transfer(1'b1, addr, data, rdata, resp, wait_states);
    if (resp != expect_error) fail($sformatf("write %03h response %0d", addr, resp));
    if (!resp && wait_states != 1) fail($sformatf("write %03h took %0d wait states", addr, wait_states));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input logic expect_error = 1'b0);
    logic resp;
    int wait_states;
    ahb_transfer(1'b0, addr, 32'h0, data, resp, wait_states);
    if (resp != expect_error) fail($sformatf("read %03h response %0d", addr, resp));
    if (!resp && wait_states != 1) fail($sformatf("read %03h took %0d wait states", addr, wait_states));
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

  function automatic logic [63:0] entry(input int n);
    return {32'hA500_0000 + 32'(n), 32'h1234_0000 + 32'(n)};
  endfunction

  task automatic expect_config(input logic run, input logic [6:0] win_len, input logic [4:0] scale, input logic [7:0] thresh);
    if (cfg_run !== run || cfg_win_len !== win_len || cfg_scale !== scale || cfg_thresh !== thresh)
      fail($sformatf("core config %0d %0d %0d %02h, expected %0d %0d %0d %02h",
                     cfg_run, cfg_win_len, cfg_scale, cfg_thresh, run, win_len, scale, thresh));
  endtask

  task automatic read_entry(input int n);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    expected = entry(n);
    read_reg(A_REPORT_LO, low);
    read_reg(A_REPORT_HI, high);
    if ({high, low} !== expected) fail($sformatf("entry %0d read %08h_%08h", n, high, low));
  endtask

  initial begin
    logic [31:0] data;
    logic resp;
    int wait_states;
    int prior;

    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h0;
    ahb_hwdata = 32'h0;
    rpt_wr_en = 1'b0;
    rpt_wr_data = 64'h0;
    st_running = 1'b0;
    st_run_pending = 1'b0;
    st_loader_busy = 1'b0;
    st_draining = 1'b0;
    st_drop_count = 16'h0;
    st_window_count = 16'h0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(8);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_hclk(12);

    // power-on state and the first transfer
    if (updates != 1) fail($sformatf("%0d transfers after power-on", updates));
    expect_config(1'b0, 7'd64, 5'd16, 8'h30);
    check_reg(A_ID, 32'h5249_4D44);
    check_reg(A_CTRL, 32'h0);
    check_reg(A_WIN_LEN, 32'd64);
    check_reg(A_SCALE, 32'd16);
    check_reg(A_THRESH, 32'h30);
    check_reg(A_HOST_STATUS, 32'h0);
    check_reg(A_FIFO_LEVEL, 32'h0);
    check_reg(A_REPORT_LO, 32'h0);
    check_reg(A_UNUSED, 32'h0);
    if (rpt_free !== 7'd64) fail("free entries after power-on");

    // register writes and the configuration transfer
    write_reg(A_WIN_LEN, 32'd0);
    check_reg(A_WIN_LEN, 32'd1);
    write_reg(A_WIN_LEN, 32'd100);
    check_reg(A_WIN_LEN, 32'd64);
    write_reg(A_WIN_LEN, 32'd17);
    write_reg(A_SCALE, 32'hFFFF_FF03);
    write_reg(A_THRESH, 32'h0000_01A5);
    wait_hclk(20);
    prior = updates;
    write_reg(A_CTRL, 32'h1);
    wait (updates > prior);
    $display("INFO config transfer %0.1f ns from the write edge to cfg_update", last_update_time - last_write_time);
    wait_hclk(20);
    expect_config(1'b1, 7'd17, 5'd3, 8'hA5);
    check_reg(A_SCALE, 32'd3);
    check_reg(A_THRESH, 32'hA5);
    check_reg(A_CTRL, 32'h1);
    check_reg(A_HOST_STATUS, 32'h0);

    // close request carried once
    prior = closes;
    write_reg(A_CTRL, 32'h3);
    wait_hclk(20);
    if (closes != prior + 1) fail("close request not carried once");
    check_reg(A_CTRL, 32'h1);
    write_reg(A_THRESH, 32'h40);
    wait_hclk(20);
    if (closes != prior + 1) fail("close request repeated");
    expect_config(1'b1, 7'd17, 5'd3, 8'h40);

    // status copies
    @(posedge clk);
    st_running = 1'b1;
    st_loader_busy = 1'b1;
    st_drop_count = 16'h1234;
    st_window_count = 16'hBEEF;
    wait_hclk(20);
    check_reg(A_CORE_STATUS, 32'h5);
    check_reg(A_DROP_COUNT, 32'h1234);
    check_reg(A_WINDOW_COUNT, 32'hBEEF);

    // report fifo, level, order and interrupt
    write_reg(A_IRQ_EN, 32'h1);
    if (irq) fail("interrupt with the fifo empty");
    for (int n = 0; n < 3; n++) core_write(entry(n));
    wait_hclk(12);
    check_reg(A_FIFO_LEVEL, 32'd3);
    check_reg(A_HOST_STATUS, 32'h1);
    if (!irq) fail("no interrupt with entries");
    read_entry(0);
    check_reg(A_FIFO_LEVEL, 32'd2);
    read_entry(1);
    read_entry(2);
    check_reg(A_FIFO_LEVEL, 32'd0);
    check_reg(A_REPORT_HI, 32'h0);
    wait_hclk(2);
    if (irq) fail("interrupt after the fifo emptied");
    for (int n = 3; n < 67; n++) core_write(entry(n));
    repeat (4) @(posedge clk);
    if (rpt_free !== 7'd0) fail($sformatf("free entries %0d with the fifo full", rpt_free));
    wait_hclk(12);
    check_reg(A_FIFO_LEVEL, 32'd64);
    for (int n = 3; n < 67; n++) read_entry(n);
    check_reg(A_FIFO_LEVEL, 32'd0);
    wait_hclk(12);
    if (rpt_free !== 7'd64) fail($sformatf("free entries %0d after reading all", rpt_free));

    // write-to-readable latency
    begin
      realtime written;
      core_write(entry(100));
      written = $realtime;
      do begin
        @(posedge hclk);
      end while (dut.fifo_level == 0);
      $display("INFO fifo write to readable %0.1f ns", $realtime - written);
      wait_hclk(2);
      read_entry(100);
    end

    // core reset alone
    for (int n = 200; n < 205; n++) core_write(entry(n));
    wait_hclk(12);
    check_reg(A_FIFO_LEVEL, 32'd5);
    rst_n = 1'b0;
    wait_hclk(6);
    check_reg(A_HOST_STATUS, 32'h6);
    write_reg(A_CTRL, 32'h0, 1'b1);
    read_reg(A_CORE_STATUS, data, 1'b1);
    read_reg(A_DROP_COUNT, data, 1'b1);
    read_reg(A_WINDOW_COUNT, data, 1'b1);
    check_reg(A_FIFO_LEVEL, 32'd0);
    check_reg(A_CTRL, 32'h1);
    write_reg(A_SCALE, 32'd9);
    prior = updates;
    rst_n = 1'b1;
    wait_hclk(16);
    if (updates != prior + 1) fail($sformatf("%0d transfers after the core reset", updates - prior));
    expect_config(1'b1, 7'd17, 5'd9, 8'h40);
    check_reg(A_HOST_STATUS, 32'h0);
    check_reg(A_FIFO_LEVEL, 32'd0);
    if (rpt_free !== 7'd64) fail("free entries after the core reset");

    // host reset alone
    for (int n = 300; n < 303; n++) core_write(entry(n));
    wait_hclk(12);
    prior = updates;
    hresetn = 1'b0;
    wait_hclk(4);
    hresetn = 1'b1;
    wait_hclk(16);
    if (updates != prior + 1) fail($sformatf("%0d transfers after the host reset", updates - prior));
    expect_config(1'b0, 7'd64, 5'd16, 8'h30);
    check_reg(A_CTRL, 32'h0);
    check_reg(A_FIFO_LEVEL, 32'd0);
    check_reg(A_IRQ_EN, 32'h0);
    if (rpt_free !== 7'd64) fail("free entries after the host reset");
    core_write(entry(400));
    wait_hclk(12);
    check_reg(A_FIFO_LEVEL, 32'd1);
    read_entry(400);

    // first transfer after hresetn rises is held, then made
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    wait_hclk(4);
    #0.1;
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = A_WIN_LEN;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd33;
    wait_states = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout) break;
      if (dut.u_ahb_port.bus_valid && !host_rst_n) fail("access made with the port logic in reset");
      wait_states++;
    end
    if (ahb_hresp) fail("error on the first transfer after reset");
    if (wait_states < 2) fail($sformatf("first transfer after reset held %0d cycles", wait_states));
    $display("INFO first transfer after hresetn held for %0d wait states", wait_states);
    check_reg(A_WIN_LEN, 32'd33);

    // transfer in its data phase when hresetn falls is cancelled
    write_reg(A_THRESH, 32'h11);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = A_THRESH;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hresetn = 1'b0;
    @(posedge hclk);
    if (ahb_hreadyout) fail("hreadyout high before the pin was seen low");
    @(posedge hclk);
    if (!ahb_hreadyout) fail("hreadyout low one edge after the pin was seen low");
    if (ahb_hresp) fail("error response on the cancelled transfer");
    wait_hclk(4);
    hresetn = 1'b1;
    wait_hclk(16);
    check_reg(A_THRESH, 32'h30);

    // both resets together
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(6);
    prior = updates;
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_hclk(16);
    if (updates != prior + 1) fail("no single transfer after both resets");
    expect_config(1'b0, 7'd64, 5'd16, 8'h30);

    if (errors == 0) $display("PASS rimd_host unit");
    else $display("FAIL rimd_host unit, %0d errors", errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $fatal(1);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
