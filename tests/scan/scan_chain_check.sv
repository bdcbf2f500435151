`timescale 1ns/1ps

// Every flip-flop passes SI to QN, so a chain of L flip-flops returns its
// stream L cycles later, inverted when L is odd.
module scan_chain_check #(
  parameter int CHAINS = 12,
  parameter int FIRST = 0,
  parameter int LIMIT = 1500,
  parameter int SEARCH = 2000,
  parameter int WINDOW = 256,
  parameter int SEED = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  localparam int CYCLES = SEARCH + WINDOW;

  logic [31:0]       stitched [0:255];
  logic [31:0]       state [CHAINS];
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] received [CHAINS];
  string             lengths_file;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic fail(input int chain, input string message);
    $display("chain %0d: %s", FIRST + chain, message);
    failures++;
  endtask

  task automatic judge(input int chain);
    logic [WINDOW-1:0] window;
    logic [31:0]       expected;
    int                hits;
    int                delay;
    logic              inverted;

    window = received[chain][SEARCH +: WINDOW];
    expected = stitched[FIRST + chain];
    if ($isunknown(expected) || expected == 0) begin
      fail(chain, "no stitched length in the layout's report");
      return;
    end
    if ($isunknown(window)) begin
      fail(chain, $sformatf("unknown value at scan_out after %0d cycles, chain broken or longer than %0d",
                            SEARCH, SEARCH));
      return;
    end
    if (window == '0 || window == '1) begin
      fail(chain, $sformatf("scan_out stuck at %0d", window[0]));
      return;
    end

    hits = 0;
    for (int candidate = 0; candidate <= SEARCH; candidate++) begin
      if (window == sent[chain][SEARCH - candidate +: WINDOW]) begin
        hits++;
        delay = candidate;
        inverted = 1'b0;
      end
      else if (window == ~sent[chain][SEARCH - candidate +: WINDOW]) begin
        hits++;
        delay = candidate;
        inverted = 1'b1;
      end
    end
    if (hits == 0) begin
      fail(chain, $sformatf("scan_out follows its scan_in at no delay from 0 to %0d", SEARCH));
      return;
    end
    if (hits > 1) begin
      fail(chain, $sformatf("scan_out follows its scan_in at %0d delays from 0 to %0d", hits, SEARCH));
      return;
    end

    if (delay != expected)
      fail(chain, $sformatf("length %0d, stitched %0d", delay, expected));
    else if (delay > LIMIT)
      fail(chain, $sformatf("length %0d over the limit of %0d", delay, LIMIT));
    else if (inverted != delay[0])
      fail(chain, $sformatf("length %0d with %0s output, an odd count of inversions besides the flops",
                            delay, inverted ? "inverted" : "true"));
    else
      $display("chain %0d: length %0d, stitched %0d, %0s output", FIRST + chain, delay, expected,
               inverted ? "inverted" : "true");
  endtask

  // stitched lengths
  initial begin
    foreach (stitched[index])
      stitched[index] = 'x;
    if (!$value$plusargs("lengths=%s", lengths_file))
      $error("no +lengths file given");
    else
      $readmemh(lengths_file, stitched);
  end

  // shift
  // Inputs change on the falling edge, and the outputs are taken there too,
  // half a period after the rising edge that moved them.
  initial begin
    done = 1'b0;
    failures = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = xorshift(32'h9e3779b9 * (SEED + FIRST + chain) + 1);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    done = 1'b1;
  end

endmodule
