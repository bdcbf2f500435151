`timescale 1ns/1ps

module scan_corr_tb;

  localparam int CHAINS = 12;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  int                failures;

  always #(PERIOD / 2) clk = ~clk;

  // functional inputs idle, shift mode
  rimd_corr u_corr (
    .clk         (clk),
    .rst_n       (1'b1),
    .part_id     (2'd0),
    .bc_valid    (1'b0),
    .bc_data     ('0),
    .bc_addr     ('0),
    .bc_slot     ('0),
    .bc_pos      ('0),
    .bc_first    (1'b0),
    .bc_last     (1'b0),
    .ld_valid    (1'b0),
    .ld_lane     ('0),
    .ld_addr     ('0),
    .ld_data     ('0),
    .cfg_win_len ('0),
    .cfg_scale   ('0),
    .cfg_clear   (1'b0),
    .cfg_close   (1'b0),
    .dr_valid    (),
    .dr_kind     (),
    .dr_cand     (),
    .dr_pos      (),
    .dr_value    (),
    .dr_credit   (1'b0),
    .dr_progress (),
    .dr_busy     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_chain_check #(
    .CHAINS (CHAINS)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  // A stopped clock would leave a checker waiting for ever.
  initial begin
    #(PERIOD * 3000);
    $error("scan shift did not finish in 3000 periods");
    $finish;
  end

  initial begin
    wait (done);
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
