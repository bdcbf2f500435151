`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS = 58;
  localparam int HCLK_CHAIN = 57;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              clk_done;
  logic              hclk_done;
  int                clk_failures;
  int                hclk_failures;

  // Both clocks run at the shift period. hclk lags by a quarter period so
  // that the two domains never share an edge.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // functional inputs idle, shift mode
  rimd_top u_top (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .smp_valid     (1'b0),
    .smp_ready     (),
    .smp_data      ('0),
    .smp_antenna   ('0),
    .smp_symbol    ('0),
    .smp_last      (1'b0),
    .seq_tvalid    (1'b0),
    .seq_tready    (),
    .seq_tdata     ('0),
    .seq_tdest     ('0),
    .seq_tlast     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clk chains: the partitions' and the top's own
  scan_chain_check #(
    .CHAINS (HCLK_CHAIN)
  ) u_clk_check (
    .clk      (clk),
    .scan_in  (scan_in[HCLK_CHAIN-1:0]),
    .scan_out (scan_out[HCLK_CHAIN-1:0]),
    .done     (clk_done),
    .failures (clk_failures)
  );

  scan_chain_check #(
    .CHAINS (1),
    .FIRST  (HCLK_CHAIN)
  ) u_hclk_check (
    .clk      (hclk),
    .scan_in  (scan_in[HCLK_CHAIN]),
    .scan_out (scan_out[HCLK_CHAIN]),
    .done     (hclk_done),
    .failures (hclk_failures)
  );

  // A stopped clock would leave a checker waiting for ever.
  initial begin
    #(PERIOD * 3000);
    $error("scan shift did not finish in 3000 periods");
    $finish;
  end

  initial begin
    wait (clk_done && hclk_done);
    if (clk_failures + hclk_failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", clk_failures + hclk_failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
