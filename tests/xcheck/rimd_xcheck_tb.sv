`timescale 1ns/1ps

module rimd_xcheck_tb;

  localparam real CLK_PERIOD = 0.7407;
  localparam real HCLK_PERIOD = 2.222;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic         smp_valid = 1'b0;
  logic [511:0] smp_data = '0;
  logic [7:0]   smp_antenna = '0;
  logic [5:0]   smp_symbol = '0;
  logic         smp_last = 1'b0;
  logic         seq_tvalid = 1'b0;
  logic [255:0] seq_tdata = '0;
  logic [6:0]   seq_tdest = '0;
  logic         seq_tlast = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [rimd_pkg::CHAINS-1:0] scan_in = '0;

  wire          smp_ready;
  wire          seq_tready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire          irq;
  wire [rimd_pkg::CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // control outputs must be known once both resets have acted
  int unknown_count = 0;
  int checked_cycles = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({smp_ready, seq_tready})) begin
        unknown_count++;
        if (unknown_count < 10) $display("unknown clk-side control output at %0t: smp_ready %b seq_tready %b", $time, smp_ready, seq_tready);
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
        unknown_count++;
        if (unknown_count < 10) $display("unknown hclk-side control output at %0t: hreadyout %b hresp %b irq %b", $time, ahb_hreadyout, ahb_hresp, irq);
      end
    end
  end

  // the bad case for the check itself: the resets never act
  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      hresetn = 1'b1;
    end
    repeat (20) @(posedge clk);
    repeat (6) @(posedge hclk);
    @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    checking = 1'b1;
    repeat (2000) @(posedge clk);
    checking = 1'b0;
    if (unknown_count != 0 || checked_cycles == 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs in %0d cycles after reset", unknown_count, checked_cycles);
      $error("control outputs unknown after reset");
    end else begin
      $display("XCHECK PASS: control outputs known in %0d cycles after reset", checked_cycles);
    end
    $finish;
  end

endmodule
